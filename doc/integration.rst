Integration notes
=================

Warminster-CE is delivered as one hard macro, ``ce_top``, with its four
``ce_slice`` partitions already placed and routed inside it. Chip integration
places it, connects its ports to the micro-engine, the draw engine, the memory
fabric, the prefetcher and the APB bus, feeds it two clocks, two resets and
the scan signals, and joins its supply straps. The ports, registers and rules
are given in "Warminster-CE interface", and the placement of data in the
staging RAM in "Memory map". This note covers what those documents leave to
the chip, and the views that ``make handoff`` writes for it.

Release 1.5 is a base-layer spin of release 1.4: five faults seen at the
ports are mended in the RTL, the LOST bit of ``ERROR_SNAPSHOT`` that release
1.4 built from spare cells is in the RTL, and the top is laid out again with
the same die, core and pins. The slices are release 1.3's, byte for byte.
The figures below are those of release 1.1, slice run 28 and top run 29,
from commit 591e1ba, unless they are marked as release 1.5's (top run 35,
slice run 30), release 1.4's (top run 33 with release 1.4 ECO 2), release
1.3's (slice run 30 and top run 33), release 1.2's (top run 30) or release
1.0's (slice run 27 and top run 28).

Changes from release 1.4
------------------------

Release 1.5 (top run 35 and slice run 30, record "Release 1.5") changes the
behaviour of four ports and lays the top out again. For the chip it changes
the following.

- Function. The draw engine's reports are at least two cycles apart however
  ``de_snap_ready`` moves. A ``RING_SIZE`` commit that follows the free of
  the ring's last snapshot leaves both offsets at 0. W no longer waits for
  the AW handshake: the W beats of the burst whose AW is offered may come
  before that AW, so the fabric's port must accept a W beat before its AW,
  and may hold AWREADY until it sees WVALID. ``axi_awvalid``, ``axi_wvalid``
  and ``axi_arvalid`` are gated with ``rst_n`` and are low at every ``clk``
  edge at which it is low. The dump-latency assertion no longer fires on
  legal AW back-pressure or slow B responses, so a chip simulation with the
  block's assertions on no longer stops there. No port, register or
  register field is added.
- Outline, pins and layers. Unchanged: the LEF abstract equals release
  1.3's and 1.4's byte for byte, and the floorplan check compares every pin
  with release 1.2's hand-off LEF (``pins as released``). The slice and its
  views are release 1.3's slice run 30, byte for byte.
- Layout. Every cell and wire of the top is new. The dump buffer's pointer
  flops are fenced beside the gap between its macros. The top carries 39
  spare groups (585 cells) in place of 41, and none is used.
- Timing views. Written again from the new layout. Each corner gains 12
  tables, the arcs from ``rst_n`` to the three valids. The chip must time
  that path: ``rst_n`` arrives at the pin within the cycle, and the block
  uses at most one core period less the AXI output budget of 520 ps from
  the pin to the port, with the pin's input delay at 0. Against release
  1.3's views (``scripts/compare_views.py`` on the flow's views, first entry
  of each table; release 1.4's differ from release 1.3's only on seven
  draw-engine tables), 2,787 of the 8,108 tables at SS move by more than
  20 ps, since every port path was placed and routed again. The largest at
  SS are on ``scan_out[4]`` (274.9 ps earlier), the APB read data (up to
  231.8 ps later), the fetch outputs' transition (up to 165.2 ps faster) and
  the micro-engine inputs' setup (up to 141.7 ps later). Sign-off's
  port budgets hold every port path, so the chip's own timing must be run
  again on release 1.5's views.
- Clocks. The trees were built again. The top's own ``clk`` registers arrive on
  average at 467.1, 342.8 and 270.7 ps at SS, TT and FF (release 1.3 and 1.4:
  485.8, 360.4 and 287.3 ps) and the ``pclk`` registers at 288.9, 208.5 and
  163.1 ps (261.6, 189.3 and 148.3 ps), from ``make clock-insertion`` on top
  run 35. The top's port registers lie within 14.1 ps of their mean at the
  worst corner (limit 47.2 ps), each slice's within 13.1 ps, and the slices'
  registers within 2.8 ps of the top's own mean at every corner. Sign-off's
  worst clock-pin slew at TT is 33.4 ps (release 1.3 and 1.4: 32.6 ps).
- Scan. The 21 chains keep their ports and clocks, and their order follows
  the new tree. The top's chains hold 8,717 flops (release 1.3 and 1.4:
  8,720), the slices' 7,043 each, 36,889 in all. Test patterns must be made
  from release 1.5's ``ce_top_scan.txt``.

Changes from release 1.3
------------------------

Release 1.4 (top run 33 with release 1.4 ECO 2 and slice run 30, records
"Release 1.4 ECO" and "Release 1.4 function") changes one register field and
the metal of the top. For the chip it changes the following.

- Function. Bit 30 of ``ERROR_SNAPSHOT`` is LOST: a failing report that
  arrives while VALID is set and is not captured sets it, and the write that
  clears VALID clears it (document "Interface", section "ERROR_SNAPSHOT").
  It reads 0 in releases 1.2 and 1.3. No port and no other register changes.
