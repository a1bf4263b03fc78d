Release 1.3: the rise of the top's static IR drop
=================================================

Sign-off's static drop at the top rose from 0.88% in release 1.1 (top run 29, on VDD at
``u_slice1``) to 1.32% in release 1.3 (top run 33, on VSS at the north-east corner of the
column). The grid and the outline did not change. The rise comes from the 529 inverters that
drive the ``fetch_out`` pins. In release 1.3 the timing repair of the tree stage moved most of
them into the two north corners of the ``fetch_stage2`` fence, where the rows end one strap
pitch past the last M5 strap. The same cells draw the same power in both releases. Moved back
to their places before that repair, they give release 1.3's top a worst drop of 0.89%, as in
release 1.1.

How it was run
--------------

Both tops were rebuilt. Release 1.1 came from a clean checkout of 591e1ba with ``make
final-slice final-top`` at 4 threads. Its slice's final GDS and netlist have the sums in the
record "Release 1.1", and its top's drop lines below equal that record's, figure and place.
Release 1.3's rebuild has the six SHA-256 sums of ``runs/release_1_3.sha256`` (final GDS, DEF
and netlist of both levels), and sign-off was run on it from a checkout of the head.

The top's ``ir`` check counts each slice at the power of the slice's own whole sign-off run.
An ``--only ir`` or ``--only power,ir`` run of the top finds no such run, so it gives the slices
no current at all and read release 1.3 at 1.245%. We therefore ran ``signoff run ... --only
power,ir -j 4`` with a configuration of our own that includes ``signoff/ce_top.toml`` and sets
``power.macro_mw.ce_slice`` to the slice's power from ``--only power`` on that slice (29.174 mW
for release 1.1, 29.508 mW for release 1.3, the recorded figures). Each run had its own
``--out``. With that, both tops give their recorded figures, as these report lines show::

    release 1.1  drop/VDD 0.87671 % (at most 2), 6.14 mV at u_slice1 (256.85, 48.771)
                 drop/VSS 0.85843 % (at most 2), 6.01 mV at _50784_ (177.12, 202.5)
    release 1.3  drop/VDD 1.0921 % (at most 2), 7.64 mV at _51123_ (188.487, 202.23)
                 drop/VSS 1.3199 % (at most 2), 9.24 mV at _51131_ (188.46, 202.5)

``scripts/ir_drop_compare.py`` reads the check's files of each run (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``, ``power/instances.tsv`` and ``layout/final.v``). It prints the worst pin
of each net, the drop along that pin's row, a map of the VSS drop in tiles and the power in a
window by kind of cell. The figures below come from::

    scripts/ir_drop_compare.py --run "release 1.1" RUN_1_1 --run "release 1.3" RUN_1_3 \
        --run "moved back" RUN_MOVED --window 176 189 198 203.6 --map 132 192 190 204

where each ``RUN_`` folder is the ``--out`` folder of one of the runs above.

The drop map
------------

In release 1.3 the drop is highest in two spots, the north-east and north-west corners of the
column's north end, and it falls to about 1 mV in between. In release 1.1 the same rows are
spread more evenly, and their worst tile lies at x 176 um. The two north rows of the VSS map
(worst mV in tiles of 4 x 2 um, x from 136 um)::

    release 1.1  202.0   2.91  3.38  3.73  3.77  3.43  3.32  1.93  2.73  5.08  5.57  6.01  4.81  4.01  3.96
                 200.0   3.03  3.77  4.35  3.11  3.43  3.29  1.90  2.37  4.03  4.09  3.05  3.20  3.65  3.75
    release 1.3  202.0   5.97  5.65  4.31  2.53  1.52  1.09  0.91  1.02  1.43  2.90  4.88  6.86  9.04  9.24
                 200.0   4.62  4.02  2.70  2.38  2.04  1.67  1.13  1.20  1.65  2.20  3.15  5.13  7.64  7.76

Along release 1.3's top row (y 202.5 um) the drop is 6.70 mV at x 185 um, below the last VSS
strap on M5 (x 185.516 um), and rises to 9.24 mV at the row's east end at x 188.5 um. In
release 1.1 the same points read 3.54 and 3.78 mV. The drop at the strap itself has almost
doubled, and the 3 um of rail beyond the strap adds another 2.5 mV.

The grid at the worst point
---------------------------

The supply wiring of both final DEFs is the same byte for byte, and so are the die, the core of
5,995 sites by 750 rows and the dump buffer's place, from which the M5 straps are offset. At the
worst point the column's rows end at x 188.57 um, against the halo of the north-east slice. The
nearest VSS straps are M5 at x 185.516 um (every 5.4 um, with none east of the column), M6 at
y 201.84 um, M7 at x 186.14 um (ending at y 201.98 um), M8 at y 198.94 um and M9 at x 176.54 to
178.14 um. The north-west corner sees the same grid in mirror. These corners are the weakest
points of the column in both releases, so whatever draws current there sets the top's drop.

The current at the worst point
------------------------------

