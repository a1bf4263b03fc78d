Slice routing
=============

The slice routes its signals on M1 to M5, its limit in the specification, and its supply pins
are its own M5 straps. Global routing starts from the clock tree's database. Electrical repair
comes first, then two rounds of setup and hold repair (10 ps and 8 ps in hand, at SS and FF),
and each repair is followed by legalization and a new global route before the paths are judged
again. Detailed routing starts only from a global route with no overflow and a setup slack at
SS above -10 ps. The final stage fills every row with plain filler cells and streams the GDS
through KLayout with the platform's layer map. The staging RAM has no layout in the kit and
stays an empty cell in the GDS.

The congestion map was read before each change. It was much the same in every run: 23% of the
routing resources in use (M4 the fullest at 34 to 35%), no overflow after the router's own
rounds, and the tightest spots at 116 to 117% of what detailed routing fills with ease, over
about 3.3% of the die. These lie at the foot of the macros and in the channel above them, and
none of them blocked detailed routing, which ended with no violations in every run that
reached it.

Run 1
-----

Setup repair on the global routes left one endpoint short, and the stage stopped before
detailed routing:

::

    global route SS setup wns -48.4 ps, hold wns 27.6 ps

The path runs from ``scan_in[0]`` through a BUFx2 that electrical repair had added, over
36.8 fF of wire, to the SI pin of ``u_merge.g_entry[11].g_dword[1].dword_q[7]``. That flop
is the first of chain 0, at (26.8, 1.9) um, 106 um from its pin at the south-east corner, so
the net runs along the foot of both banks. The slew at the SI pin was 370 ps, which raised its
setup time to 82 ps. The capture clock (277 ps, early derate) also arrives 59 ps before the
reference that the port's budget counts from (336 ps, late derate), which costs the rest.

Run 2
-----

A second round of repair on new routes was added. It read the same endpoint at -48.8 ps, and
its setup repair had reported no violation at all. The buffers that the electrical repair of
that round added had no routes yet, so setup repair judged their nets on straight estimates.
After legalization the new global route took them round the macros.

Run 3
-----

Electrical repair now runs once, followed by legalization and a global route, and each of the
two setup and hold rounds is followed the same way. At global route the worst setup slack was
+5.1 ps, and detailed routing ended with no violations. Sign-off's slack, electrical and clock
checks were run on the final layout (``signoff run --only slack,electrical,clocks``). Slack and
clocks passed. The electrical check failed because 151 ports meet logic with no buffer between,
which led to tree 2 of "Slice clock tree".

Run 4
-----

This is run 3 on tree 2, with a buffer on every data port. The first timing repair round ended
at -151.2 ps, into ``u_dump_output.dump_line[75]`` (the merge cycle, from the macros' read
data), once its changes were legalized and routed again. The second round brought it back to
-2.5 ps. Detailed routing was followed by a repair on the extracted wires. The same three
sign-off checks passed on the final layout.

Run 5
-----

The repair on extracted wires in run 4 is a command of the layout tool's own, outside the
commands that the flow keeps to, so run 5 drops it. Electrical repair on the global routes
keeps 10% in hand on slew and load instead. The extraction of run 5 was not read back into the
timer, so its last report repeated the global route's figures. The stage was run again with the
extraction written out as SPEF and read back. Its route database came out the same to the
byte, so the fill and GDS stages did not rerun, and the figures below for run 5 are from that
second pass.

Sign-off's slack check passed on run 5 (+47.8 ps setup at SS, +7.3 ps hold at FF), but two
other checks failed on it:

::

    fail slew/func/SS: 20 pins over; worst u_dump_output.dump_line[3]$_SDFF_PP0_/SI 0.4446 ns (at most 0.32)
    fail slew/func/TT: 62.707 ps (at most 60), u_dump_output.dump_line[73]$_SDFF_PP0_/CLK; 2 of 7003 pins over

Detailed routing had lengthened some data nets past the slew limit, and one leaf net of the
clock tree past the clock slew limit at the typical corner. The margin of 10% at global route
did not cover either, so the repair after detailed routing is needed.

Run 6
-----

After detailed routing the wires are extracted and read back into the timer. Electrical repair
(with the same 10% in hand) and hold repair then run on them inside an incremental global
route, and the nets they touched are routed again in detail. These are the flow's usual
commands.

The repair found 16 slew violations, added 16 buffers and 543 hold buffers (hold at FF had
come out at +7.7 ps, under the 8 ps margin), and the second detailed routing left no
violations. Sign-off's slack and electrical checks passed. Its clock check failed on the same
two flops as in run 5:

::

    fail slew/func/TT: 63.848 ps (at most 60), u_dump_output.dump_line[73]$_SDFF_PP0_/CLK; 2 of 7003 pins over

Their leaf net (``clknet_leaf_0__07261_``, 33 flops) is driven from (74, 1) um, west of
bank 1's high macro, while these two flops sit at (95, 1) um, east of it. Repair does not
size clock nets, so the fix has to come from the tree, which led to tree 3 of "Slice clock
tree".

Run 7
-----

This is run 6 on tree 3, whose leaf clusters span at most 20 um. The global route read +50.0 ps
at SS after repair, with the tightest spot at 119% over 3.5% of the die and no overflow. The
repair after detailed routing found 10 slew violations and added 565 hold buffers, and the
second detailed routing left no violations. Sign-off's slack check passed, and its electrical
check failed by 3.8 ps on the scan enable:

::

    fail slew/func/SS: 10 pins over; worst u_dump_output.dump_line[69]$_SDFF_PP0_/SE 0.3238 ns (at most 0.32)

The scan enable is held by case analysis in the constraints, so repair leaves its net alone,
and its slew at the flops had been 299 ps on trees 1 and 2. It needs a buffer tree of its own,
which the flow does not build yet. The clock check passed: a mean insertion delay of 307 ps at
SS, 37.2 ps of skew, 43.9 ps of clock slew at the typical corner and 10.8 ps of port register
skew.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at global route, SS (ps)
     - Detailed route violations
     - Setup WNS extracted, SS (ps)
     - Hold WNS extracted, FF (ps)
     - Cell area (um2)
     - Sign-off setup / hold (ps)
   * - 1
     - -48.4
     - not routed
     - not routed
     - not routed
     - not kept
     - not run
   * - 2
     - -48.8
     - not routed
     - not routed
     - not routed
     - not kept
     - not run
   * - 3
     - +5.1
     - 0
     - +23.9
     - +8.9
     - 4,525.6
     - +24.4 / +7.9, electrical failed
   * - 4
     - -2.5
     - 0
     - +42.6
     - +9.1
     - 4,501.2
     - +36.6 / +8.7, all three passed
   * - 5
     - +2.8
     - 0
     - +51.7
     - +7.7
     - 4,519.2
     - +47.8 / +7.3, electrical and clocks failed
   * - 6
     - +2.8
     - 0
     - +51.7
     - +10.7
     - 4,564.5
     - +46.7 / +10.4, clocks failed
   * - 7
     - +50.0
     - 0
     - +53.8
     - +8.9
     - 4,677.0
     - +49.0 / +11.1, electrical failed

Cell area is the standard cells without macros, taps and fill. Figures are from each run's
``route_report.txt`` and, for sign-off, from ``report.json`` of its run under
``build/signoff_cts/`` (``final1`` for run 3, ``final2`` for run 4, ``final3`` for run 5, ``final4`` for run 6, ``final5`` for run 7).
Sign-off times every corner (SS, TT, FF) in both modes, and the figures above are its worst.

On run 4, sign-off read the worst setup path at the same scan input as run 1 (+36.6 ps at SS),
the worst hold at FF on a scan hop in the ingress (+8.7 ps, both modes), a mean insertion
delay of 312 ps at SS, 26.7 ps of skew, 48.8 ps of clock slew at the typical corner (limit
60 ps) and 6.4 ps of port register skew (limit 47 ps).

Known weaknesses
----------------

Two builds of the stages up to the tree from the same sources gave tree reports that agree to
0.1 ps, yet their first global routes read +22.1 ps and -57.5 ps at SS before repair (runs 4
and 5). Where the two databases part was not traced. A single run's figure at global route
therefore decides little on its own, and the gate before detailed routing leaves 10 ps for it.

Chain 0 starts 106 um from ``scan_in[0]``, so its first hop is the slice's worst setup path in
both modes. The scan enable has no buffer tree. Its slew at the flops was 299 ps on runs 3 and
4 and 324 ps on run 7, against a limit of 320 ps, and it is the one sign-off failure left on the
final layout.

Hold buffers are 4,581 of the 25,293 cells in run 7, and 88% of those that end at a register
pin end at a scan input. Each repair round pads every end under the 8 ps margin again, so the
count grows with every round (2,852 after the tree, 4,581 at the end).

Not run here: the whole sign-off, and in particular routing, DRC, LVS, antenna, the power grid
and IR drop on the routed layout. The GDS was streamed, and the stream itself checks that
every via that the wiring uses came through, but no deck has read it.