- Layers. Only M1 to M4 and the vias V1 to V3 are drawn again, and only on
  the 29 nets whose pins the change moved. Every other wire keeps its shape,
  and V4 to V9 and M5 to M9 are release 1.3's, with the fill and every cell
  in its place (sign-off's ``frozen`` check, 0 changes). Masks of the base
  layers and of V4 and above can be reused from release 1.3.
- Outline and pins. Unchanged: the die, the core, every pin and the pin order
  are release 1.3's, and the LEF abstract is identical to release 1.3's, byte
  for byte.
- Spare cells. Twelve of the top's 615 spares are now logic: the LOST
  register on ``spare_g33_flop0``, eight gates and three repeaters. The
  hand-off's spare-cell report marks them used, with what each now does and
  its pins, and lists the 603 that are left. Every cell of the top still has
  an unused spare of each kind within 40 um. The slices' spares are
  untouched.
- Clocks. The trees keep their cells, sinks and wires. No register's clock
  arrival moved by more than 0.56 ps at SS, 0.37 ps at TT or 0.24 ps at FF
  from release 1.3's (``make clock-insertion-eco``).
- Scan. The chains keep their order, lengths and polarity: the LOST register
  was a spare flop on chain 3 already, and its D now takes the function. Test
  patterns made from release 1.3's ``ce_top_scan.txt`` still shift, but their
  expected capture values change where the new logic is observed.
- Timing views. Against release 1.3's views (``scripts/compare_views.py``,
  first entry of each table) 7 of the 8,108 tables move by more than 0.5 ps,
  all on draw-engine ports. The ``de_snap_error`` output is 33.0 ps later at
  SS (14.1 ps at FF), since the repeater that takes ``snap_error`` into the
  new logic loads its register. The ``de_snap_ready`` input's setup
  constraint rises by up to 5.7 ps at SS and 8.9 ps at FF, for the new path
  into the LOST register, and its hold constraint falls by 20.9 ps at SS.
  ``de_snap_version[5]`` is 2.1 ps later at SS, from the coupling of a new wire.
  The chip's timing of the draw-engine handshake must be run again on release
  1.4's views; every other port keeps release 1.3's tables within 0.5 ps.

Changes from release 1.2
------------------------

Release 1.3 (top run 33 with slice run 30, record "Release 1.3") changes no
function, port or register. For the chip it changes the following.

- Outline, pins and layers. Unchanged. ``ce_top`` is 324.81 x 203.58 um, and
  its floorplan copies every one of its 2,087 signal pins from release 1.2's
  hand-off LEF, layer and shape, which the floorplan check compares
  (``pins as released``). ``ce_slice`` keeps its outline (131.544 x 96.39 um),
  and its LEF's pins equal release 1.2's. Both levels were laid out again, so
  every cell, wire and view is new.
- Spare cells. Each level carries groups of 15 spare cells on a 30 um grid:
  20 groups (300 cells) in each slice and 41 (615 cells) at the top. Each
  group holds two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an AOI22x1, an
  OAI22x1, an AO22x1, an XOR2x1, two SDFHx1 and a tie-low and a tie-high cell
  (specification, section "Spare cells"). The gates' inputs are tied and
  their outputs are open. The spare flops are clocked from the tree (76 on
  ``clk`` and 6 on ``pclk`` at the top, 40 on ``clk`` in each slice), have D
  tied low, and sit on the scan chains. The hand-off's spare-cell report
  (``LEVEL_spares.txt``) gives each spare's name, cell, place, tie, clock and
  chain position. A metal-only fix takes its cells from that report, routes
  only its changed nets with every other wire held (``eco/route.tcl``), and
  leaves every cell and the fill in place. Note that held wires keep their
  shape but not their coupling, so such a fix should keep new wires off the
  tracks beside the clock trunks and compare the clock insertion register by
  register with the base release (record "Release 1.2 ECO", section "pclk
  arrival in top run 30").
- Clocks. Both trees were built again, with the register's 19 flops and the
  spare flops among the sinks. The top's own ``clk`` registers arrive on
  average at 485.8, 360.4 and 287.3 ps at SS, TT and FF (release 1.2: 476.1,
  347.3 and 272.9 ps; release 1.1: 472.1, 344.4 and 270.6 ps) and the ``pclk``
  registers at 261.6, 189.3 and 148.3 ps (release 1.2: 336.6, 240.9 and
  185.3 ps; release 1.1: 314.0, 224.4 and 172.2 ps), from ``make
  clock-insertion`` on the release build. The top's port registers lie within
  12.6 ps of their mean (release 1.2: 31.8 ps, release 1.1: 16.5 ps, limit
  47.2 ps), each slice's within 12.6 ps, and the slices' registers within
  2.7 ps of the top's own mean at every corner. Sign-off's worst clock-pin
  slew at TT is 32.6 ps (release 1.2: 45.2 ps, release 1.1: 27.7 ps).
- Scan. The 21 chains keep their ports and clocks and gain the spare flops,
  and each chain's order follows the new tree. The top's ``clk`` chains are
  2,152, 2,132, 2,144 and 2,154 flops long (release 1.2: 2,121, 2,122, 2,122 and
  2,141), its ``pclk`` chain 138 (132), and each slice's chains 1,758, 1,763,
  1,761 and 1,761 (1,750, 1,751, 1,751 and 1,751), 36,892 flops in all (36,650).
  Chains 0 and 3 now return their bits true instead of inverted. Test
  patterns must be made from release 1.3's ``ce_top_scan.txt``.
- Timing views. Written again from the new layouts, one session a corner,
  with the same 8,108 tables at each corner. Against release 1.2's views
  (``scripts/compare_views.py``, first entry of each table), 3,218 tables at
  SS move by more than 20 ps, since every port path was placed, repaired and
  routed again. The largest moves at SS are on the scan input of the
  ``pclk`` chain (setup +273.2 ps, hold -252.2 ps, in shift mode at 100 MHz),
  the APB read data (clock-to-output up to 208.3 ps earlier, with the
  ``pclk`` tree about 75 ps earlier), the update data (setup up to 133.7 ps
  later), the fetch outputs (transition up to 124.8 ps slower) and the AXI
  write data (clock-to-output up to 119.5 ps earlier). At FF the largest is
  141.4 ps, on the same scan input. Sign-off's port budgets hold every port
  path of the new layout, and the views read back within 0.9 ps of sign-off
  at every level, mode and corner, so the chip's own timing must be run
  again on release 1.3's views.

Changes from release 1.1
------------------------

Release 1.2 changes the top's function by one register and leaves its
outline, pins and every placed cell of release 1.1 where they were. For the
chip it changes the following.

- Register map. ``ERROR_SNAPSHOT`` at 0x88 holds the ring and version of the
  first snapshot reported with ``de_snap_error`` since VALID was last cleared
  ("Warminster-CE interface"). In release 1.1, 0x88 completes with PSLVERR and
  reads 0; from release 1.2 it reads the register, and a write with bit 31 set
  clears VALID.
- Outline, pins and layers. Unchanged: ``ce_top`` is 324.81 x 203.58 um with
  the same pins in the same places, and ``ce_slice``'s GDS and netlist are byte
  for byte release 1.1's (``make check-slice-identity`` at release 1.2's commit). The top's LEF
  describes the same outline and pins.
