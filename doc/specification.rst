Warminster-CE specification
===========================

Warminster-CE is the constant engine of the GPU command processor. The
micro-engine writes shader constants into a 32 KB staging RAM, one masked
128-bit line at a time, and at each draw it asks for a dump. A dump copies a
range of the staging RAM into one of four rings in memory as a versioned
snapshot, and the draw engine is told when the snapshot has landed. A load
does the reverse and fills part of the staging RAM from memory.

The block is closed in ASAP7 at 1.06 GHz as four identical hardened slices
under a top. Each slice holds a quarter of the staging RAM, interleaved by
line, with its own merge buffer and read-modify-write pipeline. The top steers
updates and commands, sequences dumps, buffers dump beats, drives the AXI4
master and keeps the rings. What the block's users see at its ports and
registers is fixed in the document "Warminster-CE interface", and the
placement of data in the RAM and in memory in the document "Memory map". This
document covers how the block is built.

Levels, clocks and modes
------------------------

These names are used by the sign-off limits and must not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels (sign-off configurations and top modules)
     - ``ce_slice``, ``ce_top``
   * - Slice instances in ``ce_top``
     - ``u_slice0`` to ``u_slice3``
   * - Core clock (1.06 GHz, 943 ps) and its reset
     - ``clk``, ``rst_n``
   * - APB clock (100 MHz, asynchronous to ``clk``) and its reset
     - ``pclk``, ``presetn``
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz,
       ``scan_en`` = 1)
   * - Scan ports
     - ``scan_en``, ``scan_in[20:0]``, ``scan_out[20:0]`` at the top,
       ``scan_in[3:0]``, ``scan_out[3:0]`` at each slice

Setup and hold are closed at SS (0.63 V, 100 C), and hold also at FF
(0.77 V, 0 C), all with 5% OCV. Setup uncertainty is 30 ps and hold
uncertainty 8 ps. At most 25% of the cells at each level are SLVT, and LVT
is unrestricted.

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``ce_sram_256x64``, ``ce_sram_64x256``, ``ce_clock_gate`` (the kit's ICG,
with its test enable on ``scan_en``) and ``ce_sync`` (two flops). The kit has
no behavioural model of the 64x256 macro, and its model of the 256x64 ORs
the write data into the old word, so the project keeps its own models of
both for simulation.

Resets
------

