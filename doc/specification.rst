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
both for simulation. In our 256x64 model a write replaces the word and leaves
the read output unknown for that cycle, so no logic can rely on it. In both
models the read output holds while the macro is not enabled.

Resets
------

Both resets are active low and asynchronous at the pins. Each is sampled by a
reset synchronizer (``ce_reset_sync``, two flops without reset) in its own
clock domain, and every other flop uses a synchronous reset. The reset is
therefore synchronous everywhere, assertion included, and every flop has a
scan twin in the kit. The logic enters reset at the third edge of its clock
after the pin falls, so a reset pulse must be held for at least 16 cycles of
the slower clock with both clocks running. An asynchronously asserted reset
would clear the outputs one or two cycles earlier, but the outputs come from
flops with synchronous resets either way, so no interface gains a guarantee
from it. The AXI fabric port and the draw engine's snapshot interface are
reset by the same pin. The three AXI valids (``axi_awvalid``, ``axi_wvalid``
and ``axi_arvalid``) are gated with the pin itself, so they are low at every
``clk`` edge while it is low, as AXI4 asks of a master in reset, although
their flops take the core reset only at the third edge. The draw engine
ignores ``de_snap_valid`` while its reset is held, so the report that the
engine may still show for two cycles needs no gate. The slices take the top's synchronized core
reset and register it once more inside, and the top holds off its streams
until the slices are out of reset ("Warminster-CE interface", section "Slice
ports"). No top-level flop sees both clocks except in the synchronizers.

A reset of the core domain alone returns every core register, ring, queue,
credit counter and merge-buffer entry to its reset value and drops all
outstanding AXI work. The staging RAM macros are not reset, and entries still
in the merge buffers are lost, so a line's content after a core reset is
unspecified until it is written again. The fabric's port for this master and
the draw engine's snapshot interface are reset by the same ``rst_n``, which
keeps both sides of each protocol in step. The fetch-return registers have no
reset and keep running. While the core is in reset the APB slave completes
every access with PSLVERR and reads 0. The ``pclk`` side learns of the core's
reset through a ``ce_sync``, so it sees the core leave reset a few ``pclk``
cycles late. The read data of an APB read that is in progress when ``rst_n``
falls is unspecified, because the core side may clear its response while the
``pclk`` side is taking it.

A reset of the APB domain alone resets only the APB slave, its half of the
handshake and the two ``ce_sync`` in the ``pclk`` domain. The core registers
keep their values. The ``pclk`` side drops its request, and the core side
finishes or ignores the access in progress and drops its acknowledge when it
sees the request fall. The ``pclk`` side raises no new request until the
acknowledge is low. The synchronizer that tells the ``pclk`` side whether the
core is in reset restarts with the APB reset and reads "in reset" for two
``pclk`` cycles. An access in those two cycles therefore waits, with
``apb_pready`` low, instead of being refused, and is then served normally.
The minimum length of each reset is given in "Warminster-CE interface",
section "Clocks, resets and scan".

Staging RAM and its rebank
--------------------------

The engine was architected around a 256x128 SRAM, two per slice. That macro
has been withdrawn from the memory release and is pruned from the build's
copy of the platform, so no level may instantiate it. Each slice's 8 KB is
now two banks, and each bank is a width-split pair of 256x64 macros, one for
each half of the line. Both macros of a bank always see the same address, so
a bank reads or writes one whole 128-bit line per cycle. The two banks are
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
for each bank. A line write waits in the merge buffer until it retires to its
bank, where it is merged with the old line and written back. A dump read goes
straight to its bank, picks up any entry of its line written before the dump
and leaves on ``dmp_data``. The ports and their rules are listed in
"Warminster-CE interface", section "Slice ports".

Ingress
~~~~~~~

The ingress registers every input at its pin and takes two streams from the
top, each under its own four credits. The write stream carries line writes
and dump-start markers in the order the top accepted them. The read stream
carries dump reads. Each stream has a four-entry queue with a separate head
register, and a credit pulse leaves the slice in the cycle after its entry
leaves the queue. The top sends only against a credit, so a queue always has
room for the entry in its pin register.

A dump read is served only after its dump's marker has left the write stream.
It may then pass any write that is still queued behind the marker, because
such a write is for a later snapshot and is held anyway. With one shared
stream this was not possible, and a slice could deadlock with its merge
buffer full of held lines and the dump reads that would release them queued
behind the next write.

The ingress tags each write with its offset from the first line of the last
marker and whether it falls inside that marker's range, so the subtraction
stays out of the merge buffer's match cycle. A marker only carries its first
local line and its count in ``req_data[9:0]``, and the ingress ignores
``req_mask`` and the rest of ``req_data`` with it. A marker with a count of 0
is normal, since a slice holds no line of a short dump, and it opens no dump
in the slice.

Merge buffer
~~~~~~~~~~~~

The merge buffer has ``MERGE_DEPTH`` entries, 24 since the trial synthesis.
Each entry holds a local line (bank and row), 128 data bits, a 4-bit dword
mask, a ``post`` flag for a write made while a dump is open, a ``held`` flag,
an idle counter, and its age against every other entry.

A write is matched in one cycle and applied in the next. Every entry's line is
compared a cycle ahead with both lines that can be at the head of the write
stream next, and the queue's pop picks the result. The head then coalesces
into the entry of its line under its mask, or takes the first free entry. A
write right behind another to the same line is steered to the same entry by a
bypass around the apply stage. A write with an empty mask leaves the queue and
changes nothing. When no entry is free the head waits, even one that could
coalesce, which keeps the match off the pop path. The write stream then
stops, its credits stop returning, and ``upd_ready`` falls at the top.

An entry is ready to retire when it is not held, is not being written in that
cycle, and either its mask is full, it has been idle for 32 cycles, or more
than ``MERGE_DEPTH`` - 4 (20) entries are valid. The oldest ready entry of
each bank is chosen one cycle ahead, which costs one cycle of retirement
latency. A choice that a dump read has taken in the meantime is passed over.
The order of retirements is free as far as correctness goes. Note that an
entry that is issuing in a cycle takes no write in that cycle. A write matched
to it allocates a new entry in the same place, because the issued merge would
otherwise lose the write.

While a dump is open, a write to a line in the dump's range that the dump has
not yet read goes to a ``held`` entry of its own. It never coalesces into an
entry written before the dump, and it never retires before the dump has read
its line. A line therefore has at most one entry of each kind. The dump read
of the line takes the line's pre-dump entry along to the bank and clears the
held flag in the same cycle. A write to a line whose dump read issues in the
same cycle counts as made after the read, so it is neither held nor merged
into the entry that the read takes. No entry is held once the dump closes.

Held entries give the updates a lead over an open dump. Say updates run one a
cycle from L lines ahead of the dump's first line, while the dump reads two
lines a cycle. The held lines peak at L/2 after L/2 cycles and then fall as
the dump passes them. They are spread over four slices, so each slice holds
at most L/8 of them. At 24 entries per slice, updates up to about 192 lines
ahead never stall. Further ahead, or while the dump waits for ring space, the
write stream stalls when the held entries run out and goes on as the dump
passes.

``MERGE_DEPTH`` was set at trial synthesis, in its range of 8 to 24. Depths
8, 16 and 24 gave 11,192, 14,919 and 18,528 cells, and no depth reaches the
estimate of 21,000, so the depth is 24, the nearest. Every entry serves the
function, because it adds coalescing and eight lines of update lead. The
address match keeps 129 ps at synthesis and 65 ps at placement (records
"Merge-buffer depth" and "Slice placement", run C).

Bank pipeline
~~~~~~~~~~~~~

Each bank has its own read-modify-write pipeline, and every write to the bank,
merged or plain, passes through it in issue order. An issued operation
reserves one of three waiting places, reads its row, and merges the entry's
dwords into the old line. The merged line then waits in its place, in issue
order, until the port is free, and is written to both halves.

The macros are single-port and have no write mask, so the port is shared.
Each cycle it goes, in this order, to:

#. a dump read, if the bank has a free waiting place,
#. the write of the oldest waiting line whose merge is complete,
#. a retiring entry, if at most one place is in use and no waiting line is
   ready to be written.

Waiting writes therefore cannot starve, and a retirement can issue directly
behind a line that is still in its merge cycle. A place is reserved at issue,
so the count includes the line in the merge cycle. The rule for a retirement
keeps a place free for a dump read that takes an entry and writes its line
back. A dump read asks for a free place even when it takes no entry. That is
stricter than the slice model of "Protocol models" assumed (a read without an
entry needs none), and it holds a dump read back only while all three places
are in use. With these rules three waiting lines is the most that can occur.
A full-mask retirement does not read the macro but still takes a place, which
keeps it in order behind an older partial write of the same line.

The table follows a dump read that finds its bank free, with cycle 0 the cycle
in which its row is at the macro pins.

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - -3
     - ``rd_valid`` and ``rd_line`` at the slice pins, into the pin registers.
   * - -2
     - The read enters the read-stream queue and its head register. Every
       entry's line is compared with it and the result is registered.
   * - -1
     - Issue. With its dump open and a free place in its bank, the read
       leaves the queue and takes its line's pre-dump entry, if any. The
       row, the entry's mask and its data are registered for the macro pins.
   * - 0
     - The row is at both macros' pins. It is compared with the rows of the
       three places, and the select of the newest match is registered with
       the mask.
   * - 1
     - Merge. Read data from both halves arrive. The old line is the macro
       data or the newest waiting line of the same row, and the entry's
       dwords replace it under the mask. The result is registered into the
       dump line register and, if the read took an entry, into its place.
   * - 2
     - The dump line register loads the slice's output port register.
   * - 3
     - ``dmp_valid`` and ``dmp_data`` at the slice pins.

So an uncontended dump read takes 6 cycles from ``rd_valid`` to ``dmp_valid``.
The first read of a dump reaches the slice in the same cycle as its marker,
and the dump opens only when the marker leaves the write stream, so that read
takes 7. A write at the slice pins in cycle t is at the head of the write
stream at t + 2, leaves the queue in that cycle, and is in its entry from
t + 4. A retirement follows the same cycles from issue onwards, except that its
line goes only to its place.

The forwarding select is found in cycle 0 from the registered row and is
registered again before the merge cycle. The set of waiting lines is the same
in both cycles, because the port writes no line in a cycle in which it issues
a read. A read therefore never sees a row older than the last write issued to
it. With dump reads on a bank every four cycles and retirements in between, a
merged line can be pushed back more than once, which is why three places are
kept and every issue is compared with all of them.

The merge cycle is the tightest logic in the slice. The macro's
clock-to-output, two mux levels with a 128-bit fanout, and the setup of the
registers must fit in one cycle, because a back-to-back write to the same row
needs the merged line at once. The select and the mask are registered before
the merge cycle, which holds nothing else. At placement it keeps 243 ps
(record "Slice placement", run C).

A dump read of a line that has an entry written before the dump merges that
entry in the same pass, writes the line back and frees the entry. A dump never
waits for the merge buffer to drain.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``ce_update_steer``
     - four-entry skid buffer on the update input, each slice's write stream
       built from updates, load lines and dump-start markers in acceptance
       order and routed by ``line[1:0]``, and each slice's write credits
   * - ``ce_command``
     - takes one command at a time and holds ``cmd_ready`` low until it has
       finished on the slice side
   * - ``ce_dump_seq``
     - the ring-space grant, the header beat, dump reads one beat a cycle
       (slices 0 and 1 for even beats, 2 and 3 for odd ones), and a four-line
       pairing FIFO per slice that is bypassed when empty
   * - ``ce_dump_buffer``
     - 128-beat FIFO in the two 64x256 macros, banked by beat parity
   * - ``ce_axi_write``
     - AW and W for snapshots, and B responses counted per snapshot
   * - ``ce_axi_read``
     - AR and R for loads, with each R beat turned into two full-mask line
       writes
   * - ``ce_ring``
     - four rings, each with base, size, offsets, next version and a queue
       of up to 8 snapshot sizes, the registered space flags, the in-order
       reports and the consumed pulses
   * - ``ce_apb_slave``, ``ce_regs``
     - the APB3 slave in the ``pclk`` domain and the registers in the ``clk``
       domain, joined by a four-phase request and acknowledge handshake
   * - ``ce_fetch_pipe``
     - the two-stage fetch-return pipeline
   * - ``ce_reset_sync``
     - one per clock domain

Command and update ports
~~~~~~~~~~~~~~~~~~~~~~~~

The command and update port registers load every cycle, and an acceptance is
seen from them one cycle after the handshake at the pins. ``cmd_ready`` comes
from a flop whose next value the handshake at the pins clears, through one gate
from ``cmd_valid``, so no second command can be taken before the registered
acceptance is seen. It is low in the two cycles after a handshake and from then
on while the command is open, and high in every other cycle out of reset. A
command of 0 beats opens nothing, so ``cmd_ready`` is back in the third cycle
after its handshake.

A dump is open from its start until its last beat has been
formed in the top from the lines that the slices returned, which is a few
cycles after the slices have read its last line. A load is open until its last
R beat has been handed to the write streams.

``upd_ready`` is a flop as well. It is set so that the two updates that can
arrive before a change of it is seen still fit in the skid buffer. A load's
handshake at the pins clears it in the same way, through one gate from
``cmd_valid`` and ``cmd_op``, so updates accepted together with the load come
first and none are accepted after it. It stays low while the load is open (for
two cycles after the handshake of a load of 0 beats). Otherwise it is low only
while the skid buffer is full. That happens when the slices take writes more
slowly than they arrive. Each slice's credits come back five cycles after use,
so a slice takes at most four writes in five cycles, and a waiting marker or
a full merge buffer stops a stream altogether. Updates to sequential lines
spread over the four slices and run at one a cycle.

The dump-start marker waits until every update accepted before or with its
dump has left the skid buffer, and until all four slices hold a write credit.
It then goes to all four slices in one cycle. No update passes it. A dump of
0 beats sends no marker. How the range is split into each slice's first local
line and count is given in "Memory map", section "Dump ranges in the slices".

Dump path
~~~~~~~~~

A dump starts in the cycle after its handshake, straight from the command
port registers. The space check uses flags that ``ce_ring`` keeps registered
(room for another snapshot, and the free beats of each ring), so the grant can
come in that same cycle. In the next cycle the snapshot's space is reserved,
its version, base and offset are taken, the header beat goes into the beat
register, and the sequencer issues its first beat of reads. The free-beat
count lags a reservation by three cycles, so no second grant is given until it
has caught up. A grant also waits until the AXI write side has generated every
burst of the previous snapshot.

The sequencer then issues one beat of reads a cycle, beat j from slices 0 and
1 when j is even and from slices 2 and 3 when it is odd. It issues a beat only
while both slices hold a read credit, each has fewer than four lines waiting
to be paired, and a slot in the dump buffer is reserved for the beat, because
the slices' dump outputs cannot be stopped. The two lines of each beat meet in
the pairing FIFOs, which are bypassed when empty, and leave together through
the beat register. From the command handshake to the first ``rd_valid`` takes
3 cycles.

The dump buffer is banked by beat parity, so a write and a read in one cycle
normally go to different macros. When they clash on one macro, the write goes
first and the read waits a cycle. Every beat is written into the buffer. A
beat that finds the buffer empty and the W register free also goes straight to
W, and its slot is skipped, so from ``dmp_valid`` at the top to the W port
takes 2 cycles. Reads from the buffer run one beat ahead of W, and a read whose
data W could not take is issued again. A slot is released one cycle after its
beat leaves the buffer, which keeps ``axi_wready`` off the count.

``ce_axi_write`` cuts the snapshot into bursts of at most 16 beats that never
cross a 512-byte boundary and are split again at the ring's end. Each burst's
length is queued for the W side in the cycle after the burst is loaded into
the AW register, so W never waits for an AW handshake, and a slave that takes
an address only once it sees the burst's data (as AXI4 allows) is served. AW
may run ahead of W as well, so the W beats of a snapshot go out back to back
while the fabric takes them. W can run ahead of its AW by at most one burst,
because the next burst is loaded only once the AW register is free. ``axi_wready`` drives only the hold selects of the W register and
a one-beat skid behind it, so the dump buffer sees a registered ready. With a
single AXI ID the B responses return in AW order, and a last-burst flag kept
for each burst tells when a snapshot has landed.

Loads
~~~~~

``ce_axi_read`` sends the first AR of a load only when the write side is
idle: no burst of any earlier snapshot is left to generate, no AW is waiting,
and no burst is waiting for its B. Bursts not yet sent count as well, since a
burst whose AW has not gone out owes no response yet. The load's range is read
in bursts of at most 16 beats inside a 512-byte block, from ``cmd_addr``
upwards, and an address range that passes the top of the 40-bit space rolls
over to 0. R beats pass a two-beat buffer, and each becomes two full-mask line
writes to the two slices of its beat's parity, sent in one cycle while no
update or marker is waiting.

Rings and reports
~~~~~~~~~~~~~~~~~

Each ring keeps its committed base and size, its write and read offsets, its
next version and a queue of up to 8 snapshot sizes. A snapshot holds its ring
from its space grant to its consumed pulse, and counts against the limit of 8
over that whole time, reported or not. A ring is busy while it holds a
snapshot, which for a size commit starts in the cycle of the grant. The space
check passes when the ring has a non-zero size, fewer than 8 snapshots and at
least (1 + beats) x 32 free bytes.

A size commit and a space grant of one ring never take effect in the same
cycle. A ``RING_SIZE`` write in the cycle of a grant to that ring, or in the
cycle after, completes with PSLVERR because the ring is already busy. A
commit leaves the ring empty with room for the largest snapshot. The space
flags are registered, so a dump that waits on a ring of size 0 is granted two
cycles after the commit at the earliest.

A dump of 0 beats is accepted and finishes at once. It gets no space, no
version, no marker and no report.

Snapshots complete in dump order, because B responses return in order, and a
32-entry FIFO carries the ring and error flag of each completed snapshot to
the report register. The register is loaded only while it is empty, from a
registered copy of the FIFO's head. A handshake empties it at the end of its
cycle and the next load fills it at the end of the following one, so two
handshakes are at least two cycles apart however ``de_snap_ready`` moves, and
with ``de_snap_ready`` held high reports leave one every second cycle. The
copy of the head is stale only in the cycle after a load, when the register is
full. ``de_snap_ready`` drives the register's hold select directly.

The consumed inputs are registered at the pins. A pulse frees the oldest
snapshot of its ring whose report handshake completed in an earlier cycle. A
pulse in the same cycle as a handshake on its ring does not free the snapshot
being reported and, if the ring has no other, sets ``ERROR.CONSUMED``. The
read offset moves two cycles after the registered pulse, and the free-space
flag lags by up to three cycles. Both delays only hold back a waiting dump, so
the space check is conservative. The ring is idle, and a size commit is
accepted, from the cycle after the pulse that frees its last snapshot, while
that snapshot's read-offset move may still be on its way. A commit cancels
the move, so it leaves both offsets at 0 and the whole ring free.

Register path
~~~~~~~~~~~~~

``ce_apb_slave`` registers the APB inputs, captures an access, holds
``apb_pready`` low and raises a request. ``ce_regs`` sees the request through
a ``ce_sync``, performs the access in the ``clk`` domain and raises an
acknowledge with the read data and the error flag, which stay stable until the
request falls. Only the request and acknowledge cross through synchronizers,
and the data they qualify is held stable while they are up. A new access is
taken only after ``apb_penable`` has been seen low, because the port registers
still show the finished access in the cycle after ``apb_pready``.

The held address, data and write flag have no reset, and neither have the
read data and error flag on the core side. An APB reset drops the request but
leaves its fields as they were, so an access that ``ce_regs`` performs in the
two cycles before it sees the request fall still takes effect whole. A core
reset likewise drops the acknowledge and leaves the response for the APB side
to read.

From release 1.2 ``ce_regs`` also holds ``ERROR_SNAPSHOT`` at 0x88 (fields and
outcomes in "Warminster-CE interface"). It watches the report handshake on
the draw-engine port, ``de_snap_valid`` and ``de_snap_error`` from
``ce_ring``'s output registers and ``de_snap_ready`` from its pin. A failing
report's ring and version load while VALID is clear or is being cleared in the
same cycle, so VALID's next value is capture or (VALID and not clear). The
register has 19 flops with synchronous resets on the core reset, and 0x88
joins the decode of reads and writes that complete without PSLVERR.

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
  the writes that came before its marker. The first read of a dump may reach
  a slice in the same cycle as its marker.
* Held entries. While a dump is open, updates to lines it has not read are
  held in the merge buffer as described above, and no entry is held once it
  closes.
* Loads. ``ce_command`` keeps ``upd_ready`` low while a load's lines enter
  the write streams, and ``ce_axi_read`` waits until every earlier snapshot
  has sent all its AW and W beats and received all its B responses.
* Full ring. An accepted dump issues no read while its ring lacks space or
  already holds 8 snapshots. The dump stays open meanwhile, so updates to its
  range are held and, when the held entries run out, stall.
* After the slices. The AXI writes and responses of a dump go on after it
  has finished on the slice side, and the next command can start meanwhile.

The document "Protocol models" records what the ring and slice models check,
the sizes at which they ran and what they leave out. The twelve points that
the models had to settle are stated above as rules, in the sections on the
ingress, the merge buffer, the bank pipeline, the loads and the rings. The
RTL follows each of them, except that a dump read asks for a free waiting
place even without an entry, which the section "Bank pipeline" describes.

Floorplan
---------

The die is a rectangle of 1.6:1 with the wide side horizontal. The four
slices form a 2x2 array on either side of a central column that runs from the
south edge to the north edge and holds the top's logic. The slices' port
edges face the column, so the four 128-bit dump paths and the line-write
buses stay short. ``u_slice0`` and ``u_slice1`` form the south row, west and
east, and ``u_slice2`` and ``u_slice3`` the north row, so the two lines of
every beat arrive from opposite sides of the column at the same height. The
east slices are mirrored (MY) so that their port edges face west, and the
north slices are flipped (MX, and R180 in the north-east) so that their banks
lie along the die's north edge. A plain routing channel separates the two rows
of slices, and strips along the west and east edges hold the port buffers
and port registers of those interfaces.

The column holds, from south to north, the AXI units with their pins and the
fetch R1 stage, the two dump-buffer macros stacked in the middle, the command,
ring and steering units, and the fetch R2 stage. Note that the column is a
placement region of the top, not a plain channel between slices. The only
plain channel is the one between the rows.

Each 64x256 macro has all its 521 signal pins on one side edge, on M4, and
its 512 data pins are packed into the lower 32 um of that edge. The upper
macro is mirrored (MY), so one macro's pins face west and the other's east,
and each side of the column carries one macro's pin edge beside a slice port
edge. With both facing west, 1,042 macro pins and the port edges of two
slices shared one 12 um lane, which the router's forecast did not expect to
route (record "Top congestion", runs 4 and 5).

The fetch stages are fenced into regions 14 um deep at the two ends of the
column, and the cells on the ``fetch_out`` pin nets join the R2 fence, so no
driver is pulled out towards a far pin. The fetch pin nets are routed on M6
and M7 and kept free of repeaters, because they cross the slices, where no
cell can stand. The port registers of the west and east interfaces are fenced
into their strips together with their buffers, inverters and the one gate of
a synchronous reset or enable. The dump buffer's pointer flops (write, read,
fetch and fetched pointers, 41 flops) are fenced into a region 9 um wide and
16 um high on the upper macro's pin edge, centred on the gap between the
macros, which their address wires to the lower macro cross. The pointers are
compared with each other every cycle, and without the fence the placer once
strung them 55 um along the pin edge, where they fell into different clock
subtrees and missed setup by 59 ps at global route (record "Release 1.5").
Global placement at the top is routability driven.

