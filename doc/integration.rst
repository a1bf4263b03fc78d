Integration notes
=================

Warminster-CE is delivered as one hard macro, ``ce_top``, with its four
``ce_slice`` partitions already placed inside it. Chip integration places
it, connects its ports to the micro-engine, the draw engine, the memory
fabric, the prefetcher and the APB bus, and feeds it two clocks, two resets
and the scan signals. The ports, registers and rules are given in
"Warminster-CE interface", and the placement of data in memory in "Memory
map". This note covers what those documents leave to the chip.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge
     - Clock
   * - micro-engine updates and commands
     - ``upd_``, ``cmd_``
     - west
     - ``clk``
   * - APB3 slave
     - ``apb_``
     - west
     - ``pclk``
   * - draw engine
     - ``de_``
     - east
     - ``clk``
   * - AXI4 master
     - ``axi_``
     - south, at the centre
     - ``clk``
   * - fetch return in
     - ``fetch_in``
     - south, spread along both sides of the centre
     - ``clk``
   * - fetch return out
     - ``fetch_out``
     - north, spread along both sides of the centre
     - ``clk``
   * - core clock and reset
     - ``clk``, ``rst_n``
     - north, at the centre
     - ``rst_n`` asynchronous
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - north, at the centre
     - ``clk`` and ``pclk`` in shift
   * - APB clock and reset
     - ``pclk``, ``presetn``
     - west
     - ``presetn`` asynchronous

The pin counts per edge, the layers and the external delays that the block
is timed with are in "Warminster-CE specification", sections "Floorplan"
and "Budgets".
The external delays are counted from the mean clock arrival at the block's
port registers, so the chip's clock must reach the neighbouring registers
balanced with that arrival. The block's Liberty view gives its clock
insertion delay to the port registers.

Every functional input is registered next to its pin, and every output comes
from a flop. The exceptions are the ready inputs ``axi_awready``,
``axi_wready``, ``axi_arready`` and ``de_snap_ready``, which steer wide
registers in the same cycle, so they are the block's most sensitive inputs.
``cmd_valid`` and ``cmd_op`` also pass one gate before the flops of
``cmd_ready`` and ``upd_ready``.

The outline is 330.75 x 206.82 um (top run 19, at RTL freeze), with the
supply pins on the M9 straps.

Clocks
------

``clk`` runs at 1.06 GHz (943 ps) and ``pclk`` at 100 MHz. The two are
asynchronous, and the block needs no phase relation between them. The
chip's timing should treat them as asynchronous. Inside the block the two
domains meet only in a request and acknowledge handshake, whose two signals
pass through two-flop synchronizers, and the block's own constraints bound
every crossing path.

In scan shift both clocks run at 100 MHz with ``scan_en`` = 1. Capture
cycles with ``scan_en`` = 0 are timed by the functional mode.

Resets
------

``rst_n`` and ``presetn`` are active low and asynchronous at the pins, and
each is synchronized inside the block. Each must be held for at least 16
cycles of the slower clock, which is 160 ns of ``pclk``.

``rst_n`` must also drive two other resets, asserted and released with it:

* The ARESETn of the fabric's port for this master. A core reset drops
  every AXI burst and response in flight, and the port must drop its half at
  the same time.
* The reset of the draw engine's snapshot interface. The draw engine then
  forgets every snapshot it holds, reported or not, because the rings that
  held them start empty after the reset.

A core reset does not clear the staging RAM, but its content is unspecified
after the reset until software writes it again. ``presetn`` alone leaves the
engine's registers as they were, and an APB access in the first two ``pclk``
cycles after it is released waits with ``apb_pready`` low before it is served.
While the core is in reset, every APB access completes with PSLVERR and reads
0. A read that is in progress when ``rst_n`` falls returns unspecified data.

AXI4 master
-----------

The master uses one ID, so it has no ID ports. The fabric's port ties AWID
and ARID to 0, ignores BID and RID, and returns responses in order. The block
has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or user signals, so the
fabric's port ties them to its own defaults. Every beat is 32 bytes (AxSIZE
= 5), every burst is INCR, and the write strobe is always all ones. Bursts
have at most 16 beats and never cross a 512-byte boundary. AW may run ahead
of W, and W never runs ahead of its AW. Addresses are 40 bits, and a load
whose range passes the top of that space goes on at address 0.

Fetch-return pass-through
-------------------------

``fetch_in[528:0]`` appears on ``fetch_out[528:0]`` two ``clk`` cycles
later. The bus has two register stages with no reset, one at each end of the
block, and keeps running while ``rst_n`` is low. In scan shift its registers
are in the block's scan chains, so ``fetch_out`` carries scan data and must
be ignored by the receiver.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``,
with a shared ``scan_en``. Which chain is clocked by which clock, and which
chains belong to the slices, is given in "Warminster-CE interface", section
"Clocks, resets and scan". A tester must clock ``pclk`` as well as ``clk`` to
shift every chain. Chain lengths come from the stitched netlist that is
handed off. Every clock gate follows ``scan_en``, so every flop shifts.

Power
-----

The top's power grid is on M8 and M9, and its supply pins are the VDD and
VSS straps on M9. Inside, each slice's supply pins are its M5 straps, which
the top joins from M6.

The static IR-drop limit is 3% of the supply per rail, shared as 1% inside
each slice and 2% in the top, and counted from the top's M9 supply pins. The
chip's own drop up to those pins is outside the block's budget. Each SRAM
macro is taken at 3 mW in the analysis, 54 mW for the 18 macros.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - ``ce_top`` with the slices merged, and ``ce_slice``
     - layout
   * - LEF
     - ``ce_top``, and ``ce_slice`` as the slice abstract
     - placement and routing above the block
   * - Liberty
     - ``ce_top`` and ``ce_slice``, at the slow and fast corners
     - chip timing
   * - Verilog netlist
     - ``ce_top`` and ``ce_slice``, routed, with scan stitched
     - simulation, equivalence and test
   * - SPEF
     - ``ce_top`` and ``ce_slice``
     - flat timing of the chip
   * - SDC
     - both levels, modes ``func`` and ``shift``
     - the constraints the block was closed with

The slice abstract is the LEF and Liberty of ``ce_slice``. The top is
closed against it, and a flat timing run can replace it with the slice
netlist and SPEF. ``make handoff`` builds both levels and collects these
views in ``build/handoff``. Each Liberty view is written at one corner in a
session of its own, from the constraints without their driving cells, on
extracted wires with propagated clocks, so its clock arcs carry the level's
insertion delay: for ``ce_top`` its registers sit about 505 ps behind the
clock pin at SS (top run 26, 469 to 525 ps on the router's extraction), and the
chip's tree should feed the pin early by that much. The view's clock arcs give
the earliest and latest register only; the slice's mean register, which the
top's tree balances against, is written beside its views
(``ce_slice_CORNER_insertion.txt``). The SDC files source the sign-off helper ``/opt/signoff/sdc.tcl``
for the mean clock arrival that the port budgets count from.
