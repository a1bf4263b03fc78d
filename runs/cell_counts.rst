Cell counts, and the inverters behind registers (slice run 26)
==============================================================

The block was estimated at 21,000 cells a slice and 15,000 of the top's own, about 99,000
placed in all. Synthesis gave 18,181 and 31,810 standard cells (slice run 12, top run 25), and
the final netlists 25,610 and 50,907. ``make cell-counts`` now counts each level by RTL unit
and counts what layout added by kind, and the tables are in the specification (section "Cell
counts"). ``make cell-counts-faults`` feeds the count a netlist with a statement it can't
read, a missing netlist and an added cell of no known kind, each made from the final slice
netlist of run 12, and each one fails it::

    FAIL  build/cell_counts/broken/ce_slice_statement.v:302764: statement not understood: always @ ( posedge clk ) held <
    FAIL  cannot read netlist build/cell_counts/broken/missing.v: [Errno 2] No such file or directory: 'build/cell_counts/broken/missing.v'
    FAIL  ce_slice: 1 added cells of no known kind

Since release 1.3 the count also has a kind for the spare cells. A cell is a spare when it
carries a name that the spares stage gives: ``spare_gNN_tielo`` or ``spare_gNN_tiehi`` on the
matching tie cell, ``spare_gNN_flopN`` on a scan flop, and a gate name such as
``spare_gNN_nand1`` on any other logic cell. Two kinds of added cells are counted with the
spares, because they would not exist without them: clock buffers whose every sink is the clock
pin of a spare flop, and hold buffers whose every end, through any chain of buffers, is the
scan input of a spare flop. A cell named ``spare_`` in any other form is of no known kind and
fails the count, and ``make cell-counts-faults`` shows this with a buffer named
``spare_g00_flop99``. On release 1.2's build (slice run 28, top run 30) the counts are unchanged
apart from the new rows, which read zero.

We then looked for cells that serve no function, starting from two suspects: an inverter
behind every register, and hold buffers.

Inverters behind registers
--------------------------

An inverter follows 1,235 of the slice's 7,003 registers and 6,661 of the top's 8,619. For
4,980 of the top's and 576 of the slice's, the inverter feeds the register's own enable term
(the gate that holds the old value), which needs the true value, while an ASAP7 flop and its
scan twin give only the inverted one. The rest feed macro pins, output ports, other registers
(the fetch pipeline) or other logic.

We tried the suspected causes by synthesis alone, on the current RTL, with the top read against
the slice views of run 12:

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice cells
     - Top cells
     - Result
   * - As built
     - 18,181
     - 31,963
     - an inverter behind 1,235 and 6,661 registers
   * - A flop with a true output (``DFFHQx4``) allowed
     - 18,168
     - 31,886
     - synthesis takes no such flop
   * - Registers free to hold their complement
     - 18,181
     - 31,963
     - the same netlists, since the register policy already keeps polarity
   * - Clock gates inferred by synthesis
     - not tried
     - 31,963
     - no enable taken, also with the register policy freed
   * - Inverting gates of drive xp5 and up allowed
     - 19,248
     - 29,641
     - inverters behind 676 and 3,432 registers
   * - Every xp gate allowed
     - 18,878
     - 29,341
     - inverters behind 616 and 3,235 registers

The cause is the set of cells that synthesis may use, not the flops. The bar on ``*xp*`` that
the flow took from the platform removes nearly every inverting complex gate of the kit:
only AOI21, AOI22, AOI211, AOI221, OAI21 and OAI22 have an x1 form. Synthesis therefore builds
the enable term as an AND-OR gate (``AO32``), which needs the true value, and puts an inverter
in front of it. With ``OAI22xp5`` and its kin allowed, it takes the inverted output straight
into an inverting gate.

Fix
---

Each level's settings now hold the cells barred from synthesis (``synthesis_dont_use``). The
slice frees the gates of drive xp5 and up, and still bars xp33, xp25 and xp2, the x1p sizes,
the scan flops and ``DFFHQx4``. Layout keeps its own list, so its repairs, the tree and hold
repair use the same cells as before. Run 26 rebuilt the slice from synthesis to fill.

.. list-table::
   :header-rows: 1

   * - Slice
     - Run 12 (before)
     - Run 26 (after)
   * - Cells at synthesis, area
     - 18,181, 3,324.3 um2
     - 19,248, 3,146.5 um2
   * - Registers with an inverter behind them
     - 1,235
     - 676
   * - Die
     - 133.27 x 97.74 um
     - 131.54 x 96.39 um
   * - Placement: cells, area
     - 19,495, 3,967.7 um2
     - 20,756, 3,812.3 um2
   * - Placement: setup, hold (ideal clocks)
     - +61.1 ps, +2.5 ps
     - +72.2 ps, +8.0 ps
   * - Tree: clock buffers, hold buffers
     - 1,147, 2,736
     - 700, 2,641
   * - Tree: mean insertion at SS
     - 322.5 ps
     - 301.1 ps
   * - Routed, extracted: setup at SS, hold at FF
     - +49.0 ps, +10.3 ps
     - +51.6 ps, +11.1 ps
   * - Router's DRC count
     - 0
     - 0
   * - Final cells, area
     - 25,610, 4,738.5 um2
     - 25,933, 4,421.7 um2
   * - Hold buffers in the final netlist
     - 4,668
     - 4,150

The slice has 323 more cells, but 6.7% less cell area, more setup slack at every stage, and 518
fewer hold buffers. Synthesis maps the bank multiplexers into more and smaller gates, so the
logic cells grow while the inverters behind registers halve. The tree builder made 696 clock
buffers for the same 7,003 sinks, against 1,143, and the registers' arrivals at SS spread
over 29 ps (292 to 321 ps) against 21 ps. We did not look into why the tree is smaller.

The placed netlist of run 26 is proved equal to the RTL with scan held off (the script behind ``make
equivalence-slice``, run by hand at three threads), and sign-off,
run on run 26 with ``--only size,structure,equiv,rtl,electrical,slack,clocks,gatesim``,
passed size, structure, equiv, rtl (the registers keep their names and polarity), electrical,
slack and clocks. Its setup slack is +47.1 ps and its hold slack +10.9 ps, against +45.8 ps and
+9.7 ps in the sign-off of run 12::

    PASS  size         2 of 2 items passed, 22 s
            note: the design has 19243 of the 42000 cells planned
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  rtl          6 of 6 items passed, 207 s
    PASS  electrical   13 of 13 items passed, 215 s
    PASS  slack        36 of 36 items passed, 216 s
    PASS  clocks       10 of 10 items passed, 443 s
    figures: synth_cells=19248 period_ns=0.943 setup_slack_ns=0.047069 hold_slack_ns=0.010857

A second sign-off run on run 26 passed placement, grid, lvs, crossings, routing, macros,
parasitics, corners, power, ir, exceptions, constrained, sdc and drc (antenna had nothing to
judge)::

    figures: die_area_um2=12680 core_area_um2=12435 cell_area_um2=4421.7 wire_length_um=2.0343e+05 power_mw=29.198
    SIGNOFF PARTIAL ce_slice (not signed off): 14 passed; not applicable: antenna

A third run of size, placement, routing, slack, power, constrained and exceptions passed
again and wrote the slice's moved figures into ``runs/signoff.csv`` (sign-off's ``--record``),
so that the next whole run compares against run 26: cell area 4,421.75 um2, die 12,679.5 um2,
setup slack +47.1 ps, hold slack +10.9 ps, power 29.20 mW and 19,248 synthesized cells.