- Timing views and clocks. The new logic sits inside the block, between the
  draw-engine report registers and the APB response registers. The top's
  Liberty views are written again from the ECO'd layout. The 19 new flops
  load one ``clk`` leaf, and the ECO routed four ``clk`` tree nets again, so
  the clock arrivals moved: in top run 30 the top's own ``clk`` registers
  arrive on average at 476.1, 347.3 and 272.9 ps at SS, TT and FF (release
  1.1: 472.1, 344.4 and 270.6 ps) and the ``pclk`` registers at 336.6, 240.9
  and 185.3 ps (314.0, 224.4 and 172.2 ps), measured by ``make
  clock-insertion``. The ``pclk`` tree's cells and wires are release 1.1's,
  but the ECO's new wires and the held nets that its router rerouted now run
  on the tracks beside the tree's trunk. Their coupling gives the tree 20 fF
  more capacitance, most of it on the ``pclk`` pin's net, the root buffer's
  net and the first branch (record "Release 1.2 ECO", section "pclk arrival
  in top run 30"). The port registers lie within 31.8 ps of the mean (limit
  47.2 ps), and the slices' registers within 2.6 ps of the top's own mean at
  SS. The input port ``de_snap_ready`` now also loads the new register's
  capture term.
- View arcs. Against release 1.1's hand-off views (first entry of each table,
  the same 3,098 tables at each corner), the largest change is in the
  clock-to-output of ``de_snap_version`` and ``de_snap_ring``, up to 51.4 ps
  later at SS, because their registers now also drive the new register's
  inputs; at TT and FF the largest is 36.0 ps on ``axi_wdata[234]``. The
  ``pclk`` clock-tree arcs are up to 16.8 ps later at SS, 11.8 ps at TT and
  9.8 ps at FF. Sign-off's port budgets still hold every port path, and the
  hand-off read-back matched sign-off within 1.2 ps at every level, mode and
  corner.
