Runs
====

Every run that decided something, in the order they were made. Timing is setup and hold at
SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty. Up to placement it rests on
placement wire estimates and ideal clocks, so those hold figures carry no clock tree, and
overflow is the global placer's final density overflow. The tree and routing runs of both
levels use propagated clocks and give hold at FF, and their overflow is global routing's; after
detailed routing the figures are extracted, and the DRC count is the router's own. Area is
the level's standard cells, without macros and slices.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``slice_placement`` A (MERGE_DEPTH 16)
     - detailed placement
     - +0.7
     - 0
     - +2.5
     - 0.099
     - not routed
     - 3,136
   * - ``slice_placement`` B (16, setup repair)
     - detailed placement
     - +123.3
     - 0
     - +2.5
     - not kept
     - not routed
     - 3,139
   * - ``slice_placement`` C (24, setup repair)
     - detailed placement
     - +56.5
     - 0
     - +3.1
     - 0.098
     - not routed
     - 3,969
   * - ``power_grids`` slice D (straps at 4.32 um)
     - detailed placement
     - +59.4
     - 0
     - +2.3
     - 0.099
     - not routed
     - 3,967
   * - ``top_setup_repair`` 1
     - detailed placement
     - -191.4
     - -34,157
     - +5.4
     - 0.099
     - not routed
     - 6,118
   * - ``top_setup_repair`` 2
     - detailed placement
     - -193.2
     - -4,433
     - +5.5
     - 0.099
     - not routed
     - 6,155
   * - ``top_fetch_fences`` 3
     - detailed placement
     - -177.8
     - -8,052
     - -6.6
     - 0.099
     - not routed
     - 6,472
   * - ``top_fetch_wires`` 4
     - detailed placement
     - +6.7
     - 0
     - -5.8
     - 0.099
     - not routed
     - 6,448
   * - ``top_congestion`` 5
     - detailed placement
     - -95.4
     - -3,310
     - -5.7
     - 0.099
     - not routed
     - 6,405
   * - ``top_congestion`` 6
     - detailed placement
     - +24.2
     - 0
     - -6.4
     - 0.099
     - not routed
     - 6,316
   * - ``power_grids`` top 7
     - detailed placement
     - +24.4
     - 0
     - -3.2
     - 0.098
     - not routed
     - 6,301
   * - ``top_fetch_drivers`` 8
     - detailed placement
     - -10.8
     - -26.8
     - -3.1
     - 0.098
     - not routed
     - 6,279
   * - ``top_port_strips`` 9
     - detailed placement
     - +39.9
     - 0
     - -3.0
     - 0.093
     - not routed
     - 6,480
   * - ``top_port_strips`` 10
     - detailed placement
     - +34.4
     - 0
     - -3.0
     - not kept
     - not routed
     - 6,603
   * - ``top_port_strips`` 11 (updated top RTL)
     - detailed placement
     - -27.7
     - -2,172
     - -5.1
     - 0.093
     - not routed
     - 6,551
   * - ``top_command_copy`` 12
     - detailed placement
     - +46.6
     - 0
     - -3.1
     - 0.093
     - not routed
     - 6,523
   * - ``slice_cts`` tree 1 (propagated clocks from here on, hold at FF)
     - clock tree, repair, detailed placement
     - +19.5
     - 0
     - +8.1
     - not routed
     - not routed
     - 4,411
   * - ``slice_route`` 1
     - global route, stopped
     - -48.4
     - -48.4
     - +1.3
     - 0 (global route)
     - not routed
     - not kept
   * - ``slice_route`` 2
     - global route, stopped
     - -48.8
     - -56.8
     - +4.2
     - 0 (global route)
     - not routed
     - not kept
   * - ``slice_route`` 3
     - detailed route, extracted
     - +23.9
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - 4,526
   * - ``slice_cts`` tree 2 (port buffers)
     - clock tree, repair, detailed placement
     - +47.0
     - 0
     - +8.0
     - not routed
     - not routed
     - 4,412
   * - ``slice_route`` 4
     - detailed route, extracted
     - +42.6
     - 0
     - +9.1
     - 0 (global route)
     - 0
     - 4,501
   * - ``slice_route`` 5
     - detailed route, extracted, fill and GDS
     - +51.7
     - 0
     - +7.7
     - 0 (global route)
     - 0
     - 4,519
   * - ``slice_route`` 6 (repair after detailed routing)
     - detailed route, extracted, fill and GDS
     - +51.7
     - 0
     - +10.7
     - 0 (global route)
     - 0
     - 4,565
   * - ``slice_cts`` tree 3 (leaf clusters of 20 um)
     - clock tree, repair, detailed placement
     - +47.5
     - 0
     - +8.3
     - not routed
     - not routed
     - 4,516
   * - ``slice_route`` 7
     - detailed route, extracted, fill and GDS
     - +53.8
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - 4,677
   * - ``slice_signoff_first`` 8 (SRAM clocks on ungated leaves)
     - detailed route, extracted, fill and GDS
     - +19.6 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0 (global route)
     - 0
     - 4,700
   * - ``slice_sram_clock`` 9 (SRAMs on own leaf buffers)
     - detailed route, extracted, fill and GDS
     - +52.9
     - 0
     - +11.3
     - 0 (global route)
     - 0
     - 4,738
   * - ``slice_signoff_whole`` 10 (same layout as 9)
     - whole sign-off run
     - +51.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0 (global route)
     - 0
     - 4,738 (sign-off)
   * - ``slice_signoff_whole`` 11 (rebuilt on a new machine, same figures as 10)
     - whole sign-off run
     - +51.4 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0 (global route)
     - 0
     - 4,738 (sign-off)
   * - ``slice_signoff_whole`` 12 (vias kept inside M1 pins)
     - whole sign-off run
     - +45.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0 (global route)
     - 0
     - 4,738 (sign-off)
   * - ``top_route_first`` 13 (slice latency counted twice)
     - detailed placement, stopped
     - -145.6
     - -1,028
     - -182.2 (ideal)
     - not routed
     - not routed
     - 6,503
   * - ``top_route_first`` 13 (latency taken out)
     - clock tree, repair, detailed placement
     - +32.2
     - 0
     - -85.5 (fetch_in)
     - not routed
     - not routed
     - not kept
   * - ``top_route_first`` 14 (fetch inputs open to hold repair)
     - global route, stopped
     - -25.1
     - not kept
     - +8.1 after the tree
     - 105 to 176
     - not routed
     - not kept
   * - ``top_route_first`` 16 (no repair against crosstalk)
     - detailed route, stopped
     - +3.1 (global route)
     - 0
     - -1.9 (global route)
     - 0
     - 271
     - not kept
   * - ``top_route_first`` B (density 0.55, not kept)
     - global route, stopped
     - -0.4
     - -0.4
     - -13.2
     - 0
     - not routed
     - not kept
   * - ``top_route_first`` 17 (straps end at the core)
     - global route, stopped
     - -15.7
     - -23.0
     - +5.9
     - 0
     - not routed
     - not kept
   * - ``top_route_first`` 18 (threshold -25 ps, setup repair after extraction)
     - detailed route, extracted, fill and GDS
     - +7.8
     - 0
     - +8.0
     - 0
     - 0
     - not kept
   * - ``top_signoff`` 19 (scan enable buffered)
     - detailed route, extracted, fill and GDS
     - +1.9
     - 0
     - +8.8
     - 0
     - 0
     - see record
   * - ``top_signoff`` 20 (slew margin 25%, ECO stage)
     - ECO on the routed database, fill and GDS
     - +5.8
     - 0
     - +10.3
     - 0
     - 0
     - not kept
   * - ``top_signoff`` 21 (slices' clock pins delayed to balance)
     - ECO on the routed database, fill and GDS
     - +13.0
     - 0
     - +12.3
     - 0
     - 0
     - see record
   * - ``top_signoff`` 22 (fetch pins within 70 um of the column)
     - ECO on the routed database, fill and GDS
     - +11.7
     - 0
     - +8.1
     - 0
     - 0
     - not kept
   * - ``top_signoff`` 23 (global route at -40 ps; chains end on reset registers; leaf buffers in the strips)
     - global route, after two repair rounds
     - -37.6
     - -143.8
     - -10.8
     - 0
     - not routed
     - not kept
   * - ``top_signoff`` 23
     - ECO on the routed database, fill and GDS
     - +16.5
     - 0
     - +8.5
     - 0
     - 0
     - see record
   * - ``top_signoff`` 24 (scan enable repaired without case analysis; vias kept inside M1 pins; ECO to 15 ps)
     - ECO on the routed database, fill and GDS
     - +19.9
     - 0
     - +8.7
     - 0
     - 0
     - not kept
   * - ``top_signoff`` 25 (port buffers kept)
     - ECO on the routed database, fill and GDS
     - +18.0
     - 0
     - +8.6
     - 0
     - 0
     - see record
   * - ``repeatable_builds`` B, C, D (clean checkouts of run 25's sources)
     - every stage to the final DEF
     - as run 25
     - as run 25
     - as run 25
     - as run 25
     - as run 25
     - identical DEFs
   * - ``handoff_views`` (views of slice run 12 and top run 25, read back in OpenSTA)
     - hand-off views
     - +24.6
     - 0
     - +4.4
     - no layout step
     - no layout step
     - as runs 12 and 25
   * - ``cell_counts`` 26 (slice: xp5 gates free in synthesis)
     - detailed placement
     - +72.2
     - 0
     - +8.0
     - 0.099
     - not routed
     - 3,812
   * - ``cell_counts`` 26
     - detailed route, extracted, fill
     - +51.6
     - 0
     - +11.1
     - 0 (global route)
     - 0
     - 4,422
   * - ``cell_counts`` 26
     - sign-off of size, logic, slack, electrical and clocks (gatesim failed, as it does on the netlists of run 12 with this RTL)
     - +47.1 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0 (global route)
     - 0
     - 4,422
   * - ``cell_counts`` top trial 2, as built (slice views of run 26)
     - detailed placement
     - +57.3
     - 0
     - -3.1
     - 0.093
     - not routed
     - 6,435
   * - ``cell_counts`` top trial 2, xp5 gates free in synthesis (static drop 1.97% of 2%)
     - detailed placement
     - +40.2
     - 0
     - -2.9
     - 0.094
     - not routed
     - 6,031
   * - ``top_eco_untouched`` 27 (run 25's route; ECO holds the wires of untouched nets)
     - ECO on the routed database, fill and GDS
     - +18.0
     - 0
     - +8.8
     - 0
     - 0
     - 7,063.9
   * - ``top_clock_balance`` 26 (slices balanced by the last delay cell, at the tree and the route)
     - ECO on the routed database, fill and GDS
     - +15.8
     - 0
     - +8.0
     - 0
     - 0
     - see record
   * - ``release_1_0`` slice 27, top 28 (clean checkout, 8 threads, commit 9eadda3, hand-off from f40f746; the first release run from 618844f gave the same layouts)
     - both levels to GDS, sign-off with --record and --release
     - +47.1 / +22.3
     - 0
     - +10.9 / +10.4
     - 0
     - 0
     - 7,083.1 (top)
   * - ``drc_windows`` slice 27, top 28 (sign-off's drc check, slice seeds 2 to 10, top seeds 2 to 12)
     - DRC on the release GDS
     - +47.1 / +22.3 (release run)
     - 0
     - +10.9 / +10.4 (release run)
     - 0
     - 0 judged; windows read 61.4% / 51.2%
     - 7,083.1 (top)
   * - ``top_xp_gates`` A (xp5 gates free in the top's synthesis, M5 straps aligned to the dump buffer, M8 straps at 10.8 um; static drop 1.37% and 1.42% of 2% at placement)
     - ECO on the routed database, fill and GDS
     - +23.0
     - 0
     - +8.7
     - 2 tracks at the last global route
     - 0
     - 6,740.4
   * - ``top_setup_repair_classes`` A (placement keeps none of its own repairs; release 1.0's synthesis and slice views)
     - routed, before the ECO
     - +22.4
     - 0
     - +8.0
     - 0
     - 0
     - 7,049.1
   * - ``top_setup_repair_classes`` B (A, and the fetch bus between its stages and the dump paths on M6 and M7)
     - detailed placement; forecast: will not route
     - +26.8
     - 0
     - -2.9
     - not kept
     - not routed
     - 6,173.7
   * - ``top_setup_repair_classes`` C (A, the fetch bus half into R2 kept whole, both halves on M6 and M7)
     - global route; detailed routing stopped at 24,950 violations
     - +18.0
     - 0
     - -11.8
     - 0
     - stopped
     - 6,915.3
   * - ``top_setup_repair_classes`` D (A, the fetch bus half into R2 kept whole)
     - global route; stopped under the flow's -40 ps bar
     - -40.4
     - -40.4
     - -4.6
     - 0
     - not routed
     - 6,909.5
   * - ``top_port_hold`` E (A, the fetch inputs' hold repaired from global routing on)
     - global route; stopped under the flow's -40 ps bar
     - -47.5
     - -61.0
     - +2.0
     - 0
     - not routed
     - 6,979.3
   * - ``scan_order`` slice A1 (chains put in clock-tree order after the tree; the first order moved a functional inverter's input)
     - to GDS, sign-off's equivalence failed on 64 registers
     - +60.9
     - 0
     - +13.8
     - 0
     - 0
     - 4,244.3
   * - ``scan_order`` slice A (a chain's end moved only where its cells serve the scan output alone)
     - to GDS, sign-off's equiv, slack and electrical checks
     - +55.1 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 0
     - 0
     - 4,242.1
   * - ``scan_order`` top B (synthesized and placed again from slice A's views)
     - detailed routing, stopped on 7 violations at the dump-buffer macros' pins
     - +14.7 (global route)
     - 0
     - -6.2 (global route, before the routed repair)
     - 0
     - 7
     - not counted
   * - ``scan_order`` top C (release 1.0's synthesis, placement and slice views, tree stage onward)
     - ECO on the routed database and fill, no GDS
     - +21.6
     - 0
     - +13.1
     - 0
     - 0
     - 6,913.8
   * - ``release_1_1_integration`` I1 (scan order, xp5 gates and grid, placement without its own repairs)
     - detailed routing, 76 violations after the first call
     - +2.1 (global route)
     - 0
     - +5.2 (global route, FF)
     - forecast 171%
     - 76
     - not counted
   * - ``release_1_1_integration`` I2 (scan order, xp5 gates and grid; the release's sources)
     - ECO on the routed database, fill and GDS
     - +21.3
     - 0
     - +10.2
     - forecast 134%
     - 0
     - 6,513.1
   * - ``release_1_1_integration`` I3 (I2, fetch bus held from global placement's repair)
     - ECO, stopped on a violation left after its first round
     - +3.2
     - 0
     - +9.7
     - forecast 138%
     - 1 (ECO)
     - not counted
   * - ``release_1_1_integration`` S1 (slice placement without its own repairs)
     - global route, stopped under the slice's -10 ps bar
     - -21.9
     - 0
     - +5.9 (FF)
     - 0
     - not routed
     - not counted
   * - ``release_1_1`` slice 28 (clean checkout, 8 threads, commit 591e1ba; slice run A of ``scan_order``, byte for byte)
     - GDS and sign-off, SIGNOFF PASS with and without ``--release``
     - +55.1
     - 0
     - +13.8
     - 0
     - 0
     - 4,242.1
   * - ``release_1_1`` top 29 (clean checkout, 8 threads, commit 591e1ba; trial I2 of ``release_1_1_integration``, byte for byte)
     - GDS and sign-off, SIGNOFF PASS with and without ``--release``
     - +34.1
     - 0
     - +9.9
     - 0
     - 0
     - 6,513.1
   * - ``drc_windows`` slice 28, top 29 (sign-off's drc check, slice seeds 2 to 10, top seeds 2 to 4)
     - DRC on the release 1.1 GDS
     - +55.1 / +34.1 (release run)
     - 0
     - +13.8 / +9.9 (release run)
     - 0
     - 0 judged; windows read 61.4% / 34.1%
     - 6,513.1 (top)
   * - ``release_1_2_eco`` ECO 1 (new cells at their partners' mean)
     - ECO routing, stopped by hand
     - not reached
     - not reached
     - not reached
     - 0
     - 6 in the last pass
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 2 (cells next to what they serve, one free site)
     - ECO routing, failed
     - not reached
     - not reached
     - not reached
     - 0
     - 3
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 3 (two free sites, neighbours of violations routed again)
     - ECO routing
     - -840.1
     - not recorded
     - +10.2 (FF)
     - 0
     - 0; about 1,300 held nets given back
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 4 (flops of drive 4, read gates at the response registers)
     - ECO routing, failed
     - not reached
     - not reached
     - not reached
     - 0
     - 9
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 5 (decode and access at their registers)
     - ECO routing
     - -566.8
     - not recorded
     - +10.2 (FF)
     - 0
     - 0; 81 held nets given back
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 6 (stronger gates, reset from its tree)
     - ECO routing, then repair stopped
     - -78.4
     - -582.4
     - +10.2 (FF)
     - 0
     - 0; 46 given back
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 7 (long wires on M6 and M7)
     - ECO routing, then repair stopped
     - -69.1
     - -194.8
     - +10.2 (FF)
     - 0
     - 0; 46 given back
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 8 (read wires cut by inverters, AO21 at the response registers 20 um in)
     - ECO routing, then repair stopped
     - -54.8; after repair -23.2
     - -217.9
     - +10.2 (FF)
     - 0
     - 0; 186 given back; repair added 20 buffers for slew
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 9 (inverters in the column, AO21 5 um in)
     - ECO routing, failed
     - not reached
     - not reached
     - not reached
     - 0
     - 1 (a repeater's own input and output on M2)
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 10 (first release attempt, ECO 9's layout, six passes)
     - ECO routing, failed
     - -85.0
     - -701.1
     - +10.2 (FF)
     - 0
     - 1 (two inverters' wires shorted on M6)
     - 6,513.1 + 95 cells
   * - ``release_1_2_eco`` ECO 11 (inverters spread, long wires on M4 to M7)
     - ECO final; sign-off could not read the netlist (a cell and a net of one name)
     - +4.6 after repair (router's extraction)
     - 0
     - +10.2 (FF)
     - 0
     - 0; 170 + 10 held nets given back
     - 6,513.1 + 105 cells
   * - ``release_1_2_eco`` ECO 12 (new nets named apart; second release attempt, commit 86b33c1)
     - GDS and sign-off, FAIL (slack, electrical, frozen's unused exception)
     - -5.1 (sign-off); +4.6 (router's extraction)
     - -5.1
     - +10.2 (FF)
     - 0
     - 0; 170 + 10 held nets given back
     - 6,513.1 + 105 cells
   * - ``release_1_2`` top 30 = ``release_1_2_eco`` ECO 13 (clean checkout, 8 threads, commit 0ce98e4; the repair at the flow's slew margin and 20 ps)
     - GDS and sign-off, SIGNOFF OPEN on the ECO's two bounds (123 cells added, 346 nets rerouted)
     - +31.4
     - 0
     - +9.9
     - 0
     - 0
     - 6,531.1
   * - ``release_1_3_sources`` (``rtl/`` and ``model/`` of ae11b97 against d17db9b with release 1.2's two patches)
     - sources compared: identical, file lists unchanged
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - ``release_1_3`` slice 29 (spares stage, spare flops at their group's anchor)
     - detailed route, extracted
     - +41.7 (router's extraction)
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 4,367.2
   * - ``release_1_3`` top 31 (the register in the RTL, core held, pins from the pin placer, slice 29's views)
     - top's ECO stage, extracted; floorplan check: 918 pins moved
     - +15.2 (router's extraction)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 6,445.2
   * - ``release_1_3`` slice 30 (spare flops on the register they are spliced in front of; release run)
     - GDS and sign-off, SIGNOFF PASS
     - +46.0
     - 0
     - +13.2
     - 0
     - 0
     - 4,301.1
   * - ``release_1_3`` top 32 (pins copied from release 1.2's hand-off LEF, 42 spare groups)
     - detailed route: 117 violations left at the dump buffer's pin edges, extraction stopped
     - +10.6 (last global route)
     - 0
     - +6.3 (FF, last global route)
     - 0
     - 117
     - not kept
   * - ``release_1_3`` top 33 (no spare group in the dump buffer's pin lanes, 41 groups; release run)
     - GDS and sign-off, SIGNOFF PASS
     - +32.8
     - 0
     - +9.6
     - 0
     - 0
     - 6,465.3
   * - ``release_1_4_function`` (patched model's cases, the run ``lost``, bench and mutants on the patched RTL)
     - function only: bench 11 runs pass, mutants 93.3% and 95% (survivors 22, 27, 98); the patched cases fail on release 1.3's netlist as they should
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
   * - ``release_1_4_eco`` ECO 1 (twelve spares, the bit-30 OR on ``spare_g16``'s AO22)
     - ECO final; the spare check failed on AO22 reach (35 cells at 42 um)
     - +30.6 (router's extraction)
     - 0
     - +10.8 (FF)
     - 0
     - 0; no held net given back
     - 6,465.3, no cell changed
   * - ``release_1_4_eco`` ECO 2 (the OR on ``spare_g15``'s AO22)
     - GDS and sign-off without DRC, mutants and coverage: 26 checks passed
     - +33.0
     - 0
     - +9.6
     - 0
     - 0; no held net given back
     - 6,465.3, no cell changed
   * - ``release_1_4`` top 33 with ECO 2 (release run, clean checkout, 8 threads; the ECO's files equal ECO 2's byte for byte)
     - GDS and sign-off, SIGNOFF PASS (30 checks recorded, 31 with ``--release``)
     - +33.0
     - 0
     - +9.6
     - 0
     - 0; no held net given back
     - 6,465.3, no cell changed
   * - ``release_1_5`` top 34 (release 1.5's RTL on release 1.3's flow, 38 spare groups)
     - global route; stopped under the flow's -40 ps for detailed routing
     - -59.4 (global route, after two repair rounds)
     - -465.3
     - +8.2
     - 0
     - not routed
     - not routed
   * - ``release_1_5`` top 34 with a third repair round (trial, not kept)
     - global route
     - -83.1
     - -127.8
     - +19.6
     - 0
     - not routed
     - not routed
   * - ``release_1_5`` top 35 (dump-buffer pointers fenced, 39 spare groups)
     - GDS; sign-off's DRC found one V0.M1.AUX.3 marker, every other check passed
     - +35.0 (router's extraction); +42.9 at sign-off
     - 0
     - +8.1 (FF); +1.7 at sign-off
     - 0
     - 0 (router); 1 (sign-off)
     - 6,429.8
   * - ``release_1_5`` top 35 with the ECO stage's pin-crossing routes (ten nets, and one held
       net given back)
     - GDS and sign-off: every check but the record passed (29 checks)
     - +35.0 (router's extraction); +42.9 at sign-off
     - 0
     - +8.1 (FF); +1.4 at sign-off
     - 0
     - 0
     - 6,429.8
