Design review
=============

The design was reviewed before any RTL was written. Each finding below is a
failing case worked through the design step by step. The design holds every
fix in the table, except where a reason for none is given. The runs in the
last column are testbench runs unless they are named as a check or a record.
R1 to R11 come from the first review, and D1 to D3 from a second review of
commands, ranges and rings.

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
     - review_slice (updates far ahead of an open dump, W held low for
       hundreds of cycles), the slice pipeline model
   * - R2
     - With a second dump queued behind an open one, an update between the
       two either joins the first dump's held entry or counts as written
       before the second, so the second snapshot shows data accepted after
       it. A dump waiting for ring space allows the same error.
     - high
     - One open dump at a time. Its marker enters the slices at acceptance,
       ``cmd_ready`` stays low until every line is read, and no entry is
       held once the dump closes.
     - review_slice (back-to-back dumps with same-line updates), review_rings
       (dump held by a full ring while updates hit its range)
   * - R3
     - One bank issues two retirements back to back while dump reads take
       its port every fourth cycle, so a merged write is pushed back twice
       and the single forwarding copy is overwritten. A later dump read of
       that row then misses an update made before the dump.
     - high
     - Up to three merged lines wait for the macro in issue order, and every
       issue compares its row with all of them.
     - review_slice (retire, retire, dump read, dump read on one bank), the
       slice pipeline model
   * - R4
     - A partial entry for line X issues, and a full-mask update to X then
       writes X one cycle later as a plain write. The older merged write
       lands after it and overwrites the newer data.
     - medium
     - Plain writes pass through the bank's write stage in issue order, and
       an update never coalesces into an entry that has issued.
     - review_slice (partial retirement followed at once by a full-mask
       update and by a load line to the same line)
   * - R5
     - ``rst_n`` alone falls with W beats of a burst still to send and B
       responses owed. The fabric takes the next burst's beats as the old
       burst's tail, and the old responses are counted against the next
       snapshot.
     - high
     - ``rst_n`` is also the ARESETn of the fabric's port for this master,
       as the integration notes state, and the testbench's fabric model
       resets with it.
     - resets (core reset mid-burst with W stalled and B owed, then a dump
       that must land only at its own addresses)
   * - R6
     - ``rst_n`` alone clears a ring whose reported snapshot the draw engine
       is still reading, and the next dump overwrites it at offset 0.
     - medium
     - ``rst_n`` also resets the draw engine's snapshot interface, which
       then forgets every snapshot it holds.
     - resets (core reset with reported, unconsumed snapshots on every ring)
   * - R7
     - Shrinking an empty ring whose offsets lie past the new end puts the
       next snapshot outside the ring. Writing one half of a new base lets a
       dump start at a mixed address.
     - medium
     - Base halves and size go to staging registers. Writing the size
       commits them and zeroes both offsets, only while the ring is idle.
       The offsets are read-only.
     - apb (shrink an empty ring with non-zero offsets, move a base while a
       dump waits)
   * - R8
     - With a 45 um column, a 12 um row channel and a 1.6:1 outline, the top
       reaches only about 46 to 48% against its 54%.
     - high
     - A row channel of 4.5 um, with slices of 119 x 87 um and a die of 287
       x 178.5 um, as derived in "Warminster-CE specification", section
       "Floorplan".
     - the floorplan check in CI, which reports both utilizations and every
       channel width
   * - R9
     - The AXI pins (666) and ``fetch_in`` (529) need about 1,200 places,
       but the column's south end has about 820 on M5 and M7.
     - medium
     - AXI pins at the column's south end. ``fetch_in`` and ``fetch_out``
       spread on M7 along the south and north edges, with R1 and R2 at the
       column's ends and the pin wire counted in the fetch budget.
     - the pin-side check, and placed timing of every fetch and AXI port
       path at the slow corner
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
     - workload (its FIGURE lines)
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
     - the trial-synthesis record in runs/ (cells and address-match slack
       at each depth)
   * - D1
     - A load is accepted while an earlier dump's bursts are still in
       flight. Its reads reach memory before the snapshot is written, so it
       returns stale data from the snapshot's address.
     - high
     - A load issues no AR until every B response of every earlier dump has
       returned.
     - review_rings
   * - D2
     - A dump of 100 beats from beat 1,000 runs past the last line of the
       RAM, and a slice that tests membership as k0 <= k < k0 + n never
       reads the wrapped lines. The dump never closes, and counts of 0 or
       above 1,024 had no meaning at all.
     - high
     - Ranges wrap modulo 1,024 beats, a count of 0 does nothing and a
       count above 1,024 is taken as 1,024. Slices test membership modulo
       their 512 local lines.
     - review_slice, random
   * - D3
     - A dump to a ring whose size is still 0 waits for space, and if the
       waiting dump made the ring busy, the size write that would release it
       is refused and the engine deadlocks. A size below one full snapshot
       would likewise leave a 1,024-beat dump waiting for ever.
     - high
     - A ring of size 0 has no space, and a waiting dump does not make its
       ring busy, so a size commit is accepted and releases it. Sizes below
       32,800 bytes complete with PSLVERR.
     - rings_errors, apb

Two budgets were also corrected without a failing case. The port budgets now
allow for the 5% derates on the path and the capture clock, and the dump
latency count now includes the slice's output port register, which gives 7
of the 8 cycles.

Findings of the protocol models are kept in the document "Protocol models"
and get rows here when they arrive.
