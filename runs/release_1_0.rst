Release 1.0: slice run 27 and top run 28
========================================

What was run
------------

A clean clone of commit 9eadda3 ("Comments of the constraints, layout
scripts and three RTL headers ...") in a folder beside the lock, with an
empty build folder, at 8 threads: ``make release``. It builds both levels to
GDS, runs ``make signoff`` with ``--record`` (both sign-off runs, the
project's own checks, the hand-off views, their read-back and scan flush),
and then ``signoff run ... --release`` at each level in runs of their own.

While the top's sign-off ran, the clone was moved on to commit f40f746, which
changes only the hand-off SDC script, its make rules and a run record (record
"Hand-off read-back: the reference register of the port budgets"). The own
checks, the hand-off views and everything after them ran from f40f746. No
file that the layouts or sign-off read differs between the two commits.

The layouts are those of slice run 27 and top run 28 of the first release run
(commit 618844f), byte for byte: the final DEF and the synthesized netlist of
each level are identical in that run's build, in this one and in a third
build of commit 9eadda3 in a scratch folder. The first release run is
superseded by this one. Its read-back missed the 2 ps tolerance at the
slice's SS corner (3.3 ps), and its DRC windows were not recorded.

Verdicts
--------

::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (--release)

The recorded figures equal those of the first release run, so
``runs/signoff.csv`` did not change.

Own checks on the final netlists passed: floorplan (slice utilization 52.1%,
top 53.9%, row channels 10.19 um, column 58.27 um), scan flush (slice 2,007
shifts, top 2,378, all 21 chains), reset check (RTL, slice and top
netlists), flat timing (both modes, SS/TT/FF, 728 s), clock insertion, SLVT
share (0 at both levels), capacity and the ECO route comparison. The hand-off
read-back passed at every level, mode and corner, within 1.1 ps of sign-off,
and the hand-off scan flush passed::

    ce_slice func SS           48.2      47.1     26.4      25.9       15  pass
    ce_top func SS             22.6      22.3     31.5      31.5       38  pass
    ce_top func FF            202.5     202.1     10.4      10.4       39  pass
    READBACK PASS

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
   * - static IR drop
     - 0.18% / 1.15%
     - 0.32% / 1.07%
   * - top clock-pin slew at TT
     - 33.0 ps
     - 29.3 ps
   * - top wire length
     - 861,296 um
     - 885,068 um
   * - hand-off read-back, largest difference from sign-off
     - 1.6 ps
     - 1.1 ps

Slice 12's figures are as that run recorded them in the runs table.

Clock balance (``make clock-insertion``, flat at SS): the slices' registers
have means of 479.7, 484.4, 479.6 and 481.0 ps against the top's own 481.2 ps,
within 3.3 ps (top run 25: up to 25.4 ps ahead). The top's port registers lie
within 36.5 ps of their mean and each slice's within 11.0 ps, against 47.2.
Flat timing: register paths +31.5 ps setup at SS and +10.4 ps hold at FF;
input-port hold +14.6 ps at FF against the level's own reference, on
``upd_data[43]``.

DRC beyond the sign-off runs' draw is in the record "DRC windows of the
release layouts".
