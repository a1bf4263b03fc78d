Inverting gates at the top
==========================

The slice lets synthesis use the inverting gates of drive xp5 and up, so that it can take a
register's inverted output straight into the gate that reads it (record "Cell counts, and the
inverters behind registers"). The top still barred every xp gate. In release 1.0 (top run 28)
an inverter follows 7,321 of its 8,619 registers, 5,677 of them on the register's own enable
term. Freeing the gates at the top takes about 2,150 cells off synthesis, and the column, which
the floorplan solves for 54% from the synthesized area, narrows by 3.6 um. In the second
placement trial of that record the static drop then read 1.97% (VDD) and 1.91% (VSS) of the
top's 2% share. Run A frees the gates and strengthens the grid where the narrower column's drop rose.
The slice and its views are those of slice run 27, unchanged.

Where the drop was
------------------

With the gates freed and the grid as released, placement gave 1.97% and 1.91% again. We wrote
the placement's drop at every cell (the flow's own analysis at SS with default activity, the
slices at 35 mW each, as the placement report takes it) and looked at it in 10 um squares. The
column stood out in two places:

- The rows east of the dump buffer. The narrower column moved the buffer 1.8 um west against
  the fixed M5 pitch, so the nearest strap pair (x 179.74 and 179.93 um) fell inside the
  buffer's halo, where the rails end at x 180.0. Those rails were fed only from the next pair,
  5 um away. Along one row, VSS read 1.91% at the rails' end and 1.21% under that pair.
- The south end of the column (y 20 to 45 um), where the AXI units and the fetch R1 stage are
  dense, up to 1.81% on VDD once the first place was mended.

To see which layer the south end's drop went through, we halved each layer's resistance in
turn on that placement and read the drop again:

.. list-table::
   :header-rows: 1

   * - Halved
     - VDD
     - VSS
   * - none
     - 1.81%
     - 1.75%
   * - M1, M2 (rails)
     - 1.69%, 1.66%
     - 1.60%, 1.57%
   * - M5
     - 1.65%
     - 1.69%
   * - M6
     - 1.69%
     - 1.68%
   * - M7
     - 1.56%
     - 1.59%
   * - M8
     - 1.66%
     - 1.67%
   * - each via layer, M3, M4
     - 1.77% or more
     - 1.69% or more

M9 is where the analysis feeds the grid, so it has no part. M7 moves the drop most, because its
straps run north and south for up to 10.8 um to reach an M8 strap.

Fix
---

Both changes stay on the layers that the specification gives to power (section "Layers and
supply") and leave the signal layers' strap pitches as they were.

- The M5 strap set is no longer placed at a fixed offset. The grid script shifts it until a pair
  stands 0.05 um inside the ends of the rails east of the dump buffer (the set now starts at
  x 1.916 um). That took the drop at placement from 1.97% and 1.91% to 1.81% and 1.75%.
- M8 carries no signals, so its straps went from a 21.6 um to a 10.8 um pitch, twice those of
  M9. An M7 strap now reaches an M8 strap within 5.4 um, and the M7 to M8 vias stand only on
  power straps. That took the drop to 1.37% and 1.42%, below release 1.0's 1.48% and 1.60%.

Placement was the same cell for cell with and without the M8 change (42,417 cells, +45.9 ps).
As a control we placed release 1.0's cell set (every xp gate barred, 31,746 cells, the wider
column) on the new grid in a build of its own. Its drop at placement read 1.06% and 1.22%
against 1.48% and 1.60% on the old grid, with 43,097 cells and +51.4 ps of setup, so the new
grid gives about 0.4% back on either column.
The placement report of run A reads::

    setup wns 45.9 ps
    hold wns -5.5 ps (ideal clocks)
    cells 42417, area 6054.9 um2, SLVT 0 (0.0%)
    static IR VDD 1.37% (budget 2.0%)
    static IR VSS 1.42% (budget 2.0%)

and the router's forecast calls the top crowded, where release 1.0's was not::

    [INFO GRT-9041] The design will route, but it is crowded: one in ten such dies stayed open. A first
    detailed routing leaves 20077 violations among 44972 nets, 4.0 a net where they lie (most dies close
    under 4, few over 5). The tightest area, (131.1, 46.7) (133.4, 49.0) um, asks for 134% of what
    detailed routing fills with ease; 7% of the die asks for over 100%, and what passes 115% adds up to
    728 tracks, 1 gcell edges lack tracks.

Run A then went through the tree, routing, the ECO and fill (``make final-top``), with no
router DRC marker. Sign-off's ``ir`` check on the final layout, with each slice at its own
sign-off power of 29.2 mW (slice run 27), passed::

    drop/VDD 1.0133 % (at most 2), 7.09 mV at _50576_ (188.46, 202.77)
    drop/VSS 0.99329 % (at most 2), 6.95 mV at _50603_ (188.46, 202.5)