- Scan. The 19 new flops are on chain 3, behind
  ``u_ring.u_reports.entry_q[24][1]`` (release 1.1's position 880), the last flop
  of their clock leaf's stretch, so chain 3 grows from 2,122 to 2,141 flops and
  returns its bits inverted instead of true, and every flop behind them moves
  19 places. No other chain changes, and no existing flop changes chain. The
  total is 36,650 flops. Test patterns must be made from release 1.2's
  ``ce_top_scan.txt``.

Changes from release 1.0
------------------------

Release 1.1 (top run 29 with slice run 28) recovers area and power at the same
clock and targets. For the chip it changes the following.

- Outline. ``ce_top`` is 324.81 x 203.58 um (66,124.8 um2) against 328.482 x
  204.12 um. The top's synthesis now uses the inverting gates of drive xp5
  and up, as the slice's does, so its cells take less area and the central
  column, which the floorplan sizes for 54% utilization, is 54.59 um wide
  instead of 58.27 um. ``ce_slice`` keeps its outline (131.544 x 96.39 um)
  and its pins, and its LEF is byte for byte release 1.0's. The Liberty views
  of both levels keep their pins and arcs, with new figures.
- Pins. Every port keeps its edge and layer. The pins move with the narrower
  column and die (see "Outline, pins and layers").
- Supply. The M9 straps keep their width and 21.6 um pitch. The M8 straps
  of each rail now stand at a 10.8 um pitch, so the LEF offers 19 M8 ends of
  each rail on the west and east edges instead of 10.
- Clock insertion. The top's tree was built again, so the insertion delays
  of ``clk`` and ``pclk`` differ from release 1.0's (see "Clocks").
- Scan. The 21 chains keep their ports, clocks and lengths, and each slice
  chain keeps its flops. The order along every chain now follows the clock
  tree, and the top's four ``clk`` chains have exchanged flops among
  themselves. Chains 7, 11, 15 and 19 (chain 2 of each slice) now return
  their bits true instead of inverted. Test patterns must be made from
  release 1.1's ``ce_top_scan.txt``.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/ce_top`` and
``build/handoff/ce_slice``, and a list of their SHA-256 sums into
``build/handoff/SHA256SUMS``. Every stage reruns only when the content of its
inputs changes. It runs after both levels' sign-off, because the SDC files
count the port budgets from the registers that sign-off's own constraints
name (see "Port timing"). The ``ce_top`` files are the ones the chip needs.
The ``ce_slice`` files describe the slice alone, for a flat run of the chip
or for reuse of the slice.

.. list-table::
   :header-rows: 1

   * - File
     - Use
     - Made by
   * - ``LEVEL.gds``
     - Layout, merged with the cells' own GDS on the platform's layer map. The
       top's holds the slices' layout. The SRAM macros have no layout in the
       kit and stay empty cells.
     - The flow's GDS stream of the final DEF
   * - ``LEVEL.lef``
     - Abstract for placement and routing above the block: outline, pins and
       obstructions
     - The flow's abstract stage, from the final database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views, one a corner, each written in a session of its own from
       the constraints without their driving cells, on extracted wires with
       propagated clocks. The clock pins carry the level's insertion delay.
     - The flow's abstract stage
   * - ``LEVEL.v``
     - Logical netlist of the final layout, scan stitched, without fill and
       taps
     - ``make handoff``, from the final database
   * - ``LEVEL.spef``
     - Parasitics of the final layout, one file for all three corners,
       because the kit has one set of RC rules and sign-off times SS, TT and
       FF on it
     - ``make handoff``, extracted from the final DEF as sign-off extracts
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, self-contained, with every port budget as a
       number against its clock (see "Port timing")
     - ``make handoff``, written from the final database and its parasitics
   * - ``LEVEL_scan.txt``
     - Scan chains with their ports, clock, length, polarity and the order of
       their flops, and the shift conditions
     - ``make handoff``, traced from ``LEVEL.v``
   * - ``memory_map.rst``
     - The rebanked memory map, a copy of "Memory map"
     - ``make handoff``

No physical netlist is handed over. ASAP7 has no LVS deck, and sign-off's LVS
traces the GDS's metal to the cells' pins against the database, so nothing
here needs a netlist with supply pins.

The SDC files read in a plain timer with the kit's Liberty and the files of
the folder alone. ``make handoff-readback`` does that in a fresh OpenSTA
session for each level, mode and corner, 12 in all (see "How the views were
checked").

Outline, pins and layers
------------------------

``ce_top`` is 324.81 x 203.58 um and ``ce_slice`` 131.544 x 96.39 um (top
run 29 and slice run 28, from the LEF). The top's signal pins lie on M4 to
M7, its supply pins on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Stretch (um from the south-west corner)
   * - south
     - AXI4 master (``axi_``, 666 pins)
     - M5, M7
     - x 135.1 to 188.4, the column's south end
   * - south
     - ``fetch_in[528:0]``
     - M7
     - x 64.2 to 260.6, within 71 um of the column on each side
   * - north
     - ``fetch_out[528:0]``
     - M7
     - x 64.2 to 260.6
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]``
     - M5
     - x 135.7 to 189.1
   * - west
     - micro-engine (``upd_``, ``cmd_``)
     - M4, M6
     - y 0.7 to 144.2
   * - west
     - APB3 (``apb_``), ``pclk``, ``presetn``
     - M4, M6
     - y 111.2 to 202.6, and ``apb_paddr[1]`` alone at y 1.1
   * - east
     - draw engine (``de_``)
     - M4, M6
     - y 98.6 to 154.6

The stretches are those of the pins' centres in top run 29, and the column
runs from x 135.08 to 189.68 um. In release 1.0 the micro-engine pins took
the whole west edge and the APB pins y 98.5 to 203.0. The exact places are in
``ce_top.lef``. The slice has all its signal pins on its east edge, on M4,
which faces the top's column in every orientation.

Keep-outs and halos
-------------------

The top's LEF obstructs the whole outline on M1 to M9 and on the Vt layers,
so the chip routes nothing over the block, signal or supply. The pins are
reached from outside the outline only. Inside the block, the slices and the
dump-buffer macros keep a 1 um halo, and the standard-cell rows end 0.54 um
inside the die edge. The block asks for no halo of its own in the chip
beyond the spacing rules of the kit at its edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Pin
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns (100 MHz) at most
     - north, M5
   * - ``pclk``
     - 10 ns (100 MHz)
     - 10 ns at most
     - west, M4

The two clocks are asynchronous, and the block needs no phase relation
between them. The chip's timing should treat them as asynchronous.

Each clock has its own tree inside the block, and the top's tree feeds each
slice's clock pin early by that slice's own insertion delay. The port budgets
count from the mean arrival of the clock at the block's registers, so the
chip's tree must deliver the clock pin early by that mean, for the chip's
registers at the other end of each port path to be balanced with the block's.
Sign-off measured these means on top run 29:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, mean at registers
     - ``clk``, view's min to max
     - ``pclk``, mean at registers
     - ``pclk``, view's min to max
   * - SS
     - 472.1 ps
     - 425.1 to 504.3 ps
     - 314.0 ps
     - 222.4 to 255.2 ps
   * - TT
     - 344.4 ps
     - 313.9 to 380.2 ps
     - 224.4 ps
     - 165.8 to 194.7 ps
   * - FF
     - 270.6 ps
     - 248.2 to 307.1 ps
     - 172.2 ps
     - 131.6 to 157.8 ps

The min and max columns are the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``ce_top_CORNER.lib`` at a clock-pin slew of
20 ps, the earliest and latest register as the view states them. The arcs are
tables over the slew at the pin, so a tree builder can take the block's
insertion delay from the view. Sign-off timed the block with a BUFx2 driving
each clock pin, and the hand-off SDC sets the same driver.

The view's ``pclk`` arcs lie below sign-off's mean, and this is expected. We
traced it on release 1.1's SS view. Sign-off's mean counts from the clock's
edge ahead of that BUFx2, and the ``pclk`` pin reaches its root buffer through
about 57 um of wire (14.4 fF), so at SS the driver adds 75.3 ps, 51.5 ps of its
own delay and 23.8 ps in the tree from its 118 ps edge. The views are written
without the driver, from the pin, on the layout flow's own extraction, which
reads the tree another 8.5 ps shorter (mean 230.2 ps). Their arcs give the
earliest and latest register without OCV, 215.1 and 247.8 ps for a sharp edge.
Read at the 118 ps edge of a BUFx2, with the driver's delay added, the SS view
gives 298.5 to 338.3 ps, around sign-off's register arrivals of 300.9 to
327.5 ps. For ``clk`` the driver adds only 26.0 ps at SS. So the chip should
take the block's insertion from the view, at its own clock edge, rather than
from the means in the table.

The clock-to-output and clock-tree arcs of each view are nominal delays, while
its setup, hold, pulse-width and period arcs already hold the block's 5% OCV.
The chip must therefore derate the block's cell delays as it derates its own
cells, and must not derate the block's checks again. A view written from the
constraints with every derate set to 1.0 gave the same clock-to-output and
clock-tree arcs, and setup and hold arcs up to 25.7 ps apart. Timed as one
instance with sign-off's drivers, loads, derates and budgets, the SS view's
APB slacks were within 19.7 ps of sign-off's, and its smallest APB hold slack
was 37.1 ps at FF against sign-off's 32.7 ps; without the instance's derate
the view read the APB outputs up to 35.5 ps better than sign-off. TT and
shift mode were not traced. In release 1.0
(top run 28) the ``clk`` means were 481.2, 353.5 and 279.8 ps and the
``pclk`` means 280.1, 201.7 and 157.0 ps at SS, TT and FF.

The slice's own mean is 287.0 ps at SS, 208.8 ps at TT and 163.9 ps at FF
(slice run 28, against 288.5, 209.8 and 164.7 ps in slice run 27). The top's
tree balances each slice's registers against the top's own mean with the
slice's insertion delay at SS, which the flow writes beside the slice's views
as ``ce_slice_SS_insertion.txt`` (run record "Top clock balance"). In top run
29 each slice's registers arrive within 2.0 ps of the top's own mean at every
corner (the clock insertion check).

In scan shift both clocks run at 100 MHz at most with ``scan_en`` = 1.
Capture cycles with ``scan_en`` = 0 are timed by the functional mode.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``presetn`` the APB (``pclk``)
domain. Both are active low and may fall and rise at any time. Each is
sampled as data by a reset synchronizer of two flops without reset in its own
domain, and every other flop has a synchronous reset, so the logic enters
reset at the third edge of its clock after the pin falls and leaves it at the
third edge after the pin rises. Both clocks must therefore run while a reset
is held, and each reset must be held for at least 16 cycles of the slower
clock, 160 ns of ``pclk``.

A core reset goes in this order:

1. ``rst_n`` falls. ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid``
   are low at once, since the pin gates them. By the third ``clk`` edge every
   other ready and valid output of the ``clk`` ports is low, and every core
   register, ring and queue is back at its reset value. The slices register the reset once more and
   follow one cycle later.
2. The chip holds ``rst_n`` low for 16 ``pclk`` cycles or more, with both
   clocks running. Once the APB side has seen the core's reset, four
   ``pclk`` cycles after the pin fell, every APB access completes with
   PSLVERR and reads 0.
3. ``rst_n`` rises. ``upd_ready`` and ``cmd_ready`` rise together at the
   third ``clk`` edge after it, and a transfer offered earlier is taken then.
   An APB access whose setup phase is sampled at one of the first four
   ``pclk`` edges after ``rst_n`` rises may still complete with PSLVERR as in
   reset. One sampled later is served.

``rst_n`` must also drive two other resets, asserted and released with it:

* The ARESETn of the fabric's port for this master. A core reset drops every
  AXI burst and response in flight, and the port must drop its half at the
  same time. ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are gated
  with ``rst_n`` inside the block, so they are low at every ``clk`` edge at
  which the pin is low. The path from the pin to them is timed within one
  core period, less the AXI output budget, with the pin's input delay at 0.
* The reset of the draw engine's snapshot interface. The draw engine then
  forgets every snapshot it holds, reported or not, because the rings that
  held them start empty after the reset.

The staging RAM is not reset, and a line reads as unspecified data after a
core reset until it is written again.

An APB reset goes in this order:

1. ``presetn`` falls. By the third ``pclk`` edge the APB slave, its half of
   the handshake and the synchronizers of the ``pclk`` domain are reset. An
   access in progress either takes effect whole or not at all. The engine's
   registers keep their values.
2. The chip holds ``presetn`` low for 16 ``pclk`` cycles or more, with
   ``pclk`` running.
3. ``presetn`` rises, and the slave leaves reset at the third ``pclk`` edge.
   An access in the first two ``pclk`` cycles after that waits with
   ``apb_pready`` low, while the slave learns the core's reset state again,
   and is then served.

At power-up both resets must be asserted, each for its 16 ``pclk`` cycles
with both clocks running. They may be released in either order, because each
reset pin may fall and rise at any time. The fetch-return pipeline has no
reset and passes data through either reset.

Port timing
-----------

Every budget is an external delay from 0 (``-min``) up to the figure given
(``-max``), on inputs and outputs alike, with 5 fF on every output and a BUFx2
driving every input. The budgets are the specification's and the same in both
modes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay
   * - micro-engine
     - ``upd_*``, ``cmd_*``
     - ``clk``
     - 380 ps
   * - draw engine
     - ``de_*``
     - ``clk``
     - 425 ps
   * - AXI4 master
     - ``axi_*``
     - ``clk``
     - 520 ps
   * - fetch return
     - ``fetch_in``, ``fetch_out``
     - ``clk``
     - 470 ps
   * - APB3
     - ``apb_*``
     - ``pclk``
     - 4.0 ns
   * - scan, chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 40% of the period
   * - scan, other chains
     - ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period

The delays count from the mean arrival of the clock at the block's registers,
as sign-off counts them. At each corner sign-off takes the register whose
arrival, midway between early and late, is nearest that mean, and counts
setup from its late arrival and hold from its early one. The hand-off SDC has
to serve all three corners with one register, so each delay carries a
``-reference_pin`` on the register whose early and late arrivals come nearest
those of sign-off's register at every corner. Each SDC's header names both
registers and gives their arrivals. On top run 29 they differ by 0.2 ps at
most for ``clk`` and 1.1 ps for ``pclk``, where sign-off takes another
register than the SDC at SS and FF. On slice run 28 they differ by 1.2 ps
at most.

Every functional input is registered next to its pin, and every output comes
from a flop. The exceptions are the ready inputs ``axi_awready``,
``axi_wready``, ``axi_arready`` and ``de_snap_ready``, which steer wide
registers in the same cycle and are the block's most sensitive inputs. The
worst input path of top run 29 at SS runs from ``axi_wready`` to
``u_axi_write.wdata_q[91]`` (38.3 ps of setup slack). In release 1.0 it ran
from ``axi_rdata[130]`` to its port register (22.3 ps, top run 28).
``cmd_valid`` and ``cmd_op`` also pass one gate before the flops of
``cmd_ready`` and ``upd_ready``. ``axi_awvalid``, ``axi_wvalid`` and
``axi_arvalid`` pass one AND gate with ``rst_n`` after their flops (section
"Resets").

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Inside the block the two clock domains meet only in the APB handshake and in
the reset level that tells the APB side that the core is in reset. The SDC
bounds each of these paths to one core period (943 ps) from flop to flop
without clock latency, and excludes it from hold, because the clocks have no
fixed phase:

* the request flop into the first stage of its synchronizer, and the
  acknowledge flop likewise;
* the held APB address, write data and direction into the core, which
  captures them two ``clk`` edges after the first stage of the request's
  synchronizer has taken the request, at the earliest;
* the held response data and error into the ``pclk`` side, taken only on the
  synchronized acknowledge;
* the synchronized core reset into the ``pclk`` side's synchronizer;
* ``rst_n`` and ``presetn`` from the pins, which reach only their own
  synchronizers.

Fetch-return pass-through
-------------------------

``fetch_in[528:0]`` appears on ``fetch_out[528:0]`` exactly two ``clk``
cycles later, whatever the engine does. The bus has two register stages with
no reset, one at each end of the block, and keeps running while either reset
is low. Its input and output budgets are 470 ps at each end. In scan shift its
registers are on the block's scan chains, so ``fetch_out`` carries scan data
and must be ignored by the receiver.

AXI4 master
-----------

The master uses one ID, so it has no ID ports. The fabric's port ties AWID
and ARID to 0, ignores BID and RID, and returns responses in order. The block
has no AxLOCK, AxCACHE, AxPROT, AxQOS, AxREGION or user signals, so the
fabric's port ties them to its own defaults. Every beat is 32 bytes (AxSIZE
= 5), every burst is INCR, and the write strobe is always all ones. Bursts
have at most 16 beats and never cross a 512-byte boundary. AW may run ahead
of W. W may also run ahead of its AW, by the beats of one burst: those of the
burst whose AW is offered, which AXI4 allows. The fabric's port must accept a
W beat before its AW, and may hold AWREADY until it sees WVALID. Addresses are
40 bits, and a ring or a load whose range passes the top of that space goes on
at address 0.

