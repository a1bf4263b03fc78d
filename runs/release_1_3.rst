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

How it was built
----------------

A clean clone of the repository, with ``build`` a link to an empty folder, at 8 threads on the
15-core machine. The layouts were built there with ``make final-top abstract-slice`` while the
flow changed, the clone pulled forward to each commit and rebuilding only the stages whose
inputs changed: slice run 30 from 419403b, top run 33 from 9257f6c. ``make release`` then ran in
the same clone at 08ac9a8, whose changes after 9257f6c are documents and the hand-off's names,
so no layout stage ran again.

Layout sums
-----------

Release 1.4 is a metal-only ECO on this release's final top, so the head must build both of
this release's levels byte for byte. The release build folder was not kept. The sums below come
from a clean checkout of 08ac9a8 whose layouts were built into an empty build folder, and a
second build from the head of release 1.4's work, whose RTL, constraints, flow and tool scripts
are 08ac9a8's, gave the same six sums. The GDS writer puts zeros in place of the library's
dates, so the GDS files compare too.

::

    17b6b26073e757b098bc14f5494be50785704325dede8915b33cbd431ca3522a  ce_slice/final.gds
    3d6648f6ba994ab37dfc0f3e8ae2adef58f58a6cb811421990aaa80bb882cb2b  ce_slice/final.def
    4d293eb184b869f16d85a16bf40cd2ab79b65205e67812ada1e1348a44d3955d  ce_slice/final.v
    caf6d563b435c5ba1833c4206608add241298b516aca7f20214a3a28761e2a26  ce_top/final.gds
    dd302d28031ff0fd2500a92ce5bcb9e5f746d041e064ef90ec176bb18e43ac77  ce_top/final.def
    e38dddb7babb50d1b5365ca233c6adacf760acc4b434454ce0d8467d5f765dd1  ce_top/final.v

The same sums stand in ``runs/release_1_3.sha256``, written by ``make release-sums`` from the
08ac9a8 build. ``make check-release-1-3-sums`` holds a build's six files to that file, and
``make check-release-1-3-sums-faults`` sees it fail on a top DEF with one byte changed, on sums
without the slice's netlist and on a build without the top's GDS.

Sign-off
--------

Run with ``--record`` inside ``make release``:

::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 30
     - Top run 33
   * - Setup slack, worst of all modes and corners
     - +46.0 ps (``req_data[110]`` at SS)
     - +32.8 ps (``axi_bresp[1]`` at SS)
   * - Hold slack, worst of all modes and corners
     - +13.2 ps
     - +9.6 ps
   * - Placed cells (sign-off's count), spares among them
     - 23,936, 300
     - 46,892, 615; the engine 142,636
   * - Clock-pin slew at TT
     - 27.0 ps
     - 32.6 ps
   * - Power at TT on the workload
     - 29.51 mW
     - 158.28 mW with the four slices
   * - Static IR drop, worst rail
     - 0.22%
     - 1.32%
   * - Mutants, all and control
     - 96.7% and 95%
     - 93.3% and 95%
   * - Snapshot of 1,024 beats
     -
     - 1,035 cycles, no W gap, no update stall, first beat at 12 cycles

Own checks, hand-off and release bars
-------------------------------------

The own checks passed on the release build: floorplan of both levels (52.1% and 54.0% at the
start of placement, the top's die and 2,087 pins as released), scan flush (2,019 and 2,410
shifts), reset checks on RTL and both netlists, flat timing (register paths +39.4 ps setup at
SS and +11.5 ps hold at FF, worst of all +30.7 ps and +8.4 ps at the ports), clock insertion
(the top's port registers within 12.6 ps of their mean, limit 47.2 ps; the slices within 2.7 ps
of the top's own mean), SLVT share (0%), capacity, the route comparison of the top's timing ECO,
the cases, and the spare cells of both levels (20 and 41 groups, farthest functional cell 34.7
um from a spare flop in the slice). ``make job-targets`` failed, as listed::

    FAIL  placed cells of the engine without the spares: 4 x 23,628 + 46,277 = 140,789 (at most 140,000), and with them 4 x 23,936 + 46,892 = 142,636
    PASS  ce_slice: 443 hold buffers on scan paths without the spares (at most 737), and 447 with them
    PASS  ce_top: 93 hold buffers on scan paths without the spares (at most 258), and 93 with them
    FAIL  power of the engine at TT on the workload without the spares: 157.87 mW (at most 157.61), and with them 158.28 mW as recorded, of which the power split gives 4 x 0.077 + 0.102 mW to the spares

The hand-off views were written from the release build and read back within 0.9 ps of
sign-off at every level, mode and corner, and the hand-off netlists flushed through every
chain. The manifest step failed in the run, because the integration notes' section "Changes
from release 1.2" was committed while the run went on (60b9577 and 68733cf); ``make handoff``
was run again once the clone had pulled it.

Clocks against releases 1.1 and 1.2
-----------------------------------

Release 1.2's ECO hung its 19 flops on one ``clk`` leaf and routed four tree nets again, and
its new wires coupled onto the ``pclk`` trunk. Release 1.3's trees were built from synthesis
with the register's flops, the spare flops and the new slice views among the sinks. Figures
from sign-off's ``clocks`` check and ``make clock-insertion`` (flat, all corners) of each
release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (top run 29)
     - Release 1.2 (top run 30)
     - Release 1.3 (top run 33)
   * - Clock-pin slew at TT, worst
     - 27.7 ps
     - 45.2 ps
     - 32.6 ps
   * - Top port registers about their mean, worst corner (limit 47.2 ps)
     - 16.5 ps
     - 31.8 ps
     - 12.6 ps
   * - Top's own ``clk`` registers, mean at SS, TT, FF
     - 472.1, 344.4, 270.6 ps
     - 476.1, 347.3, 272.9 ps
     - 485.8, 360.4, 287.3 ps
   * - ``pclk`` registers, mean at SS, TT, FF
     - 314.0, 224.4, 172.2 ps
     - 336.6, 240.9, 185.3 ps
     - 261.6, 189.3, 148.3 ps
   * - Slices' register means against the top's own, SS
     - within 2.6 ps
     - within 2.6 ps
     - within 1.4 ps (2.7 ps at FF)

The slew and the port-register spread are back near release 1.1's, since the register's flops
are now clustered with the rest by the tree builder. The ``clk`` tree is about 10 ps later than
release 1.1's at SS, and the ``pclk`` tree 52 ps earlier. The tree builder took 138 ``pclk`` sinks
(release 1.1: 132), among them the 6 spare flops, and built 24 buffers in 5 levels, against 27
in 6 (``cts.log`` of each run), so a level less lies between the pin and the registers. The
``clk`` tree has 276 buffers in 11 levels for 8,586 sinks (release 1.1: 333 in 12 for 8,491).
Neither tree was traced further.

``--release`` on each level, in a run of its own after the recorded one:

::

    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make release`` exited with an error, from ``make job-targets`` (the two listed misses) and
from the manifest step above.

The DRC windows of release 1.1 were read on release 1.3's layouts too: slice seeds 2 to 10 and
top seeds 2 to 4 all passed with no judged marker (record "DRC windows of the release layouts",
section "Release 1.3").

Static IR drop
--------------

The rise of the top's static drop from 0.88% (release 1.1) to 1.32% is traced in the record
"Release 1.3: the rise of the top's static IR drop". The grid, outline and macro places are the
same in both releases. The 529 inverters that drive the ``fetch_out`` pins draw the same power,
but the tree stage's timing repair moved most of them into the two north corners of the
``fetch_stage2`` fence, at the column's weakest supply points, where the worst drop now lies.
Moved back to their places before that repair on a copy of the final database, they give a
worst drop of 0.89%. Release 1.4 is metal-only and keeps these places, so its drop stays near
1.32%, within the 2% share.