Sizes
~~~~~

Utilization at each level is taken at the start of placement, from the
synthesized cells with scan flops and before taps, repair and the tree. It is
the level's own standard cells plus its own macros, over the core area less
the footprints of the hardened slices. Both levels keep a margin of 0.54 um
between die and core, which keeps the edge rails inside the die. The slice is
sized first for 52%, and the column and channel of the top are then solved for
54%. The figures below are measured from the floorplans of the frozen RTL,
slice run 10 (record "Slice SRAM clocks on their own leaf buffers") and top
run 19 (record "First clock trees and routes of the top"), and the floorplan
check on those runs gives the utilizations. The slice's floorplan is the same
as that of run D (record "Power grids").

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice (run 10)
     - Top (run 19)
   * - Cells at synthesis
     - 18,185, with 7,003 register bits
     - 31,628 of its own, with 8,619 register bits
   * - Standard-cell area with scan flops
     - 3,835 um2
     - 5,315 um2
   * - Macros
     - 4 x 16.72 x 42.00 = 2,809 um2
     - 2 x 33.25 x 46.80 = 3,112 um2
   * - Cells and macros
     - 6,644 um2
     - 8,427 um2
   * - Area needed at the target
     - 6,644 / 0.52 = 12,777 um2
     - 8,427 / 0.54 = 15,606 um2
   * - Core rows
     - 12,742 um2
     - 67,738 um2, less four slices of 13,026 um2
   * - Die
     - 133.27 x 97.74 um (13,026 um2)
     - 330.75 x 206.82 um (68,406 um2)
   * - Core
     - 132.19 x 96.66 um (12,778 um2)
     - 329.67 x 205.74 um (67,826 um2)
   * - Row channel and column
     - none
     - 10.18 um and 57.08 um
   * - Utilization at the start of placement
     - 52.1%
     - 53.9%

