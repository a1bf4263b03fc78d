First whole sign-off run of the slice (stopped)
===============================================

A whole ``signoff run signoff/ce_slice.toml -j 6`` was started on the routed
slice of run 7 (``runs/slice_route.rst``). It was stopped after about ten
minutes, once it had shown a fault in the layout, so that the layout could be
rebuilt. These are the checks it had finished:

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  rtl          4 of 6 items passed
            fail macros: 3 of 300 macro inputs differ from the RTL: u_bank1.u_sram_lo.u_macro/clk,
            u_bank0.u_sram_lo.u_macro/clk, u_bank0.u_sram_hi.u_macro/clk
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 10 pins over; worst u_dump_output.dump_line[69]$_SDFF_PP0_/SE
            0.3238 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed

Not reached: gatesim, equiv, structure, routing, antenna, power, ir and drc.

The ``rtl`` failure is a real fault of the clock-tree stage. It takes the
SRAMs' clock pins off before the tree and joins each to the nearest leaf net
that reaches registers and no clock gate. Three of the four leaf nets it chose
(``clknet_leaf_5__07268_``, ``clknet_leaf_1__07267_``,
``clknet_leaf_6__07271_``) lie below clock gates, so those macros would be
clocked only while an unrelated register group loads. The stage now also
follows each leaf buffer's input back to the clock port and takes only leaves
with no clock gate above them. The 14 undecided registers
(``u_bank0.access_data`` and others) read the macros' outputs, which is why
they were undecided.

The ``electrical`` failure is the scan enable, which case analysis keeps away
from repair, so it reaches ten flops at 324 ps against a limit of 320 ps. It
needs a buffer tree of its own and stays open.

Run 8: the rebuilt slice
------------------------

With the SRAMs on ungated leaves (all four now on ``clknet_leaf_50_clk`` and
``clknet_leaf_55_clk``, 34 to 37 ps after the registers' mean at SS), the slice
was rebuilt from synthesis to GDS and checked with ``--only
rtl,slack,clocks,electrical``:

::

    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       ...
            fail slew/shift/TT: 61.178 ps (at most 60), u_bank1.access_place[2]$_SDFF_PP0_/CLK; 8 of 7003 pins over
    figures: period_ns=0.943 setup_slack_ns=0.019575 hold_slack_ns=0.011052

.. list-table::
   :header-rows: 1

   * - Run
     - rtl
     - Setup (ps)
     - Hold (ps)
     - Clock slew at TT (ps)
     - Electrical
   * - 7
     - fails: 3 SRAM clocks on gated leaves
     - +49.0
     - +11.1
     - 43.9
     - fails: scan enable at 324 ps
   * - 8
     - passes
     - +19.6
     - +11.1
     - 61.2 on 8 pins (limit 60)
     - passes

The scan enable met its limit in run 8 only because this placement happened
to load it less; it still has no buffer tree of its own. The clock slew miss
is on leaf nets of the rebuilt tree and is the next fix in the tree stage.