Both resets are active low and asynchronous at the pins. Each goes through a
reset synchronizer (``ce_reset_sync``, two stages) in its own clock domain,
and every other flop uses a synchronous reset. The slices take the top's
synchronized core reset and register it once more inside, and the top holds
off its streams until the slices are out of reset ("Warminster-CE
interface", section "Slice ports"). No
top-level flop sees both clocks except in the synchronizers.

A reset of the core domain alone returns every core register, ring, queue,
credit counter and merge-buffer entry to its reset value and drops all
outstanding AXI work. The staging RAM macros are not reset, and entries still
in the merge buffers are lost, so a line's content after a core reset is
unspecified until it is written again. The fabric's port for this master and
the draw engine's snapshot interface are reset by the same ``rst_n``, which
keeps both sides of each protocol in step. The fetch-return registers have no
reset and keep running. While the core is in reset the APB slave completes
every access with PSLVERR. The ``pclk`` side learns of the core's reset
through a ``ce_sync``, so it sees the core leave reset a few ``pclk`` cycles
late.

A reset of the APB domain alone resets only the APB slave and its half of the
handshake. The core registers keep their values. The ``pclk`` side drops its
request, and the core side finishes or ignores the access in progress and
drops its acknowledge when it sees the request fall. The ``pclk`` side raises
no new request until the acknowledge is low, so the next access after
``presetn`` rises is served normally. The minimum length of each reset is
given in "Warminster-CE interface", section "Clocks, resets and scan".

Staging RAM and its rebank
--------------------------

The engine was architected around a 256x128 SRAM, two per slice. That macro
has been withdrawn from the memory release and is pruned from the build's
copy of the platform, so no level may instantiate it. Each slice's 8 KB is
now two banks, and each bank is a width-split pair of 256x64 macros, one
for each half of the line. Both macros of a bank always see the same
address, so a bank
reads or writes one whole 128-bit line per cycle. The two banks are
independent and can each do one access per cycle.

.. list-table::
   :header-rows: 1

   * - Macro
     - Level
     - Count
     - Use
   * - ``fakeram_256x64``
     - slice
     - 4 per slice, 16 in all
     - staging RAM, two banks of two macros
   * - ``fakeram7_64x256``
     - top
     - 2
     - dump buffer, 128 beats
   * - ``fakeram_256x128``
     - none
     - 0
     - withdrawn

This gives 4 slices x 2 banks x 256 rows x 16 bytes = 32 KB. The split of a
line address into slice, bank and row, and the beat layout, are given in the
document "Memory map".

Slice
-----

A slice has four units: the ingress, the merge buffer, and one bank pipeline
for each bank. Its ports and their rules are listed in "Warminster-CE
interface", section "Slice ports".

Ingress
~~~~~~~

The ingress takes two streams from the top, each under its own four credits.
The write stream carries line writes and dump-start markers in the order the
top accepted them. The read stream carries dump reads. Each stream has a
four-entry queue, and each entry leaving its queue returns a credit pulse.

A dump read is served only after its dump's marker has left the write stream.
It may then pass any write that is still queued behind the marker, because
such a write is for a later snapshot and is held anyway. With one shared
stream this was not possible, and a slice could deadlock with its merge
buffer full of held lines and the dump reads that would release them queued
behind the next write.

Merge buffer
~~~~~~~~~~~~

The merge buffer has ``MERGE_DEPTH`` entries, 24 since the trial synthesis
(the legal range is 8 to 24). Each entry holds a row, a bank, 128 data
bits, a 4-bit dword mask, a ``held`` flag and an idle counter. A write to a
line that has an entry, and whose entry has not issued to its bank, coalesces
into it under its mask. Otherwise the write allocates a new entry. An update
never coalesces into an entry that has already issued, because its merged
write would then be lost behind the issued one.

An entry retires to its bank when its mask is full, when occupancy passes a
high-water mark (oldest entry first), when it has been idle for a set number
of cycles, or when a dump reads its line. The high-water mark and the idle
count are slice parameters fixed at synthesis. When no entry is free the
write stream stops, its credits stop returning, and ``upd_ready`` falls at
the top.

While a dump is open, a write to a line in the dump's range that the dump has
not yet read allocates a ``held`` entry. It never coalesces into an entry
written before the dump, and it never retires before the dump has read its
line. The flag clears when the dump's read passes the line, and no entry is
held once the dump closes.

Held entries give the updates a lead over an open dump. Say updates run one a
cycle from L lines ahead of the dump's first line, while the dump reads two
lines a cycle. The held lines peak at L/2 after L/2 cycles and then fall as
the dump passes them. They are spread over four slices, so each slice holds
at most L/8 of them. At 24 entries per slice, updates up to about 192 lines
ahead never stall. Further ahead, or while the dump waits for ring space, the
write stream stalls when the held entries run out and goes on as the dump
passes.

``MERGE_DEPTH`` is set at trial synthesis. The first synthesis counts the
cells, and the depth is then chosen in its range to bring the slice nearest
its estimate of 21,000 cells, provided the address match still closes timing
at placement. Every entry serves the function, because it adds coalescing and
eight lines of update lead. The trial synthesis of depths 8, 16 and 24 gave
11,192, 14,919 and 18,528 cells, so the depth is 24, the one nearest the
estimate. The record "Merge-buffer depth" in runs/ gives the cells and the
address-match slack at each depth tried.

Bank pipeline
~~~~~~~~~~~~~

Each bank has its own read-modify-write pipeline, and every write to the
bank, merged or plain, passes through it in issue order.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - issue
     - The bank arbiter picks a dump read or a retiring entry, a dump read
       first. The address and controls are registered into the macro pins,
       together with the entry's mask and the forwarding select found by
       comparing the row with every merged line not yet written.
   * - merge
     - Read data from both halves arrive. The old line is the macro data, or
       the newest merged line of the same row still waiting for the macro.
       The entry's dwords replace it under the mask. The result is registered
       as write data, as a forwarding copy and, for a dump read, as the
       slice's dump output.
   * - write
     - The oldest waiting merged line is written to both halves as soon as
       the port is free. Up to three merged lines wait, in issue order.

The macros are single-port and have no write mask, so every partial write is a
read followed by a write of the whole line. Each cycle the port goes to a dump
read first, then to the oldest waiting merged line, and only then to the read
of a retiring entry, so waiting writes cannot starve. A plain write (full
mask) skips the read but still takes a waiting slot, which keeps it in order
behind an older partial write of the same line. A retirement issues only while
fewer than two merged lines are waiting or in the merge cycle, which keeps the
third place for a dump read that merges an entry and writes its line back.

With dump reads on a bank every four cycles and retirements in between, a
merged line can be pushed back more than once, which is why three waiting
lines are kept and every issue compares its row with all of them. A read
therefore never sees a row older than the last write issued to it.

The merge cycle is the tightest logic in the slice. The macro's
clock-to-output, two mux levels with a 128-bit fanout, and the setup of the
registers must fit in one cycle, because a back-to-back write to the same row
needs the merged line at once. To keep the cycle short, the forwarding select
and the mask are registered at issue, and the merge cycle holds nothing else.

A dump read of a line that has an entry written before the dump merges that
entry in the same pass, writes the line back and frees the entry. A dump
never waits for the merge buffer to drain.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ce_update_steer``
     - skid buffer on the update input, each slice's write stream built from
       updates, load lines and dump-start markers in acceptance order and
       routed by ``line[1:0]``, and each slice's write credits
   * - ``ce_command``
     - takes one command at a time and holds ``cmd_ready`` low until it has
       finished on the slice side
   * - ``ce_dump_seq``
     - issues dump reads two lines a cycle (slices 0 and 1, then 2 and 3),
       builds the header beat, and pairs the two lines of each beat through
       a small FIFO per slice that is bypassed when empty
   * - ``ce_dump_buffer``
     - 128-beat FIFO in the two 64x256 macros, banked by beat parity
   * - ``ce_axi_write``
     - AW and W for snapshots, and B responses counted per snapshot
   * - ``ce_axi_read``
     - AR and R for loads, with each R beat turned into two full-mask line
       writes
   * - ``ce_ring``
     - four rings, each with base, size, offsets, next version and a queue
       of up to 8 outstanding snapshot sizes, and the space check, the
       in-order reports and the consumed pulses
   * - ``ce_apb_slave``, ``ce_regs``
     - the APB3 slave in the ``pclk`` domain and the registers in the ``clk``
       domain, joined by a four-phase request and acknowledge handshake
   * - ``ce_fetch_pipe``
     - the two-stage fetch-return pipeline
   * - ``ce_reset_sync``
     - one per clock domain

Dump path
~~~~~~~~~

A dump is accepted from the command port register. The space check for its
ring is kept as a registered flag, so the sequencer can start in the next
cycle. The marker goes to every slice's write stream at acceptance, and the
sequencer then issues one beat of reads a cycle, beat j from slices 0 and 1
when j is even and from slices 2 and 3 when it is odd. It issues a beat only
while the dump buffer has room for it and for every beat already in flight,
because the slices' dump outputs cannot be stopped.

The dump buffer is banked by beat parity, so a write and a read in one cycle
normally go to different macros. When they clash on one macro, the write goes
first, and after that the parities of the write and read pointers stay apart.
The pairing FIFOs and the dump buffer are bypassed when they are empty.

``ce_axi_write`` cuts the snapshot into bursts of at most 16 beats that never
cross a 512-byte boundary and are split again at the ring's end. AW may run
ahead of W, so the W beats of a snapshot go out back to back while the
fabric takes them. With a single AXI ID the B responses return in AW order,
and a count of bursts per snapshot is enough to tell when a snapshot has
landed.

Rings and reports
~~~~~~~~~~~~~~~~~

Each ring keeps its committed base and size, its write and read offsets, its
next version and a queue of up to 8 snapshot sizes. A snapshot takes its
place in the queue when its dump passes the space check and leaves it at its
consumed pulse. The space check passes when the ring has fewer than 8
snapshots and at least (1 + beats) x 32 free bytes. An order queue of ring
numbers, up to 32 deep, keeps the dump order across rings, so reports leave
``ce_ring`` in that order however the B responses of different snapshots
complete.

Register path
~~~~~~~~~~~~~

``ce_apb_slave`` captures an access, holds ``apb_pready`` low and raises a
request. ``ce_regs`` sees the request through a ``ce_sync``, performs the
access in the ``clk`` domain and raises an acknowledge with the read data and
the error flag, which stay stable until the request falls. Only the request
and acknowledge cross through synchronizers, and the data they qualify is
held stable while they are up.

Ordering
--------

The order rules seen at the ports are those of "Warminster-CE interface",
section "Ordering and collisions". Inside, a few mechanisms keep them, and
the reference model, the protocol models and the testbench check the same
rules.

* One order for writes. ``ce_update_steer`` puts updates, load lines and
  dump-start markers into each slice's write stream in acceptance order, with
  an update ahead of a command accepted in the same cycle. From there each
  bank writes in issue order.
* One open dump. A dump opens at its acceptance and closes when every one of
  its lines has been read in the slices. Commands run one at a time, so no
  second marker is sent while a dump is open, and a snapshot holds exactly
  the writes that came before its marker.
* Held entries. While a dump is open, updates to lines it has not read are
  held in the merge buffer as described above, and no entry is held once it
  closes.
* Loads. ``ce_command`` keeps ``upd_ready`` low while a load's lines enter
  the write streams, and ``ce_axi_read`` waits for the B responses of every
  earlier dump before its first AR.
* Full ring. An accepted dump issues no read while its ring lacks space or
  already holds 8 snapshots. The dump stays open meanwhile, so updates to its
  range are held and, when the held entries run out, stall.
* After the slices. The AXI writes and responses of a dump go on after it
  has finished on the slice side, and the next command can start meanwhile.

The document "Protocol models" records what the ring and slice models check,
what they leave out and what their writer had to decide. A decision there
that changes a rule is written into this specification as well.

Floorplan
---------

The die is a rectangle about 1.6:1 with the wide side horizontal. The four
slices form a 2x2 array on either side of a central column, 45 um wide, that
runs from the south edge to the north edge and holds the top's logic. The
slices' port edges face the column, so the four 128-bit dump paths and the
line-write buses stay short. ``u_slice0`` and ``u_slice1`` form the south
row, west and east, and ``u_slice2`` and ``u_slice3`` the north row, so the
two lines of every beat arrive from opposite sides of the column at the same
height. The east slices are mirrored copies (MY) of the west ones. A plain
routing channel separates the two rows of slices, and thin strips along the
west and east edges hold the port buffers and port registers of those
interfaces.

The column holds, from south to north, the AXI units with their pins and the
fetch R1 stage, the two dump-buffer macros stacked in the middle with their
pins facing the logic, the command, ring and steering units, and the fetch R2
stage. Note that the column is a placement region of the top, not a plain
channel between slices. The only plain channel is the one between the rows.

Each 64x256 macro has all its 521 signal pins on one side edge, on M4, and
its 512 data pins are packed into the lower 32 um of that edge. The logic in
front of that edge is kept sparse to leave room for pin access, and the
column's other logic sits north and south of the two macros.

Sizes
~~~~~

Utilization at each level is taken at the start of placement, from the
synthesized cells with scan flops and before taps, repair and the tree. It is
the level's own standard cells plus its own macros, over the core area less
the footprints of the hardened slices. Both levels use their whole outline as
core area, because neither has a power ring. The slice aims at 52% and the top
at 54%. The cell areas below are estimates, about 2,600 um2 per slice and
2,200 um2 at the top, and the trial synthesis figures will replace them. Macro
areas are the LEF footprints.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top
   * - Standard cells (estimate)
     - 2,600 um2
     - 2,200 um2
   * - Macros
     - 4 x 16.72 x 42.00 = 2,809 um2
     - 2 x 33.25 x 46.80 = 3,112 um2
   * - Cells and macros
     - 5,409 um2
     - 5,312 um2
   * - Area needed at the target
     - 5,409 / 0.52 = 10,402 um2
     - 5,312 / 0.54 = 9,837 um2
   * - Chosen outline
     - 119 x 87 um = 10,353 um2
     - 287 x 178.5 um, less the slices = 9,818 um2
   * - Utilization
     - 52.2%
     - 54.1%

The top's outline follows from the slices. Across the die we have two 2 um
edge strips, two slices and the column, so the width is 2 + 119 + 45 + 119 +
2 = 287 um. Up the die we have two slices and the channel, 87 + 4.5 + 87 =
178.5 um. That is 1.61:1. The top's own area is the column (45 x 178.5 =
8,033 um2), the strips (2 x 2 x 178.5 = 714 um2) and the channel (4.5 x 238 =
1,071 um2). The sizes are rounded to the placement grid (0.270 um rows and
0.054 um sites) in the floorplan script.