The first estimates were 2,600 um2 of cells per slice and 2,200 um2 at the
top. The slice came out 47% larger and the top 2.4 times larger, and the outlines grew
with them. The top's trial synthesis gave about twice the cells planned. Most
of its register bits have an enable, which synthesis builds as a hold term in
the gate before the flop, and that term needs the register's true value. An
ASAP7 flop gives only the inverted one, and with all the kit's xp gates barred
no inverting gate was left to take it, so an inverter followed the flop
(section "Cell counts").

The slice's aspect ratio is 1.368:1, chosen so that the die comes out near
1.6:1. Its core is sized at 12,777 um2 (132.19 x 96.66 um), and with the
margin the die is 133.27 x 97.74 um. Snapping to whole rows leaves 12,742 um2
of rows, which gives the 52.1%.

The top's outline follows from the slices. Its core must hold the four
slices (52,104 um2) and the top's own 15,606 um2, 67,710 um2 in all. At 1.6:1
that is 205.7 um tall, which leaves 205.7 - 2 x 97.74 = 10.2 um for the row
channel. The flow keeps the channel between 4.5 and 10 um, clear of the 12 um
limit, so it is held at 10 um and the core is 205.5 um tall. The core width is
then 67,710 / 205.5 = 329.5 um. Across it we have two slices, a 1 um halo and a
2 um strip on each outer side, and the column, so the column is 329.5 - 2 x
133.27 - 2 x 3 = 57.0 um wide. After the slices are placed on the routing
tracks, the floorplan check measures a row channel of 10.18 um and a column of
57.08 um. The die is 330.75 x 206.82 um, which is 1.60:1.