The project's own slice checks passed too: the floorplan check, the scan flush through all four
chains on the placed and the final netlist, and the four-state reset check, and so did CI's
early sign-off run on the placed slice.

The top keeps every xp gate barred. We placed it twice with them freed. The first trial read
the slice views of run 12, on the RTL and constraints before the raw resets got their input
delay, in a copy of the flow whose placement reported the two untimed endpoints of that
version instead of stopping. The second read the slice views of run 26 and ran the flow as
committed here, with only the top's list changed.

.. list-table::
   :header-rows: 1

   * - Top
     - Trial 1, as built
     - Trial 1, xp5 free
     - Trial 2, as built
     - Trial 2, xp5 free
   * - Cells at synthesis
     - 31,963
     - 29,641
     - 31,746
     - 29,594
   * - Column
     - 57.45 um
     - 54.49 um
     - 58.17 um
     - 54.53 um
   * - Placement: cells, area
     - 43,209, 6,419.6 um2
     - 42,479, 6,084.5 um2
     - 43,523, 6,435.3 um2
     - 42,031, 6,030.9 um2
   * - Placement: setup slack
     - +31.6 ps
     - +43.5 ps
     - +57.3 ps
     - +40.2 ps
   * - Static drop at placement, VDD and VSS (budget 2%)
     - 1.51%, 1.42%
     - 2.15%, 2.54%
     - 1.48%, 1.60%
     - 1.97%, 1.91%

