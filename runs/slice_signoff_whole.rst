Whole sign-off runs of the slice (runs 10 to 12)
================================================

``signoff run signoff/ce_slice.toml -j 4`` ran to the end on the routed slice of run 10
(``runs/slice_sram_clock.rst``) in 24 minutes and 50 seconds. It is the first whole run of
the slice that reached every check.

::

    PASS  lock, size, design, grid, equiv, placement, lvs, crossings, electrical, parasitics,
          slack, corners, routing, macros, rtl, coverage, bench, exceptions, constrained, sdc,
          power, ir, drc
    FAIL  structure    fail pending/drivers: nothing fails under the pending row
                       ce_slice:structure:drivers: remove the row
    FAIL  clocks       fail pending/slew/*: nothing fails under the pending row
                       ce_slice:clocks:slew/*: remove the row
    FAIL  gatesim      final/test=workload: fails from seed1, seed2, ones:
                       %Error: ce_dump_seq.sv:290: Assertion failed in ce_top_tb.dut.u_dump_seq
    ERROR record       runs/signoff.csv has no row for ce_slice: run once with --record
    figures: setup_slack_ns=0.051369 hold_slack_ns=0.011585 clock_slew_ps=28.124
             clock_latency_ns=0.312 clock_skew_ns=0.0638 power_mw=29.419 ir_drop_pct=0.184
             die_area_um2=13026 cell_area_um2=4738.5 wire_length_um=2.1169e+05
    SIGNOFF FAIL ce_slice (not signed off): 24 passed; failed: gatesim, structure, clocks, record

Two of the failures are our pending list running behind the layout. The scan outputs no longer
have a second driver (the stitching now removes the RTL's tie-off), and the worst clock-pin slew
at TT is 28.1 ps against 60, so both rows are gone from ``signoff/pending``.

The gate-level runs failed in every test and every start state, at the first clock edge. The
cause is in the testbench. Both resets were low from time 0, so the reset synchronizers'
asynchronous resets saw no falling edge, and in a run that starts every flop at 1 the top's
synchronized reset stayed released until the first clock. The dump sequencer's assertions were
then enabled and saw the slices' unreset ``dmp_valid``. The bench now starts both resets high
and drops them 0.1 ns later; the nine RTL runs pass again. The gate-level runs were not
repeated in this run.

``record`` needs a run with ``--record``, whose figures are then committed in
``runs/signoff.csv``; that is left for the release run.

Not judged here: ``antenna`` (the kit has no antenna rules) and ``levels``, ``goals`` and
``faults``, which have nothing to judge at the slice. The DRC deck ran on 36 of the die's 140
windows, as sign-off samples them, and left 16,524 markers in 11 rules that stock blocks also
break, which it does not judge.

Run 10, again: signed off
-------------------------

With the bench's resets fixed and the two pending rows removed, the same layout was run again
with ``--record`` (``signoff run signoff/ce_slice.toml -j 4 --record``), which wrote the main
figures into ``runs/signoff.csv``:

::

    PASS  gatesim      18 of 18 items passed, 1377 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: setup_slack_ns=0.051369 hold_slack_ns=0.011585 power_mw=29.419 die_area_um2=13026
             core_area_um2=12778 cell_area_um2=4738.5 wire_length_um=2.1169e+05
    SIGNOFF PASS ce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
             faults, record

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Clock slew at TT (ps)
     - Power (mW)
     - IR drop
   * - 10
     - FAIL (gatesim, and two stale pending rows)
     - +51.4
     - +11.6
     - 28.1
     - 29.4
     - 0.18%
   * - 10, again
     - PASS
     - +51.4
     - +11.6
     - 28.1
     - 29.4
     - 0.18%
   * - 11
     - PASS
     - +51.4
     - +11.6
     - 28.1
     - 29.4
     - 0.18%
   * - 12
     - PASS
     - +45.8
     - +9.7
     - 28.2
     - 29.4
     - 0.18%
   * - 12, again
     - PASS
     - +45.8
     - +9.7
     - 28.2
     - 29.4
     - 0.18%

Of the 29.4 mW, the four staging macros draw 24.0 mW, twice the 3 mW a macro that the plan
took for its IR budget; the slice's drop is still 0.18% against its 1%.

Runs 11 and 12
--------------

Run 11 is the slice rebuilt from the committed flow on a new machine, with the chain-end rule
of the scan stitch added (the slice has no register without reset, so its chains did not
change). Its layout and its sign-off figures were those of run 10, to the last digit.

Sign-off's DRC of top run 23 found two V0.M1.AUX.3 markers where the router had widened a
cell's M1 pin by a patch to enclose a via at the pin's end, over the cell's V0 (record "Sign-off
runs of the top"). The slice's route had 149 such widening patches; the DRC of runs 10 and 11,
which reads 36 of the die's 140 windows, found no marker of that rule. Run 12 keeps the vias onto M1 pins inside the pins, which
leaves no widening patch; ``signoff run signoff/ce_slice.toml -j 4 --record``:

::

    SIGNOFF PASS ce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
             faults, record
    figures: setup_slack_ns=0.0458 hold_slack_ns=0.0097 power_mw=29.421 cell_area_um2=4738.5
             wire_length_um=2.1227e+05
    clocks: slew/func/TT 28.19 ps (at most 60); port_skew/func/SS/clk 0.011088 ns (at most 0.04715)
    ir: drop/VDD 0.18457 % (at most 1); drop/VSS 0.16871 % (at most 1)
    drc: the deck ran on 36 of the die's 140 windows

Run 12 was signed off again, on the same layout, once the bench checked the exact cycle at
which the readies rise after a core reset (record "Sign-off runs of the top", run 25): SIGNOFF
PASS, 27 checks, with the same figures to the last digit. The slice's own mutant draw has no
mutant of the reset synchronizer, so its 26 of 30 and 16 of 20 stand.