The same derivation on the cells of the release layouts (slice run 27 and top
run 28) gives a slice of 131.54 x 96.39 um (12,679.5 um2) and a die of
328.48 x 204.12 um (67,049.7 um2), 1.61:1, with row channels of 10.19 um and
a column of 58.27 um.

Release 1.1 (slice run 28 and top run 29) keeps the slice's outline. The top's
synthesis now takes the inverting gates of drive xp5 and up, so its cells
with scan flops need 4,841 um2 at the start of placement, against 5,336 um2 in
release 1.0. The same derivation then gives a column of 54.59 um, a row
channel of 9.66 um and a die of 324.81 x 203.58 um (66,124.8 um2), 1.60:1.

Release 1.3 (slice run 30 and top run 33) keeps both outlines. The register
adds about 10 um2 to the top's cells (4,858 um2 at the start of placement),
and the derivation would now give a core one site wider, so the top's core
is held at release 1.1's 5,995 sites by 750 rows and its pins at release
1.2's places (section "Spare cells"). The top's utilization at the start of
placement is 54.0% and the slice's 52.1%, and with the spares, which go in
after that point, 54.5% and 52.5%.

The first estimates gave a 45 um column and a 4.5 um channel. The channel
has room to grow only because the top's own cells grew along with the slices.
Note that the 54% target at the top assumed 2,200 um2 of cells, and with
5,315 um2 the column carries more than twice the logic it was first sized for
(record "Top congestion").

Cell counts
~~~~~~~~~~~

The block was estimated at 21,000 cells for a slice and 15,000 of the top's
own, about 99,000 placed in all. ``make cell-counts`` counts each level from
its synthesized and final netlists (``scripts/cell_counts.py``). The slice
figures come from slice run 26, which maps to the inverting gates of drive
xp5 and up (record "Cell counts"), and for comparison from the signed-off
slice run 12. The top figures come from the signed-off top run 25. Areas are
the cells' own, from the LEF views, without macros and slices.

A register, a clock gate or a macro keeps its unit's name through synthesis,
as in ``u_merge.g_entry[3].line_q[0]``, but logic cells get plain numbers. The
count gives a logic cell to the unit whose registers, macros or output ports
its output reaches. Where that is more than one unit, the cell goes to the
unit whose registers feed it, and where that too is more than one it is
counted as shared. Cells that reach only output ports, such as the inverters
in front of ``dmp_data``, have a row of their own.

.. list-table:: Synthesized standard cells of the slice (run 26)
   :header-rows: 1

   * - Unit
     - Flops
     - Other cells
     - Cells
     - Area (um2)
   * - ``u_merge``
     - 4,173
     - 4,055
     - 8,228
     - 1,591.9
   * - ``u_bank0``
     - 852
     - 3,476
     - 4,328
     - 560.3
   * - ``u_bank1``
     - 852
     - 3,478
     - 4,330
     - 560.6
   * - ``u_ingress``
     - 867
     - 638
     - 1,505
     - 308.0
   * - ``u_dump_output``
     - 258
     - 266
     - 524
     - 98.9
   * - ``ce_slice`` itself
     - 1
     - 12
     - 13
     - 1.5
   * - Shared by several units
     - 0
     - 184
     - 184
     - 18.7
   * - Output ports only
     - 0
     - 136
     - 136
     - 6.6
   * - Slice (run 26)
     - 7,003
     - 12,245
     - 19,248
     - 3,146.5
   * - Slice (run 12)
     - 7,003
     - 11,178
     - 18,181
     - 3,324.3

.. list-table:: Synthesized standard cells of the top's own (run 25)
   :header-rows: 1

   * - Unit
     - Flops
     - Other cells
     - Cells
     - Area (um2)
   * - ``u_dump_seq``
     - 2,475
     - 6,880
     - 9,355
     - 1,347.6
   * - ``u_ring``
     - 1,692
     - 6,201
     - 7,893
     - 1,124.6
   * - ``u_update_steer``
     - 1,350
     - 3,761
     - 5,111
     - 728.7
   * - ``u_axi_write``
     - 867
     - 2,746
     - 3,613
     - 541.8
   * - ``u_axi_read``
     - 899
     - 1,267
     - 2,166
     - 405.4
   * - ``u_fetch``
     - 1,058
     - 529
     - 1,587
     - 331.7
   * - ``u_regs``
     - 37
     - 426
     - 463
     - 60.6
   * - ``u_apb_slave``
     - 126
     - 317
     - 443
     - 60.5
   * - ``u_dump_buffer``
     - 41
     - 164
     - 205
     - 27.3
   * - ``u_command``
     - 64
     - 102
     - 166
     - 26.8
   * - Reset and handshake synchronizers (five)
     - 10
     - 34
     - 44
     - 6.7
   * - ``ce_top`` itself
     - 0
     - 8
     - 8
     - 0.3
   * - Shared by several units
     - 0
     - 152
     - 152
     - 17.6
   * - Output ports only
     - 0
     - 604
     - 604
     - 28.1
   * - Top
     - 8,619
     - 23,191
     - 31,810
     - 4,707.6