Power
-----

The top's grid ends in VDD and VSS straps on M8, running east to west, and on
M9, running north to south, all 1.6 um wide. Each rail's M9 straps stand at
a 21.6 um pitch and its M8 straps at 10.8 um. The M9 straps
are the supply pins and run the full height of the block. The chip joins them
on M9, over the straps or at their ends on the north and south edges, and the
LEF also offers the ends of the M8 straps on the west and east edges. Inside,
each slice's supply pins are its M5 straps (0.12 um at a 4.32 um pitch), which
the top joins from M6.

The static IR-drop limit is 3% of the supply per rail, shared as 1% inside
each slice and 2% in the top, counted from the top's M9 supply pins with the
chip's grid taken as ideal there. The chip's own drop up to those pins is
outside the block's budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (TT, workload)
     - Worst drop, VDD
     - Worst drop, VSS
     - Limit
   * - ``ce_slice`` (run 28)
     - 29.2 mW
     - 0.28% (1.95 mV)
     - 0.32% (2.22 mV)
     - 1%
   * - ``ce_top`` (run 29)
     - 157.7 mW, each slice at 29.2 mW
     - 0.88% (6.14 mV)
     - 0.86% (6.01 mV)
     - 2%

The power is sign-off's, on the testbench's sustained workload at TT with
``clk`` at 943 ps and ``pclk`` at 10 ns. Each SRAM macro is taken at 3 mW on
top of what its Liberty states, 54 mW for the 18 macros. Release 1.0 drew
157.6 mW (top run 28), with drops of 1.07% on VDD and 1.03% on VSS at the top
and 0.32% and 0.29% in the slice.

