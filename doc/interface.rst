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
     - Core reset, active low, asynchronous at the pin. It is also the
       ARESETn of the fabric's port for this master and the reset of the draw
       engine's snapshot interface.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - Scan chains. Chains 0 to 3 are the top's own ``clk`` chains, chain 4
       is the top's ``pclk`` chain, and chain 5 + 4s + c is chain c of
       slice s. Outputs are tied low in the RTL and stitched in the layout.

Both resets are held for at least 16 cycles of the slower clock (``pclk``).
No ready or valid output is asserted while the logic behind it is in reset.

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
       does nothing; values above 1,024 are taken as 1,024.
   * - ``cmd_addr[39:0]``
     - in
     - Source byte address of a load (bits 4:0 are ignored; ignored for a
       dump).

Rules:

* ``upd_ready`` is low in reset, from a load's acceptance until the load's
  last line has been passed to the slices, and while the update path is full.
* ``cmd_ready`` is low in reset and from a command's acceptance until it has
  finished on the slice side: a dump when every line of its range has been
  read from the staging RAM, a load when its last line has been passed to the
  slices. Commands therefore run one at a time, in order.
* An update and a command accepted in the same cycle are ordered update
  first. A dump's snapshot holds exactly the updates accepted before or with
  the dump command.
* A load issues no AXI read until every write response of every earlier dump
  has returned, so a load from a snapshot's address returns that snapshot.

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
     - One-cycle pulse: the draw engine has finished with the oldest reported
       snapshot of that ring, whose space is then freed.

Rules:

* A snapshot is reported only after every write response of its bursts has
  returned. Snapshots are reported in dump order across all rings.
* A consumed pulse for a ring that has no reported, unconsumed snapshot is
  ignored and sets ``ERROR.CONSUMED``.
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
* W beats follow their AW in order; AW may run ahead of W.
* A snapshot at write offset O occupies (1 + beats) x 32 bytes: the header
  beat at base + O, then data beat i at base + ((O + 32 (1 + i)) mod size).
  The write offset then advances by (1 + beats) x 32, modulo the size.
* A load reads beats x 32 bytes from ``cmd_addr`` upward (no wrap), and R
  beat i is written to staging beat (first + i) mod 1,024 as two full lines.
  An error response still writes the beat's data and sets ``ERROR.READ``.
* A core reset alone drops all outstanding AXI work; the fabric's port is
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
to the core domain and takes several ``pclk`` cycles.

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
       staged base and this size and sets both offsets to 0.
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

Reset values are 0. A snapshot is held from the dump that writes it until
its consumed pulse. A ring is idle when it holds no snapshot and has no
writes in flight; a dump that waits for space does not make it busy.

Accesses that complete with PSLVERR, read 0 and change nothing:

* any access while the core domain is in reset;
* an address that no register uses;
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
       line ``req_line``. With ``req_marker`` = 1, the dump-start marker:
       ``req_line`` is the dump's first local line k0 and ``req_data[9:0]``
       its local line count n (0 to 512); local lines (k0 + i) mod 512 for i
       below n are in the dump, read in that order.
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
* The top sends a marker to every slice at a dump's acceptance, and no
  second marker before every slice has returned all n lines of the first.
