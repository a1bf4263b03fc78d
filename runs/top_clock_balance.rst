Top run 26: slices balanced with the top's tree, port paths in flat timing
==========================================================================

Run 26 starts from run 25's placement (``place.odb``) and the slice of slice run 12, and
changes only the tree stage, the route stage and the project's flat timing check. It answers
two findings of run 25: the slices were not balanced with the top's registers, and the hold of
the fetch inputs was thin at sign-off and negative in flat timing.

Slice balance
-------------

The flat clock report of run 25 (``make clock-insertion``) showed two slices well ahead of the
top's own registers at SS:

::

    corner  block     clock pin  pin target  insertion flat  insertion alone  pin + insertion  top's own mean  block - top
    SS      u_slice0  202.0      200.3       295.1           301.5            497.1            501.8           -4.8
    SS      u_slice1  182.0      200.3       294.9           301.5            476.9            501.8           -24.9
    SS      u_slice2  200.6      200.3       295.0           301.5            495.6            501.8           -6.2
    SS      u_slice3  181.5      200.3       294.9           301.5            476.4            501.8           -25.4

Three things added up. The tree stage delayed each slice pin with whole ``BUFx12f`` steps of
19 ps until it stood within 8 ps below its target, so one step too few or too many was the
rule (slices 1 and 3 ended 6.8 ps under the target, slices 0 and 2 12 ps over it). The target
took the slice's insertion delay as the midpoint of the view's earliest and latest register,
309.0 ps at SS, where the slice's mean register in place is 295 ps, because a few of its
registers stand up to 53 ps behind the rest. And the tree stage judged on estimated wires, on
which the top's registers came 3 to 11 ps earlier than after routing, while the slices' pins,
high in the tree, moved by 1 to 3 ps.

The fix has three parts, none of which accepts the step:

- The slice's mean clock insertion is measured on its routed layout, with the same wires and
  constraints as its timing views and an ideal edge at its pin, by a new step beside the
  views (``flow/common/block_insertion.tcl``, ``build/ce_slice/views/ce_slice_SS_insertion.txt``):
  291.5 ps at SS over 7,007 registers. What the pin's slew adds comes from the view's clock
  tree path table (4 ps at 11 ps of slew).
- Each slice pin gets a chain of ``BUFx12f`` buffers whose last buffer takes whichever of 22
  cells (``BUFx3`` to ``BUFx24``, RVT and LVT) brings the slice's mean register nearest the
  top's. On one chain the last cell alone spans 17 ps in steps of 1 to 3 ps. The tree stage
  aims within 2 ps.
- The route stage makes the same choice again on the first extracted wires, before its
  incremental repair, and inserts another buffer where no cell is enough
  (``flow/top/slice_clock.tcl``, shared by both stages).

The tree and route stages of run 26 then read:

::

    slice clock, tree: u_slice0/clk at 199.4 ps at SS (slew 14.4 ps), driven by BUFx6f_ASAP7_75t_R, 2 buffers added;
        registers +0.6 ps from the top's mean of 495.8 ps (insertion 297.0 ps)
    slice clock, tree: u_slice1/clk at 199.6 ps at SS (slew 12.3 ps), driven by BUFx10_ASAP7_75t_L, 2 buffers added;
        registers +0.0 ps from the top's mean of 495.8 ps (insertion 296.3 ps)
    slice clock, tree: u_slice2/clk at 197.5 ps at SS (slew 18.8 ps), driven by BUFx3_ASAP7_75t_L, 2 buffers added;
        registers +0.1 ps from the top's mean of 495.8 ps (insertion 298.5 ps)
    slice clock, tree: u_slice3/clk at 199.7 ps at SS (slew 10.9 ps), driven by BUFx12f_ASAP7_75t_R, 2 buffers added;
        registers -0.4 ps from the top's mean of 495.8 ps (insertion 295.8 ps)
    slice clock, route: u_slice0/clk at 209.0 ps at SS (slew 16.3 ps), driven by BUFx12_ASAP7_75t_R, 0 buffers added;
        registers +1.1 ps from the top's mean of 505.5 ps (insertion 297.6 ps)
    slice clock, route: u_slice1/clk at 208.3 ps at SS (slew 15.0 ps), driven by BUFx10_ASAP7_75t_R, 0 buffers added;
        registers -0.0 ps from the top's mean of 505.5 ps (insertion 297.2 ps)
    slice clock, route: u_slice2/clk at 207.8 ps at SS (slew 16.1 ps), driven by BUFx12_ASAP7_75t_R, 0 buffers added;
        registers -0.2 ps from the top's mean of 505.5 ps (insertion 297.6 ps)
    slice clock, route: u_slice3/clk at 206.8 ps at SS (slew 19.5 ps), driven by BUFx4_ASAP7_75t_L, 0 buffers added;
        registers +0.0 ps from the top's mean of 505.5 ps (insertion 298.7 ps)

