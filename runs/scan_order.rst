Scan order (slice runs A1 and A, top runs B and C)
==================================================

In release 1.0 (slice run 27, top run 28) 2,948 of the slice's 4,150 hold buffers and 1,033 of
the top's 6,878 sit on scan paths. The chains are stitched by location after the first global
placement, before the tree exists, so the stitch knows nothing of the leaves. A link from a
flop on one leaf to a flop on a leaf that the clock reaches later must hold against that
difference, and at FF it rarely does. In the slice the tree stage found 1,240 scan inputs short
of the 8 ps hold margin in the placed order. At the top the placed order also costs wire. The
stitch sorts each lane of a band along one axis only, so a chain zigzags across the lane's
width, and the links of the top's chains 0 and 3 add up to 45,300 and 59,800 um, 21 and 28 um a
link.

Fix
---

The placed stitch stays as it is, so CI keeps checking the placed chains. Once the tree is
built, the tree stage of both levels runs ``flow/common/scan_order.tcl`` before timing repair.
It follows every chain from ``scan_in`` to ``scan_out``, keeps the chain's flops, ports and
clock, and orders them again. The flops of one leaf net stay together. The leaves follow one
another from the latest clock arrival at FF to the earliest, on the tree's estimated wires, and
of the leaves within 2 ps of the latest one left the nearest comes next. The search for the first
leaf starts where the placed chain started, and the last flop obeys the same end rules as the
placed stitch. The
net procedures that both steps use moved to ``flow/common/scan_nets.tcl``. The slice's
placement came out byte for byte that of release 1.0.

The first order (slice run A1) failed sign-off's equivalence check on 64 slice registers
(``u_ingress.g_write_entry[*].entry_q``, ``u_ingress.head_tag``, ``u_merge.write_line_match``)
with ``scan_en`` = 0. Setup repair at placement had driven some scan outputs through an
inverter that also serves the functional logic behind the chain's last flop (``_29868_`` in the
slice), and the reorder moved that inverter's input to the new last flop. The chain's end is now moved only at the input
nearest the flop from which every cell on to the port serves ``scan_out`` alone. A netlist
written just before and just after the reorder now differs only on scan inputs, on the two
buffers that fed nothing more, and on the inputs of four cells that drive only ``scan_out``. At
the top such a cell can be a port buffer, which the top keeps as sized, so it is released only
while its input moves. Slice run A is the fixed order, and the equivalence check passes on it.

::

    scan order: chain 0 on clk, 1750 flops in 195 leaves, 5292 um of links (was 4400), 0 links into a later leaf (was 211)
    scan order: chain 1 on clk, 1751 flops in 174 leaves, 4683 um of links (was 4773), 0 links into a later leaf (was 317)
    scan order: chain 2 on clk, 1751 flops in 180 leaves, 5400 um of links (was 5692), 0 links into a later leaf (was 369)
    scan order: chain 3 on clk, 1751 flops in 162 leaves, 4960 um of links (was 3334), 0 links into a later leaf (was 330)
    scan order: scan inputs short of the hold margin before repair, 59 (placed order 1240)
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  electrical   13 of 13 items passed, 125 s
    PASS  slack        36 of 36 items passed, 125 s
    figures: period_ns=0.943 setup_slack_ns=0.055149 hold_slack_ns=0.013776

The 59 scan inputs still short in the slice are links between leaves whose mean arrivals are
within a few ps of each other, with 2 to 8 ps of hold slack against the margin of 8. We read
this as the 5% derates on the parts of their clock paths that are not shared, which is more
where two leaves part high in the tree. We did not trace each path. One is ``scan_in[3]``,
whose first flop now stands on a late leaf (-36 ps before repair).

Results
-------

Release 1.0 is slice run 27 and top run 28, counted with ``make cell-counts``. Slice run A was
built at 4 threads from this branch. Top run C keeps release 1.0's synthesis, placement and
slice views and runs the tree stage onward with the fixed order, so it shows the order's effect
on the top alone. Tree and route figures are the stage reports' own, and the routed top's are
after its ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 27
     - Slice run A
     - Top run 28
     - Top run C
   * - Scan-path hold buffers
     - 2,948
     - 385
     - 1,033
     - 73
   * - All hold buffers
     - 4,150
     - 1,876
     - 6,878
     - 5,821
   * - Register-path hold buffers
     - 1,153
     - 1,451
     - 2,565
     - 2,476
   * - Port-path hold buffers
     - 15
     - 10
     - 2,503
     - 2,766
   * - Setup repair cells
     - 1,543
     - 1,489
     - 11,787
     - 10,747
   * - Placed standard cells (without taps and fill)
     - 25,933
     - 23,619
     - 51,517
     - 49,349
   * - Standard-cell area (um2)
     - 4,421.7
     - 4,242.1
     - 7,083.1
     - 6,913.8
   * - Tree: setup SS, hold SS, hold FF (ps)
     - +60.5, +26.0, +8.0
     - +58.4, +35.9, +8.2
     - +37.1, +26.0, +8.0
     - +32.6, +22.7, +8.1
   * - Routed: setup SS, hold SS, hold FF (ps)
     - +51.6, +25.1, +11.1
     - +57.3, +39.4, +14.1
     - +15.5, +31.9, +10.9
     - +21.6, +37.1, +13.1
   * - Scan links, placement distance (um)
     - 18,199
     - 20,335
     - 117,153
     - 15,937
   * - Detailed-route wire (um)
     - 203,605
     - 207,259
     - 886,039
     - 761,418

