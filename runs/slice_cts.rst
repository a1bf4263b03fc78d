Slice clock tree
================

The slice's clock enters on the east edge at ``clk`` and reaches 7,003 register clock pins,
directly or through 145 clock gates, and the four staging RAM macros. We build the tree from
the placed database (run D of "Slice placement") with x12, x16 and x24 RVT buffers and an x24
root, estimate its wires on M5 (about 19 ohm/um, against the 51 ohm/um that the platform
assumes for clock wire), route it on M4 and M5, and bound its skew at 25 ps. The macros' clock
pins are taken off the clock while the tree is built, and each is then joined to the nearest
leaf net that drives registers and no clock gate, 2 to 6 um from its driver. The macros
therefore sit on the register tree rather than on a branch of their own.

Once the tree stands the constraints are read again, so the port budgets count from the mean
clock arrival at the registers. Setup is repaired with 10 ps in hand, and hold at SS and FF
with 8 ps in hand, because flat timing of the hierarchy reads hold inside a slice up to 6 ps
worse than the slice alone. The macros' own hold requirement (50 ps at their pins) comes from
their Liberty view. Both repairs run twice, each time followed by legalization.

Tree 1
------

The tree came out with 766 buffers (588 x12 leaf drivers, 38 x16, 140 x24), 25.7 mm of clock
wire and 13 ps of skew at its sinks. Insertion at the registers, from ``cts_clock.txt``:

::

    SS registers 7007, insertion mean 321.1 ps, min 313.3, max 339.1
    SS port registers 293, insertion 315.9 to 324.8 ps, worst 5.2 ps from the mean
    SS SRAM u_bank0.u_sram_hi.u_macro/clk at 339.0 ps, +18.0 ps from the mean
    FF registers 7007, insertion mean 184.2 ps, min 176.6, max 198.0
    FF port registers 293, insertion 178.9 to 186.2 ps, worst 5.3 ps from the mean

The clock gates are clocked about 150 ps before their registers, because each gate heads a
branch of its own. This shows in the timer's skew report (193 ps for setup) but costs only the
paths into the gates' enables, and the worst of these keeps 47 ps.

Hold repair added 2,580 buffers. Of the 1,934 that end directly at a register or macro pin,
1,466 end at a scan input (SI). The chains are stitched from each flop's QN straight to the
next flop's SI, and the SI hold check applies in both modes, so every short hop needs padding.
The macros' pins took 58. Setup at SS was +19.5 ps after the tree, with the worst paths into
``u_bank1.select_macro``.

Tree 2, with port buffers
-------------------------

Tree 1 routed cleanly (see "Slice routing"), but sign-off's electrical check on its final
layout failed:

::

    fail port_buffers: 151 ports meet logic with no buffer or pad between: rd_line[0], ...

Many inputs go straight into the AND gate of their register's synchronous reset, and the
outputs come straight from flops. The clock tree stage now starts by putting a buffer on every
data input and output (158 inputs and 135 outputs, all BUFx3 LVT) and legalizing them. The
tree itself is the same.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - Tree 1
     - Tree 2
   * - Setup WNS at SS (ps)
     - +19.5
     - +47.0
   * - Hold WNS at FF (ps)
     - +8.1
     - +8.0
   * - Insertion mean at SS / FF (ps)
     - 321.1 / 184.2
     - 320.6 / 183.7
   * - Port registers, worst from the mean, SS / FF (ps)
     - 5.2 / 5.3
     - 5.8 / 5.2
   * - SRAM clocks after the mean, SS (ps)
     - +14.5 to +18.0
     - +15.2 to +18.2
   * - Hold buffers
     - 2,580
     - 2,298
   * - Standard cell area (um2)
     - 4,410.6
     - 4,411.6

The figures are on placement wire estimates, from ``build/ce_slice/cts_report.txt`` and
``cts_clock.txt`` of each run.

Tree 3, with leaf clusters of 20 um
-----------------------------------

On the routed layouts of trees 1 and 2 without the layout tool's own repair after routing
(runs 5 and 6 of "Slice routing"), sign-off's clock check failed on two flops at 63.8 ps of
clock slew at the typical corner, against 60 ps. Their leaf net was driven from the west of
bank 1's high macro while the two flops sat 21 um away on its east side. The tree now keeps each
leaf cluster within 20 um. That gave 970 buffers (855 leaf drivers) and 27.0 mm of clock wire,
with 16.7 ps of skew at the sinks.

.. list-table::
   :header-rows: 1

   * - Figure, after the tree and repair
     - Tree 2
     - Tree 3
   * - Setup WNS at SS (ps)
     - +47.0
     - +47.5
   * - Hold WNS at FF (ps)
     - +8.0
     - +8.3
   * - Insertion mean at SS / FF (ps)
     - 320.6 / 183.7
     - 318.4 / 179.7
   * - Port registers, worst from the mean, SS / FF (ps)
     - 5.8 / 5.2
     - 8.2 / 6.1
   * - SRAM clocks after the mean, SS (ps)
     - +15.2 to +18.2
     - +9.4 to +19.7
   * - Clock buffers
     - 766
     - 970
   * - Hold buffers
     - 2,298
     - 2,852
   * - Standard cell area (um2)
     - 4,411.6
     - 4,516.4

Not checked
-----------

The shift mode's own constraints are not read in the layout stages. Shift paths are the same
SI hops at a 10 ns period, whose hold is repaired by the functional run, and sign-off's timing
of tree 1's final layout passed both modes. The typical corner is not repaired in the flow,
and sign-off's typical hold figure on tree 1 was 17.8 ps. The scan enable is held by case
analysis and gets no buffer tree from repair, so its slew at the flops reached 299 ps against
the limit of 320 ps in sign-off's electrical check of tree 1 (and 299 ps on tree 2). That
passes, but with little in hand.
