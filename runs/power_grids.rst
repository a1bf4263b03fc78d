Power grids and static IR drop
==============================

The static drop of each level was estimated at placement with the layout tool's grid
analysis, at SS with its default activity, fed over the whole of the level's top supply
layer (the slice's M5 straps, the top's M9 straps). The macros come in at their Liberty
power, which is 3 mW each. At the top each slice is taken at its own placed power of 35 mW.
These are estimates, not sign-off's figures, which use the typical corner and the testbench's
activity.

The slice's first grid had M5 straps at a 5.4 um pitch. Its worst drop was in the bottom rows
of the channel between the two macros of bank 0, where short rows reach only one strap of
each net, and it came to 0.89% on VDD and 0.98% on VSS, against the slice's share of 1%. The
strap pitch was cut to 4.32 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Strap pitch (um)
     - VDD drop
     - VSS drop
     - Power (mW)
     - WNS (ps)
   * - slice C
     - 5.40
     - 0.89%
     - 0.98%
     - 35.2
     - +56.5
   * - slice D
     - 4.32
     - 0.61%
     - 0.59%
     - 35.3
     - +59.4
   * - top 7
     - M6 5.4, M7 10.8, M8 and M9 21.6
     - 1.64%
     - 1.77%
     - 178
     - +24.4

The top's drop of 1.64% on VDD and 1.77% on VSS is within its 2% share. Together with the
slice's 0.61% the worst path to a slice cell stays under the 3% limit.

Run 7 of the top is otherwise run 6 again on the new slice views. Every port interface has
slack at placement: the tightest are the AXI inputs (+48.0 ps into
``u_dump_seq.reserved_q``), the fetch outputs (+24.4 ps) and the scan inputs into the slices
(+67.2 ps). The router's forecast reads it as routable, with 8% of the die over capacity and
the tightest spot at 123%.

Not checked: the grid under the workload's activity, at the typical corner and with
sign-off's own resistances, and current density, which no limit asks for.