Freed at the top, the xp5 gates take the inverters behind registers from 6,661 to 3,432 and
about 2,150 cells off synthesis. But the column is solved for 54% from the top's cell area,
so it narrows by about 3.6 um, and the static drop at placement went over the top's 2% in the
first trial and came within 0.03% of it in the second, where setup slack also fell by 17 ps.
We leave the top's list as it is until its grid has the margin for a narrower column.

Hold buffers
------------

We counted hold buffers by the path they sit on and changed nothing for them. In slice run 12,
3,320 of the 4,668 are on scan paths, 1,276 on register paths, 44 at the staging macros and 6
on port paths. At the top (run 25), 3,478 of the 7,655 are on register paths, 2,355 on port
paths, 923 on scan paths and 881 at the dump-buffer macros and the slices. Every scan-path hold
buffer sits on a link between flops on different leaves of the clock tree, apart from a few
behind the scan input ports and the slices' scan outputs. In slice run 12
none of the 991 links within one leaf has one, and 2,867 of the 5,986 links between leaves
have one or more. At the top no link within a leaf (5,063) has one, and 640 of the 3,481
between leaves have. The chains are stitched by location before the tree exists. A chain order
that keeps each leaf's flops together could remove many of the slice's scan-path hold buffers,
but we did not try it, and leave it to the work on the tree and the chains.

Found and left
--------------

- Synthesis keeps 41 top registers that are constant, unread or equal to another register,
  109 cells in all, because sign-off's rtl check pairs registers by name. They are the low
  five bits of the AW and AR address registers (constant, since bursts are aligned), the two
  low bits of the APB address register (unread), and copies among the dump sequencer's read
  lines, the steering's marker lines and the AXI write unit's flags. Removing them is an RTL
  change, after the freeze.
- The top drives its 50 constant AXI outputs (the high burst-length bits, size, burst type
  and the write strobes) through one buffer each from a shared tie cell. A tie cell for each
  port would take their place one for one, so nothing is gained.
- Setup repair added 10,595 cells at the top, most of them buffers at placement. We did not
  look into them.

What went unchecked
-------------------

- Sign-off's gatesim failed on run 26: all 18 of its items stop at the steering's credit
  assertion (``ce_update_steer.sv`` line 254) when the bench starts from a random state or from
  all ones. The same check on the netlists of slice run 12 with the current RTL fails the
  same 18 items at the same assertion, so the cause lies outside the slice's netlist. The
  reset synchronizers of the last RTL commit, which now start from whatever state the flops
  power up in, are the first suspect.
- The function checks of sign-off (lock, design, bench, coverage, mutants) were not run on run
  26, since neither the RTL nor the bench changed, and nor were frozen, rebuilt, levels, goals
  and faults. The top was not rebuilt on the slice views of run 26 beyond the placement trial
  above.
- The top was not routed in either trial, and its sign-off was not run.
- The synthesis trials, the top placements and the count of links by leaf were run by hand
  and are not make targets.
