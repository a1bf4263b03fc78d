Release 1.0: slice run 27 and top run 28
========================================

What was run
------------

A clean clone of commit 618844f ("Release target records the figures in the
sign-off run and applies the release bars in runs of their own") in a folder
beside the lock, with an empty build folder, at 8 threads. The layouts were
built in a clone of commit 15769c2 into that same build folder; the two commits
differ in the Makefile's release target only, and every stage's stamp (content
only) matched, so no layout stage ran again. ``make release`` then ran
``make signoff`` with ``--record`` (both sign-off runs, the project's own
checks, the hand-off views, their read-back and scan flush) and
``signoff run ... --release`` at each level in runs of their own.

Verdicts
--------

::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (--release)

Own checks on the final netlists: floorplan (both levels), scan flush (slice
2,007 shifts, top 2,378, all 21 chains), reset check (RTL, slice and top
netlists), flat timing (both modes, SS/TT/FF), clock insertion, SLVT share,
capacity and the ECO route comparison passed. The hand-off scan flush passed.

The hand-off read-back failed at one corner: the slice at SS reads setup
+50.3 ps and hold +29.1 ps against sign-off's +47.1 and +25.9 ps, 3.3 ps
apart against a tolerance of 2 ps, on paths from ``scan_in[0]`` and
``scan_in[1]``, which count from the reference register. TT and FF and every
top corner were within the tolerance. The cause was not found in this session;
the read-back stays a listed miss.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice run 12 / top run 25
     - slice run 27 / top run 28
   * - setup slack (sign-off, worst of modes and corners)
     - +47.1 / +24.8 ps
     - +47.1 / +22.3 ps
   * - hold slack
     - +10.9 / +4.5 ps
     - +10.9 / +10.4 ps
   * - die area
     - 13,026 / 68,439 um2
     - 12,679.5 / 67,049.7 um2
   * - placed cells (sign-off's count)
     - 25,610 / 50,907
     - 25,933 / 51,517
   * - power at TT, workload
     - 29.4 / 158.6 mW
     - 29.2 / 157.6 mW
   * - top static IR drop
     - 1.15%
     - 1.07%
   * - top clock-pin slew at TT
     - 33.0 ps
     - 29.3 ps
   * - top wire length
     - 861,296 um
     - 885,068 um

Slice 12's figures are as that run recorded them in the runs table; the slice
column of run 27 equals the record of slice run 26, from the same sources.

Clock balance (``make clock-insertion``, flat at SS): the slices' registers
have means of 479.7, 484.4, 479.6 and 481.0 ps against the top's own 481.2 ps,
within 3.2 ps (top run 25: up to 25.4 ps ahead). Flat timing: register paths
+31.5 ps setup at SS and +10.4 ps hold at FF; input-port hold +14.6 ps at FF
against the level's own reference.

DRC seeds on these layouts (``make drc-seeds``, ``--only drc`` with their own
``--out``): slice seeds 2 to 5 passed; top seeds 2, 3 and 4 passed, and seed 5
had not ended when this record was written. Which windows they read was not
collected into a record (``make drc-windows`` was not run).
