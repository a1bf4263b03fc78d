Top fetch fences
================

After run 2 the worst fetch paths (-28 ps) were traced, and the stage-two flop of
``fetch_out[175]`` stood at (44.7, 100.7) um, in the row channel west of the column, not in
its fence at the column's north end. The fences were made in the floorplan before the scan
swap, and the swap destroys each flop and makes it anew, which drops it from its group. All
1,058 fetch flops were outside their fences.

The swap now carries each flop's group over to its scan twin, and the top's floorplan swaps
the flops before it makes the fences. In run 3 every fetch flop was in its fence, and the
fetch paths then showed their real length: a flop at the column's north end drives a pin up
to 124 um away through BUFx2 cells at 115 ps slew.

::

    u_fetch.fetch_stage2_q[452] -> fetch_out[452]   -177.8 ps
    fetch_in[76] -> u_fetch.fetch_stage1_q[76]      -68.3 ps

Detailed placement also moved a cell by 136 um (average 1.5 um), which is a repair buffer that
the setup repair had put over a slice. Run 3 also took in the slice at MERGE_DEPTH 24, which
made the die 329.4 x 206.6 um. The RTL's own misses in ``u_ring`` stayed at about -150 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Fetch flops in fences
     - Worst fetch path (ps)
     - WNS (ps)
     - TNS (ps)
   * - 2
     - 0 of 1,058
     - -28.4
     - -193.2
     - -4,433
   * - 3
     - 1,058 of 1,058
     - -177.8
     - -177.8
     - -8,052
