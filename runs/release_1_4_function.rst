Release 1.4 function
====================

Release 1.4 gives ``ERROR_SNAPSHOT`` a LOST bit (bit 30), set by a failing report that arrives
while VALID is set and is not captured, and cleared with VALID (``doc/interface.rst``, section
"ERROR_SNAPSHOT (release 1.2, LOST from release 1.4)"). Release 1.3's ``rtl/``, ``model/`` and ``tb/`` stay as they are. The RTL
change is ``eco/rtl.patch`` and the reference model's change is ``eco/model.patch``, and
``make eco-src`` applies both with ``patch -p1`` to a copy of ``rtl/``, ``model/`` and
``designs/`` in ``build/eco/src``. This record covers the function side: the model, the cases,
the bench on the patched RTL, a run of the cases on release 1.3's netlist, and the mutants.

The model
---------

We wrote the model's change from the interface's definition, not from the RTL patch. The model
now works out ERROR_SNAPSHOT one ``clk`` cycle at a time in ``snapshot_cycle()``, with a
failing report handshake and a clear as its two inputs::

   capture = failing and (not VALID or clear)
   miss    = failing and VALID and not clear
   VALID   = capture or (VALID and not clear)
   LOST    = miss or (LOST and not clear)

A core reset sets the register to 0, LOST included. The model has no APB reset of its own, so
an APB reset leaves LOST as it leaves every register. A read returns LOST in bit 30.

The clear is the cycle in which the RTL's register block takes the write. In ``ce_regs`` an APB
access takes effect in exactly one ``clk`` cycle, the first in which the synchronized request is
up and the acknowledge is still low, and a write of 0x88 with bit 31 set clears in that cycle.
That cycle lies somewhere inside the APB access, and which one is free. The model takes
transfers in acceptance order and a register write as a whole, and the bench starts an access
only after the item before it and goes on only once it has completed. So a report whose
handshake comes before the access starts meets the old VALID (a miss when VALID is set, which
the clear then removes), and one whose handshake follows the access's completion meets VALID
clear and is captured. For a report that may land during the access the model cannot tell
which cycle it meets, so it refuses a clearing write while a failing report may be under way
(``ModelError``), as it did for VALID in release 1.2. No case therefore reaches the same-cycle
rule. It stands in the model's expression and in the RTL's, and the ports can't show it. A
read of 0x88 is refused in the same way while a miss that would first set LOST is under way,
since the read could land before or after it. With LOST already set, a further miss changes
nothing and the read stays exact.

The patch adds 98 lines to ``model/ce_model.py`` and ``model/gen_cases.py`` and removes 16. In
``gen_cases.py`` one line of the released runs changes: after an APB reset cuts a clearing
write short, the error_snapshot run accepts either the value from before the write or that
value with VALID and LOST clear, where release 1.3 cleared only VALID. The rest is the run
``lost`` described below.

The RTL patch agrees with this definition: its miss is the report handshake with
``snap_error`` while VALID is set and no clear is taken, its LOST register follows the rule
above with a synchronous reset to 0, and its read puts LOST in bit 30. We found no case in which
they disagree.

The cases
---------

``make eco-src`` runs the patched model's ``gen_cases.py`` into ``build/eco/src/tests/cases``,
so the committed ``tests/cases`` and ``tests/cases/release_1_2`` do not change. The locked
bench reads ``tests/cases/<test>[_<seed>]_<kind>.hex`` from the project's root, where sign-off
runs it, so ``eco/design.py`` turns each run of ``eco/runs.txt`` into a test name that climbs
out of ``tests/cases`` into the copy, such as ``+test=../../build/eco/src/tests/cases/error_snapshot``.
The path is worked out from the copy's folder, so it follows ``BUILD``. Sign-off names each
run by the last part of its test name (``test=error_snapshot``), as for release 1.2's runs.
``design.py`` also stops when a run's three files are missing.

Of the ten released runs, only error_snapshot's cases change, in nine reads of 0x88:

.. list-table::
   :header-rows: 1

   * - Line of ``error_snapshot_items.hex``
     - Release 1.3
     - Release 1.4
     - What the read follows
   * - 550, 554, 556, 558
     - 0x8001_0003
     - 0xC001_0003
     - ring 1 version 3 captured, then misses of ring 2 and ring 1
   * - 569, 572, 696, 698
     - 0x8002_0005
     - 0xC002_0005
     - a capture after the clearing write, then a miss of ring 3, an APB reset alone and more
       misses
   * - 700 (either of two)
     - 0x8002_0005 or 0x0002_0005
     - 0xC002_0005 or 0x0002_0005
     - an APB reset that cuts a clearing write short

The check
---------

``make check-eco-cases`` (``scripts/eco_cases_check.py``) compares the ten runs of the
committed run list in ``designs/ce_top.json`` between ``build/eco/src/tests/cases`` and the
committed ``tests/cases``, line by line. A line may differ only if it is a read of 0x88 and only
in bit 30 of its expected data, or of its second value where the read may show either of two.
The snapshot and beat files must be identical. The ECO's own run is outside the check. On the
patched cases::

   eco cases: 10 runs of designs/ce_top.json, 30 files of build/eco/src/tests/cases as tests/cases holds them, but for LOST in reads of ERROR_SNAPSHOT (lines: error_snapshot 9)

``make check-eco-cases-faults`` runs it on two copies of the patched cases, one with bit 29 of
a read of 0x88 changed and one with bit 30 of a read of ``ERROR`` changed, and passes only when
the check fails on each::

   FAIL  build/checks_eco_cases/broken/bit29/error_snapshot_items.hex:550: ffffffff0e001000308800004, tests/cases/error_snapshot_items.hex has ffffffff08001000308800004
   FAIL  build/checks_eco_cases/broken/error/registers_items.hex:28: fffffffb84000000008000004, tests/cases/registers_items.hex has fffffffb80000000008000004

CI and the own checks of ``make signoff`` run ``check-eco-cases``. The fault target runs by hand,
as the other fault targets do.

The bench on the patched RTL
----------------------------

``signoff run signoff/ce_top_eco.toml --only lock,design,bench -j 4`` on the patched copy at
commit e513c07 passed at the first attempt, with the ten released runs and ``lost``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 28 s
   figures: bench_snapshot_cycles=1035 bench_dump_gap_cycles=0 bench_update_stall_cycles=0 bench_first_beat_cycles=12

The eleven runs take 28 s together, inside sign-off's 40 s.

Tests of LOST
-------------

The table gives, for each case, the reads that check it, as lines of the run's item file.
Lines are those of the cases above. ``lost`` is the change's own run, in ``eco/runs.txt``
only.

.. list-table::
   :header-rows: 1

   * - Case
     - Run and lines
     - Reads
   * - A miss sets LOST, and the clearing write clears LOST and VALID
     - error_snapshot 550 then 561 and 564; lost 535 then 537, and 575 then 579
     - 0xC001_0003, then 0x0001_0003 after a write of 0x8000_0000; 0xC001_0000, then
       0x0001_0000
   * - A failing report while VALID is clear sets VALID and not LOST
     - error_snapshot 704, 710 and 941; lost 540 and 572
     - 0x8001_0005, 0x8002_0009, 0x8002_0000; 0x8003_0000, 0x8001_0000
   * - A failing report whose handshake follows the completion of a clearing write is captured
       and sets no LOST
     - error_snapshot 704 and 710; lost 540
     - 0x8001_0005, 0x8002_0009; 0x8003_0000
   * - Reports without ``de_snap_error`` never set LOST
     - error_snapshot 543 (VALID clear); lost 540 then 550 (VALID set)
     - 0, and 0x8003_0000 before and after two clean reports of every ring
   * - A core reset alone with LOST set, and an access to 0x88 in the first cycle after it
     - error_snapshot 921 and 924; lost 553, then 556 and 572
     - lost reads 0xC003_0000 before the reset, 0 in the first access after it, and
       0x8001_0000 after the next failing report
   * - An APB reset alone leaves LOST
     - error_snapshot 572, the first access after the reset, and 696; lost 577
     - 0xC002_0005; 0xC001_0000