The channel could be up to 12 um wide, but at 12 um the die grows to 287 x
186 um, the top's area to about 11,970 um2 and its utilization falls to about
44%. The top's target therefore leaves room for a channel of only about 4
to 5 um, and we take 4.5 um. When the measured cell areas arrive, the slice
outline is sized first for 52%, and the column and channel are then set for
the top's 54%.

Pins
~~~~

Pins on the south and north edges use the vertical layers M5 (48 nm pitch)
and M7 (64 nm), and pins on the west and east edges the horizontal layers M4
(48 nm) and M6 (64 nm). We count a usable pin place at every second track.
The counts are taken from the port tables of "Warminster-CE interface".

.. list-table::
   :header-rows: 1

   * - Edge, stretch
     - Ports
     - Pins
     - Layers
     - Places
     - Used
   * - South, column end (45 um)
     - AXI4 master (AW 55, W 291, B 4, AR 55, R 261)
     - 666
     - M5, M7
     - 468 + 351 = 819
     - 81%
   * - South, in front of the south slices (238 um)
     - ``fetch_in``
     - 529
     - M7
     - 1,859
     - 28%
   * - North, in front of the north slices (238 um)
     - ``fetch_out``
     - 529
     - M7
     - 1,859
     - 28%
   * - North, column end (45 um)
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 45
     - M5
     - 468
     - 10%
   * - West (178.5 um)
     - ``upd_`` 145, ``cmd_`` 66, ``apb_`` 81, ``pclk``, ``presetn``
     - 294
     - M4, M6
     - 1,859 + 1,394 = 3,253
     - 9%
   * - East (178.5 um)
     - ``de_``
     - 24
     - M4, M6
     - 3,253
     - 1%
   * - Slice, port edge (87 um)
     - ``req_`` 144, ``rd_`` 11, ``dmp_`` 129, clock, reset and scan 11
     - 295
     - M4
     - 906
     - 33%

