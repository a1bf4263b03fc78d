Sign-off runs of the top (runs 18 to 25)
========================================

Run 18: first sign-off of the routed top
----------------------------------------

``signoff run signoff/ce_top.toml -j 4 --only`` every check but drc, bench, coverage and
mutants, on run 18. It was stopped before ``clocks`` and ``levels`` had finished, once it had
shown three faults:

::

    FAIL  structure    fail pending/drivers: nothing fails under the pending row ce_top:structure:drivers
                       fail pending/loop: nothing fails under the pending row ce_top:structure:loop
    FAIL  electrical   fail slew/func/SS: 91 pins over; worst
                       u_update_steer.u_skid.entry_q[3][42]$_SDFFE_PP0P_/SE 0.4934 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    FAIL  gatesim      0 of 18 items passed: ce_merge_buffer.sv:472: Assertion failed in
                       ce_top_tb.dut.u_u_slice0.u_merge

The scan outputs' second drivers and the loops through them were gone, so those pending rows
were removed. The scan enable had no buffer tree, because case analysis keeps electrical repair
off its net. The gate-level runs simulate the slices as RTL from flops that start at 1 or at
random, so at the first clock edge each slice's local reset register read released and the
slices' assertions checked unreset state. The bench now turns assertions off until the second
clock edge, and the top's electrical repair also buffers nets under case analysis (run 19).

Run 19: the first whole run
---------------------------

``signoff run signoff/ce_top.toml -j 4 --record`` on run 19 took 77 minutes, most of it in drc
and gatesim:

::

    PASS  lock, size, placement, structure, grid, design, crossings, equiv, rtl, coverage, lvs,
          parasitics, slack, corners, macros, power, ir, bench, routing, gatesim, exceptions,
          constrained, sdc, drc, mutants, levels, goals
    FAIL  electrical   fail slew/func/SS: 88 pins over; worst
                       u_dump_seq.gen_pair[3].u_pair.entry_q[3][45]$_SDFFE_PP0P_/SE 0.4002 ns (at most 0.32)
    FAIL  clocks       fail slew/func/TT: 71.558 ps (at most 60),
                       u_update_steer.upd_data_q[104]$_SDFF_PP0_/CLK; 58 of 8619 pins over
    figures: setup_slack_ns=0.00154 hold_slack_ns=0.008052 clock_latency_ns=0.5135
             clock_skew_ns=0.0302 port_skew_ns=0.0176 power_mw=159.08 ir_drop_pct=1.305
             mutants_percent=90.0 control_mutants_percent=95.0 lines_percent=100 branches_percent=100
    SIGNOFF FAIL ce_top (not signed off): 27 passed; failed: clocks, electrical

The scan enable now had a tree, but repair had stopped at 10% under the limit on the flow's
own extraction, and sign-off reads the slow corner on its maximum RC, where the leaves came to
400 ps. The clock slew miss was on three leaf nets in the west edge strip, each with 14 to 24
port registers spread over 95 um of the 2 um strip (``clknet_leaf_12_clk``, a ``BUFx16f`` over
y = 4.9 to 99.4 um). Run 20 widened the top's slew margin to 25%, and run 21 added two steps to
the tree stage: leaves whose registers span more than 25 um are split across copies of their
buffer, and each slice's clock pin is delayed to the top's mean register less the slice's
insertion delay.

The flat clock report of run 19 (``make clock-insertion``) gave the reason for the second step.
The tree builder had balanced each slice by the latest register of its view (349 ps at SS), so
the slices' registers stood 56 ps ahead of the top's at SS (39 at TT, 29 at FF), and the top's
port register ``u_axi_read.rready_q`` came 51.5 ps after the mean of the whole hierarchy,
beyond the bar of 47.2 ps. Flat timing passed in both modes at every corner.

Runs 20 and 21
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS, extracted (ps)
     - Hold at FF, extracted (ps)
     - Slices' pins at SS (ps)
     - Top's mean register at SS (ps)
   * - 19
     - scan enable buffered
     - +1.9
     - +8.8
     - 159.7 to 161.7
     - 512.6
   * - 20
     - slew margin 25%, ECO stage (+5.8 ps after it)
     - -0.1 before the ECO, +5.8 after
     - +10.3
     - 166.0
     - 513.7
   * - 21
     - long leaves split (none found), slices' pins delayed by two ``BUFx12f`` each
     - +13.0
     - +12.3
     - 204.8 to 208.1
     - 512.5