Fetch input hold
----------------

Run 25's sign-off gave its worst hold at FF on ``fetch_in[71]`` into
``u_fetch.fetch_stage1_q[71]``, +4.5 ps, and flat timing read the same path at -4.5 ps. The
port budget has a least outside delay of 0, counted from a reference register: the register
nearest the mean clock arrival at the registers (``at_mean_arrival`` in the SDC). The timer
gives that reference no common clock path with the capturing register, so the full 5% early
and late derates of both tree paths come off the hold (about 29 ps at FF), and the capturing
register's own distance from the mean comes off as well. The fetch R1 registers sit at the far
end of the longest wires from the clock pin on the north edge, at the south end of the
column. The tree is balanced at SS, and at FF, where wires weigh more against cells, R1 came
11.5 ps after the mean, the latest registers of the top (sign-off's report: reference at
271.8 ps early, R1 at 319.8 ps late). So the fetch inputs' hold rested on two or three hold
buffers a bit, repaired to the flow's margin of 8 ps, which sign-off read 4 ps lower.

Read flat, the SDC's mean also takes in the slices' 28,012 registers. With slices 1 and 3 25 ps
early, the register that ``at_mean_arrival`` picked was a slice register 9.4 ps earlier than
the top's own reference at FF, which took the hold to -4.5 ps.

We tried first to raise the hold at the clock. The R1 registers' clock pins got a latency of
-10 or -20 ps before the tree was built, and the tree builder built it as skew. That
rebuilt the whole tree: the top's registers spread over 489.7 to 539.1 ps at SS (10 ps lead),
against 489.5 to 508.4 ps in run 25, and setup at the route fell to +0.9 and +1.9 ps. With the
20 ps lead the flow read R1 up to 36.7 ps ahead of the mean at SS and the worst fetch hold at
+11.4 ps at FF, but sign-off read the same path at -5.0 ps:

::

    FAIL  slack        38 of 42 items passed
          fail hold/func/FF: -0.004958 ns (at least 0), fetch_in[282] to u_fetch.fetch_stage1_q[282]$_DFF_P_/D;
          8 of 18393 endpoints miss, by 0.02233 ns in all
          fail hold/func/TT: -0.002939 ns (at least 0), fetch_in[282] to u_fetch.fetch_stage1_q[282]$_DFF_P_/D

The builder had hung some R1 registers from the west branch of the tree (``clkbuf_4_0_0_clk``
at x = 33 um, then back across to the column's south end), where sign-off's extraction put
the register at the mean instead of 20 ps ahead of it, 16 ps later than the flow's. The lead
was dropped.

We then kept run 25's tree and raised the margin where the flow and sign-off part, at the
fetch inputs' hold buffers: while the hold repair ran, the R1 clock pins carried 8 ps more
hold uncertainty than the constraints' 8 ps. The repair did not converge on it. At the first
global-route repair it inserted 2,999 hold buffers for 147 endpoints and still left the fetch
inputs at -15.7 ps at FF with the uncertainty taken off again:

::

    global route, timing repair 2 FF setup wns 192.5 ps, hold wns -15.7 ps
    u_fetch.fetch_stage1_q[442]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  376.63  360.89  -15.74 (VIOLATED)

That run was stopped before detailed routing, and the margin was dropped too. Run 26 therefore
leaves the fetch inputs' hold where run 25 had it, at the flow's margin; the fix at the cause,
an R1 clock that leads the mean at FF without a rebuilt tree, is still open. What run 26 does
change is the flat reading: the balanced slices keep the flat mean at the top's own, and the
flat check now judges port paths against the level's own reference (below).

Flat timing of port paths
-------------------------

``scripts/flat_timing.tcl`` now finds, in each session, the register nearest the mean clock
arrival over the top's own registers and moves each port path's slack by the difference
between the two reference registers' arrivals (late where the path launches at the reference
for setup or captures at it for hold, early otherwise). A negative port slack fails the
session. On run 25 at FF the session picked exactly sign-off's reference register and read
sign-off's figure:

::

    reference clk: the SDC's u_slice2/u_ingress.g_write_entry[1].entry_q[40]$_SDFF_PP0_/CLK at 283.7;
        the level's own mean 293.1, nearest u_dump_seq.gen_pair[2].u_pair.entry_q[2][127]$_SDFFE_PP0P_/CLK at 293.1
    input-port hold: 4.5 against the level's own reference (-4.5 as the SDC reads flat), 0 violating endpoints

``make flat-timing-faults`` has a fourth case: a copy of the constraints with the fetch bus's
outside delay raised from 470 to 900 ps, which only port paths see, must fail with
``input-port setup slack``.

Trials
------

All from run 25's placement, figures on the router's own extraction at SS (setup) and FF
(hold):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Route setup (ps)
     - Route hold (ps)
     - After the ECO
   * - balance only
     - as run 25, slices balanced at the tree stage only
     - +15.8
     - +8.0
     - not run
   * - R1 lead 10 ps
     - latency built as skew, slices balanced at both stages
     - +0.9
     - +9.7
     - +0.9, +9.7
   * - R1 lead 20 ps
     - latency built as skew, slices balanced at both stages
     - +1.9
     - +7.6
     - +8.9, +9.2; sign-off hold -5.0 at FF
   * - fetch hold margin 16 ps
     - as run 25, slices balanced at both stages
     - not routed
     - -15.7 at global route
     - not run
   * - run 26
     - as run 25, slices balanced at both stages
     - +13.3
     - +8.0
     - +15.8, +8.0

The balance-only trial's route showed the drift that the route stage now takes out: the top's
mean register went from 495.7 ps at the tree stage to 506.7 ps routed, and the slices' pins
by 3 ps, which would have left the slices 8 ps early. With the latency built as skew, the tree
builder rebuilds the whole tree, which cost 9 to 15 ps of setup at the route, on input paths
from ``axi_wready`` and on the dump sequencer.

Before and after
----------------

``make clock-insertion`` on each run, in ps. Run 25's top netlist and parasitics are its
sign-off run's; run 26's are the layout's own netlist and the router's extraction after the
ECO (``eco.spef``, one RC set for all three corners), because run 26's sign-off extraction
came too late for this report. The slice is slice run 12 in both.