Scan
----

The block has 21 scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``,
with a shared ``scan_en``. Chains 0 to 3 are the top's own ``clk`` chains,
chain 4 its ``pclk`` chain, and chain 5 + 4s + c is chain c of slice s. No
chain mixes clocks. During shift the tester holds ``scan_en`` at 1 and both
resets high, and pulses ``clk`` and ``pclk`` at 100 MHz at most. Every clock
gate follows ``scan_en``, so every scan flop shifts. The scan flops of the kit
have only an inverted output, so a chain may return its bits inverted.
``ce_top_scan.txt`` lists each chain's flops in shift order and marks those
that hold the complement of the bit that entered.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (top run 29, slice run 28)
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 2,121
     - inverted
   * - 1, 2, 3
     - ``clk``
     - 2,122 each
     - true
   * - 4
     - ``pclk``
     - 132
     - true
   * - 5, 9, 13, 17 (chain 0 of each slice)
     - ``clk``
     - 1,750 each
     - true
   * - 6, 10, 14, 18 (chain 1 of each slice)
     - ``clk``
     - 1,751 each
     - inverted
   * - 7, 11, 15, 19 (chain 2 of each slice)
     - ``clk``
     - 1,751 each
     - true (inverted in release 1.0)
   * - 8, 12, 16, 20 (chain 3 of each slice)
     - ``clk``
     - 1,751 each
     - inverted

