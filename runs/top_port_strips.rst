Top port registers in the edge strips
=====================================

The floorplan puts the port buffers and port registers of the west and east interfaces in
thin strips along those edges. Run 8 showed them elsewhere: 105 of the 128 ``upd_data``
registers and 30 of the 35 ``cmd_addr`` registers stood in the column. The strips were 2 um
wide, but the rows there were cut back by the slices' 1 um halo to 0.97 um, less than the
1.35 um of a scan flop, so no register could stand in them at all.

The registers are now fenced into the strips. A register belongs to a strip if only buffers
and inverters lie between it and a port of that edge's interfaces, or, on an input, the one
gate of its synchronous reset or enable. These cells go into the fence with it: 570 cells in
the west strip and 49 in the east one. The first try (run 9) cut the rows around the slices
by 0.2 um only and kept cells off the dump buffer's pins with a soft blockage. Legalization
and repair then put 528 and 363 cells inside the two macros' 1 um keep-outs, which the
floorplan check reported. In run 10 the strips are 2 um of rows outside the slices' 1 um
halo, so the die is 2 um wider, and the column is solved again for 54%.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers in the strips
     - Worst ``upd`` input (ps)
     - WNS (ps)
     - Keep-out check
     - Routing forecast
   * - 8
     - 23 of 128 ``upd_data``
     - +11.1
     - -10.8
     - passed
     - crowded, tightest 124%
   * - 9
     - all
     - +308.1
     - +39.9
     - 891 cells inside the dump buffer's halo
     - crowded, tightest 138%
   * - 10
     - all
     - +354.4
     - +34.4
     - passed
     - will route, tightest 128%

The paths from the strip registers into the column cross the slices on M6 and now take part
of the full cycle, and none of them is among the worst. The top RTL was updated after run 10
(run 11, same flow): WNS -27.7 ps with 2.2 ns of negative slack over 222 endpoints. All but one
start at ``u_command.cmd_ring_q``, the registered ring number of a command, which selects among
the four rings' ``base_q``, ``size_q``, ``read_offset_q``, ``write_offset_q`` and
``write_limit_q``. Synthesis misses the same paths by 77 ps, so they are left to the RTL.

Not checked: the first legalization still moves some cells by up to 159 um before the second
repair; those cells were not listed in runs 9 to 11.
