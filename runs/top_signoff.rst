Sign-off runs of the top (runs 18 to 22)
=======================================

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