These figures are the router's own extraction.

Run 21's sign-off run
---------------------

``signoff run signoff/ce_top.toml -j 4 --record`` on run 21 was stopped after 55 minutes, once
it had passed every check but two and only drc, mutants, levels and record were left:

::

    FAIL  electrical   fail slew/func/SS: 6 pins over; worst hold22574/A 0.3695 ns (at most 0.32)
    FAIL  clocks       fail slew/func/TT: 76.668 ps (at most 60),
                       u_update_steer.upd_data_q[111]$_SDFF_PP0_/CLK; 34 of 8619 pins over
    PASS  slack        42 of 42 items passed

The scan enable now met its limit. The six slow pins were hold buffers in front of fetch_in
registers, whose pins stood up to 137 um out along the south edge, on nets that cross a slice
and take no repeater, driven by the port's BUFx2. Run 22 keeps the fetch pins within 70 um of
the column on each side.

The clock slew miss was not the long leaf that the split looks for. On sign-off's TT wires the
34 pins sit on two leaves whose registers span only 15 um of the west edge strip, but whose
buffers stand in the mouth of the row channel, 80 to 100 um away:

::

    clknet_leaf_5_clk  sinks 20, max 76.7 ps, BUFx24 clkbuf_leaf_5_clk at (6.3, 99.9),
                       sinks x 0.72..1.15, y 4.9..20.0
    clknet_leaf_6_pclk sinks 14, max 74.7 ps, BUFx16f clkbuf_leaf_6_pclk at (5.1, 106.9),
                       sinks x 0.72..1.15, y 193.1..204.2

The 2 um strip holds the west interface's port registers with their buffers and, since run
14, their hold buffers, and the leaf buffers find no free site in it, so legalizing takes them
to the nearest free rows, in the channel. The fix is room in the strip for the leaf buffers
(a wider strip, or the hold buffers outside it), which has not been made.

Flat timing of run 21 passed in both modes at every corner (register-to-register setup +33.7
ps at SS and hold +11.6 ps at FF; the worst boundary paths +51.6 ps setup from a slice to the
top and +49.6 ps hold at FF), and so did its clock report. The slices' registers now stand
13 to 14 ps ahead of the top's own at SS and TT (56 and 39 ps in run 19), and every port
register of either level is within 21 ps of the hierarchy's mean, against the bar of 47.2.

Run 22: fetch pins near the column
----------------------------------

Run 22 kept the fetch pins within 70 um of the column on each side. It routed with no router
violation, at +11.7 ps of setup at SS and +8.1 ps of hold at FF after the ECO (router's
extraction), with the slices' clock pins 307.8 to 313.6 ps ahead of the top's mean register at
SS against a slice insertion of 308.6 ps. Its whole sign-off run (``-j 4 --record``) had passed
lock, size, placement, structure, grid, design, crossings, rtl, equiv, lvs, electrical (13 of
13), slack, bench, routing and power when the machine it ran on was stopped; the run, its
reports and the layout were lost with it, so none of its figures stands in the record. The
four-state reset check of its final netlist had failed before the stop: ``scan_out[4]`` was
unknown in 46 of 600 samples from cycle 199, since the pclk chain ended on
``u_apb_slave.data_q[6]``, which has had no reset since the RTL freeze change.

Run 23: chain ends, leaf buffers in the strips, the route threshold
-------------------------------------------------------------------

Three changes, each from a report of runs 21 and 22:

- The scan stitch keeps registers without reset (the APB request fields, the core's response
  and the fetch pipe) off chain ends, as it keeps synchronizer first stages; the pclk chain
  now ends on a reset register and the reset check of the final netlist passes.