Sign-off's slack check on slice run A reads +55.1 ps setup and +13.8 ps hold, against +47.1
and +10.9 ps in release 1.0. The job's bound is a quarter of release 1.0's scan-path hold
buffers at each level, 737 in the slice and 258 at the top. With slice run A and top run C the
engine places 4 x 23,619 + 49,349 = 143,825 cells, against 155,249.

At the top the placed order's long links had needed 1,025 repair buffers before the tree (865
from setup repair, 151 for slew and 9 for length). Once the order changes they drive nothing
and go, which is most of the drop in setup repair cells. The links become about one seventh as
long, and the routed wire shrinks by 14%. In the slice the new order lengthens the links by
2,100 um, and the routed wire grows by 3,700 um (1.8%).

The slice's register-path hold buffers rose by about 300, and the hold buffers in front of
inverters behind registers rose from 774 to 1,078. The top's port-path ones rose by about 260. We have not found why.
The tree and the registers' places are those of release 1.0, so the cause is in the repairs
behind the tree, whose sizing changes once fewer hold buffers are in the way.

The scan order is the chains' only change, but because the cells on the way to ``scan_out``
can change, a chain's polarity can change too. The slice's chain 2, for example, now shifts
true where it shifted inverted. The hand-off scan description gives each chain's polarity.

Top run B is the top built with ``make final-top`` from slice run A's views, so it was
synthesized (31,904 cells against 31,746) and placed again. Its tree stage found 12 scan inputs
short of the hold margin (225 in the placed order) and read +32.0 ps setup at SS and +8.3 ps
hold at FF, with 2,760 hold buffers against 3,081 in release 1.0. Detailed routing then left
seven violations (three shorts and two end-of-line keep-outs on M6, a short on M5 and a cut
spacing on V4), all on the dump-buffer macros' ``rd_out`` and ``wd_in`` nets beside the column's
row ends at about (146, 56) um and at (181, 111) um, and extraction refused the layout, so the
run stopped there. None of these nets is a scan net. This is the crowding at the 64x256 macros'
pins that the plan names as a risk, and we leave it to the work on the top's placement. An
earlier top build with the first order, synthesized from slice run A1's views, routed without
violations and had 57 scan-path hold buffers, but its netlist carried the fault at the chain's
end described above.

Release 1.1
-----------

Release 1.1's slice run 28 is slice run A byte for byte (the same final DEF), and its top run 29
is trial I2 of the record "Release 1.1 integration: the three layout changes together", whose
top also takes the xp5 gates. The release counts 385 scan-path hold buffers in the slice and
127 at the top (bounds 737 and 258), against 2,948 and 1,033 in release 1.0. The top's 127 are
more than run C's 73 because run 29 is placed and synthesized again, so its leaves differ.

Checks
------

- ``make scan-flush-slice CHECK_STAGE=final`` on slice run A: pass, 4 chains. The top's flush
  through all 21 chains (``scripts/scan_flush.py`` as ``make scan-flush-top`` runs it) on top
  run C's final netlist with slice run A's: pass. ``make scan-flush-top CHECK_STAGE=final``
  itself was not run on top run B, which has no final netlist.
- CI's placed checks, ``make check-floorplan-slice`` and ``make scan-flush-slice``: pass, on a
  placement identical to release 1.0's.
- ``signoff run signoff/ce_slice.toml --only equiv,slack,electrical`` on slice run A: pass
  (lines above). On slice run A1 equivalence failed as described.
- The hand-off scan description of slice run A (``build/handoff/ce_slice/ce_slice_scan.txt``)
  and the hand-off flush of the slice's hand-off netlist: 4 chains of 1,750 and 1,751 flops,
  none off a chain, flush pass.
- Netlists written just before and just after the order step, compared pin by pin outside the
  scan inputs: in the slice two buffers that fed only scan inputs go and four inputs of cells
  that drive only ``scan_out`` move. At the top (release 1.0's placement) 1,025 buffers that fed
  only scan inputs go and five such inputs move, two of them on port buffers.
- The last flop of every chain, read from the final netlists of slice run A and top run C: none
  is a synchronizer's first stage or a register without reset.

Not checked
-----------

- Sign-off's equivalence of the top with the new order. Only the pin comparison above covers
  the top.
- Top run B, to GDS. Its routing stopped on the violations described above.
- The top's hand-off views, scan description and hand-off flush, which need a routed top of this
  branch.
- Whole sign-off at either level, the flat timing of the hierarchy, power and IR drop.
- Synthesis leaves four ``HB1xp67`` cells and a tie cell between the tie and the slice's scan
  outputs, which the placed stitch leaves without load. Dropping them would move every placed
  cell of the slice, so they stay.