Every ``fetch_out`` pin is driven by an inverter after its R2 flop, since the scan flop has QN
only. The inverters belong to the ``fetch_stage2`` fence (x 136.08 to 188.68 um, y 189.04 to
203.04 um), and their pins are spread over the north slices. Their power is the same in both
releases (1.391 and 1.371 mW for all 529). Their places are not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.3
     - Release 1.3, drivers moved back
   * - Worst drop on VDD
     - 0.877%, 6.14 mV at ``u_slice1``
     - 1.092%, 7.64 mV at (188.49, 202.23)
     - 0.887%, 6.21 mV at ``u_slice1``
   * - Worst drop on VSS
     - 0.858%, 6.01 mV at (177.12, 202.50)
     - 1.320%, 9.24 mV at (188.46, 202.50)
     - 0.857%, 6.00 mV at ``u_slice1``
   * - VSS drop in the north-east tile (x 188 um, y 202 um)
     - 3.96 mV
     - 9.24 mV
     - 3.02 mV
   * - VSS drop in the north-west tile (x 136 um, y 202 um)
     - 2.91 mV
     - 5.97 mV
     - 2.58 mV
   * - ``fetch_out`` drivers in x 176 to 189 um, y 198 to 203.6 um
     - 85
     - 203
     - 98
   * - Power in that window (of it the drivers)
     - 0.423 mW (0.196)
     - 0.674 mW (0.532)
     - 0.380 mW (0.243)
   * - Mean distance from a driver to its pin
     - 51.3 um
     - 43.5 um
     - 51.3 um
   * - Drivers behind a hold buffer
     - 410 of 529
     - 2 of 529
     - 2 of 529
   * - Spare cells, power
     - none
     - 615 cells, 0.098 mW, none in the window
     - as release 1.3
   * - Power at TT on the workload
     - 157.65 mW
     - 158.28 mW
     - 158.20 mW

Placement leaves the drivers spread over the column's north end in both releases, 51.3 um from
their pins on average (76 of them in the window in release 1.1, 94 in release 1.3), and the
spares stage moves none of them. The pins are the same in both. We ran the tree stage of each
release again with the drivers' places written out after every step. Each of these runs wrote a
``cts.def`` equal to its rebuild's, so the extra writes changed nothing. In release 1.3, 276
drivers moved by up to 16.9 um while the first setup and hold repairs ran, and 86 more by up to
11.6 um in the second setup repair. They moved towards their pins, which lie outside the
fence, so the east half's drivers end up against the fence's north-east corner (their mean x
went from 179.4 to 185.9 um, with the fence's edge at 188.68 um). No legalizing
step moved a driver by more than 0.3 um. In release 1.1 the same steps moved no driver by more
than 0.6 um, and the hold repair put a buffer in front of 239 of them (410 in the final netlist,
the ``fetch_out`` hold buffers that release 1.1's record lists as excess). Why the repair moved
these drivers in release 1.3 but buffered them in release 1.1 was not traced. The trees differ
(the top's own ``clk`` registers arrive at 485.8 ps on average at SS in release 1.3 and at 472.1
ps in release 1.1, record "Release 1.3"), so the hold and setup slack of these paths differ too,
but we did not time them.

The spare cells are not the cause. All 615 draw 0.098 mW, and the nearest group (``spare_g35``)
stands at the fence's south edge, 13 um south of the worst point. The held outline is not the
cause either, since release 1.1's floorplan solved the same 5,995 by 750 sites.

The experiment
--------------

On a copy of release 1.3's final database we put the 529 drivers back at their places from
before the tree stage and removed and placed the fill again. Legalizing moved cells by at most
0.8 um. The 1,058 nets of the drivers were then routed again with the held-wire routing of
``eco/route.tcl``, with every other wire held, and the router reported no violation. Sign-off's
power and IR checks on that DEF, with the same configuration as above, gave::

    drop/VDD 0.88671 % (at most 2), 6.21 mV at u_slice1 (256.85, 48.771)
    drop/VSS 0.85729 % (at most 2), 6 mV at u_slice1 (257.042, 48.771)

That is release 1.1's figure and place, with the spares, the held outline and the rest of
release 1.3's layout unchanged. The small rise on VDD at ``u_slice1`` (6.21 against 6.14 mV)
follows the slice's own power, 29.51 against 29.17 mW.

What follows, and what was not run
----------------------------------

Release 1.3's drop stays within the top's share of 2%. Release 1.4 changes only metal and via
layers, so its top keeps these places and this drop. A later base-layer spin can hold the
``fetch_out`` drivers at their placed sites through the tree stage's repairs, or keep them off
the fence's corners. Neither was tried. We also did not check whether the drivers' places before
the repair still meet the ``fetch_out`` setup and hold budgets once routed.

The experiment's layout was not timed, and sign-off's routing, DRC and LVS checks were not run
on it. We ran no IR check with the spares' current removed, since the experiment returns the
drop to release 1.1's with the spares in place. Sign-off's IR check of the slice itself was not
run, and current density was not judged.
