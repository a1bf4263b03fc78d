Release 1.3
===========

Release 1.3 is a base-layer spin. ``ERROR_SNAPSHOT``, which release 1.2 added by an ECO, is
now in ``rtl/`` and ``model/`` (record "Release 1.3 sources"), both levels are laid out again
by the released flow, and both carry spare cells for the next metal-only fix (specification,
section "Spare cells"). The top keeps release 1.1's core and release 1.2's pins.

Layout runs
-----------

The slice runs were built in the working tree (slice run 29) and in the release clone (slice
run 30), the top runs in the working tree (top run 31) and in the release clone (top runs 32
and 33), each at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - slice 29
     - spares stage, 20 groups of 15 cells on a 30 um grid, spare flops placed with their
       group
     - routed clean, +41.7 ps setup at SS and +13.4 ps hold at FF on the router's
       extraction (release 1.1: +57.3 and +14.1). The tree had 913 clock buffers and 1,369
       hold buffers after it, against 700 and 1,081 in release 1.1 (``cts_report.txt``)
   * - top 31
     - the register in the RTL, the core held at release 1.1's 5,995 sites by 750 rows, 41
       groups, on slice run 29's views; pins from the pin placer
     - routed clean, +15.2 ps and +10.6 ps; the floorplan check then found 918 of the
       2,087 pins moved (``pins as released``)
   * - slice 30
     - spare flops start on the register that they are spliced in front of
     - routed clean, +44.2 ps and +13.5 ps; 727 clock buffers and 1,030 hold buffers after
       the tree
   * - top 32
     - every pin copied from release 1.2's hand-off LEF; slice run 30's views; 42 groups
     - 117 violations left after detailed routing (67 shorts, mostly on M6), so extraction
       stopped (RCX-0577)
   * - top 33
     - no spare group in the 12 um in front of the dump buffer's pin edges; 41 groups
     - routed clean, +30.6 ps and +10.8 ps; the release's top

Slice run 29's tree. The same placement, with only the tree stage run, gave 909 clock buffers
and 712 leaf buffers with the 40 spare flops on the clock, and 711 and 629 with their clocks
left off. The spare flops stood at their group's anchor, away from the leaf clusters of the
registers around them, and the tree builder opened 83 leaves for them and balanced those with
198 more buffers. Placed on the register that they are spliced in front of, they join that
register's cluster: 723 buffers and 628 leaves in the same test, and 8 levels as in release 1.1.

Top run 32's violations all lay in two windows, x 145 to 150 um and y 50 to 85 um, and x 175
to 180 um and y 125 to 135 um (``route_drc.rpt``). These are the pin edges of the two
dump-buffer macros, where groups ``spare_g12`` and ``spare_g24`` stood fixed in the rows that
the macro pins' wires need. Top run 31 had a group in the lower lane too and routed clean, so
the lanes are marginal rather than closed, but a fixed group there takes tracks and pin access
that the 521 macro pins compete for. The spares stage now finds each macro's pin edge from its
pins and anchors no group in the 12 um in front of it, and top run 33 routed clean.

Top run 31's pins. The pin placer follows the netlist, and the register's logic moved 918 pins,
every one of those that it places (west, east and AXI); the fetch and north pins, placed by
hand, stayed. The floorplan now copies every pin's layer and shape from release 1.2's hand-off
LEF. ``place_pin`` rounds an odd pin width (0.069 um on M6) up to an even one, so the shapes
are made directly in the database.