The AXI and ``fetch_in`` pins together (1,195) would not fit at the column's
south end, so ``fetch_in`` is spread along the south edge in front of the
south slices, with its buffers and R1 at the column's south end, up to about
120 um away. Its wires run east and west on M6 above the slices, which route
only up to M5. ``fetch_out`` is spread likewise along the north edge, with R2
at the column's north end. The fetch bus runs north in the column on M7,
clear of the dump paths, which run east and west on M6. The AXI stretch is
81% full, so those pins are placed in interface order with the address and
control pins nearest the column's centre.

Inside a slice
~~~~~~~~~~~~~~

Each bank's two macros face each other, pin edge to pin edge, across a
channel of about 12 um that holds that bank's merge datapath, so the read
data of both halves meet in the middle. A bank is then 16.72 + 12 + 16.72 =
45.4 um wide and 42 um tall. Two banks stacked would need 84 of the slice's
87 um and leave no room for keep-outs, so the two banks sit side by side
along the slice's outer edge, away from the row channel. The merge buffer and
the ingress fill the rest, between the banks and the port edge. The 256x64
macro has all its pins on one side edge, on M4, so one macro of each pair is
mirrored (MY) to face its partner.

The channel is tight. By our estimate a bank's merge datapath holds about 500
flops (three waiting lines, the write data and the dump output), some 190 um2
of flops alone, against 504 um2 of channel, so part of it will sit past the
channel's ends toward the merge buffer. The first placement will show how
much.