Layout adds cells at every stage. The count tells their kinds apart by the
names that the flow's steps give them: ``input`` and ``output`` for port
buffers, ``clkbuf`` and the slices' ``clock_delay`` buffers for the tree,
``rebuffer``, ``split``, ``clone`` and ``remap`` for setup repair, ``hold`` for hold
repair, and ``load_slew``, ``max_length``, ``max_cap``, ``fanout`` and
``wire`` for electrical repair. Tie cells are known by their kind of cell,
and taps and fill likewise. We checked these names against the stage at
which each cell first appears in the DEF of runs 12 and 25. Scan adds no
cell, because the swap gives each flop its scan twin under the same name and
the chains are wires. Setup repair also rebuilds some cones of synthesized
logic (``remap``), so its count includes cells that replace synthesized ones,
and the synthesized cells that layout removed are not subtracted from it. A
cell that fits no name fails the count.

.. list-table:: Standard cells of the final netlists by kind, without taps and fill
   :header-rows: 1

   * - Kind
     - Slice (run 12)
     - Slice (run 26)
     - Top (run 25)
   * - Synthesized cells kept
     - 18,007
     - 19,118
     - 30,678
   * - Port buffers
     - 292
     - 290
     - 905
   * - Clock tree
     - 1,147
     - 700
     - 325
   * - Setup repair
     - 1,440
     - 1,543
     - 10,595
   * - Hold repair
     - 4,668
     - 4,150
     - 7,655
   * - Electrical repair
     - 56
     - 132
     - 741
   * - Scan
     - 0
     - 0
     - 0
   * - Tie cells
     - 0
     - 0
     - 8
   * - Other
     - 0
     - 0
     - 0
   * - Added after synthesis
     - 7,603
     - 6,815
     - 20,229
   * - Final standard cells
     - 25,610
     - 25,933
     - 50,907
   * - Their area (um2)
     - 4,738.5
     - 4,421.7
     - 7,063.9

Hold buffers are the largest kind added in the slice. The count follows each
one along its chain of buffers to the pins it serves. On a scan path it ends
at a scan input, or at a slice's scan input or a ``scan_out`` port. On a port
path it starts at an input port or ends at an output port. A register path
runs between registers, and a macro or slice path into or out of a staging
macro, a dump-buffer macro or a slice.

.. list-table:: Hold buffers by the path they sit on
   :header-rows: 1

   * - Path
     - Slice (run 12)
     - Slice (run 26)
     - Top (run 25)
   * - Scan path
     - 3,320
     - 2,948
     - 923
   * - Port path
     - 6
     - 15
     - 2,355
   * - Register path
     - 1,276
     - 1,153
     - 3,478
   * - Macro or slice path
     - 44
     - 34
     - 881
   * - More than one of these
     - 22
     - 0
     - 18
   * - All
     - 4,668
     - 4,150
     - 7,655

Apart from a few behind the scan input ports and the slices' scan outputs,
every scan-path hold buffer sits on a link between two flops on different
leaves of the clock tree. In slice run 12, none of the 991 links within one
leaf has a hold buffer, while 2,867 of the 5,986 links between leaves have
one or more. At the top the figures are 5,063 links within leaves, none
buffered, and 640 of 3,481 links between leaves. The chains are stitched by
location after the first placement, before the tree exists, so the order does
not know the leaves. The tree stage now puts the chains in clock-tree order
(section "Clocks and scan").

The estimate of 21,000 cells a slice stands at synthesis (19,248) but not once
the slice is laid out (25,933). The estimate of 15,000 at the top does not
stand, because the top's own register bits alone (8,619) take more than half
of it, and layout adds 20,229 cells to the 31,810 of synthesis. We plan the
sizes in the table below from these counts. They are not figures to aim at,
and no logic is added or removed to reach them.

.. list-table:: Planned size
   :header-rows: 1

   * - Level
     - Estimate
     - Planned at synthesis
     - Planned once laid out
   * - Slice
     - 21,000
     - 19,300
     - 26,000
   * - Top's own cells
     - 15,000
     - 31,800
     - 51,000
   * - Block placed in all (four slices and the top)
     - 99,000
     - 109,000
     - 155,000

Run 26 maps the slice to the inverting gates of drive xp5 and up, so its
cells take 3,657 um2 with scan flops, against 3,835 um2 in run 10, and its
die comes out at 131.54 x 96.39 um. Release 1.1 does the same at the top
(record "Inverting gates at the top"). An inverter then follows 3,405 of the
top's 8,619 registers instead of 7,321, and the top synthesizes to 29,508
cells instead of 31,746.