Its worst cell is now at the column's north-east corner, where the rails end 3 um east of the
last strap pair, not at the south end.

Sign-off's ``slack``, ``clocks`` and ``electrical`` checks passed on the final layout too, with
+27.9 ps of setup at SS and +8.0 ps of hold at FF (release 1.0: +22.3 ps and +10.4 ps)::

    setup/func/SS 0.027876 ns (at least 0), de_snap_ready to u_ring.snap_version_q[12]$_SDFFE_PP0P_/D
    hold/func/FF 0.008023 ns (at least 0), scan_in[1] to u_fetch.fetch_stage2_q[142]$_DFF_P_/SI
    port_skew/func/SS/clk 0.011531 ns (at most 0.04715), u_update_steer.upd_data_q[65]$_SDFF_PP0_/CLK at 0.4821, mean 0.4706; 0 of 2168 port registers over
    figures: period_ns=0.943 setup_slack_ns=0.027876 hold_slack_ns=0.008023

Before and after
----------------

Release 1.0 is top run 28 as built by the release run. Its cell counts are those of
``make cell-counts`` on that build, and its column and channel those of the floorplan check.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 28 (release 1.0)
     - Run A
   * - Cells at synthesis, area
     - 31,746, 4,707.3 um2
     - 29,594, 4,217.1 um2
   * - Registers with an inverter behind them (on their own enable term)
     - 7,321 (5,677)
     - 3,445 (829)
   * - Column, row channel
     - 58.27 um, 10.19 um
     - 54.59 um, 9.66 um
   * - Die
     - 328.482 x 204.12 um = 67,049.7 um2 (1.609:1)
     - 324.81 x 203.58 um = 66,124.8 um2 (1.596:1)
   * - Utilization at the start of placement
     - 53.9%
     - 53.9%
   * - Placement: cells, area
     - 43,523, 6,435.3 um2
     - 42,417, 6,054.9 um2
   * - Placement: setup, hold (ideal clocks)
     - +57.3 ps, -3.1 ps
     - +45.9 ps, -5.5 ps
   * - Placement: static drop, VDD and VSS (share 2%)
     - 1.48%, 1.60%
     - 1.37%, 1.42%
   * - Tree: setup at SS, hold at FF
     - +37.1 ps, +8.0 ps
     - +14.1 ps, +8.1 ps
   * - Tree: clock buffers, hold buffers
     - 289, 3,081
     - 308, 3,641
   * - Routed and extracted: setup at SS, hold at FF
     - -0.2 ps, +10.9 ps
     - +23.0 ps, +8.7 ps
   * - After the ECO: setup at SS, hold at FF, router DRC
     - +15.5 ps, +10.9 ps, 0
     - +23.0 ps, +8.7 ps, 0
   * - Final cells, area
     - 51,517, 7,083.1 um2
     - 49,161, 6,740.4 um2
   * - Final: setup repair, hold buffers
     - 11,787, 6,878
     - 12,532, 5,348
   * - Sign-off: setup at SS, hold at FF
     - +22.3 ps, +10.4 ps
     - +27.9 ps, +8.0 ps
   * - Sign-off: port registers' spread about their mean at SS (limit 47.2 ps)
     - 26.6 ps
     - 11.5 ps
   * - Sign-off static drop, VDD and VSS (share 2%)
     - 1.07%, 1.03%
     - 1.01%, 0.99%
   * - Power at TT on the workload, the top's own cells and macros
     - 40.7 mW
     - 41.3 mW

The top has 2,356 fewer final cells and 343 um2 less cell area. Its own power did not fall:
setup repair added 745 cells, and their power (0.9 mW by instance) outweighs what the fewer
inverters and hold buffers save. The tree stage also lost 23 ps of setup, which routing won
back. Both point at the narrower, more crowded column, and belong to the classification of the
top's setup repair. The power figures are the instance power that sign-off's ``ir`` check
computed, not its ``power`` check, which was not run.

What went unchecked
-------------------

- Sign-off was run only as ``--only ir,grid``, ``--only ir`` and ``--only
  slack,clocks,electrical``. The first ``ir`` run found no sign-off run of the slice in the
  build and took the slices at 0 mW (0.95% and 0.92%), so the figure above is from the second,
  with slice run 27's sign-off run copied beside it. Every other check, the project's own checks
  on the final netlist (scan flush, flat timing, clock insertion, reset) and the equivalence of
  the new netlist with the RTL were not run. The floorplan check passed on the placement.
- The control placement of release 1.0's cell set on the new grid went no further than
  placement.
- The drop map and the layer halving were run by hand with the flow's own analysis, outside
  make, and are not kept.
- The hand-off views, the integration notes and the README were not rebuilt or updated for the
  new outline and pins.