Layers and supply
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
     - Supply pins
   * - ``ce_slice``
     - M1 to M5
     - rails on M1 and M2, straps on M5
     - the M5 straps
   * - ``ce_top``
     - M1 to M7
     - rails on M1 and M2, straps on M5 and M6, grid on M8 and M9
     - M9

The top joins each slice's M5 straps from M6 straps laid across them, which
stack up to its M8 and M9 grid. In the column and the strips the top's own
rails reach the grid through its M5 and M6 straps. The dump-buffer macros
block M1 to M4, so the column's signals cross them on M5 and above.

Clocks and scan
---------------

The core clock tree is built at each level. In the slice it is built to a
small skew at the slice's own registers and macros. At the top, the tree must
reach each slice's clock pin early by that slice's insertion delay, as given
by its timing view, so that the flops on both sides of the boundary are
balanced. The hold margin of top-to-slice paths depends on this balance.
Flat timing of the whole hierarchy is run by a project script in every mode
and corner. The ``pclk`` tree is small and stays in the top.

All flops are scan flops with synchronous reset. Wide registers that load
under an enable, such as the merge-buffer entries, are clock-gated through
``ce_clock_gate``, whose test enable follows ``scan_en`` so that every flop
shifts. The chains are stitched by location
after the first global placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Top ports
   * - top chains 0 to 3
     - ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - top chain 4
     - ``pclk``
     - ``scan_in[4]``, ``scan_out[4]``
   * - chain c of slice s (4 per slice)
     - ``clk``
     - ``scan_in[5+4s+c]``, ``scan_out[5+4s+c]``