That is 36,631 scan flops, 8,619 of the top's own and 7,003 in each slice:
every flop of the block, the reset synchronizers' four included.

The slice abstract
------------------

The slice abstract is ``ce_slice.lef`` with ``ce_slice_SS.lib``,
``ce_slice_TT.lib`` and ``ce_slice_FF.lib``. The top was placed, routed and
signed off against exactly these files, and its own Liberty views were
written with them, so ``ce_top``'s timing leaves out the paths inside the
slices. A flat run of the chip can replace each slice with ``ce_slice.v`` and
``ce_slice.spef`` (read with ``-path u_sliceN``). It must then also derate the
slices' staging macros (``fakeram_256x64``) by 10% in place of 5%, as the
slice's own SDC does (``set_timing_derate -early -cell_delay 0.90`` and
``-late -cell_delay 1.10`` on ``[get_lib_cells */fakeram_256x64]``), because
the top's SDC reads each slice as one view and cannot name those cells. The
project's own flat timing of the whole hierarchy on release 1.5 (slice run 30,
top run 35, with that derate) passed in both modes at every corner, with
register paths at +42.9 ps of setup at SS and +8.4 ps of hold at FF
(document "Warminster-CE project checks"). Its worst hold, +1.4 ps at FF on
``fetch_in[521]``, is counted from the top's own reference register; as the
top's SDC reads flat it is -1.1 ps (section "Port timing").

The slice's LEF obstructs M1 to M5 over its whole outline and leaves M6 and
M7 free, so the top routes across the slices on those layers. The wires from
the fetch pins to the column run there.

The four slices are the same layout in four orientations: ``u_slice0`` R0 in
the south-west, ``u_slice1`` MY in the south-east, ``u_slice2`` MX in the
north-west and ``u_slice3`` R180 in the north-east.

Memory map
----------

The staging RAM is rebanked onto four 256x64 macros per slice, two banks of
two, with 32 KB in all. "Memory map" gives the placement of every line in the
slices, banks and macros, and the layout of a dump beat on AXI. It is handed
over as ``memory_map.rst`` beside the views.

How the views were checked
--------------------------

