Top congestion
==============

The forecast of run 4 put most of the crowding in the column. Counting the placed cells by
region gave the reason: the column held 5,226 um2 of standard cells in 8,780 um2 of free rows
(60%), against 44% in the row channel and 25% in the edge strips. The top's own cells come to
5,098 um2 at synthesis, more than twice the plan's estimate of 2,200 um2, so at 54% the
column carries twice the logic that the plan sized it for. Both dump-buffer macros also faced
west, which put 1,042 macro pins and the port edges of slices 0 and 2 into the same 12 um lane.

Two changes went into run 5. The upper macro is mirrored (MY), so each side of the column
takes one macro's pin edge. Global placement at the top is routability driven, which swells
cells where the routes crowd.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing forecast
     - Tightest spot
     - WNS (ps)
     - TNS (ps)
     - Worst fetch path (ps)
   * - 4
     - will not route, 10% of the die over 100%
     - 159%
     - +6.7
     - 0
     - +24.4
   * - 5
     - will route, 7% of the die over 100%
     - 126%
     - -95.4
     - -3,310
     - -22.6

Run 5 gave back timing for routes. Its worst paths are the RTL's own, in ``u_ring``
(``de_consumed_ring_q`` into ``gen_ring[*].freed_beats_q``, ``held_q`` and ``reported_q``),
which synthesis also misses by 176 ps. The fetch outputs miss by up to 22.6 ps.

Not checked: whether the forecast holds in global and detailed routing, which have not been
run. The 54% target at the top assumed 2,200 um2 of cells and should be reviewed with the
measured 5,098 um2.

Run 6 followed from the repair log of run 5. Its second setup repair, after legalization, was
taken back because it ended worse than it began, and the first legalization had again moved a
cell by 114 um. The fetch pin wires cross the slices, where no cell can stand, and the plan
puts their buffers at the column's ends, so those nets are now kept free of repeaters
(``set_dont_touch``) while their drivers are still sized.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst fetch path (ps)
     - Cells
     - Area (um2)
   * - 5
     - -95.4
     - -3,310
     - -22.6
     - 44,220
     - 6,405
   * - 6
     - +24.2
     - 0
     - +24.2
     - 43,232
     - 6,316

In run 6 the routing forecast came from global routing, which reported no congested place;
the router's detailed forecast of run 5 was not repeated, and the largest displacement in the
first legalization was still 136 um. Both are open until the run on the final top RTL.