This gives 21 chains. The top passes each slice chain to its own ports. A
chain never mixes clocks, and a synchronizer's flops belong to the chains of
their receiving clock. A chain never ends on a synchronizer's first stage,
because that flop can go metastable in functional mode and would then drive
the scan output directly. In ``shift`` mode the fetch-return registers are in
the top's chains, so ``fetch_out`` carries scan data.

Budgets
-------

Flop to flop
~~~~~~~~~~~~

The core period is 943 ps and setup uncertainty takes 30 ps, which leaves
913 ps. With the 5% late derate on the data path, about 913 / 1.05 = 870 ps
of cells and wire fit between two flops, counting the launching flop's
clock-to-output and the capturing flop's setup. The derate on the part of the
clock tree that two flops do not share comes off this as well.

Each SRAM has a typical-only timing view, derated by 10%. The 256x64 macro's
clock-to-output is 218 ps in its view, so 240 ps once derated. In the merge
cycle that leaves 913 - 240 = 673 ps, and after about 40 ps of setup for a
scan flop at SS we have 633 ps, or about 600 ps of logic and wire before the
derate, for the two mux levels and the 128-bit fanout of the registered
select. The fetch bus hops from R1 to R2 across the die height, about 180 um
on M7, with the full flop-to-flop budget.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. For an
input, the outside takes its external delay, and the inside path, pin to
flop, is derated late by 5%. The capture clock is derated early by 5% of its
insertion delay L. For an output the launching clock is derated late in the
same way. So the inside gets

   (943 - 30 - external delay - 0.05 L) / 1.05

