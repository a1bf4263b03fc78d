Top fetch wires
===============

In run 3 the fetch paths were estimated with the platform's mean signal wire, which has 2.6
times the resistance of M7, and the setup repair's buffers over the slices were moved up to
136 um by legalization. Two changes followed. The fetch pin nets are given M6 and M7 as their
routing layers, as the floorplan plans them, so estimates, repairs and the router use
those layers. The placement steps now repair setup a second time after legalization and
legalize again, which moved nothing further (largest displacement 0.0 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst fetch path (ps)
     - WNS (ps)
     - TNS (ps)
     - Routing forecast
   * - 3
     - -177.8
     - -177.8
     - -8,052
     - crowded, 8% of the die over 100%
   * - 4
     - +24.4
     - +6.7
     - 0
     - will not route, 10% over 100%, 53,436 violations forecast

Timing was met at placement, but the router's forecast went from crowded to failing: it
expected about 53,000 violations after a first detailed routing, with the tightest spot at
(131.1, 84.4) um asking for 159% of the tracks that fill with ease and 10% of the die over
100%.

Sorted by place, the forecast's crowded spots were in the column beside the dump-buffer
macros (29,000 of its violations), in the 2 um edge strips (18,500), over the slices (3,400)
and in the row channel (2,400). See ``top_congestion`` for what followed.