The error_snapshot run already reaches every case but one: it has no clean report while VALID is set and LOST is clear, since its
clean reports come with VALID clear or after a miss. That case is why ``lost`` exists. Its
first section is also the example of the interface (ring 1 version 3, then ring 2 version 0,
leave 0xC001_0003, and a write of 0x8000_0000 leaves 0x0001_0003). Before its core reset,
``lost`` reads LOST set, which error_snapshot does not read, although a scratch mutant below
shows that error_snapshot's LOST is set at its reset too.

To see what the reads catch, we built the bench on six scratch copies of the patched RTL,
outside the repository, each with one change of the LOST logic in ``ce_regs``, and ran
error_snapshot and lost on each:

.. list-table::
   :header-rows: 1

   * - Change
     - error_snapshot
     - lost
   * - The miss without ``snap_error``
     - passes
     - fails: ``read 088 returned c0030000, expected 80030000``
   * - LOST not cleared by the clear
     - fails: ``read 088 returned 40010003, expected 00010003``
     - fails
   * - LOST without its reset
     - fails: ``read 088 returned 40000000, expected 00000000`` (after the core reset)
     - fails
   * - The miss without VALID
     - fails: ``read 088 returned c0010005, expected 80010005``
     - fails
   * - The miss without ``!clear`` (a report in the clear's cycle also sets LOST)
     - passes
     - passes
   * - Bit 30 read as 0
     - fails
     - fails

The one that passes both is the same-cycle case, which the ports can't show, as above.

Release 1.3's netlist
---------------------

We ran the patched cases once on release 1.3's top, from its final netlist with the slice's
final netlist (a rebuild of release 1.3's layouts from the same inputs),
with the locked bench, the kit's cell models and the project's macro models, in the simulator
and with the build options of sign-off's bench (seed 1, registers starting at 0). It
failed error_snapshot on exactly the nine changed reads, and ``lost`` on four::

   ERROR 2349000 register port: read 088 returned 80010003, expected c0010003 (mask ffffffff)
   ERROR 3589000 register port: read 088 returned 80020005, expected c0020005 (mask ffffffff)
   ERROR 4489000 register port: read 088 returned 80020005, neither c0020005 before the cut access nor 00020005 after it
   run ../../build/eco/src/tests/cases/error_snapshot: 9 errors
   BENCH FAIL
   ERROR 1949000 register port: read 088 returned 80010003, expected c0010003 (mask ffffffff)
   run ../../build/eco/src/tests/cases/lost: 4 errors
   BENCH FAIL

The other nine released runs passed on that netlist, as their cases equal release 1.3's. Each
run simulated about 25 clock cycles a second, so the eleven runs took about 120
minutes of processor time together, which is why this run is not a project check. Only the
error_snapshot run and ``lost`` see the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3's netlist, patched cases
     - Patched RTL, patched cases
   * - workload, random 1 and 2, ahead, ordering, rings, ranges, registers, core_reset
     - pass
     - pass
   * - error_snapshot
     - fail, 9 reads of 0x88 (bit 30)
     - pass
   * - lost
     - fail, 4 reads of 0x88 (bit 30)
     - pass

Mutants
-------

``signoff run signoff/ce_top_eco.toml --only lock,design,bench,coverage,mutants -j 4`` on the
patched copy at commit a691aff passed, with coverage at 100% of lines and branches. The draw
caught 28 of 30 (93.3%) and 19 of 20 in control logic (95%), as release 1.3's, and left the
same survivors, 22, 27 and 98, none of them in ``ce_regs``. Its three mutants in ``ce_regs`` were
caught, and none falls on the LOST logic itself. The survivors' arguments, with 98's own, are in
the record "Mutant closure after the reset synchronizer change".

Not run
-------

- The same-cycle rule (a failing report in the clear's cycle is captured and sets no LOST)
  rests on the RTL's and the model's expressions. No case reaches it and the scratch mutant
  that breaks it passes both runs.
- A failing report held with ``de_snap_ready`` low while VALID is set, read before the
  handshake, is not in any case. The model sets LOST when the failing snapshot starts and
  refuses the read until the next barrier, so it can't say that LOST is still 0 then.
- The gate-level runs on the ECO's own netlist are sign-off's, with the layout, and are not
  part of this record. The patched draw has no mutant on the LOST logic, so the scratch
  mutants above stand in for it, and they are not part of any project check.
