Protocol models
===============

Two Murphi models check the ordering rules of the engine before the RTL of
the units they cover is written. ``model/murphi/ce_ring.m`` holds the ring
protocol as messages between the command and ring units, the AXI fabric and
the draw engine. ``model/murphi/ce_slice_pipe.m`` holds one bank of a slice
cycle by cycle: the two streams, the merge buffer, the bank arbiter, the
three waiting lines and the forwarding path. Both are checked exhaustively
with rumur, which writes a C verifier that we compile with ``gcc -O2
-mcx16``. Idle fields are undefined, so a state holds only what can still
matter.

``make model`` generates, compiles and runs both in ``build/model/``. It runs
outside CI. It fails if rumur is missing, if a verifier reports an error or
an unreached cover property, or if a run does not end within five minutes.

Ring model
----------

The micro-engine issues dumps and loads one at a time. A dump waits, open,
until its ring has space for the whole snapshot and holds fewer than the
snapshot limit. It then gets its space, the slices read its beats, and the
AXI writer sends bursts that split at the ring's end and at the burst
boundary. The fabric takes AW, then the W beats of the oldest address it
holds, and returns B responses in order, each of which may be an error. It
makes a burst's data visible only when it returns the burst's B, which is the
latest point AXI allows. Snapshots are reported in dump order once every B
of their bursts has returned, and the draw engine sends consumed pulses,
including early ones for a ring with nothing reported. Software commits ring
sizes at any time, including sizes that must be refused. A load reads one
beat of a held snapshot. One core reset may come at any point and clears the
engine, the fabric's port and the draw engine's snapshots, but not memory.

A message that its receiver does not expect stops the run: a B with no burst
owed, an R with no load open, or a W beat whose WLAST is out of place.

.. list-table:: Ring model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - rings
     - 4
     - 2
   * - data beats per snapshot
     - 1 to 1,024
     - 0 (no snapshot), 1 or 2
   * - ring sizes that software commits
     - 32,800 bytes and more
     - 3 or 6 beats, and 2 beats, which is refused
   * - snapshots held per ring
     - 8
     - 2
   * - burst boundary
     - 512 bytes (16 beats)
     - 2 beats
   * - ring bases
     - set by software
     - fixed, ring 0 at beat 0 and ring 1 at beat 7
   * - commands
     - unbounded
     - 3
   * - channel depth (AW, W, B), fabric bursts held
     - fabric's choice
     - 1, and 2 bursts
   * - core resets
     - any number
     - 1

These are the smallest sizes at which the requests collide. Two rings are
needed for reports in dump order across rings. A 3-beat ring fits one
snapshot of either size, so the second dump to it waits and a 2-beat snapshot
at offset 2 wraps. A 6-beat ring holds two 2-beat snapshots with 2 beats
still free, so a third dump waits on the snapshot limit alone. Ring 1 starts
at an odd beat, so its bursts also split at the boundary. Two fabric bursts
let AW run ahead of W, and three commands give two dumps and a load, or
three dumps on one ring.

The checks are:

.. list-table:: Ring model checks
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a space grant finds every beat of its snapshot free, and every beat that
       the fabric writes lands in a cell owned by that beat of that snapshot
   * - data
     - a reported snapshot has every beat written, and a load returns the beat of
       the snapshot it names
   * - order
     - no snapshot is reported while an earlier one is unreported, versions
       count up per ring, and the error flag equals the OR of the snapshot's B
       responses
   * - agreement
     - the ring's count of reported snapshots equals the draw engine's
   * - deadlock
     - from every reachable state a state with no command open and no
       message or burst in flight can be reached (liveness "work drains"),
       and no state is stuck without any enabled rule

The liveness property allows every stall that software or the draw engine
can release, because commits and consumed pulses are always enabled. A
dump on a ring of size 0 is released by a commit, and a full ring by
consumed pulses.

Slice pipeline model
--------------------

Each rule firing is one clock cycle of one bank. In a cycle the merge stage
completes the line issued in the previous cycle, the bank arbiter chooses
the macro port's access, the ingress takes one write-stream entry, and the
top sends at most one write-stream entry and one dump read, each under its
own credits. The merge buffer holds row, data, dword mask and the held flag
for each entry. Which entry retires, and when, is left free, so every order
that the specification's retirement policies can produce is covered. Data
are write versions, and write v sets its masked dwords to v.