::

    run 26, SS:
    corner  block     clock pin  pin target  insertion flat  insertion alone  pin + insertion  top's own mean  block - top
    SS      u_slice0  209.8      203.9       296.4           301.5            506.1            505.5           +0.7
    SS      u_slice1  209.0      203.9       296.1           301.5            505.1            505.5           -0.4
    SS      u_slice2  208.6      203.9       296.3           301.5            504.9            505.5           -0.6
    SS      u_slice3  207.8      203.9       297.8           301.5            505.6            505.5           +0.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25
     - Run 26
   * - Slices' mean register less the top's own mean, SS (``u_slice0`` to ``u_slice3``)
     - -4.8, -24.9, -6.2, -25.4
     - +0.7, -0.4, -0.6, +0.2
   * - The same at TT
     - -6.2, -20.4, -7.4, -20.5
     - -2.2, -2.6, -3.2, -1.4
   * - The same at FF
     - -6.4, -17.3, -7.6, -17.3
     - -3.4, -3.6, -4.3, -2.2
   * - Port registers of the hierarchy (2,201): skew at SS, TT, FF
     - 39.3, 34.7, 30.8
     - 16.0, 16.1, 17.0
   * - Port registers of the hierarchy: worst from the mean of all registers, SS, TT, FF (bar 47.2)
     - -19.7, +21.5, +20.9
     - -9.5, +11.7, +13.4
   * - Mean of all 36,499 registers less the top's own mean, SS and FF
     - -11.7, -9.4
     - -0.1, -2.6
   * - Fetch inputs' worst hold at FF, sign-off (``fetch_in[71]`` in run 25)
     - +4.5
     - +5.4 (``fetch_in[59]``)
   * - Fetch inputs' worst hold at FF, flat as the SDC reads it
     - -4.5
     - +0.6
   * - Fetch inputs' worst hold at FF, flat against the top's own reference
     - +4.5
     - +5.4
   * - Setup at SS and hold at FF after routing (router's extraction)
     - +18.0, +8.8
     - +13.3, +8.0
   * - The same after the ECO
     - +18.0, +8.6
     - +15.8, +8.0
   * - Sign-off setup and hold, worst of both modes and every corner
     - +24.8, +4.5
     - +17.8, +5.4

The fetch inputs read +5.4 ps at sign-off and +5.4 ps in flat timing against the top's own
reference, the same path at the same figure. As the SDC reads it flat, the hold rose from
-4.5 to +0.6 ps because the balanced slices no longer pull the flat mean early; the 0.9 ps
gain at sign-off is the hold repair's own spread, not a fix. The slices now stand within 1 ps of the top's own mean at SS, where the tree is balanced, and
within 4.3 ps at FF, since the chains' cells and the slices' own trees scale unlike the top's
deep tree between corners. The skew at the hierarchy's port registers falls from 39.3 to 16.0
ps at SS. Setup after the ECO is 2.2 ps below run 25's: the route stage's electrical repair
now sees different delay cells on the slices' pins, and no path through them is among the
worst; the worst is again an input path from ``axi_wready``.

Not checked
-----------

``signoff run signoff/ce_top.toml --only slack,electrical,clocks -j 2`` on run 26 passed
slack (42 of 42) and electrical (13 of 13):

::

    PASS  electrical   13 of 13 items passed, 431 s
    PASS  slack        42 of 42 items passed, 431 s

The run's third check, clocks, had not finished after 27 minutes (one sign-off session left,
``timing/func/SS/audit.tcl``) when this record was written, so sign-off's clock slew and port
skew are unchecked on run 26. The project's flat clock report above gives the port registers
within 13.4 ps of the hierarchy's mean at every corner, on the router's extraction.

No whole sign-off ran on run 26, and the other checks (lvs, drc, equiv, gatesim, levels and the
rest) were not run on it. The project's own checks other than clock insertion and flat timing
were not run on run 26 either, and ``make flat-timing`` ran only in the functional mode at SS
and FF (on sign-off's extraction of run 26: passed, register paths +34.4 ps of setup at SS and +8.2 ps
of hold at FF, port paths +17.8 ps of setup at SS and +5.4 ps of hold at FF against the top's
own reference, which read sign-off's figures to the tenth). ``make flat-timing-faults`` ran only its new case, by the target's own commands, on run 25's data, and it failed as it
must (``FAIL  func SS: input-port setup slack -346.790 ps against the level's own reference,
529 violating endpoints``); the
three older cases were not rerun with the changed script.

Run 26 starts from run 25's placement, which predates the last commit on the branch's base
(the reset synchronizers without reset). On that commit the top's placement stage stops:
``place.tcl, 15 constraints leave endpoints or registers untimed``, with
``u_apb_reset_sync.stage1_q$_DFF_P_/D`` and ``u_core_reset_sync.stage1_q$_DFF_P_/D`` among the
unconstrained endpoints. The raw resets' ``set_max_delay -from`` no longer constrains the
synchronizers' data inputs in the flow's check. That was not looked into further here.

The fetch inputs' hold is left at the flow's margin (sign-off +5.4 ps). Both tries at its
cause failed, as told above, and the R1 clock lead would need a tree that leads R1 without
rebuilding the rest, for example a dedicated branch for R1's leaves from high in the tree,
which was not tried. The slices' balance at FF (-2.2 to -4.3 ps) follows from balancing at SS
alone and was left. The slice's mean insertion is measured with an ideal edge and corrected
by the view's slew table; that correction was not checked against a slice run with a real
driver.
