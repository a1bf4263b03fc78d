Warminster-CE interface
=======================

This is what the block's users see at the ports and registers of ``ce_top``,
and what the top sees at the ports of each hardened ``ce_slice``. Everything
in it can be checked from outside the block. Internal structure is in the
specification.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.06 GHz (943 ps).
   * - ``rst_n``
     - in
     - Core reset, active low, sampled by a two-stage synchronizer. It is also the
       ARESETn of the fabric's port for this master and the reset of the draw
       engine's snapshot interface.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, sampled by a two-stage synchronizer.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - Scan chains. Chains 0 to 3 are the top's own ``clk`` chains, chain 4
       is the top's ``pclk`` chain, and chain 5 + 4s + c is chain c of
       slice s. Outputs are tied low in the RTL and stitched in the layout.

Both resets are held for at least 16 cycles of the slower clock (``pclk``),
and both clocks must run while they are held, because every flop takes its
reset on a clock edge. Each reset pin may fall and rise at any time. It is
sampled as data by two flops of its own clock, so the logic behind it enters
reset at the third edge of that clock after the pin falls and leaves it at the
third edge after the pin rises. No ready or valid output is asserted while the
logic behind it is in reset. ``axi_awvalid``, ``axi_wvalid`` and
``axi_arvalid`` are also gated with ``rst_n`` itself, so they are low at every
``clk`` edge at which ``rst_n`` is low, from the first.

``pclk`` may stop while no APB access is in progress and no reset is held.
Both clocks may run slower than rated and at any ratio, because every crossing
is a synchronized handshake. The counts of ``pclk`` cycles in the reset rules
assume the rated frequencies.

