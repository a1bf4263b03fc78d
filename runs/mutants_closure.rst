Mutant closure after the reset synchronizer change
==================================================

The reset synchronizers became two flops without reset that sample the pin as data, so a reset
now takes effect at the third clock edge after the pin falls. We ran both mutant draws again on
that RTL, tightened the reset checks of the bench, gave every survivor a better test where one
could be found, and ran both draws once more. Each draw ran with ``signoff run ... --only
mutants -j 4`` from an export of its commit, so that later edits could not reach a draw that
was still running (the first slice draw of this change was run in the work tree, picked up
edited case files halfway and was thrown away).

Reset checks
------------

The interface says that the logic behind a port enters reset at the third edge of its clock
after the pin falls, leaves it at the third edge after the pin rises, and that no port accepts
a transfer in between. The bench checked ``upd_ready`` and ``cmd_ready`` in both directions,
but the AXI valids and readies and ``de_snap_valid`` only while the pin was low, and it offered
nothing in the cycles between the pin falling and the reset taking effect. It now checks all
eight ready and valid outputs of the ``clk`` ports over the whole window, offers random updates
and commands from the cycle the pin falls (8 such transfers are taken in the core_reset run, and
all must be lost), checks ``apb_pready`` low at the first five ``pclk`` edges after ``presetn``
rises (three in reset, two while the port learns the core's state), offers a load alone in
the first cycle after a core reset, and excuses a PSLVERR after a core reset only for an access
that starts in the first four ``pclk`` cycles, as the interface says, where it had excused five.
The APB reset used to cut only reads short. The registers run now also cuts a ``RING_SIZE``
write, once one cycle into the access (it had no effect) and once two cycles in (it took
effect), and the following reads of size and both offsets must all show the state before the
write or all the state after it. Each new check failed once on a scratch copy of the RTL,
outside the repository: one drove ``axi_bready`` or ``apb_pready`` high while its logic was
still in reset, one let the core-ready synchronizer lag six more ``pclk`` cycles after a core
reset, which the old tolerance passed, and one left the read offset alone at a size commit::

   ERROR 190000 cycle 201: a clk port shows a ready or valid while its logic is in reset (00001000)
   ERROR 239000 register port: pready is high at the edge 1 after presetn rises
   ERROR 3939000 register port: write 000: pslverr 1, expected 0
   ERROR 20569000 register port: read 070 returned 00005680, neither 00000280 before the cut access nor 00000000 after it

The slice bench below checks the slice's credit and dump outputs over its own reset window, one
cycle later than the top's, and sends on both streams in the first cycle the top may.

New tests
---------

The ordering run gained a section in which partial writes to new lines of one slice, three in
four to one bank, arrive faster than the bank retires them, so 14 or more entries of that bank
are ready together, in every bank of every slice, followed by a full dump. Before, the run's
one-bank section reached only bank 0, and slice mutant 21 (the age of entries 1 and 10 reversed
in the oldest-first choice of one bank) survived the bench; the new section catches it. Fault scans on a scratch copy of the
merge buffer show the section catching that reversal in either bank and either direction, and
catching an entry that is ignored as an older competitor in 22 of the 46 (bank, entry) places.

``tb/ce_slice_tb.sv`` tests one slice at its own ports, with the bench in the top's place. It is
an ``[[extra_bench]]`` of the slice's sign-off with three runs (directed, and random with seeds 1
and 4), 1.4 s together, and ``make bench`` runs it after the top's nine runs. It checks every
credit against an entry outstanding, the data and order of every dump line, the dump-read
latency exactly where the merge buffer is known to be empty, the write credit exactly three
cycles after each write into an empty buffer, every pair of the first 21 entries of a bank
becoming ready in the same cycle, and the outputs in reset. The rules it relies on were added
to the interface ("Slice ports"): a write leaves the write stream two cycles after the pins
unless no entry is free, and a slice that has been quiet for 128 cycles holds no entry, which
follows from the specification's 32 idle cycles and one retirement per bank every two cycles.
Writing them down showed that the dump-read rule was incomplete: reads are answered one line a
cycle, so a read sent right behind the first read of a dump takes 7 cycles, not 6. The bench
measured 7, and the rule now says so.

The directed run places the two entries of each pair by writing the other bank's lines between
them, which works for places 0 to 20 only, since a 22nd entry passes the high-water mark before
it is written. The random seeds were picked by the same fault scan: seeds 1 and 4 together
catch an ignored competitor at place 13 for every younger place from 21 to 23 in both banks,
and seeds 2, 3 and 5 miss at least one. Extra benches count for coverage and mutants only while
the design is open. At a release the slice is judged by the top's bench alone, which with the
new cases catches slice mutant 21 and none of the other slice survivors in the runs tried
(ordering and core_reset for each).

