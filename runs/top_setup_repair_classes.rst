Top setup repair by class, and its cause (release 1.1)
======================================================

Release 1.0's top (top run 28) holds 11,787 setup-repair cells (``rebuffer`` and ``remap``) of
51,517, which had not been sorted by what they serve. ``make repair-classes`` now sorts them by
the net and path each one sits on, with the worst setup slack through each class, and counts the
electrical repair (``load_slew``, ``max_length``) by the same classes. A cell belongs to the
first class that fits:

- fetch bus between R1 and R2: its paths start at R1 and end at R2;
- dump paths: its paths start at a slice's ``dmp_`` pins;
- micro-engine and APB ports: its paths start or end at a ``upd_``, ``cmd_`` or ``apb_`` port or at
  a register joined to one by buffers alone (the west edge strip, across slices 0 and 2);
- high-fanout nets: the net at the root of its buffer tree has 32 loads or more;
- the rest, listed by the unit that drives the tree.

The same target times the level in one session of the static timer at SS and FF, on the netlist
and the router's extraction of one run. ``make repair-classes-faults`` gives it a repair buffer
of a master that no view holds and a missing parasitics file, and both fail it::

    FAIL  build/repair_classes/broken/ce_top_unknown.v: no LEF view of NOSUCHx2_ASAP7_75t_R
    FAIL  missing file: build/repair_classes/broken/missing.spef

Release 1.0
-----------