- A leaf buffer whose registers all stand in one fence joins that fence and stands at their
  middle. The legalizer had kept the strips' leaf buffers out of the strips' regions, which
  are reserved for their group; 39 leaf buffers joined a fence, and the farthest register of
  any leaf is now 20.8 um from its buffer (100 um in run 22's tree).
- The last global route read -37.6 ps at SS, on the head loop between the write side's length
  FIFO (y = 150 um) and the dump buffer's head logic (y = 42 um), whose global routes detoured
  round the congested middle of the column (7.8% of the die over what detailed routing can
  fill). Routed in a trial, the same database read +16.5 ps at SS after extraction, so detailed
  routing now starts from -40 ps.

The build repeated exactly: the trial's ``final.def`` and the main build's had the same
checksum. Router's extraction after the ECO: +16.5 ps of setup at SS, +8.5 ps of hold at FF.

``signoff run signoff/ce_top.toml -j 4 --record`` on run 23 took 42 minutes:

::

    PASS  lock, size, placement, structure, grid, design, crossings, rtl, equiv, lvs, routing,
          bench, parasitics, slack (42 of 42), corners, coverage, power, ir, macros, gatesim,
          clocks (16 of 16), constrained, exceptions, sdc, mutants, levels, goals
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 83 pins over; worst u_slice2/scan_en 0.3533 ns (at most 0.2723),
          u_update_steer.u_skid.entry_q[0][49]$_SDFFE_PP0P_/SE 0.3609 ns (at most 0.32)
          fail slew/shift/SS: the same 83 pins
    FAIL  drc          3 of 4 items passed
          fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
          direction perpendicular to the M1 length' at (157.76, 185.08) in ce_top,
          (170.25, 182.38) in ce_top; stock blocks have none
          note: the deck ran on 143 of the die's 714 windows; --seed draws others
    figures: setup_slack_ns=0.007984 hold_slack_ns=0.006452 power_mw=158.34 cell_area_um2=7128.8
    SIGNOFF FAIL ce_top (not signed off): 27 passed; failed: drc, electrical

Sign-off's setup slack (+8.0 ps) was 8.5 ps under the router's extraction (+16.5 ps), on the
port path from ``axi_wready`` to ``u_axi_write.wdata_q[252]``, whose budget counts from the
mean clock arrival that sign-off measures.

The clock slew miss of runs 19 to 21 is gone. The scan enable's tree had met its limits in
run 21's sign-off, but not here, and the flow's own timer had not seen it: with scan_en held
at 0 by the constraints' case analysis, it gave the enable's nets the slews of a constant, 84
ps at ``u_slice2/scan_en`` on sign-off's own parasitics; with the case analysis lifted, the
same timer read 353 ps, as sign-off did. The top's electrical repair now lifts the case
analysis of the scan enable while it runs (run 24).

The first DRC marker sat on M1 patches that the router had added where a via stood at the end
of a cell's M1 pin (net ``_16570_`` on ``_39763_``): the patch widened the 18 nm pin to 27 nm
over the cell's V0. The second lies on ``_54465_``, where net ``_15999_`` has a via at its pin's
end; its patches were not read before the database was rebuilt. The routed database had 315 such widening
patches. The ECO's detailed route had added another 10,147 patches, all of the pin's own width,
on nets that it did not change.

The scan flush of run 23's final netlist failed chain 3 (2,121 of its 2,122 flops traced,
``u_ring.de_consumed_ring_q[1]`` on no chain): timing repair had put a ``CKINVDCx16`` between
two of its flops, which the trace did not pass. The trace now passes clock inverters and counts
them as inversions, and the flush passes (2,378 shifts). The four-state reset check of the same
netlist passed, with ``scan_out[4]`` known in all 600 samples.

The flat timing and clock reports of run 23 (``make flat-timing clock-insertion``) passed: at
SS in the functional mode the worst register-to-register setup was +36.3 ps and hold +11.6 ps
at FF; the slices' port registers stood within 21 ps of the hierarchy's mean and the top's
within 40 ps, against the bar of 47.2.

Runs 24 and 25
--------------

Run 24 lifted the scan enable's case analysis during electrical repair, kept the vias onto M1
pins inside the pins (which left one widening patch in the top and none in the slice, rebuilt
as slice run 12), and made the ECO repair setup to 15 ps, with another round if a round leaves
a miss. After the ECO the router's extraction read +19.9 ps at SS and +8.7 ps of hold at FF, and
with the case analysis lifted the slices' scan_en pins read 140 to 149 ps at SS. Its sign-off
run was stopped after 20 checks, once electrical had failed on a new fault:

::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: cmd_addr[29],
          cmd_addr[30], cmd_addr[31], cmd_addr[32], cmd_addr[33]

The tree stage's setup repair had rebuilt those five input buffers into the AND gates behind
them (``remap22844`` and its neighbours). Run 25 keeps the 1,017 port buffers as the tree stage's
electrical repair sized them (dont_touch). Its route read +18.0 ps at SS and +8.8 ps of hold at FF,
and the ECO's one round left +18.0 ps and +8.6 ps; no M1 patch widens a pin, and every port of
the routed netlist meets a buffer.

``signoff run signoff/ce_top.toml -j 4 --record`` on run 25 took 49 minutes:

::

    PASS  lock, placement, size, structure, grid, design, crossings, rtl, lvs, macros, equiv,
          power, electrical (13 of 13), parasitics, slack (42 of 42), corners, ir, bench,
          coverage, gatesim, constrained, clocks (16 of 16), exceptions, sdc, drc, mutants,
          levels, goals
    slack      setup/func/SS 0.024824 ns, de_snap_ready to u_ring.snap_version_q[14]
               hold/func/FF 0.004479 ns, fetch_in[71] to u_fetch.fetch_stage1_q[71]
    clocks     slew/func/TT 32.989 ps (at most 60); port_skew/func/FF/clk 0.011613 ns
               (at most 0.04715)
    ir         drop/VDD 1.1504 % (at most 2); drop/VSS 1.1304 %
    drc        the deck ran on 143 of the die's 714 windows; 119080 markers lie in 16 rules
               that stock blocks break too, and are not judged
    mutants    all 90 % (27 of 30), control 95 % (19 of 20)
    levels     ce_slice: build/signoff/ce_slice/report.json says PASS
    figures: setup_slack_ns=0.024824 hold_slack_ns=0.004479 power_mw=158.56
             cell_area_um2=7063.9 die_area_um2=68439 core_area_um2=67860 synth_cells=31810
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on run 25 and slice run 12 all passed (document "Warminster-CE
project checks", section "Results on the signed-off layouts"): flat timing in both modes at
every corner (register paths +30.7 ps of setup at SS and +8.6 ps of hold at FF), and every
port register of the hierarchy within 23.7 ps of its mean clock arrival.

Run 25 signed off again
-----------------------

The bench then checked that ``upd_ready`` and ``cmd_ready`` rise together at the third ``clk``
edge after ``rst_n`` rises, which killed the mutant that leaves the core reset synchronizer's
first stage unreset, and both levels were signed off again on the same layouts. The slice's
run passed with the same figures. The top's first run again was started a minute after the
slice's, while the slice's run had emptied its folder, and it found no slice run when it
needed one:

::

    FAIL  levels       0 of 1 items passed
          fail ce_slice: no run of its own has judged this GDS; see 'signoff help levels'
    figures: ... power_mw=40.877 ...   (the four slices' 117.7 mW left out)
    SIGNOFF FAIL ce_top (not signed off): 28 passed; failed: levels

Its other checks passed, mutants with 28 of 30 (93.3%) and 19 of 20; gatesim passed with the
new check on the netlists. The top's run was then made once more, after the slice's had
ended:

::

    PASS  lock, placement, size, structure, grid, design, crossings, rtl, lvs, equiv, routing,
          electrical, parasitics, slack, corners, macros, power, coverage, bench, ir, gatesim,
          clocks, exceptions, constrained, sdc, drc, mutants, levels, goals
    power      note: each ce_slice counts with the 29.42 mW of its own run
    mutants    all 93.333 % (28 of 30 caught), control 95 % (19 of 20 caught)
    levels     ce_slice: build/signoff/ce_slice/report.json says PASS
    figures: setup_slack_ns=0.024824 hold_slack_ns=0.004479 power_mw=158.56
             die_area_um2=68439 core_area_um2=67860 cell_area_um2=7063.9
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are run 25's to the last digit, and they stand in ``runs/signoff.csv``.