Results
-------

The before figures come from the draws on an export of bf18198, the after figures from the
draws on an export of 402bca9, which has every change of this record but the record itself.
Coverage ran on that export too (``--only coverage -j 4``). After the PSLVERR tolerance was
tightened, both levels ran ``--only design,bench,mutants,coverage -j 4`` on an export of d8aa476
and gave the same figures and survivors, with every bench run passing (13 items at the top, 12
at the slice).
The same checks ran once more on ab8d2d3, after the cut ``RING_SIZE`` write was added, with the
same figures, survivors and coverage. Some lines of the after reports::

   PASS  mutants      2 of 2 items passed, 563 s        (top)
   PASS  mutants      2 of 2 items passed, 229 s        (slice)
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 10 (all): ... u_ingress.next_offset[1] stuck at 1 ...
         note: survivor 99 (control): ... 'queue_count < 2'd2' stuck at 1 ...
   PASS  coverage     3 of 3 items passed, 52 s         (top)
   PASS  coverage     3 of 3 items passed, 139 s        (slice)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (bf18198)
     - After
     - Survivors after
   * - top, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 22, 27
   * - top, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
     - 97
   * - slice, all
     - 26 of 30 (86.7%)
     - 29 of 30 (96.7%); 27 of 30 (90%) by the top's bench alone
     - 10
   * - slice, control
     - 16 of 20 (80%)
     - 19 of 20 (95%); 16 of 20 (80%) by the top's bench alone
     - 99

The draws did not move with the RTL change: the top's survivors before were 22, 27 and 97 and
the slice's 8, 10, 16, 21, 97, 99, 107 and 109, as in the last signed-off runs. The slice bench,
built from the before draw's mutated netlist, catches slice mutants 8, 16, 21, 97, 107 and 109;
the top's bench catches 21 in the ordering run. Mutant 109 is described as the value given to
the idle counter under reset inverted, which would be equivalent, because a counter is cleared
whenever its entry is written. In the mutated netlist it inverts the enable of entry 1's
counter step instead, so that entry never becomes idle, and the slice bench sees a write credit
one cycle late after a quiet time. Coverage after the change is 100% of lines and branches at both
levels (top 1,063 lines and 386 branches, slice 385 and 122, the slice's also by the top's
bench alone).

Survivors
---------

The arguments below come from reading the RTL of the units named, in full. None is a proof by
a tool: sign-off's prover left each of them undecided within its time.

Top 22, ``pressure`` inverted in the retire test of slice 2's merge buffer. With 20 entries or
fewer, every entry that is not held is ready at once, and above 20 only full or idle ones are.
Readiness decides only when an entry issues. Held entries are excluded by a term of their own,
a write whose entry has issued takes a new one, and the bank pipeline forwards the newest
waiting line of a row, so the order and time of retirements are free for correctness, as the
specification says. The buffer still drains, because a stalled write stream stops writing and
every entry is idle 32 cycles later. The ports show only how long the write stream stalls, so
``upd_ready`` and the spacing of a snapshot's beats, which the interface leaves free. The
mutant also meets the slice rules added here, since a quiet slice still empties and an empty
buffer is not affected. A bench would need a cycle-exact model of the merge buffer to see it.

Top 27, ``rd_credit`` of slice 1 stuck at 1. The dump sequencer sends a read to a slice only
while it holds a credit or receives one in that cycle, and while fewer than four lines of the
slice are unpaired after this cycle's pairing. A read's credit comes back at the slice's pins
three cycles before its line, so at every cycle the credits returned are at least the lines
paired, with the line paired in that cycle counted as well. The credit count is then at least
four less the unpaired lines, and at least one whenever the unpaired limit lets a read go. The
credit term never decides, so a credit that is always high changes nothing that the top's
ports show, and the counter it overflows feeds nothing else. At the slice's own ports the same
change fails at once in the slice bench (a scratch copy of the slice with the credit stuck
high reports a credit with no read outstanding), but the slice's draw has no such mutant.

Top 97, bit 5 of ``entry_idle`` stuck at 0 at the adder's input, in slice 3. The sum is stored
only while bit 5 is 0, and then the stuck bit changes nothing. This is equivalent by a two-line
case split.

