Slice placement
===============

The slice was taken through floorplan, power grid, scan swap, timing-driven global
placement, scan stitching and detailed placement three times while its RTL settled. The
outline is sized from the synthesized cells with their scan flops at 52%, keeping the
119:87 ratio of the plan. The two banks sit side by side along the south edge, each pair
facing across a 12 um channel, with the low macro mirrored (MY) so that its pins face east.

.. list-table::
   :header-rows: 1

   * - Run
     - MERGE_DEPTH
     - Flow
     - Cells
     - WNS (ps)
     - Outline (um)
   * - A
     - 16
     - placement and electrical repair
     - 15,495
     - +0.7
     - 124.4 x 91.3
   * - B
     - 16
     - setup repair added
     - 15,496
     - +123.3
     - 124.4 x 91.3
   * - C
     - 24
     - setup repair added
     - 19,454
     - +56.5
     - 133.3 x 97.7

Run A met timing on the slice's own paths but with nothing in hand, and the top missed by far
(see ``top_setup_repair``), so setup repair on placement wires went into the common placement
steps. In run B the slice gained 123 ps for 4 um2 of area.

Run C is the slice at MERGE_DEPTH 24. Its worst paths at placement are

::

    WORST  56.5 u_merge.entry_valid[0]$_SDFF_PP0_/QN -> u_merge.pressure$_SDFF_PP0_/D
    WORST  64.9 u_bank0.queue_count[1]$_SDFFE_PP0P_/QN -> u_merge.read_line_match[18]$_SDFF_PP0_/D
    WORST  68.6 u_merge.apply_target[9]$_SDFFE_PP0P_/QN -> u_merge.write_line_match[12]$_SDFF_PP0_/D

so the merge buffer's address match (into ``read_line_match`` and ``write_line_match``) keeps
65 ps at placement, and the merge cycle from the macros' read data into
``u_dump_output.dump_line`` keeps 243 ps. Every port path of the slice has over 100 ps in
hand (worst input +115.9 ps at a scan input, worst output +102.8 ps at ``scan_out[0]``). The
router's forecast reads the placement as clean, and ``signoff run --early`` on the placed DEF
passed its lock, placement (taps), exceptions, constrained and sdc checks.

Run D, with the denser supply straps of "Power grids and static IR drop", is the slice as it
now stands: WNS +59.4 ps with no negative slack, the worst endpoints in ``u_bank1.access_data``, and every
port interface at least 83.9 ps inside its budget.

Not checked yet: the clock tree (hold is read on ideal clocks), global routing and extraction,
the fast corner, and the shift mode. SLVT was not needed and none is used.