``make handoff-readback`` first compares each level's ports across its LEF,
its three Liberty views and its netlist, names and directions, and then reads
the hand-off files in a fresh OpenSTA session per mode and corner: the kit's Liberty for the cells and
macros, the slices' views at the top, ``LEVEL.v``, ``LEVEL.spef`` and
``LEVEL_MODE.sdc``, and no script of the project. It fails on a cell that
does not link, a loaded net without parasitics, any message while the SDC is
read (a name that matches nothing among them), any unconstrained or
unclocked endpoint in ``check_setup``, or a worst setup or hold slack more
than 2 ps from sign-off's figure for that mode and corner. The SPEF is the
same extraction that sign-off makes, net for net, so the 2 ps cover only the
reference register. The hand-off SDC counts from one register at all three
corners, where sign-off has a register of its own at each, and the SDC's
header gives how far apart their arrivals lie.

The read-back of the release 1.1 views (slice run 28 and top run 29)
passed. The 295 signal port bits of the slice and the 2,087 of
the top were the same in every view. Every cell linked, every loaded net had
parasitics, the SDC files read without a message, and ``check_setup`` found
nothing. The slack, against sign-off's figures for the same runs:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup (ps)
     - Sign-off
     - Hold (ps)
     - Sign-off
   * - ``ce_slice``, func, SS
     - 56.2
     - 55.1
     - 38.8
     - 38.8
   * - ``ce_slice``, func, TT
     - 133.3
     - 132.1
     - 22.8
     - 22.8
   * - ``ce_slice``, func, FF
     - 173.4
     - 173.0
     - 13.8
     - 13.8
   * - ``ce_slice``, shift, SS
     - 3,226.1
     - 3,225.1
     - 38.8
     - 38.8
   * - ``ce_slice``, shift, TT
     - 3,303.2
     - 3,302.0
     - 22.8
     - 22.8
   * - ``ce_slice``, shift, FF
     - 3,343.4
     - 3,343.0
     - 13.8
     - 13.8
   * - ``ce_top``, func, SS
     - 34.1
     - 34.1
     - 30.8
     - 30.8
   * - ``ce_top``, func, TT
     - 141.8
     - 141.7
     - 17.2
     - 17.2
   * - ``ce_top``, func, FF
     - 197.3
     - 197.1
     - 9.9
     - 9.9
   * - ``ce_top``, shift, SS
     - 109.7
     - 109.7
     - 30.8
     - 30.8
   * - ``ce_top``, shift, TT
     - 362.6
     - 362.6
     - 17.2
     - 17.2
   * - ``ce_top``, shift, FF
     - 496.7
     - 496.7
     - 9.9
     - 9.9

The largest difference is 1.2 ps, in the slice's setup at TT, whose worst
path starts at ``req_data[53]`` and so counts from the reference register.
Before the hand-off SDC followed sign-off's own registers, release 1.0's views
read 3.3 ps off in the slice's setup at SS (record "Hand-off read-back: the
reference register of the port budgets").

``make handoff-scan-flush`` shifts a random pattern through every chain of the
hand-off netlists in the simulator, the slice alone and the top with its
slices. On the release 1.1 views every chain gave the pattern back after as
many shifts as the scan description lists flops, with the polarity it lists,
and no unknown bit.

``make handoff-readback-faults`` takes the ``create_clock`` of ``pclk`` out of
a copy of the top's functional SDC and expects the read-back to fail on it at
SS. It was not run on the release 1.1 views. On release 1.0's views (top run
28) it failed with 172 messages while the SDC was read
(``clock 'pclk' not found``) and 433 unconstrained or unclocked endpoints from
``check_setup``, among them 132 register clock pins. Note that the worst slack
did not move (22.6 and 31.5 ps), because the
``pclk`` domain holds neither worst path, so the slack comparison alone would
not have caught this fault. The same target also turns the output
``req_credit`` into an input in a copy of the slice's LEF, and the port
comparison failed on it.

Note that the kit's Liberty gives each clock gate's CLK to GCLK arc a
condition on ENA and SE, so that OpenSTA passes no clock through a gate whose
enable is held at 1. In shift mode ``scan_en`` holds every gate's SE at 1, and
the registers behind the gates would go untimed. Sign-off and the read-back
drop that one condition in a copy of the sequential Liberty, and the chip's
timing should do the same.

Estimates and what was not checked
----------------------------------

* The SRAM macros have typical views only. Every path through a macro is
  timed at SS and FF from that typical view with a 10% derate in place of
  5%, so those paths are estimates. The macros' power is what their Liberty
  states plus 3 mW each, so the power and IR-drop figures are estimates too.
* The macros have no layout in the kit. Their GDS cells are empty, and DRC
  and LVS took them as their LEF pins.
* Sign-off's DRC runs the deck on a drawn sample of windows. On the release
  1.1 layouts the whole runs and further draws (slice seeds 2 to 10, top
  seeds 2 to 4) read at least 86 of the slice's 140 windows and 236 of the
  top's 693, with no judged marker. The other windows, most of them over the
  slices and macros, were not read (record "DRC windows of the release
  layouts").
* ASAP7 has no LVS deck. Sign-off's LVS traced the GDS's metal and vias to
  the cells' pins, found no short or open, and extracted no device. It
  traced the slices to their pins and did not check inside them at the top.
* The hand-off GDS of each level is a copy of the final GDS of its run, with
  the same SHA-256 sum. Release 1.1 was built once, so its GDS was not
  compared with a second clean build, as release 1.0's was.
* Glitch power is left out, because the workload's activity comes from a run
  without cell delays.