Release 1.1 also puts the chains in clock-tree order (section "Clocks and
scan"). The final netlists of release 1.0 and release 1.1 compare as follows
(``make cell-counts``).

.. list-table:: Final standard cells, release 1.0 and release 1.1
   :header-rows: 1

   * - Kind
     - Slice run 27
     - Slice run 28
     - Top run 28
     - Top run 29
   * - Synthesized cells kept
     - 19,118
     - 19,126
     - 31,072
     - 28,889
   * - Port buffers
     - 290
     - 290
     - 859
     - 897
   * - Clock tree
     - 700
     - 700
     - 297
     - 372
   * - Setup repair
     - 1,543
     - 1,489
     - 11,787
     - 11,210
   * - Hold repair
     - 4,150
     - 1,876
     - 6,878
     - 5,306
   * - of which on scan paths
     - 2,948
     - 385
     - 1,033
     - 127
   * - Electrical repair
     - 132
     - 138
     - 624
     - 530
   * - Tie cells
     - 0
     - 0
     - 0
     - 2
   * - Final standard cells
     - 25,933
     - 23,619
     - 51,517
     - 47,206
   * - Their area (um2)
     - 4,421.7
     - 4,242.1
     - 7,083.1
     - 6,513.1

The engine places 4 x 23,619 + 47,206 = 141,682 cells in release 1.1, against
155,249 in release 1.0.

Pins
~~~~

Pins on the south and north edges use the vertical layers M5 (48 nm pitch)
and M7 (64 nm), and pins on the west and east edges the horizontal layers M4
(48 nm) and M6 (64 nm). We count a usable pin place at every second track,
over the edge lengths of top run 11 and slice run D. The counts are taken
from the port tables of "Warminster-CE interface", and the floorplan check of
those runs found every pin on its edge and layer.

.. list-table::
   :header-rows: 1

   * - Edge, stretch
     - Ports
     - Pins
     - Layers
     - Places
     - Used
   * - South, column end (57.3 um)
     - AXI4 master (AW 55, W 291, B 4, AR 55, R 261)
     - 666
     - M5, M7
     - 596 + 447 = 1,043
     - 64%
   * - South, from each die corner to the column (270.6 um)
     - ``fetch_in``
     - 529
     - M7
     - 2,114
     - 25%
   * - North, from each die corner to the column (270.6 um)
     - ``fetch_out``
     - 529
     - M7
     - 2,114
     - 25%
   * - North, column end (57.3 um)
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 45
     - M5
     - 596
     - 8%
   * - West (206.8 um)
     - ``upd_`` 145, ``cmd_`` 66, ``apb_`` 81, ``pclk``, ``presetn``
     - 294
     - M4, M6
     - 2,154 + 1,615 = 3,769
     - 8%
   * - East (206.8 um)
     - ``de_``
     - 24
     - M4, M6
     - 3,769
     - 1%
   * - Slice, port edge (97.7 um)
     - ``req_`` 144, ``rd_`` 11, ``dmp_`` 129, clock, reset and scan 11
     - 295
     - M4
     - 1,018
     - 29%

The AXI and ``fetch_in`` pins together (1,195) would crowd the column's south
end, so ``fetch_in`` is spread along the south edge in front of the south
slices, with R1 at the column's south end, up to about 124 um away. Its wires
run east and west on M6 and M7 above the slices, which route only up to M5.
``fetch_out`` is spread likewise along the north edge, with R2 at the
column's north end. The fetch bus runs north in the column on M7, clear of
the dump paths, which run east and west on M6. The AXI pins are split into
thirds of the column's south end, with the write data in the west third, the
address and control pins in the middle and the read data in the east third.

Inside a slice
~~~~~~~~~~~~~~

Each bank's two macros face each other, pin edge to pin edge, across a
channel of 12 um that holds that bank's merge datapath, so the read data of
both halves meet in the middle. A bank is then 16.72 + 12 + 16.72 = 45.4 um
wide and 42 um tall. The two banks sit side by side along the slice's outer
edge, 2 um apart, away from the row channel. The merge buffer and the ingress
fill the rest, between the banks and the port edge, where all 295 pins stand
on M4. The 256x64 macro has all its pins on one side edge, on M4, so the low
macro of each pair is mirrored (MY) to face its partner. Every macro keeps a
1 um halo.

At placement the slice met timing with 56.5 ps in hand, and every port path
had more than 100 ps (record "Slice placement", run C). The worst paths are in
the merge buffer's pressure flag and address match, and the merge cycle keeps
243 ps. Run D, with the finer power grid, ended at 59.4 ps.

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
     - rails on M1 and M2, straps on M5 at a 4.32 um pitch
     - the M5 straps
   * - ``ce_top``
     - M1 to M7
     - rails on M1 and M2, M5 straps in the top's own rows (5.4 um pitch,
       aligned to the dump buffer's east edge), M6 straps across the slices'
       M5 pins (5.4 um), a mesh on M7 (10.8 um), M8 (10.8 um) and M9 (21.6 um)
     - the M9 straps

The top joins each slice's M5 straps from the M6 straps laid across them,
which stack up to its M7, M8 and M9 mesh. In the column and the strips the
top's own rails reach the mesh through its M5 and M6 straps. The dump-buffer
macros block M1 to M4, so the column's signals cross them on M5 and above.
The slice's strap pitch was cut from 5.4 to 4.32 um because the short rows at
the bottom of the channel between a bank's macros reach only one strap of each
net (record "Power grids").

Release 1.1 narrowed the top's column by 3.7 um when the top's synthesis took
the xp5 gates. Two changes keep its drop in its share. The M5 straps are
placed so that a pair stands on the ends of the rails east of the dump
buffer, whose nearest straps had fallen into the macro's halo. And M8, which
carries no signals, takes its straps at 10.8 um, so that an M7 strap reaches
an M8 strap within 5.4 um (record "Inverting gates at the top").

Signals route from M1, the cells' pin layer. A via onto an M1 pin is kept
inside the pin: at a pin's end the router otherwise widened the pin by a patch
over the cell's V0, which breaks the rule V0.M1.AUX.3 (record "Sign-off runs of
the top", run 23).

Clocks and scan
---------------

The core clock tree is built at each level. In the slice it is built to a
small skew at the slice's own registers and macros. At the top, the tree must
reach each slice's clock pin early by that slice's insertion delay, as given
by its timing view, so that the flops on both sides of the boundary are
balanced. The hold margin of top-to-slice paths depends on this balance.
Flat timing of the whole hierarchy is run by a project script in every mode
and corner. The ``pclk`` tree is small and stays in the top.

The slice's tree is built from x12 buffers and up on M5 wire, with leaf
clusters of at most 20 um and a sink slew aim of 65 ps at SS. Each staging
macro's clock pin (25 fF) gets a copy of the nearest ungated leaf buffer of
its own, fed from the same tree net, so it is clocked at the depth of the
registers around it and loads no register's leaf. In slice run 10 the
registers' mean insertion is 312 ps at SS, and the macros stand 11 to 14 ps
after it.

At the top the tree builder takes the slices as sinks with the insertion
delay of their timing views. It balances a slice by the latest register of
its view, which stands about 53 ps behind the slice's mean register, so the
slices' pins are then delayed by the tree stage itself. The slice's insertion
delay is its mean register, measured on the routed slice beside its views
(291.5 ps at SS with an ideal edge at the pin), plus what the pin's slew adds,
which comes from the view's clock tree path. Each pin gets a chain of
``BUFx12f`` buffers, and the last buffer of the chain takes whichever of 22
cells, ``BUFx3`` to ``BUFx24`` in both flavours, brings the slice's mean
register nearest the top's. A whole buffer is a step of 19 ps, and the choice
of the last cell gives steps of 1 to 3 ps. The route stage makes the choice
again on the first extracted wires, because routing moves the top's deep
registers by 3 to 11 ps and the slices' pins, high in the tree, by 1 to 3 ps.
In top run 26 the route stage found the slices' registers within 1.1 ps of
the top's mean register at SS. In flat timing of the release layouts (top run
28) the slices' register means are 479.6 to 484.4 ps against the top's own
481.2 ps at SS.