``make repair-classes`` on top run 28 (``final.v`` and ``eco.spef`` of release 1.0's build):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup repair
     - Worst setup slack through the class (ps)
     - Electrical repair
   * - fetch bus repeaters between R1 and R2
     - 1,960
     - +177.8
     - 35
   * - dump paths from the slices to the column
     - 1,398
     - +16.4
     - 39
   * - micro-engine and APB ports across slices 0 and 2
     - 236
     - +72.5
     - 20
   * - high-fanout nets
     - 1,883
     - +31.7
     - 72
   * - the rest (u_dump_seq 1,284, u_update_steer 701, u_ring 610, u_axi_read 212, ...)
     - 6,310
     - +16.4
     - 458
   * - all
     - 11,787
     -
     - 624

Cause
-----

Most of these cells were not put in by setup repair at all. The placed netlist of run 28 holds
11,103 ``rebuffer`` cells, while its two setup repairs inserted 1,792 and 346 buffers and removed
1,358. At least 8,965 come from timing-driven global placement, whose own passes of electrical repair
are kept in the netlist by default. Its first pass ran at a density overflow of about 0.3, on
the wires of cells that were still far from their places::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 734.234 um^2 (+15.33%)
    [INFO GPL-1013] Total timing-driven delta area: 723.53 (+15.11%)

The fetch bus shows the cost best. Each of its 529 bits runs from R1 at the column's south end
through the inverter that synthesis put behind R1 to R2 at the north end, 193 um on average
(``final.def``). Release 1.0 has 3.77 added repeaters a bit, nearly all ``BUFx2``, so a repeater
stands every 34 um, and the bus still has 178 ps of setup slack.

Repeater spacing
----------------

The wire values are the platform's (``setRC.tcl``) and the repeater is ``BUFx2_ASAP7_75t_R`` at
SS: about 3.2 kohm of drive (the slope of its delay table on load), 0.51 fF of input and 30 ps of
intrinsic delay. For a line of repeaters the delay per um is least at a spacing of
sqrt(2 (t0 + R Cin) / (r c)), and a single driver meets the flow's slew margin (25% off the
library's 320 ps, so 240 ps, about 2.2 times the Elmore delay) up to the length below.

.. list-table::
   :header-rows: 1

   * - Wire
     - r (ohm/um)
     - c (fF/um)
     - Least delay spacing (um)
     - Longest wire within 240 ps of slew (um)
   * - M7
     - 12.5
     - 0.147
     - 185
     - 170
   * - M6
     - 11.9
     - 0.176
     - 174
     - 150
   * - mean signal wire of the estimates
     - 32.3
     - 0.173
     - 106
     - 120

Each half of the fetch bus (R1 to the inverter, the inverter to R2) is about 95 um, so neither
needs a repeater on any of these wires, and the whole hop needs at most one on the mean wire.
Against 1,995 cells on the bus in release 1.0 the distance justifies none beyond the inverter.
The dump paths and the rest are mostly logic paths whose repeaters serve slack and were not
derived one by one here.

Trials
------

All from the release 1.0 synthesis and slice views, in this build, with figures from each
stage's own report and ``make cell-counts``-style counts of the stage's netlist.

A. Timing-driven placement keeps none of its repairs (``-keep_resize_below_overflow 0`` in the
   top's placement options). The placed design then needs more electrical repair from the
   explicit ``repair_design`` after placement (3,748 buffers, where run 28 needed 673), but far
   fewer cells in all. Taken through the ECO and the finish to GDS, twice, with the same route
   report both times; the ECO changed no slack (+22.4 ps at SS, +8.0 ps of hold at FF).
B. A, with the fetch bus between its stages and the dump paths held to M6 and M7 as the
   floorplan plans them. Repair put as many repeaters on the bus as in A (730 setup-repair cells
   at placement against 715), so the layer does not change what the repair sees as long, and the
   routing forecast turned to "will not route".
   Placement only.
C. A, with the half of the fetch bus into R2 kept as it is (``set_dont_touch``) and both halves
   held to M6 and M7. Detailed routing did not converge (24,950 violations at its ninth pass,
   13,251 of them shorts on M7) and was stopped. The half from R1 can't be kept whole at
   placement, since the scan stitch connects a scan input to it afterwards.
D. A, with the half into R2 kept as it is and the layers left to the router. Global routing
   ended at -40.4 ps after repair, under the flow's -40 ps bar for detailed routing, on
   ``axi_rdata[136]`` into ``u_axi_read.rdata_q[136]`` (an AXI read-data port path with a hold
   buffer, the path that the port-hold record treats), so it was not routed.

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Run 28
     - A
     - C
     - D
   * - placement: cells, setup WNS (ps)
     - 43,523, +57.3
     - 40,371, +25.0
     - 39,663, +39.4
     - 40,020, -17.7
   * - placement: static IR estimate VDD, VSS (budget 2.0%)
     - 1.48%, 1.60%
     - 1.88%, 2.07%
     - 2.30%, 2.24%
     - 1.82%, 1.88%
   * - tree: setup WNS at SS, hold WNS at FF (ps)
     - +37.1, +8.0
     - +10.3, +8.0
     - +16.1, +8.2
     - +37.3, +8.0
   * - tree: setup repair, electrical repair, hold buffers
     - 11,080, 556, 3,081
     - 5,373, 3,609, 3,746
     - not counted, 3,146 hold
     - not counted, 3,461 hold
   * - global route after repair: setup at SS, hold at FF (ps)
     - -5.3, +8.1
     - +13.2, +1.6
     - +18.0, -11.8
     - -40.4, -4.6
   * - global route: setup repair, electrical repair, hold buffers
     - 11,787, 580, 6,732
     - 6,210, 3,397, 8,571
     - 6,310, 2,834, 7,585
     - 5,483, 2,970, 7,093
   * - global route: standard cells without taps and fill
     - 51,327
     - 50,461
     - 49,175
     - 47,926
   * - global route: fetch bus cells (setup and electrical repair)
     - 1,991
     - 1,413
     - 886
     - 685
   * - routed and extracted: setup at SS, hold at FF (ps)
     - -0.2, +10.9
     - +22.4, +8.0
     - not routed
     - not routed
   * - routed: standard cells without taps and fill
     - 51,506
     - 50,613
     - not routed
     - not routed
   * - after the ECO and the finish (``make cell-counts``): standard cells, area (um2)
     - 51,517, 7,083.1
     - 50,627, 7,050.1
     - not routed
     - not routed
   * - the same: setup repair, electrical repair, hold buffers
     - 11,787, 624, 6,878
     - 6,210, 3,412, 8,721
     - not routed
     - not routed

A alone was routed. ``make repair-classes`` on its routed netlist and the route stage's
extraction (``route.spef``), before the ECO:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup repair, run 28
     - Setup repair, A
     - Electrical repair, run 28
     - Electrical repair, A
     - Worst setup slack, A (ps)
   * - fetch bus between R1 and R2
     - 1,960
     - 715
     - 35
     - 698
     - +276.1
   * - dump paths
     - 1,398
     - 1,019
     - 39
     - 503
     - +29.7
   * - micro-engine and APB ports
     - 236
     - 58
     - 20
     - 24
     - +65.4
   * - high-fanout nets
     - 1,883
     - 721
     - 72
     - 571
     - +41.4
   * - the rest
     - 6,310
     - 3,697
     - 458
     - 1,616
     - +27.4
   * - all
     - 11,787
     - 6,210
     - 624
     - 3,412
     -

In A the repair cells fall from 12,411 (run 28's final netlist) to 9,622, and the routed top
from 51,506 to 50,613 standard cells, with setup 22.6 ps better after routing. The hold buffers rise from 6,873 to
8,707, which takes most of the gain back. 1,350 of the new ones sit between R2 and the
``fetch_out`` pins (8 in run 28). They went in at global route, and after detailed routing that
port's worst hold slack without them is +34.1 ps, so they are not needed there (record "Top port
hold"). Why the global route's estimate asked for them in A and D and not in run 28 was not found.

What is kept
------------

A was committed as the top's placement option (``-keep_resize_below_overflow 0``) and then taken
out again for release 1.1. On the narrower column of the top's freed xp5 gates, and with the
chains in clock-tree order, the three changes together crowded the west slices' port edge in
front of the dump buffer (global routing's forecast 171%, against 132% for A alone), and
detailed routing left 76 violations there (record "Release 1.1 integration: the three layout
changes together", trial I1). Release 1.1 keeps the placer's own repairs, so the fetch bus and
the other classes carry about as many repair cells as in release 1.0. C and D are left out of
the flow: C did not route, and D stopped at the flow's bar for detailed routing, though its
fetch bus carried 685 cells against 1,991. A third way at the fetch bus, holding it from the
placer's repair alone, is trial I3 of the integration record, which failed on timing.

Sign-off on trial A
-------------------

``signoff run signoff/ce_top.toml --only slack,electrical -j 4`` on A's final layout, with its own
output folder, passed both checks::

    PASS  electrical   13 of 13 items passed, 359 s
    PASS  slack        36 of 36 items passed, 360 s
    figures: period_ns=0.943 setup_slack_ns=0.031866 hold_slack_ns=0.007858

The worst setup is ``u_ring.write_limit_q[5]`` to ``u_ring.write_offset_q[80]`` at SS (+31.9 ps,
release 1.0 +22.3 ps) and the worst hold a scan link between two R2 registers at FF (+7.9 ps,
release 1.0 +10.4 ps).

Not checked
-----------

Only the slack and electrical checks of sign-off ran, on A alone. Its clocks, IR, routing, DRC,
LVS, equivalence and the rest were not run, and neither were the project's own checks (scan
flush, flat timing, clock insertion) on A's netlists. The static IR drop at placement is the
flow's estimate with default activity, and A reads 2.07% on VSS, over the top's 2.0% share,
where run 28 read 1.60% at placement and 1.07% at sign-off. Trial D read 1.88% and C 2.24% on the
same measure, so the figure moves by several tenths between placements. Sign-off's IR check on
A's layout must run before this change is released. The count of cells in a class does not say
whether a cell is needed: the worst slack of a class bounds what its removal may cost, and only
the fetch bus was derived in full. The dump paths (1,398 and 1,019 cells) and the high-fanout
class were not worked on, and D's fetch bus change needs the AXI read-data path mended first
(record "Top port hold").