and with L about 150 ps (an estimate to be replaced by the first tree
report) the 0.05 L term is about 7.5 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Inside budget
   * - micro-engine (``upd_``, ``cmd_``)
     - 380 ps
     - (943 - 30 - 380 - 7.5) / 1.05 = 500 ps
   * - draw engine (``de_``)
     - 425 ps
     - (943 - 30 - 425 - 7.5) / 1.05 = 458 ps
   * - AXI4 master (``axi_``)
     - 520 ps
     - (943 - 30 - 520 - 7.5) / 1.05 = 367 ps
   * - fetch return, each end (``fetch_in``, ``fetch_out``)
     - 470 ps
     - (943 - 30 - 470 - 7.5) / 1.05 = 415 ps
   * - APB (``apb_``, 10 ns)
     - 4.0 ns
     - about 5.7 ns

Each inside budget holds the port buffer, the pin wire (up to 120 um for the
fetch bus) and the register's setup or clock-to-output. Every functional
port is registered next to its pin with only buffers between, and outputs
come straight from flops. The exceptions are the ready inputs that must steer
a wide register in the same cycle (``axi_wready``, ``axi_awready``,
``axi_arready`` and ``de_snap_ready``). Each drives a buffered tree, and its
path is checked against its budget from the first placement on.

At the slice boundary the slice SDC gives the outside 65% of the period,
613 ps, on each side. Inside the slice that leaves 943 - 30 - 613 = 300 ps
before derates for the pin buffer and the port register, which is ample
because every slice port is registered next to its pin. The top's side of
each path then has the other 613 ps for the slice's clock-to-output, the
wire across the column and the top's register.

Dump latency
~~~~~~~~~~~~

A dump's latency counts from the cycle in which a slice presents the read
address to its macros (cycle 0) to the cycle in which the beat is on
``axi_wdata``, with an idle fabric and no competing traffic. The limit is 8
cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the line is
   * - 0
     - read address at the bank's macro pins
   * - 1
     - macro read and dword merge, into the slice's dump output register
   * - 2
     - into the slice's output port register
   * - 3
     - across the boundary into the top's beat register
   * - 4
     - dump-buffer write
   * - 5
     - dump-buffer read
   * - 6
     - into the W output register
   * - 7
     - on ``axi_wdata``

That is 7 cycles, one inside the limit. When the dump buffer is empty it is
bypassed, cycles 4 and 5 drop out and the beat is on the port at cycle 5. No
pipeline stage can be added on the dump path without using the cycle in
hand. An assertion in the RTL checks the latency on every uncontended dump
read in every run.

Snapshot time
~~~~~~~~~~~~~

The sustained workload runs a 1,024-beat dump while updates go one a cycle
to sequential lines from the dump's first line, with a fabric that never
stalls. The snapshot is 1,025 W beats with its header, so the count is set
by the start-up and the latency.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - command accepted at the pins, into the command port register
   * - 1
     - sequencer starts, with the ring-space flag already registered, and
       the marker and the first read pair go into the top's slice port
       registers
   * - 2
     - into the slices' input registers
   * - 3
     - marker leaves the write stream, the read is arbitrated
   * - 4
     - latency cycle 0 of beat 0
   * - 9
     - beat 0 on ``axi_wdata`` with the buffer bypassed, after the header
       beat
   * - 1,032
     - beat 1,023 on ``axi_wdata``

So we expect about 1,032 cycles from acceptance to the last beat, or 1,034
if the beats go through the dump buffer. The design aims at about 1,030. The
goals are a snapshot time of at most 1,040 cycles (1,030 within 1%), no cycle
without a W beat between the first and last data beats, and no update stall
during the snapshot. These counts are estimates, and the workload's figures
will replace them.

IR drop
~~~~~~~

Static IR drop is at most 3% per rail. The drops of the two levels add, so
the budget is split as 1% inside a slice, from its M5 straps to its cells,
and 2% at the top, from its supply pins to the slices' straps and its own
cells. Each SRAM macro is taken at 3 mW, which gives 12 mW of macros in each
slice and 6 mW at the top.