Top 98, in release 1.3's draw and again in release 1.4's (below), is bit 5 of
``entry_idle[e]`` stuck at 0 in the test that stops the idle count, in slice 3's merge buffer.
In the mutated netlist it holds one entry's count, entry 18, in the ``!entry_idle[e][5]``
enable of the step, so that count no longer stops at 32 but wraps through 63 to 0. The retire
test still reads the true bit 5, so an idle partial entry becomes ready after 32 idle cycles as
before, stays ready for 32 cycles, and then drops out for 32 cycles before it is ready again.
Unlike 97 this is not equivalent: an idle entry that has not issued within its 32 ready cycles
retires 32 cycles later than it would. That needs its bank to be kept from retiring it for
all 32 cycles, by dump reads, which take the port first, and by older ready entries of the same
bank, which go first, while the buffer holds 20 entries or fewer, because above 20 every entry
that is not held is ready whatever its count. The later retirement changes no data at any port. A dump read takes every pre-dump
entry of its line along whether or not the entry is ready, a later update to the line either
coalesces into the entry or, once the entry has issued, allocates a new one, and the bank
pipeline forwards the newest waiting line of a row. A load line is a full-mask write, so its
entry is ready at once. What changes is the cycle in which the entry's place becomes free and
its line is written to the macro, so at most the time for which ``upd_ready`` stays low and the
spacing of a snapshot's beats. The interface leaves both free, and the workload's figures are
unchanged, since the workload writes whole lines that retire at once. A quiet slice still
empties within 64 cycles, well inside the slice rule of 128, so the slice's own bench would not
see it either. A bench at the top's ports would need a cycle-exact model of the merge buffer's
ages and retirements to tell the two apart.

Slice 10, bit 1 of the offset of the write behind the head stuck at 1 in the registered unread
test. The offset only grows, so the test can change from read to unread, and only for a line
that the dump read in the last three reads. A head that counts as unread matches only an entry
written after the marker. A line that the dump has read has no entry from before the marker,
because its read took that entry along and every entry allocated while the dump is open is
marked as written after it, so the match is the same. The held flag comes from the apply
stage's own test, which the mutant does not touch. This rests also on two of the RTL's
assertions (no entry issues and is written in one cycle, and an entry is held exactly when it
was written after the marker to a line still unread), which pass in every run but are not
part of the mutant runs.

Slice 99, ``queue_count < 2`` stuck at 1 in the retire test of bank 0. A retirement may then
take the third waiting place. A fourth reservation cannot follow, because three reservations
need three issue cycles and the oldest has finished its merge by the cycle after the third, so
the head is ready and blocks the retirement. Every issue is compared with all three places, so
the data do not change. A dump read may now wait for a place, which the interface allows: a
read waits only while all three places of its bank are in use. The mutant keeps that rule.

Release 1.4's patched draw
--------------------------

Release 1.4 adds the LOST bit of ``ERROR_SNAPSHOT`` as a patch to a copy of the RTL (record
"Release 1.4 function"). Its draw ran with ``signoff run signoff/ce_top_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on the patched copy at commit a691aff, with the ten
released runs on the patched model's cases and the change's own run ``lost``::

   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 560 s
         note: survivor 22 (all): ... u_slice2.u_merge.pressure inverted in 'entry_mask[e] == 4'hf || entry_idle[e][5] || pressure' ...
         note: survivor 27 (all): ... u_slice1.u_ingress.rd_credit stuck at 1
         note: survivor 98 (control): ... bit 5 of 'entry_idle[e]' stuck at 0 in 'entry_idle[e] <= entry_idle[e] + 6'd1;' ... u_slice3.u_merge.entry_idle

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.3 (top run 33)
     - Release 1.4, patched RTL
     - Survivors
   * - top, all
     - 93.3%
     - 28 of 30 (93.3%), 5 proved equivalent
     - 22, 27
   * - top, control
     - 95%
     - 19 of 20 (95%), 1 proved equivalent
     - 98

The survivors are the three that release 1.3's draw left, with the same places, so no survivor
lies in ``ce_regs`` and none needed a new test. The draw has three mutants in ``ce_regs``, all
caught: 8 (bit 1 of the ``ERROR`` clear inverted), 97 (the handshake term of the capture stuck
at 1) and 101 (the VALID term of the capture inverted). None falls on the LOST logic itself,
the miss term, the LOST register or bit 30 of the read multiplexer, so the draw says nothing
about how well the bench covers them. Scratch mutants of that logic, run outside the
repository, are listed in the record "Release 1.4 function".

Left unchecked
--------------

The top's bench does not reach the slices' ports, so top mutant 27 stays, and the slice bench's
gain does not count at a release. The ordering section catches the ignored-competitor fault in
only 22 of 46 places at the top. No bench checks the exact cycle at which ``upd_ready`` falls
and rises, so mutants that only move stalls (top 22) stay as argued above.