Micro-engine ports (west, ``clk``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - Update handshake. A transfer happens in a cycle where both are high.
       While no command is open, ``upd_ready`` is high again at most 32
       cycles after the last update.
   * - ``upd_data[127:0]``
     - in
     - Line data. Dword d is ``upd_data[32d+31:32d]``.
   * - ``upd_mask[3:0]``
     - in
     - Dword enables. Bit d enables dword d. A mask of 0 is accepted and
       changes nothing.
   * - ``upd_line[10:0]``
     - in
     - Line address (16-byte lines, 2,048 lines, 32 KB).
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - Command handshake.
   * - ``cmd_op``
     - in
     - 0 dump, 1 load.
   * - ``cmd_ring[1:0]``
     - in
     - Ring of a dump (ignored for a load).
   * - ``cmd_first[9:0]``
     - in
     - First beat. Beat j holds lines 2j (bits 127:0) and 2j+1 (bits 255:128).
   * - ``cmd_beats[10:0]``
     - in
     - Number of beats. Ranges wrap modulo 1,024 beats. 0 is a command that
       does nothing, and values above 1,024 are taken as 1,024.
   * - ``cmd_addr[39:0]``
     - in
     - Source byte address of a load, ignored for a dump. Bits 4:0 are
       ignored.

Rules:

* ``upd_ready`` is low in reset, from the cycle after a load's handshake until
  the load's last line has been passed to the slices, and while the update
  path is full. A load of 0 beats holds it low in the two cycles after its
  handshake.
* The update path fills only when the slices take writes more slowly than
  they arrive. A slice takes at most four writes in any five cycles, so
  updates to one slice back to back fill it. A full merge buffer in a slice
  (for example with held lines of an open dump) and a dump-start marker that
  waits for every slice fill it too. Updates to sequential lines go to the
  four slices in turn, and the slices take them at one a cycle.
* ``cmd_ready`` is low in reset, in the two cycles after each command
  handshake, and from then until the command has finished on the slice side.
  A dump has finished when every line of its range has been read from the
  staging RAM and returned to the top, a load when its last line has been
  passed to the slices. Commands therefore run one at a time, in order.
* ``upd_ready`` and ``cmd_ready`` are high in every cycle in which the rules
  above do not hold them low.
* An update and a command accepted in the same cycle are ordered update
  first. A dump's snapshot holds exactly the updates accepted before or with
  the dump command.
* A load issues no AXI read until every write response of every earlier dump
  has returned, so a load from a snapshot's address returns that snapshot.
  Bursts of an earlier dump whose AW has not been sent yet count as
  outstanding, so the load waits for them as well.

Draw-engine ports (east, ``clk``)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``de_snap_valid``, ``de_snap_ready``
     - out, in
     - Snapshot ready report, one handshake per snapshot.
   * - ``de_snap_ring[1:0]``, ``de_snap_version[15:0]``
     - out
     - Ring and version of the reported snapshot.
   * - ``de_snap_error``
     - out
     - At least one write response of the snapshot was SLVERR or DECERR.
   * - ``de_consumed``, ``de_consumed_ring[1:0]``
     - in
     - One-cycle pulse when the draw engine has finished with the oldest
       reported snapshot of that ring, whose space is then freed. Each cycle
       with ``de_consumed`` high is one pulse, so pulses may come in
       consecutive cycles.

Rules:

* A snapshot is reported only after every write response of its bursts has
  returned. Snapshots are reported in dump order across all rings, and at
  most one every second cycle.
* A report is offered at most 5 cycles after the last write response of its
  snapshot (the cycle with ``axi_bvalid`` and ``axi_bready`` high), or 2
  cycles after the handshake of the report ahead of it, whichever is later.
* A consumed pulse frees the oldest snapshot of its ring whose report
  handshake finished in an earlier cycle. A report handshake in the same
  cycle as the pulse does not count for it.
* A consumed pulse for a ring that has no such snapshot is ignored and sets
  ``ERROR.CONSUMED``.
* The version of a ring starts at 0 after a core reset and counts up by one
  for each snapshot written to that ring (it wraps at 16 bits).

AXI4 master (south, ``clk``)
----------------------------

One ID (the fabric's port ties AWID and ARID to 0 and ignores BID and RID),
256-bit data, INCR bursts of 32-byte beats.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[39:0]``,
       ``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``
     - out, in, out, out, out, out
     - Write address. Size is always 5 (32 bytes), burst always INCR (1).
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``,
       ``axi_wstrb[31:0]``, ``axi_wlast``
     - out, in, out, out, out
     - Write data. The strobe is always all ones.
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - in, out, in
     - Write response.
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[39:0]``,
       ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - out, in, out, out, out, out
     - Read address, as for writes.
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[255:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``
     - in, out, in, in, in
     - Read data.

Rules:

* Every burst has at most 16 beats and never crosses a 512-byte boundary of
  the address. A snapshot's bursts are also split at the ring's end, where
  the snapshot wraps to the ring's base.
* W beats are in the order of their bursts' AW. The W beats of a burst may
  come before its AW handshake, by at most one burst: those of the burst whose
  AW is offered. AW may run ahead of W.
* A snapshot at write offset O occupies (1 + beats) x 32 bytes: the header
  beat at base + O, then data beat i at base + ((O + 32 (1 + i)) mod size).
  The write offset then advances by (1 + beats) x 32, modulo the size.
* A load reads beats x 32 bytes from ``cmd_addr`` upward, without the ring
  wrap, and R beat i is written to staging beat (first + i) mod 1,024 as two
  full lines. A range that passes the top of the 40-bit address space goes
  on at address 0. An error response still writes the beat's data and sets
  ``ERROR.READ``.
* A core reset alone drops all outstanding AXI work, and the fabric's port is
  reset with it.

Snapshot header beat
--------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - version
   * - 17:16
     - ring
   * - 41:32
     - first beat
   * - 74:64
     - beat count (after the 1,024 limit)
   * - all others
     - zero

Fetch-return pass-through
-------------------------

``fetch_in[528:0]`` (south) appears on ``fetch_out[528:0]`` (north) exactly
two ``clk`` cycles later. Its registers have no reset and keep running while
``rst_n`` is low.

APB3 slave (west, ``pclk``)
---------------------------

``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` out. ``apb_paddr[1:0]`` are ignored. Every access is passed
to the core domain. At the rated clocks it completes at most 8 ``pclk``
cycles after the edge that samples its setup phase, and 6 when the access
before it completed two or more cycles earlier.

Ring r has its registers at 0x20 x r:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - RING_BASE_LO
     - RW
     - [31:5] staged base[31:5]; [4:0] read 0
   * - 0x04
     - RING_BASE_HI
     - RW
     - [7:0] staged base[39:32]; [31:8] read 0
   * - 0x08
     - RING_SIZE
     - RW
     - [31:5] size in bytes (committed); [4:0] read 0. A write commits the
       staged base and this size, sets both offsets to 0 and keeps the next
       version.
   * - 0x0C
     - RING_WRITE_OFFSET
     - RO
     - byte offset of the next snapshot
   * - 0x10
     - RING_READ_OFFSET
     - RO
     - byte offset of the oldest snapshot not yet consumed
   * - 0x14
     - RING_STATUS
     - RO
     - [3:0] snapshots held (0 to 8); [4] writes in flight; [5] a dump waits
       for space; [31:16] next version

Global registers:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x80
     - ERROR
     - RW1C
     - [0] WRITE: a write response was an error; [1] READ: a read response
       was an error; [2] CONSUMED: a consumed pulse found nothing to free
   * - 0x84
     - ENGINE_STATUS
     - RO
     - [0] a command is open; [1] a dump is open; [2] a load is open
   * - 0x88
     - ERROR_SNAPSHOT
     - RO, RW1C
     - From release 1.2: ring and version of the first failing snapshot
       report, and from release 1.4 whether a later one was lost, described
       below. In release 1.1 no register uses 0x88, so an access to it
       completes with PSLVERR and reads 0.

Reset values are 0. A snapshot is held from the dump that writes it until
its consumed pulse. A ring is idle when it holds no snapshot and has no
writes in flight. A dump that waits for space does not make it busy.

Accesses that complete with PSLVERR, read 0 and change nothing:

* any access while the core domain is in reset;
* an address that no register uses (0x88 among them in release 1.1);
* a write to a read-only register;
* a RING_SIZE write while the ring is not idle;
* a RING_SIZE write with bits [4:0] not zero, or below 32,800 bytes (one
  snapshot of 1,024 beats and its header).

A ring whose size is 0 (its reset value) has no space, so a dump to it waits,
open, until software commits a size. Because the waiting dump does not make
the ring busy, that commit is accepted and releases the dump.

A reset of the APB domain alone leaves every register untouched and restarts
the handshake to the core domain. An access in progress when ``presetn``
falls may or may not take effect.

ERROR_SNAPSHOT (release 1.2, LOST from release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ERROR.WRITE`` tells software that a snapshot failed but not which one,
since only the draw engine sees ``de_snap_error``. ERROR_SNAPSHOT keeps the
ring and version of the first failing report until software clears it, and
from release 1.4 its LOST bit tells software that a later failing report
arrived in the meantime and was not kept.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Description
   * - [15:0]
     - VERSION
     - RO
     - version of the captured snapshot
   * - [17:16]
     - RING
     - RO
     - ring of the captured snapshot
   * - [29:18]
     -
     - RO
     - read 0
   * - [30]
     - LOST
     - RO
     - from release 1.4: a failing report arrived while VALID was set and
       was not captured. Bit 30 reads 0 in releases 1.2 and 1.3.
   * - [31]
     - VALID
     - RW1C
     - a failing report has been captured

A report handshake (``de_snap_valid`` and ``de_snap_ready`` both high) with
``de_snap_error`` set is a capture. When VALID is clear, or is cleared by a
write in that same cycle, the capture loads RING and VERSION from the report
and sets VALID. Otherwise the register is unchanged, so later failing reports
are ignored until software clears VALID. As one rule, the next VALID is
capture or (VALID and not clear), and the fields load on a capture.

A failing report that is not captured, because VALID is set and no clearing
write takes effect in that cycle, is a miss, and a miss sets LOST. As one
rule, the next LOST is miss or (LOST and not clear). A failing report in the
cycle of a clearing write is captured and is not a miss, so LOST is 0 after
that cycle. Reports without ``de_snap_error`` never change the register.
LOST is set only while VALID is set, and the write that clears VALID clears
LOST too, so LOST never reads 1 with VALID clear.

VALID rises at the failing snapshot's report. A report waits for every write
response of its snapshot, so ``ERROR.WRITE`` is already set by then, and
while ``de_snap_ready`` is low the capture, or the miss, waits with the
report. A write with bit 31 set clears VALID and LOST, and RING and VERSION
keep their values. The other bits of a write are ignored, and outside a core
reset no access to ERROR_SNAPSHOT completes with PSLVERR.

For example, with VALID clear, failing snapshots of ring 1 version 3 and then
ring 2 version 0 leave 0xC001_0003 (0x8001_0003 in releases 1.2 and 1.3,
which have no LOST). A write of 0x8000_0000 then leaves 0x0001_0003, and the
next failing report is captured again with LOST clear.

Ordering and collisions
-----------------------

This section gives the outcome wherever two requests can meet on one line,
ring, register or port, or says that their order is free. Where it says a
time is free, the testbench must accept any value of it, and only the order
and the data are checked.

Staging RAM
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two updates to one line
     - They apply in acceptance order. A dword enabled in both takes the
       later data, and a dword enabled in only one takes that one's data.
       For example, mask 0011 with data A and then mask 0110 with data B
       leave dword 0 from A, dwords 1 and 2 from B and dword 3 unchanged.
   * - An update and a dump accepted in one cycle
     - The update is in the snapshot, by the update-first rule above.
   * - An update accepted after a dump, to a line in the dump's range that
       the dump has not yet read
     - The update is not in the snapshot, even if it reaches the slice
       before the dump reads the line. It is written to the staging RAM after
       the dump has read the line and is seen by every later command.
   * - An update accepted after a dump, to a line outside its range or
       already read
     - Written as usual and not in the snapshot.
   * - Updates running far ahead of an open dump, or a dump waiting for ring
       space
     - ``upd_ready`` may fall while the dump is open and rises again as the
       dump reads its lines. No update is lost or reordered. How long
       ``upd_ready`` stays low is free.
   * - An update and a load accepted in one cycle
     - The update comes first. Where the load covers the update's line, the
       load's data replace it in every dword.
   * - An update offered during a load
     - Not accepted. ``upd_ready`` is low from the cycle after the load's
       acceptance until the load's last line has been passed to the slices.
   * - A load over lines with updates accepted before it
     - Every line the load covers holds exactly the loaded data afterwards,
       whether or not the earlier updates had reached the staging RAM.
   * - A dump after a load
     - The snapshot holds the loaded lines, because the load has passed all
       its lines to the slices before ``cmd_ready`` rises again. That is at
       most 16 cycles after the load's last R beat.
   * - A dump or load of 0 beats
     - Accepted, with no AXI transfer, no report and no change of offsets or
       version. ``cmd_ready`` is high again in the third cycle after the
       handshake.
   * - A dump or load whose range passes beat 1,023
     - It goes on at beat 0, as the modulo rule above says. A range of 1,024
       beats covers every beat once.

Commands and memory
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A load from an address that an earlier snapshot writes
     - The load returns the snapshot as written, because its first AR waits
       for every write response of every earlier dump. It is offered at most
       5 cycles after the last of them.
   * - A load and a later dump to the same memory
     - The load never sees the later snapshot. The dump is accepted only
       after the load has passed all its lines to the slices, which is after
       its last R beat.
   * - Two dumps to one ring
     - The second header follows the first snapshot at the advanced write
       offset, and its version is one higher. Its AW and W follow the first
       snapshot's, and its reports follow too.
   * - Dumps to different rings
     - AW, W and reports are in dump order across the rings. Whether the
       second snapshot's AW starts before the first snapshot's B responses
       return is free.
   * - A load after dumps whose reports are not yet taken
     - The load waits only for the write responses, not for the reports or
       the consumed pulses.

Rings and reports
~~~~~~~~~~~~~~~~~

A snapshot is held by its ring from the cycle its dump passes the ring's
space check (the ring has a non-zero size, room for the whole snapshot and
fewer than 8 snapshots) until its consumed pulse. Its writes are in flight
from that cycle until its last write response. For a ``RING_SIZE`` write the
ring is busy from the cycle of the space check. The registers show the
snapshot two cycles after that cycle, when ``RING_STATUS`` counts it as held
with writes in flight, ``RING_WRITE_OFFSET`` has advanced by its size and the
next version is one higher. The waiting bit of ``RING_STATUS`` clears one
cycle after the check, so for one cycle a read can see neither the waiting
dump nor its snapshot. ``RING_READ_OFFSET`` advances by the freed snapshot's
size a few cycles after each consumed pulse that frees one.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A consumed pulse and a report of the same ring in one cycle
     - The pulse frees the oldest snapshot reported in an earlier cycle. If
       there is none, the pulse is ignored and sets ``ERROR.CONSUMED``, even
       though a snapshot of that ring is reported in the same cycle.
   * - A consumed pulse for a ring whose snapshots are written but not yet
       reported
     - Ignored, and sets ``ERROR.CONSUMED``.
   * - A consumed pulse while a dump waits for space in that ring
     - The freed space counts for the waiting dump, which starts once it
       fits. Its first AW is offered at most 10 cycles after the later of the
       pulse (or the ``RING_SIZE`` write) that gives the ring room and the
       last write response of the dumps before it.
   * - ``de_snap_ready`` held low
     - Reports wait in order and their snapshots stay held, so a dump to a
       full ring waits. Nothing is lost.
   * - Write responses of one snapshot with an error
     - The snapshot is still reported, in its place, with ``de_snap_error``
       set, and ``ERROR.WRITE`` is set.
   * - A new error and a write of 1 to the same ``ERROR`` bit in one cycle
     - The bit stays set.
   * - A failing report while ``ERROR_SNAPSHOT.VALID`` is set and no clearing
       write is under way (release 1.2)
     - Not captured. The register keeps the report it holds. From release
       1.4 this is a miss and sets LOST, which further misses leave set.
   * - A failing report while ``ERROR_SNAPSHOT.VALID`` is clear (release 1.4)
     - Captured, and LOST stays 0.
   * - A report without ``de_snap_error`` while ``ERROR_SNAPSHOT.VALID`` is
       set (release 1.4)
     - No miss. The register, LOST included, is unchanged.
   * - A failing report and a write that clears ``ERROR_SNAPSHOT.VALID`` in
       one cycle (release 1.2)
     - The capture wins: VALID stays set and the fields take the new report,
       as for ``ERROR``. The ports cannot tell this apart from the write
       taking effect a cycle earlier or later, because the cycle in which an
       access takes effect is free. Its outcome therefore rests on the RTL's
       expression and the reference model's rule. The testbench checks the
       two cases the ports can show: a failing report whose handshake follows
       the completion of the clearing write is captured, and one while VALID
       is set with no clear under way is not.
   * - A failing report and a write that clears ``ERROR_SNAPSHOT.VALID`` in
       one cycle, with VALID set (release 1.4)
     - The report is captured and is not a miss, and the write clears LOST,
       so the register holds the new report with LOST 0. As for VALID, the
       ports cannot show this cycle, and the testbench checks the two cases
       around it: a failing report whose handshake follows the completion of
       the clearing write is captured and sets no LOST, and one while VALID is
       set with no clear under way sets LOST.
   * - A write to ``ERROR_SNAPSHOT`` with bit 31 clear (release 1.2)
     - Completes without PSLVERR and changes nothing.

Registers during traffic
~~~~~~~~~~~~~~~~~~~~~~~~

A register read returns the value that the register held in one ``clk``
cycle between the start and the end of the access. Which cycle is free, so a
read of an offset or a status during a dump can return the value from before
or after any event of that interval.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A ``RING_BASE_LO`` or ``RING_BASE_HI`` write while the ring is busy or
       a dump to it is open
     - Accepted into the staging register only. No snapshot, written or
       waiting, uses it before the next accepted ``RING_SIZE`` write. A read
       of these registers returns the staged value.
   * - A ``RING_SIZE`` write while the ring holds a snapshot or has writes in
       flight
     - PSLVERR, and the committed and staged values are unchanged.
   * - A ``RING_SIZE`` write while a dump waits for that idle ring
     - Accepted. The waiting dump then uses the new base and size and
       writes its header at offset 0. A dump never uses a mix of old and new
       values.
   * - A ``RING_SIZE`` write that meets the space check of a dump to that
       ring
     - The two never take effect in the same cycle. If the check passes
       first, the write completes with PSLVERR, because the ring is busy from
       that cycle. Otherwise the write is accepted and the dump uses the new
       values. Which comes first is free.
   * - A ``RING_SIZE`` write for one ring during a dump to another
     - Served as usual, because rings are independent.
   * - Reading ``RING_WRITE_OFFSET`` or ``RING_STATUS`` while a snapshot is
       being written
     - The write offset already points past that snapshot, and the snapshot
       counts as held with writes in flight.
   * - Reading ``ERROR_SNAPSHOT`` while a failing snapshot is being written
       or reported (release 1.2)
     - With VALID set the read returns the captured report, because only a
       clearing write changes RING and VERSION then. With VALID clear it
       returns the register from before or after the capture, and which is
       free. From release 1.4, with VALID set and LOST clear, LOST reads 0 or
       1 according to whether the miss came before the read's cycle, and
       which is free. With LOST set the read is exact.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` falls during an update or command transfer
     - Every ready and valid output of the micro-engine and draw-engine ports
       is low by the third ``clk`` edge after ``rst_n`` falls. Transfers made
       before then are lost with all other core state.
   * - ``rst_n`` falls with AXI bursts, W beats or responses outstanding
     - ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` are low at every
       ``clk`` edge at which ``rst_n`` is low. The other AXI outputs are low
       by the third edge. Every burst and response is dropped, and the
       fabric's port is reset with it, so no response from before the reset
       arrives after it.
   * - ``rst_n`` falls with a report offered or snapshots held
     - The report is withdrawn and every snapshot is forgotten, on both
       sides. Consumed pulses during reset are ignored and set no error bit.
       A pulse at the first or second ``clk`` edge after ``rst_n`` rises is
       ignored, and from the third edge on pulses count. Versions start again
       at 0.
   * - Staging RAM after a core reset
     - The RAM is not reset, so after power-up or a core reset a line reads
       as unspecified data until an update or a load writes it. An update
       with a partial mask leaves the other dwords unspecified.
   * - A transfer offered in the first cycle after ``rst_n`` rises
     - It is taken when the port's ready first rises. ``upd_ready`` and
       ``cmd_ready`` rise together at the third ``clk`` edge after ``rst_n``
       rises, because the core reset passes a two-stage synchronizer and the
       readies come from flops.
   * - An APB access in progress when ``rst_n`` falls
     - It completes, with or without PSLVERR, and any effect it had is
       removed by the reset. The read data of a read are unspecified.
   * - An APB access that starts while ``rst_n`` is low
     - One that starts in the first four ``pclk`` cycles after ``rst_n``
       falls may or may not complete with PSLVERR. One that starts later
       completes with PSLVERR and reads 0.
   * - An APB access that starts soon after ``rst_n`` rises
     - One whose setup phase is sampled at one of the first four ``pclk``
       edges after ``rst_n`` rises may still complete with PSLVERR as in
       reset. One sampled later is served.
   * - An APB access in progress when ``presetn`` falls
     - If it takes effect, it takes effect whole. A ``RING_SIZE`` write
       either commits the whole group or changes nothing.
   * - An APB access in the first cycle after ``presetn`` rises
     - It waits, with ``apb_pready`` low, until the block has seen the core's
       reset state again, which takes two ``pclk`` cycles, and is then served
       as usual.
   * - ``rst_n`` with ``ERROR_SNAPSHOT.VALID`` set (release 1.2), or LOST
       set (release 1.4)
     - The register returns to 0 with the other core registers, LOST
       included, and a failing report dropped by the reset is never captured
       or missed. An access to it once the core domain is out of reset reads
       0 until the next failing report, which is captured.
   * - ``presetn`` alone with ``ERROR_SNAPSHOT.VALID`` set (release 1.2), or
       LOST set (release 1.4)
     - The register keeps its value, LOST included. A clearing write in
       progress when ``presetn`` falls either clears VALID and LOST or does
       nothing, and RING and VERSION keep their values either way.
   * - ``fetch_in`` during either reset
     - Passed through unchanged, two cycles later.

Slice ports
-----------

Each ``ce_slice`` holds the lines with ``line[1:0]`` equal to its number. It
sees local line numbers k = ``line[10:2]``: bank k[0], row k[8:1].

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock, and the top's synchronized core reset (registered again
       inside the slice).
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Four scan chains.
   * - ``req_valid``, ``req_marker``, ``req_line[8:0]``, ``req_mask[3:0]``,
       ``req_data[127:0]``
     - in
     - Write stream. With ``req_marker`` = 0, a masked line write of local
       line ``req_line``. With ``req_marker`` = 1, the dump-start marker,
       in which ``req_line`` is the dump's first local line k0 and
       ``req_data[9:0]`` its local line count n (0 to 512). Local lines
       (k0 + i) mod 512 for i below n are in the dump, read in that order. ``req_mask`` and
       ``req_data[127:10]`` are ignored with a marker.
   * - ``req_credit``
     - out
     - One-cycle pulse for each write-stream entry freed.
   * - ``rd_valid``, ``rd_line[8:0]``
     - in
     - Read stream: one dump read of a local line.
   * - ``rd_credit``
     - out
     - One-cycle pulse for each read-stream entry freed.
   * - ``dmp_valid``, ``dmp_data[127:0]``
     - out
     - One line for each dump read, in the order of the reads.

Rules:

* Each stream has four credits. The top starts with four of each after reset
  and sends an entry only while it holds a credit, so no ready crosses the
  slice boundary.
* Every input is registered next to its pin and every output comes from a
  flop.
* A dump read is served only after its dump's marker has left the write
  stream. Its data holds every write that came before the marker in the write
  stream and none that came after it.
* Dump reads are answered in order, one line a cycle. A read gives
  ``dmp_valid`` 6 cycles after its ``rd_valid``, 5 cycles after its marker
  has left the write stream, or one cycle after the line of the read before
  it, whichever is latest. The first read of a dump, sent in the same cycle
  as its marker, therefore takes 7, and a second read sent one cycle later
  also takes 7. Beyond that a read waits only while all three waiting places
  of its bank are in use. A place is in use from the issue of a retirement,
  or of a dump read that takes an entry, until its line is written to the
  macros, so a read that finds no entry of its line uses none.
* A write or marker at the pins in cycle t is at the head of the write
  stream at t + 2 and leaves it in that cycle, with its credit pulse at
  t + 3, unless it waits there. A marker never waits at the head. A write
  waits there only while none of the 24 merge-buffer entries is free, unless
  its mask is empty. Anything behind it waits with it.
* An entry that is not held retires at the latest once it has been idle for
  32 cycles and the older ready entries of its bank have retired, which
  takes at most two cycles each while the slice sees no other traffic. A
  write is in its entry 4 cycles after it reaches the pins, so even 24
  entries of one bank are gone within 4 + 32 + 2 x 24, about 90 cycles, of
  the last write. When neither stream has carried anything for 128 cycles
  and every line of the last marker has been returned, the merge buffer is
  therefore empty. The next 24 writes then leave the write stream without
  waiting, and a dump read finds no entry.
* The top sends a marker to all four slices in one cycle, once every update
  accepted before or with the dump has been sent, and no second marker before
  every slice has returned all n lines of the first. A dump of 0 beats sends
  no marker.
* The slice registers its reset once more, so it leaves reset one cycle after
  the top. ``req_credit``, ``rd_credit`` and ``dmp_valid`` are low from the
  second ``clk`` edge after ``rst_n`` falls to the second edge after it
  rises. The top sends nothing on either stream in the first two ``clk``
  cycles after its own synchronized reset ends.
* Markers with n = 0 occur in normal use, for a slice that holds no line of
  a short dump (a 1-beat dump has none in two slices). Such a marker opens no
  dump, and the slice treats the dump as already read.
* Writes to one local line take effect in write-stream order, and a dump
  read of that line returns every write before the marker and none after it,
  whether or not the write has reached the macros when the read is served.
