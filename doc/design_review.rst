Design review
=============

The design was reviewed before any RTL was written. Each finding below is a
failing case worked through the design step by step. The design holds every
fix in the table, except where a reason for none is given. The runs in the
last column are the testbench runs (workload, random, ahead, ordering, rings,
ranges, registers and core_reset) unless they are named as a model, a check
or a record. R1 to R11 come from the first review, D1 to D3 from a second review of
commands, ranges and rings, C1 from the review of the signed-off layouts, J1 to J5
from the review of the plan for release 1.1 (area and power recovery), and E1 to E5 from the
review of the plan for release 1.2 (the ERROR_SNAPSHOT register, added by an ECO), and F1 to F5
from the review of the plan for release 1.3 (the register in the RTL, both levels laid out again
with spare cells), and G1 to G5 from the review of the plan for release 1.4 (the LOST bit, a
metal-only ECO from the spares). The ECO checks named for E1, E3 and E4 belong to release 1.2 and stand at its
commit (d17db9b), since the head no longer builds the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a dump of the whole RAM open and updates running one a cycle
       from line 1,024, every slice's merge buffer is full of held lines
       within about 64 cycles. The next write then blocks the single stream,
       and the dump reads that would free the entries wait behind it, as they
       also do after a long W stall mid-snapshot.
     - high
     - Two streams per slice with their own credits. A dump read waits only
       for its dump's marker and may pass later writes.
     - ahead (updates from line 1,024 while lines 0 to 2,047 dump, W held
       low for 600 cycles, a partial range with far-ahead updates and B held
       back), the slice pipeline model
   * - R2
     - With a second dump queued behind an open one, an update between the
       two either joins the first dump's held entry or counts as written
       before the second, so the second snapshot shows data accepted after
       it. A dump waiting for ring space allows the same error.
     - high
     - One open dump at a time. Its marker enters the slices at acceptance,
       ``cmd_ready`` stays low until every line is read, and no entry is
       held once the dump closes.
     - ordering (back-to-back dumps with the same line written before,
       between and after them), rings (a dump held by a full ring while
       updates hit its range and stall)
   * - R3
     - One bank issues two retirements back to back while dump reads take
       its port every fourth cycle, so a merged write is pushed back twice
       and the single forwarding copy is overwritten. A later dump read of
       that row then misses an update made before the dump.
     - high
     - Up to three merged lines wait for the macro in issue order, and every
       issue compares its row with all of them.
     - ordering (retirements interleaved with dump reads on the same rows of
       one bank), the slice pipeline model
   * - R4
     - A partial entry for line X issues, and a full-mask update to X then
       writes X one cycle later as a plain write. The older merged write
       lands after it and overwrites the newer data.
     - medium
     - Plain writes pass through the bank's write stage in issue order, and
       an update never coalesces into an entry that has issued.
     - ordering (a partial mask followed at once by a full mask, and by a
       load, to the same line)
   * - R5
     - ``rst_n`` alone falls with W beats of a burst still to send and B
       responses owed. The fabric takes the next burst's beats as the old
       burst's tail, and the old responses are counted against the next
       snapshot.
     - high
     - ``rst_n`` is also the ARESETn of the fabric's port for this master,
       as the integration notes state, and the testbench's fabric model
       resets with it.
     - core_reset (core reset mid-burst with W stalled and B owed, then a
       dump that must land only at its own addresses)
   * - R6
     - ``rst_n`` alone clears a ring whose reported snapshot the draw engine
       is still reading, and the next dump overwrites it at offset 0.
     - medium
     - ``rst_n`` also resets the draw engine's snapshot interface, which
       then forgets every snapshot it holds.
     - core_reset (core reset with reported, unconsumed snapshots on every
       ring)
   * - R7
     - Shrinking an empty ring whose offsets lie past the new end puts the
       next snapshot outside the ring. Writing one half of a new base lets a
       dump start at a mixed address.
     - medium
     - Base halves and size go to staging registers. Writing the size
       commits them and zeroes both offsets, only while the ring is idle.
       The offsets are read-only.
     - registers (shrink an empty ring with non-zero offsets, move a base
       while a dump waits for space on that ring)
   * - R8
     - With a 45 um column, a 12 um row channel and a 1.6:1 outline, the top
       reaches only about 46 to 48% against its 54%.
     - high
     - The row channel is sized from the measured areas for the top's 54%,
       within the 12 um limit. The first estimates gave 4.5 um. With the
       measured cells it is 10.18 um, with slices of 133.27 x 97.74 um and a
       die of 330.75 x 206.82 um, as derived in "Warminster-CE
       specification", section "Floorplan".
     - the floorplan check in CI, which reports both utilizations and every
       channel width (52.1% and 53.9% on slice run D and top run 11)
   * - R9
     - The AXI pins (666) and ``fetch_in`` (529) need about 1,200 places,
       but the column's south end has about 820 on M5 and M7.
     - medium
     - AXI pins at the column's south end. ``fetch_in`` and ``fetch_out``
       spread on M7 along the south and north edges, with R1 and R2 at the
       column's ends and the pin wire counted in the fetch budget.
     - the pin-side check of the floorplan check, and placed timing of every
       fetch and AXI port path at the slow corner (records "Top fetch
       fences", "Top fetch wires" and "Top fetch drivers")
   * - R10
     - The command register, space check, marker and ingress add about six
       cycles before the first read, so the last beat lands near cycle 1,035,
       which a bound of 1,040 still admits.
     - medium
     - Kept. The throughput is held exactly by the goals of no W gap and no
       update stall, and the total stays bounded at 1,040, which is 1,030
       within 1%. The design aims at 1,030 with a registered space flag, a
       sequencer that starts from the command's port register, and bypasses
       of the pairing FIFOs and the dump buffer.
     - workload (its FIGURE lines: 1,035 cycles, no W gap, no update stall)
   * - R11
     - Setting the merge-buffer depth to reach a cell count, for example 23
       entries instead of 16 to approach 21,000 cells, adds storage and
       lengthens the address match.
     - medium
     - Not adopted as stated. The depth stays in its given range of 8 to 24
       and is set near the cell estimate, because every entry serves the
       function (coalescing, and about 8 lines of update lead, which R1
       shows is what limits stalls). The outline is sized after the depth,
       so utilization is not affected, and the depth must still close the
       address match at placement.
     - the records "Merge-buffer depth" (cells and address-match slack at
       depths 8, 16 and 24) and "Slice placement" (the address match keeps
       65 ps at placement with depth 24)
   * - D1
     - A load is accepted while an earlier dump's bursts are still in
       flight. Its reads reach memory before the snapshot is written, so it
       returns stale data from the snapshot's address.
     - high
     - A load issues no AR until every B response of every earlier dump has
       returned, counting bursts whose AW has not been sent yet.
     - ranges (a load of a snapshot's address with W held low, and a load of
       a 1-beat snapshot's header at once with B held back), the ring
       protocol model
   * - D2
     - A dump of 100 beats from beat 1,000 runs past the last line of the
       RAM, and a slice that tests membership as k0 <= k < k0 + n never
       reads the wrapped lines. The dump never closes, and counts of 0 or
       above 1,024 had no meaning at all.
     - high
     - Ranges wrap modulo 1,024 beats, a count of 0 does nothing and a
       count above 1,024 is taken as 1,024. Slices test membership modulo
       their 512 local lines.
     - ranges (8 beats from beat 1,020, beat counts of 0 and above 1,024, a
       load that wraps the staging RAM), random
   * - D3
     - A dump to a ring whose size is still 0 waits for space, and if the
       waiting dump made the ring busy, the size write that would release it
       is refused and the engine deadlocks. A size below one full snapshot
       would likewise leave a 1,024-beat dump waiting for ever.
     - high
     - A ring of size 0 has no space, and a waiting dump does not make its
       ring busy, so a size commit is accepted and releases it. Sizes below
       32,800 bytes complete with PSLVERR.
     - ranges (a dump to a ring of size 0 released by a size commit),
       registers (every size value that must be refused), the ring protocol
       model
   * - C1
     - The four flops of the two reset synchronizers have asynchronous
       resets. No scan flop of the kit has one, so they stay off the chains,
       against full scan and synchronous resets everywhere.
     - low
     - The synchronizers are two flops without reset that sample the reset
       pin as data. The reset is synchronous everywhere, it takes effect at
       the third clock edge after the pin falls, and every flop is on a
       chain. No interface needs the earlier assertion, because the outputs
       come from flops with synchronous resets either way.
     - core_reset (each reset alone mid-traffic, an access in the first cycle
       after each reset), the reset check and the scan flush (checks)
   * - J1
     - Release 1.1's own bounds (at most 140,000 placed cells and 150 mW)
       written as sign-off goals leave a level OPEN on a miss, and
       ``--release`` then fails on the pending row. The 150 mW is also out of
       reach, because the staging macros draw 24.0 of a slice's 29.4 mW and
       the standard cells that the release removes carry only a few mW.
     - high
     - The goals in the sign-off configurations have no bound and only
       record the figures. A project check holds them to their bounds, and
       the power bound is release 1.0's 157.61 mW as recorded, with the saving reported
       by group.
     - the check of release 1.1's targets (``make job-targets``, checks), the
       release 1.1 run
   * - J2
     - Chains stitched only after the clock tree leave the placed netlist,
       which CI's floorplan check and the placed slice's scan flush read,
       without any chain.
     - medium
     - Either the chains are stitched at placement by the groups that the
       tree will use as its leaves, or the placed stitch stays for CI and the
       chains are reordered after the tree, with the ``[[inserted]]`` reasons
       saying where the order is made.
     - the floorplan check and the scan flush in CI at every landing, and
       the scan flush of the final netlists in ``make signoff`` (checks)
   * - J3
     - Fixing the top's port hold in the clock can push port registers
       beyond the 47.2 ps spread about their mean and cost port setup. The
       top already stands at 36.5 ps, most of the port-hold cost is the
       budget method's own (about 29 ps of derate at FF with no common path
       to the reference register, plus 8 ps), and a 20 ps lead on the fetch
       R1 registers cost setup and sign-off hold before.
     - medium
     - The port-path hold buffers are counted by port, what the budget
       requires is accepted, and only the excess is aimed at. The 47.2 ps
       spread and port setup are stop conditions.
     - sign-off's clocks check, and the count of port-path hold buffers by
       port
   * - J4
     - The counts by kind came from slice run 26 and top run 25, while
       release 1.0 is slice run 27 and top run 28, so every "before" figure
       would be of another layout.
     - low
     - Release 1.0 is counted again (``make cell-counts``), and every
       "before" figure is taken from that count.
     - the cell counts of slice run 27 and top run 28 (``make cell-counts``),
       which the check of release 1.1's targets reads (checks)
   * - J5
     - Utilization is taken at the start of placement from the synthesized
       cells, so removing cells that layout adds shrinks no die. Only the
       top's synthesis cell set changes an outline.
     - low
     - The slice's outline and pins stay as released, and the integration
       notes say which outline changes.
     - the floorplan check, and the integration notes
   * - E1
     - Bounded goals in the ECO's sign-off configuration leave the ECO'd top
       OPEN on a miss, so ``--release`` fails, for example when the closing
       repair adds a few hold buffers beyond the bound on added cells. And
       "the slice unchanged" has no sign-off figure and no committed
       reference.
     - high
     - The bounds stay in the ECO's configuration, since the requirements
       give an ECO its own targets there, and are derived from the counted
       logical difference with room for the repair. A miss after three
       attempts is listed as any other. The slice's identity is a project
       check against SHA-256 sums committed in release 1.1's record from a
       rebuild of its commit.
     - the ECO's sign-off runs (``frozen`` and ``goals``), and
       ``make check-slice-identity`` (checks)
   * - E2
     - With VALID set by snapshot A, a clearing write that takes effect in
       the cycle of failing snapshot B's handshake leaves VALID 0 with A
       under "capture while VALID is clear", and VALID 1 with B under "the
       capture wins". At the ports either outcome looks like the write
       landing a cycle later or earlier, since the cycle of an access is free.
     - medium
     - The rule is next VALID = capture or (VALID and not clear), and the
       fields load on capture. The tests are the two cases that the ports
       can show: a failing report after the clearing write has completed is
       captured, and one while VALID is set with no clear under way is not.
       The same-cycle case rests on the RTL and the reference model, and the
       interface document says so.
     - the error_snapshot run
   * - E3
     - A bench that lives in a patch is outside the lock: ``signoff lock``
       compares only the project's ``tb/``, so a patch that dropped a
       comparison would pass unseen.
     - medium
     - The bench's code stays the locked ``tb/``. The change's tests are
       cases written by the patched reference model, and a project check
       holds the existing runs' cases to release 1.1's apart from accesses
       to 0x88. A test that needs new bench code would be listed as pending.
     - ``signoff lock``, and ``make check-eco-cases`` (checks)
   * - E4
     - The released timing ECO repairs by resizing and then legalizes with no
       cell fixed, so a resized start cell that no longer fits its site moves,
       and the ``frozen`` placement check fails.
     - medium
     - The release 1.2 ECO has a timing repair of its own, which leaves
       every start cell untouched (no resize, no removal) and locked in place,
       and works by added buffers and by sizing new cells.
     - the ``frozen`` check of every ECO run
   * - E5
     - New flops on their clock leaf's chain cannot keep the chains exactly
       balanced without rewiring untouched flops: about 19 new flops make one
       of the top's ``clk`` chains longer than the others.
     - low
     - That chain grows by the new flops, no existing flop changes chain, and
       the scan description and the integration notes give the new lengths.
     - the scan flush of the ECO's netlist, and the hand-off scan description
   * - F1
     - ``make eco-src`` rewrites its copy's ``rtl/*/files.f`` to point into
       ``build/eco/src``, and its ``model/`` holds byte-code. A head whose
       ``rtl/`` equalled that copy could not be synthesized, simulated or
       proved from a clean checkout.
     - high
     - The reference is release 1.2's ``rtl/`` and ``model/`` with only the
       two patches applied by ``patch -p1``, the file lists keep their
       content, and the comparison's commands are recorded.
     - the record "Release 1.3 sources", and CI's synthesis and testbench
       on the head
   * - F2
     - The top's floorplan solves its core from the synthesized cells and the
       slices' views. The register's flops and the slice's new views move
       the column by a site, and with it the die, the east slices and the
       east and column-end pins. The pin placer also follows the netlist, and
       moved 918 of the 2,087 pins in the first floorplan of release 1.3.
     - high
     - The top's core is held at release 1.1's 5,995 sites by 750 rows, and
       the floorplan copies every pin from release 1.2's hand-off LEF. The
       floorplan check compares the die and every pin with that LEF.
     - the floorplan check (``pins as released``, ``die as released``), and
       sign-off's pin and outline figures
   * - F3
     - The cell count fails on a cell of no known kind, so ``spare_`` cells
       would stop ``make job-targets`` before its figures, and the spare
       flops' tree cells and scan hold buffers would count as tree and hold
       cells, 0.2 to 0.4 mW against release 1.1's 0.04 mW power miss.
     - medium
     - The count has a spare kind, and the cells that serve only spares are
       counted with it, in cells and in power. A cell of no known kind still
       fails.
     - the cell count and its fault cases (checks)
   * - F4
     - "Every spare tied and unloaded" fails on every stitched spare flop,
       whose clock, scan enable and scan input are connected and whose output
       drives the next link, and on every tie cell.
     - medium
     - The spare check's rules are given per kind (gates, flops, ties), and
       the check is seen to fail on a removed group and on a spare flop whose
       D stays on functional logic.
     - the spare check and its two fault cases (checks)
   * - F5
     - Release 1.2's repair adds buffers, removes fill and legalizes, while a
       metal-only change under ``base_layers`` must keep every cell, the
       spares included, and the fill.
     - medium
     - Only the held-wire routing stays at the head, as ``eco/route.tcl``.
       A metal-only repair rewires spare cells from the spare-cell report.
     - the ``frozen`` check of the later metal-only ECO
   * - G1
     - The map of the change priced only its new nets, but the cut into the
       D net of ``response_data_q[30]`` and the taps on the report handshake
       lengthen existing paths (the handshake's path to the ring's report
       registers was once the top's worst, at +24.8 ps), and a metal-only
       change can't size or move a cell to win the time back.
     - high
     - The map prices every net that the edit cuts or loads against its
       worst path's slack in release 1.3's sign-off before the first run.
       The read term joins bit 30 at its OR5 in the column, and the
       handshake is tapped where 69 ps of slack cover the load.
     - the price table (record "Release 1.4 ECO", section "Design of the
       ECO") and sign-off's timing of the ECO'd top
   * - G2
     - The held-wire routing gives back held nets near a violation (release
       1.2's ECO so rerouted four ``clk`` tree nets and moved wires beside the
       ``pclk`` trunk), which would break the held layers, and sign-off's
       ``clock_tree`` keep does not compare the tree's wires.
     - medium
     - The routing gets a list of nets that it never gives back (every clock
       net, every net with a wire on a held layer), and the clock insertion
       check compares every register's arrival with release 1.3's.
     - ``frozen`` with its ``layers``, and the clock insertion check
   * - G3
     - The spares stage set ``dont_touch`` on each group's tie nets as well
       as on the cells, so taking a spare's input off its tie stops the edit.
     - medium
     - The edit lifts the flag on the used spares and on the nets it
       reconnects, and sets it again after the edit.
     - the edit stage's run and the spare check
   * - G4
     - The spare check reads the start top's files and would count used
       spares as still available, so its reach figure would pass on spares
       that are gone.
     - medium
     - It reads the ECO's DEF, netlist and list of used spares, counts the
       used ones as functional, and the specification states the reach after
       the ECO.
     - the spare check on the ECO'd top and its fault cases
   * - G5
     - A new test for top mutants 22, 27 and 98 can't be written at the
       ports, which leave their timing free, and a new run would break the
       cases check as first planned.
     - low
     - The three stay argued survivors (98 with its own argument), new tests
       go only to survivors of the patched draw in ``ce_regs``, and the
       cases check holds the ten released runs only.
     - the mutant run on the patched RTL and the ECO's cases check
   * - H1
     - Reports queue while ``de_snap_ready`` is low, and ready then goes 1, 0,
       1, 1: the register was loaded from the handshake, not from empty, so
       two handshakes fall in consecutive cycles against the interface's
       "at most one every second cycle".
     - medium
     - The report register is loaded only while it is empty.
     - the draw engine's spacing check; ``ordering``'s scripted ready pattern
   * - H2
     - A ``RING_SIZE`` write takes effect two cycles after the consumed pulse
       that frees the ring's last snapshot: the ring is idle, the commit is
       accepted, and the read offset's move still on its way lands on the new
       offsets, so the free space is wrong and a later dump overwrites a held
       snapshot.
     - high
     - A commit cancels the pending read-offset move of its ring.
     - ``rings``: the pulse swept over the write, offsets read, ring filled
       exactly
   * - H3
     - A slave that raises AWREADY only with AWVALID and WVALID both high, as
       AXI4 allows, never sees WVALID, because W waited for the AW handshake.
     - high
     - Each burst's length is queued for W when the burst is loaded into the
       AW register.
     - the run ``random`` seed 1 with ``+aw_waits_for_w``
   * - H4
     - AWVALID, WVALID and ARVALID come from flops with the synchronized
       reset, so they stay high for up to three ``clk`` edges after
       ``rst_n`` falls, against AXI4's rule for a master in reset.
     - medium
     - The three valids are gated with the ``rst_n`` pin, whose path to them
       is bounded within one core period less the AXI output budget.
     - the fabric's check at every edge with ``rst_n`` low (``core_reset``,
       ``error_snapshot``)
   * - H5
     - AWREADY held after a 1-beat header burst, or 32 bursts awaiting B,
       keeps a beat from W while WREADY is high, and the dump-latency
       assertion stops an integrator's simulation on legal input.
     - medium
     - The watch ends while the W side cannot take the head beat.
     - ``tests/ce_latency_tb.sv`` (``make bench-latency``)

Rows H1 to H5 are faults of release 1.4 found at its ports against the
interface and AXI4, each with a case that fails on release 1.4 (record
"Release 1.5").

Two budgets were also corrected without a failing case. The port budgets now
allow for the 5% derates on the path and the capture clock, and the dump
latency count now includes the slice's output port register, which gives 7
of the 8 cycles.

The protocol models found no counterexample to the design ("Protocol
models", section "Counterexamples and testbench cases"), so they add no row.
The traces of their broken copies, the smallest cases in which the rules they
fix matter, are directed cases in the ordering, rings and ranges runs.
