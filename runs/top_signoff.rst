Sign-off runs of the top (runs 18 to 21)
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

These figures are the router's own extraction; sign-off's for run 21 follow below.