The fetch R1 registers stand at the far end of the longest wires from the
clock pin. On a tree balanced at SS they come about 11 ps after the mean
register at FF (top run 25), where the fetch inputs' hold is checked against a
least outside delay of 0 from that mean, with no common clock path. Their hold
therefore rests on hold buffers repaired to the flow's margin of 8 ps, which
sign-off reads about 4 ps lower. A clock lead for R1 and a wider hold margin
for its inputs were both tried in top run 26 and dropped (record "Top run
26"). In flat timing of release 1.0 (top run 28) the worst input-port hold
at FF is +14.6 ps, on ``upd_data[43]``, and in release 1.1 (top run 29) it is
+12.3 ps, so every fetch input holds at least that.

The dump buffer's macros get leaf buffers of their own, as in the slice, and
leaves whose registers span more than 25 um, as along the edge strips, are
split across copies of their buffer. The legalizer keeps a cell of no group out of a fence, so a leaf
buffer whose registers all stand in one fence, such as an edge strip, joins
that fence. In top run 26, on the router's extraction at SS, the top's
registers arrive at a mean of 505.5 ps (496.0 to 512.3), the port registers
within 9.5 ps of that mean, the dump buffer's macros 5.6 and 3.3 ps after it,
and the slices' pins at 207.1 to 209.1 ps. In flat timing of that run the
slices' registers stand within 0.7 ps of the top's own mean at SS and within
4.3 ps at FF.

All flops are scan flops, and all but the fetch-return registers and the two
reset synchronizers have a synchronous reset. The synchronizers have no reset
at all, because no scan flop of the kit has an asynchronous reset, and so
scan is full. Wide registers that load under an enable are clock-gated
through ``ce_clock_gate``, whose test enable follows ``scan_en`` so that every
flop shifts. In a slice these are
the ingress entries, each merge-buffer entry's line and mask and each of its
dwords, the apply stage, each bank's access, write-data and merge registers
and its waiting places, and the dump line and output port registers. That
makes 145 gates per slice at depth 24. The top has one gate, on the ring
configuration registers. Every gate is enabled while its reset is asserted,
because the reset is synchronous and must reach the gated flops.

The chains are stitched by location after the first global placement, and
the tree stage puts each one in clock-tree order before timing repair.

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

This gives 21 chains. The top passes each slice chain to its own ports. In
slice run D the four slice chains hold 1,750 or 1,751 flops each (7,003 in
all), and in top run 11 the top's ``clk`` chains hold 2,121 or 2,122 and its
``pclk`` chain 130. A chain never mixes clocks, and a synchronizer's flops
belong to the chains of their receiving clock. A chain never ends on a
synchronizer's first stage, because that flop can go metastable in
functional mode and would then drive the scan output directly, nor on a
register without reset (the APB request fields, the core's response and the
fetch pipe), whose output would leave the scan output unknown after reset. In
``shift`` mode the fetch-return registers are in the top's chains, so
``fetch_out`` carries scan data.

The placed stitch cuts each clock's flops into bands that run away from the
chains' pins and back. It is made before the tree exists, so its links cross
between leaves of the tree in both directions, and a link into a leaf that the
clock reaches later needs hold buffers. Once the tree is built, the tree stage
(``flow/common/scan_order.tcl``) keeps each chain's flops, ports and clock and
changes only their order. The flops of one leaf net stay together, and the
leaves follow one another from the latest clock arrival at FF to the earliest,
as the tree's estimated wires give them. Of the leaves within 2 ps of the
latest one left, the nearest comes next. This keeps the slice's links about as
long as the placed ones, and makes the top's far shorter, because the placed
stitch sorts each lane along one axis only and its chains zigzag across the
lane's width. A link between leaves then
runs into a leaf that the clock reaches no later, and it holds on the flop's
clock-to-output delay, except for some links between leaves of nearly equal
arrival, where the 5% derates on the unshared clock paths count. The chain-end rules above apply to the new last flop as well.

CI checks the placed chains, which this leaves as they were. The scan flush
of ``make signoff``, the hand-off scan description and its flush read the
final netlists, so they follow the new order, and test patterns must be made
from the final netlist. In slice run A the tree stage found 1,240 scan inputs
short of the 8 ps hold margin in the placed order and 59 in the new one, and
the final slice has 385 scan-path hold buffers against 2,948 in release 1.0.
The top, in top run C (release 1.0's top placement), has 73 against 1,033
(record "Scan order").

Budgets
-------

Flop to flop
~~~~~~~~~~~~

The core period is 943 ps and setup uncertainty takes 30 ps, which leaves
913 ps. With the 5% late derate on the data path, about 913 / 1.05 = 870 ps
of cells and wire fit between two flops, counting the launching flop's
clock-to-output and the capturing flop's setup. The derate on the part of the
clock tree that two flops do not share comes off this as well.

Each SRAM has a typical-only timing view, derated by 10%, so every figure that
rests on a macro path is an estimate. The 256x64 macro's clock-to-output is
218 ps in its view, so 240 ps once derated. In the merge cycle that leaves
913 - 240 = 673 ps, and after about 40 ps of setup for a scan flop at SS we
have 633 ps, or about 600 ps of logic and wire before the derate, for the two
mux levels and the 128-bit fanout of the registered select. The fetch bus hops
from R1 to R2 across nearly the die height of 206.8 um on M7, with the full
flop-to-flop budget.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. For an
input, the outside takes its external delay, and the inside path, pin to
flop, is derated late by 5%. The capture clock is derated early by 5% of its
insertion delay L. For an output the launching clock is derated late in the
same way. So the inside gets

   (943 - 30 - external delay - 0.05 L) / 1.05

and with L about 150 ps (an estimate until the first tree report) the 0.05 L
term is about 7.5 ps.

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

Each inside budget holds the port buffer, the pin wire (up to about 124 um
for the fetch bus) and the register's setup or clock-to-output. Every
functional port is registered next to its pin with only buffers between, and
outputs come straight from flops. The exceptions are the ready inputs that
must steer a wide register in the same cycle (``axi_wready``, ``axi_awready``,
``axi_arready`` and ``de_snap_ready``), and ``cmd_valid`` and ``cmd_op``,
which reach the ``cmd_ready`` and ``upd_ready`` flops through one gate each.
Each ready input drives a buffered tree, and its path is checked against its
budget at every placement.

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
     - macro read and dword merge, into the slice's dump line register
   * - 2
     - into the slice's output port register
   * - 3
     - on ``dmp_data``, across the boundary into the pairing FIFO's bypass
       and the top's beat register
   * - 4
     - dump-buffer write
   * - 5
     - dump-buffer read
   * - 6
     - into the W output register
   * - 7
     - on ``axi_wdata``

That is 7 cycles through the dump buffer, one inside the limit. When the dump
buffer is empty the beat also goes straight from the beat register to the W
register, cycles 4 and 5 drop out, and the beat is on the port at cycle 5. No
pipeline stage can be added on the dump path without using the cycle in hand.

Two assertions in the RTL check the latency in every run. The slice's
assertion checks that ``dmp_valid`` follows every macro access of a dump read
by exactly three cycles. The top's assertion follows one beat at a time, a
beat whose two lines came through the bypass with nothing ahead of it. It
counts the beat register at cycle 4, as in the table, and fails when such a
beat is not on ``axi_wdata`` by cycle 8. A beat meets contention, and the
watch ends, in any cycle in which ``axi_wready`` is low or the W side cannot
take the beat because its burst is not yet loaded into the AW register, which
AWREADY or the limit of 32 bursts awaiting B can hold back.

Snapshot time
~~~~~~~~~~~~~

The sustained workload runs a 1,024-beat dump while updates go one a cycle
to sequential lines from the dump's first line, with a fabric that never
stalls. The snapshot is 1,025 W beats with its header, so the count is set by
the start-up and the latency. Cycle 0 is the command handshake.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - command handshake at the pins, into the command port register
   * - 1
     - dump starts, space granted from the registered flags
   * - 2
     - space reserved, header beat formed, the marker and the first read
       pair go into the top's slice port registers
   * - 3
     - marker and first reads at the slices' pins, header in the beat
       register
   * - 7
     - latency cycle 0 of beat 0, one cycle late because the dump opens in
       the slices only when the marker leaves the write stream
   * - 12
     - beat 0 on ``axi_wdata``, with the buffer bypassed
   * - 1,035
     - beat 1,023 on ``axi_wdata``

The workload run of the testbench measured these figures in the sign-off of
top run 28, and again in that of top run 29.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured (workload run)
   * - ``snapshot_cycles``, handshake to the last data beat
     - at most 1,040
     - 1,035
   * - ``first_beat_cycles``, handshake to the first data beat
     - recorded
     - 12
   * - ``dump_gap_cycles``, cycles without a W beat between the first and
       last data beats
     - 0
     - 0
   * - ``update_stall_cycles``, cycles with ``upd_valid`` high and
       ``upd_ready`` low during the snapshot
     - 0
     - 0

The design aimed at about 1,030 and expected 1,032. The three cycles above that
are the reservation cycle in the top before the first read, the head register
of the slice's read queue, and the cycle that the first read waits for its
marker.

IR drop
~~~~~~~

Static IR drop is at most 3% per rail. The drops of the two levels add, so
the budget is split as 1% inside a slice, from its M5 straps to its cells,
and 2% at the top, from its supply pins to the slices' straps and its own
cells. Each SRAM macro is taken at 3 mW, which gives 12 mW of macros in each
slice and 6 mW at the top. Sign-off's static analysis, with the testbench's
activity and ideal supplies at each level's pins, gave 0.18% in slice run 10
and 1.31% in top run 19, 0.32% and 1.07% in release 1.0 (slice run 27 and
top run 28), and 0.32% and 0.88% in release 1.1 (slice run 28 and top run
29), where the slice's own drop comes on top. The staging
macros draw 24.0 mW of the slice's 29.4 mW, twice the 3 mW a macro that the
budget assumed (record "Whole sign-off runs of the slice"). The layout tool's
estimates at placement are in the record "Power grids".

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that the next functional
fix can be made in the metal layers alone. They go in as a layout stage of
their own after placement (``flow/common/spares.tcl``), before the clock tree,
and take their places from the placed design.

The standard-cell area of each level is cut into squares of 30 um. Every
square that holds functional cells gets one group of spares, placed next to
the cell nearest the centroid of its cells, so a group stands where logic
is and never in a macro's halo. At the top no group stands in the 12 um of
rows in front of the dump buffer's pin edges, which the macro pins' wires
need: the first top of release 1.3 had groups there, and the router left 117
violations in those lanes. A square that also holds at least 100
registers of the control units gets a second group next to those registers'
centroid. At the top these are ``ce_regs``, ``ce_command``, ``ce_ring``,
``ce_update_steer`` and the APB slave. In the slice they are the merge
buffer's entry state, age and match registers and the bank pipelines'
select, row, mask and queue registers. A group that lands in a port strip or
a fetch fence joins that fence.

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Count
     - Use in a metal-only fix
   * - INVx2
     - 2
     - inversion, and a mux's select with the AO22
   * - BUFx2
     - 1
     - a repeater or a delay
   * - NAND2x1, NOR2x1
     - 2 each
     - decode terms
   * - AOI22x1, OAI22x1
     - 1 each
     - a wider decode or an enable term
   * - AO22x1
     - 1
     - a 2-input mux (with an inverter on the select)
   * - XOR2x1
     - 1
     - a compare or a parity bit
   * - SDFHx1
     - 2
     - a register, already clocked and scanned
   * - TIELOx1, TIEHIx1
     - 1 each
     - the gates' inputs (NAND2, AOI22 and XOR2 on the high tie, the rest on the low)

ASAP7 has no 2-input mux cell, so the AO22 with one of the inverters serves.
The gates' inputs are tied and their outputs open, and the gates and ties are
``dont_touch`` and fixed in place, so no repair resizes, moves or removes
them. The spare flops are of the design's own scan-flop type with D tied low.
Each is clocked from the root of the clock of the register nearest its group
(``clk``, or ``pclk`` beside the APB slave), and is spliced into the chain
just in front of one of that clock's registers near the group, whose scan
enable it shares. It starts on that register, so the tree builder takes it
into the same leaf cluster. Standing at the group's anchor instead, the
slice's 40 spare flops opened 83 leaves of their own and added 198 clock
buffers. The flops are left free for the tree and the scan order after it,
and are ``dont_touch`` from then on. Since a spare flop has no reset, no
chain ends on one.

The pitch comes from what a metal-only fix can afford to route. An x1 gate at
SS adds about 6.5 ps per fF of load, and sign-off's extraction reads about
0.28 fF per um of signal wire (release 1.2's ECO measured 81 fF on a 290 um
wire on M6), so every um of wire that a spare drives costs about 1.8 ps. A fix
that spends a tenth of the period, 94 ps, on the detour to a spare and back
can afford about 50 um of wire, so a spare of each kind should stand within
about 25 um of most cells. A group near the middle of the cells of a 30 um
square meets that for most of them. The spare check allows 40 um for the
worst cell, which costs about 145 ps of wire and suits a path with slack or a
fix that also takes the group's buffer.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top
   * - Squares with cells, and groups
     - 18 squares, 20 groups
     - 35 squares, 39 groups
   * - Spare cells (15 a group)
     - 300, of which 40 flops
     - 585, of which 78 flops
   * - Spare cell area (1.95 um2 a group)
     - 39 um2
     - 76 um2
   * - Utilization at the start of placement, without and with the spares
     - 52.1% and 52.5%
     - 54.0% and 54.5%

Utilization is taken before the spares, as the section "Sizes" defines it,
so the spares change no outline. They come to about 1.3% of each level's
placed cells. The cell count keeps them apart as a kind of their own, with
the tree buffers whose every sink is a spare flop and the hold buffers that
end only at a spare's scan input (section "Cell counts").

A metal-only change takes its cells from the hand-off's spare-cell report,
which gives each spare's name, cell, place, clock and chain. Its wiring is
routed with every other wire held (``eco/route.tcl``), and sign-off's
``base_layers`` check then holds every cell and the fill in place. Release
1.2's own ECO added cells and removed fill, which a metal-only change can't do,
so it stays with release 1.2's commit.

Releases
--------

Release 1.2 added ``ERROR_SNAPSHOT`` as an ECO on release 1.1's routed top,
and release 1.3 put that change into ``rtl/`` and ``model/`` and laid both
levels out again with spare cells. Release 1.4 gave ``ERROR_SNAPSHOT`` its
LOST bit by a metal-only ECO on release 1.3's top (record "Release 1.4 ECO").
Release 1.5 is a base-layer spin again: LOST is in the RTL, five faults seen
at the ports are mended (report spacing, a ``RING_SIZE`` commit against a
pending free, W ahead of its AW, the AXI valids in reset, and the dump-latency
watch), and both levels are laid out by the released flow (record "Release
1.5"). The top keeps release 1.1's core of 5,995 sites by 750 rows and copies
every pin from release 1.2's hand-off LEF (``flow/top/released_pins.txt``,
written by ``scripts/pin_reference.py``), so the die, the slices' places and
every pin stay where chip integration placed them. Each earlier release
builds from its own commit (README, "How each release is built").

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README, after the last
changes that the layout runs, the review table and failing tests called for.
The last RTL change took the reset off the APB request's held fields and off
the core's response, found by reading the RTL, so that a qualified crossing's
data never changes while its qualifier can still be seen high (section
"Register path"). Both levels were then built from that RTL to GDS and signed
off as below. Any later change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Slice
     - Top
   * - Die
     - 133.27 x 97.74 um, 13,026 um2
     - 330.91 x 206.82 um, 68,439 um2
   * - Core
     - 132.19 x 96.66 um, 12,778 um2
     - 329.83 x 205.74 um, 67,860 um2
   * - Starting utilization (target)
     - 52.1% (52%)
     - 53.9% (54%)
   * - Channels
     - none
     - row channel 10.18 um (limit 12), column 57.24 um
   * - Run (sign-off)
     - 12 (SIGNOFF PASS)
     - 25 (SIGNOFF PASS)

The top's column is solved again from its synthesized cells at each build, and
the top's synthesis reads the routed slice's timing views, so the top's width
moved by 0.16 um between run 19 (330.75 um, the sizes above) and run 25,
when the slice's views changed with its route.

Verification
------------

The testbench is self-checking against the reference model and has twelve
runs: workload, random with two seeds, ahead, ordering, rings, ranges,
registers, core_reset, error_snapshot, lost, and random seed 1 with a fabric
whose AWREADY waits for AWVALID and WVALID together. The draw engine's model
fails on two report handshakes in consecutive cycles, and the fabric on any
AXI valid high at a ``clk`` edge with ``rst_n`` low. Since release 1.5 the
ordering run scripts ``de_snap_ready`` to 1, 0, 1, 1 with reports queued,
and the rings run sweeps a consumed pulse over a ``RING_SIZE`` write to a
ring that holds its last snapshot. The cases are written by the reference
model, and ``make check-cases`` holds them to the model. The fetch
pass-through is checked in every run. An extra bench of the top,
``tests/ce_latency_tb.sv``, drives dumps into a fabric that takes W before
AW, holds AWREADY after a 1-beat header burst and holds B for 700 cycles,
with the RTL's assertions on (``make bench-latency``). A second bench,
``ce_slice_tb``, drives one slice at its own ports in the top's place, with a
directed run and random runs with seeds 1 and 4, and sign-off runs it as an
extra bench of the slice. The document "Design review" lists which run covers
each finding. Both protocol models ran without an error and reached every
cover property ("Protocol models", section "Results"), and the traces of
their broken copies are directed cases in the ordering, rings and ranges
runs.

The first mutation check of sign-off caught 24 of 30 mutants in its full
draw (80%, against a bar of 85%). The ordering run then gained three
sections: a read stream backed up behind a marker in every slice, dump reads
swept against retiring entries until every bank has forwarded from each of
its three waiting places, and lines one local address bit apart pending
together in every slice for all nine bits. The check then caught 27 of 30
(90%) and 19 of 20 control mutants (95%), and coverage is 100% of lines and
branches. Since top run 25 the bench also checks that ``upd_ready`` and
``cmd_ready`` rise together at the third ``clk`` edge after ``rst_n`` rises,
which kills the mutant that leaves the core reset synchronizer's first stage
unreset: 28 of 30 (93.3%). The survivors change only when merge-buffer entries
retire (the pressure term and the idle count), which the ports show only as
timing that the interface leaves free, or return read credits that the top's
own limit of four unpaired lines per slice never needs, which shows only at
the slice's ports. After the reset synchronizers changed, both draws were run
again and did not move. With the slice bench and a one-bank section in the
ordering run the slice's draw catches 29 of 30 (96.7%) and 19 of 20 (95%),
and 27 of 30 and 16 of 20 by the top's bench alone, which is what counts at
a release. The top's stays at 28 of 30 and 19 of 20, and coverage stays at
100% at both levels. The record "Mutant closure" gives the argument for
each survivor.

The bench also runs on the netlists. Sign-off's gate-level runs take every
test from three random start states and one of all ones, with the slice's
synthesized and routed netlists in the top's RTL, and with the top's
netlists and the slices as RTL. Both levels pass them (slice runs 10 and 12,
top runs 19 and 25). The bench drops both resets just after time 0 and keeps the design's assertions
off until the second clock edge, because a start state of all ones leaves
every reset synchronizer and every local reset register released until the
first edge. The project's own checks on the final netlists (document
"Warminster-CE project checks") cover the scan shift through all 21 chains,
the four-state reset, flat timing of the hierarchy, clock insertion, the SLVT
share and the staging capacity.