.. list-table:: Slice model sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - banks
     - 2 per slice
     - 1
   * - lines (rows of the bank)
     - 256
     - 3
   * - dwords per line
     - 4
     - 2
   * - merge-buffer entries
     - 8 to 24
     - 2
   * - credits per stream
     - 4
     - 2
   * - lines waiting for the macro
     - 3
     - 3
   * - writes, dumps
     - unbounded
     - 3 writes, 2 dumps of 0 to 3 lines

Three lines with two entries are needed for a write to stall behind a full
buffer with no dump open, which is what holds a marker, and the dump reads
behind it, in the write stream. Two dwords give partial masks that must
merge. Two dumps let the entries left by the first, held ones included,
meet the second. A dump of 2 or 3 lines starting at line 1 or 2 wraps at the
end of the line space.

The checks are:

.. list-table:: Slice model checks
   :header-rows: 1

   * - Property
     - Check
   * - data
     - every dump read returns exactly the newest write before its marker for
       each dword
   * - held entries
     - no entry holding a write made after the marker retires before the
       dump has read its line, and no entry is held once the dump closes
   * - write order
     - no macro write lowers the version of any dword, and when the bank has
       drained, the macro holds the newest write of every dword
   * - waiting lines
     - never more than three
   * - deadlock
     - no reachable state with work pending in which no rule changes the
       state (the verifier's stutter check, with one rule that marks the end
       of all work)

The cover properties of both models name the collisions that each run must
reach, such as three waiting lines, a dump read forwarding from an older
waiting line, held entries filling the buffer while dump reads wait, and a
dump read waiting for its marker. An unreached cover property fails the run.

Results
-------

Both models were run with ``make model`` (rumur v2025.02.02, gcc 12.4, 2
threads). No error was found and every cover property was reached. The
liveness property of the ring model was proved for every state.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``ce_ring``
     - 4,458,304
     - 50,929,792
     - 191 s
   * - ``ce_slice_pipe``
     - 6,226,103
     - 19,460,342
     - 226 s

The times were taken while other jobs loaded the machine. Earlier runs of
the same models took 144 s and 208 s. The slice model is the closer of the
two to the five-minute limit.

Each check was seen to fail on a broken copy of its model, made in
``build/model/`` and not kept. The verifier searches with two threads in no
fixed order, so a copy run twice can stop at different errors. The slice
copy without the marker wait did so, and both of its reports are given.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Reported
   * - ring: a size commit accepted while the ring holds a snapshot
     - ``space given to two snapshots``
   * - ring: a load sends AR without waiting for the earlier dump's writes
     - ``load did not return the snapshot``
   * - slice: a dump read served before its marker leaves the write stream
     - ``dump read does not hold exactly the writes before its marker`` in
       one run, ``held entry retired before its line was read`` in another
   * - slice: forwarding of the oldest matching line instead of the newest
     - ``dump read does not hold exactly the writes before its marker``

Rules the models fix
--------------------

The ordering rules alone do not settle these points. The models assume the
rules below, and the specification states each of them as a rule.

Ring and command units:

1. A snapshot holds its ring from its space grant to its consumed pulse, and
   counts against the limit of 8 over that whole time, reported or not. A
   ring is busy exactly while it holds a snapshot.
2. A size commit and a space grant of the same ring never take effect in the
   same cycle. The ring unit applies one, and the other sees its result in
   the next cycle. A commit leaves the ring empty with room for the largest
   snapshot, so a waiting dump gets its space from the next cycle.
3. A dump of 0 beats is accepted and finishes at once. It gets no space, no
   version, no marker with lines and no report.
4. A load sends AR only when every snapshot accepted before it has sent all
   its AW and W beats and received all its B responses. Counting only the B
   responses owed is not enough, since a burst whose AW has not yet been
   sent owes none.
5. A consumed pulse is matched against the snapshots whose report handshake
   completed in an earlier cycle. A pulse in the same cycle as a handshake on
   its ring does not free the snapshot being reported and, if the ring has
   no other, sets ``ERROR.CONSUMED``. The model delivers each pulse
   atomically, so it does not show this case.

Slice:

6. The bank port serves, in this order: a dump read, the oldest waiting
   line's write, a retiring entry's read. A retirement therefore issues only
   when no line waits for the macro, although it can issue directly behind a
   line still in the merge stage.
7. An issue that writes back (a retirement, or a dump read that takes a
   pre-dump entry) needs a free place among the three waiting lines,
   counting the line in the merge stage. A dump read without an entry needs
   none. With rules 6 and 7 three waiting lines is the most that can occur.
8. At issue the forwarding select points at the newest match among the line
   in the merge stage and the waiting lines. The select stays valid in the
   merge cycle, because the port does no write in a cycle in which it issues
   a read.
9. The arbiter acts before the ingress in a cycle. An entry that issues in a
   cycle takes no write in that cycle, and the write allocates a new entry.
   A write to a line whose dump read issues in the same cycle counts as
   after the read, so it is not held and does not coalesce into the pre-dump
   entry that the read takes.
10. A dump read of a line takes that line's pre-dump entry and clears the
    held flag of its held entry in the same cycle. A line has at most one
    entry of each kind.
11. The first dump read may reach the slice in the same cycle as its
    marker. A marker with n = 0 opens no dump. Such markers are normal,
    since a 1-beat dump has no lines in two of the four slices.
12. The retirement order is free for correctness. The model lets any
    entry that is not held retire in any cycle in which the arbiter would
    take it.

Counterexamples and testbench cases
-----------------------------------

The final models found no counterexample to the rules above. The errors met
while the models were written were faults of the models themselves (a
fabric that failed a W beat that arrived ahead of its AW, and a load check
that did not allow its snapshot to be consumed before the read). The traces
from the broken copies are the smallest cases in which each rule matters,
and each becomes a directed testbench case:

.. list-table::
   :header-rows: 1

   * - Trace
     - Testbench case
   * - ring: a dump to ring 0 (size 3) is given its space, software commits
       size 6 to ring 0 while that snapshot is held, and the next dump to
       ring 0 gets offset 0 again
     - a RING_SIZE write while a snapshot is held must complete with PSLVERR
       and leave both offsets unchanged, and the next snapshot must land
       after the held one
   * - ring: a 1-beat dump to ring 0, then at once a load of its header beat,
       whose AR reaches the fabric before the dump's burst has been sent
     - a load from a snapshot's address while the fabric delays B must show
       no AR before the last B and must return the snapshot
   * - slice: writes to lines 1 and 0 fill both entries, a write to line 2
       stalls, then a marker for line 2 arrives with its dump read, and the read
       must wait behind the stalled write
     - a dump read that arrives while writes ahead of its marker are stalled
       must return those writes
   * - slice: a 2-line dump of lines 0 and 1 whose first read arrives with
       its marker, then a write to line 1 before line 1 is read
     - the write must stay held until line 1 is read and must not appear in
       the snapshot
   * - slice: a low-dword write to line 2 retires, a second low-dword write
       to line 2 allocates a new entry in the same cycle and retires in the
       next, and a dump read of line 2 issues in the cycle after that
     - retire, retire and dump read of the same row in consecutive cycles
       must return the second write

What the models leave out
-------------------------

The ring model leaves out the APB domain and its reset (a commit is one
atomic step), PSLVERR for misaligned sizes and for accesses during a core
reset, moving a ring's base, the header's fields, beat counts above the
limit, loads of more than one beat and their read errors, ``upd_ready``
during a load, the dump buffer's capacity and any timing. Its fabric never
takes a W beat before its AW, although AXI allows that. Versions are counted
modulo 2, which shows that they step but not that they wrap at 16 bits. A
consumed pulse in the same cycle as a report is not modelled (rule 5).

The slice model leaves out the second bank, the dword halves of the macro
pair, the idle and high-water timers (replaced by a free choice), masks of
0, core reset, the slice's port registers and the credit return delay (a
credit is seen in the cycle its entry leaves), and the top's pairing of
lines into beats. Load lines are full-mask writes, which the model has. It
checks deadlock by the stutter check and not by a liveness property, so a
loop of states that never drains would not be reported. A run with the
liveness property at these sizes explored every state but had proved only a
small part of the liveness constraints when it was stopped at five minutes.
We expect no such loop, because every change of state either uses up one of
the bounded writes, dumps or reads, or moves work one stage nearer the
macro. That argument was not checked by the tool.
