First clock trees and routes of the top (runs 13 to 17)
=======================================================

These runs took the top from placement through its clock tree and into routing for the first
time, on the views of the routed slice (run 10), whose clock arcs now carry the slice's own
insertion delay (``max_clock_tree_path`` of 349 ps and ``min_clock_tree_path`` of 268 ps at SS,
at a sharp edge).

Run 13: the slices' insertion delay at placement
------------------------------------------------

Placement was first run with the slices' clock pins given a latency of minus their insertion
delay (308.6 ps, the mean of the view's earliest and latest register), on the reasoning that the
tree will clock them that much early. The worst setup path then went into ``u_slice1`` at
-145.6 ps, with a clock network delay of -576.9 ps at the slice's pin. The placer's timer already
takes the view's clock-tree path off an ideal clock pin (-268.3 ps there), so the latency was
counted twice. Synthesis does the same: the slice's clock-to-output arc of 459 ps appears there
as 86 ps. The extra latency was taken out of both before the run went on.

Runs 13 and 14: the tree
------------------------

The tree builder places the slices as sinks with their views' insertion delay. It fed their clock
pins at 157 to 159 ps at SS, through the root buffer, one ``BUFx12f`` in the middle of the column
and one beside each pair of pins, and balanced the top's registers against the slices' registers
behind them:

::

    SS registers 8489, insertion mean 495.4 ps, min 477.9, max 516.2
    SS port registers 2166, insertion 479.5 to 516.2 ps, worst 20.8 ps from the mean
    SS macro u_slice0/clk at 156.5 ps, -338.9 ps from the mean
    SS macro u_dump_buffer.u_sram_even.u_macro/clk at 499.9 ps, +4.5 ps from the mean

With a tree of about 495 ps, the 5% early and late derates alone open about 50 ps between the
mean arrival, from which every input's hold budget counts, and the late arrival at a port
register. Hold repair gave most port inputs a buffer. It could not reach ``fetch_in``, whose nets
were closed to every repair, and run 13 left -85.5 ps there. Hold repair now opens those nets
and closes them again behind it, and run 14 met hold at both corners after the tree (+8.1 ps at
FF, 2,596 hold buffers). Run 13's stage report also showed +776 ps of setup, which was the
asynchronous path group's; the report now takes the worst of all groups (+31.7 ps in run 14).

Runs 14 to 16: overflow at global routing
-----------------------------------------

Global routing of run 14 overflowed on 105 to 176 gcell edges, at the west mouth of the row
channel and along the pin edge of the lower dump-buffer macro. The first global route of each run
had none. The overflow came with electrical repair:

::

    [INFO RSZ-9972] Found 11946 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 12768 buffers in 12238 nets.

The layout tool's repair buffers nets into and over hardened blocks against crosstalk, which no
limit of the libraries or the constraints asks for, and its buffers crowded the channels (the
setup TNS went from -3.8 ns to -251 ns in that step). With that repair turned off in the top's
hooks, run 16 repaired 5 nets, and every global route had no overflow. A trial with a placement
density of 0.55 in place of 0.62 (run B) also routed without overflow and ended with a worse hold
slack at FF (-13.2 against -1.9 ps), so the density stays.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after electrical repair (gcell edges)
     - Buffers from electrical repair
     - Setup at SS, last global route (ps)
     - Hold at FF, last global route (ps)
   * - 14
     - 105 (26 after timing repair)
     - 13,212
     - not reached
     - not reached
   * - 16
     - 0
     - 5
     - +3.1
     - -1.9
   * - B (density 0.55)
     - 0
     - 5
     - -0.4
     - -13.2

Runs 16 and 17: the die's edge
------------------------------

Detailed routing of run 16 stopped with 271 violations, and extraction refused the layout for
110 nets that touched another net's metal. Of the violations, 197 lay along the south edge at the
column, where the AXI pins stand on M5 and M7, and most others along the west edge, where the
micro-engine's pins stand on M4 and M6. They were end-of-line keep-outs and shorts between a
pin at the die's edge and a power strap on the same layer that ran out to the die's edge:

::

    violation type: Lef58EolKeepOut
        srcs: net:upd_data[93] net:VSS
        bbox = (0.0000, 45.0960) - (0.0000, 45.1200) on Layer M6
    violation type: Lef58EolKeepOut
        srcs: net:axi_wdata[140] net:VDD
        bbox = (142.0560, 0.0000) - (142.0720, 0.0000) on Layer M5

The straps on M5, M6 and M7 now end at the core, 0.54 um inside the die, and only M8 and M9 run
out to the edge. The rest of run 16's violations, about 60, stood at the pin edge of the lower
dump-buffer macro.

Runs 17 to 19: to a routed top
------------------------------

With the straps ending at the core, run 17's placement and tree moved a little, and its last
global route read -15.7 ps at SS (``axi_awaddr[6]``, whose port register's clock came 62 ps
after the reference register's), under the stage's threshold of -10 ps, so it stopped before
detailed routing. The slice's extracted setup had read 35 ps better than its last global route,
so the top's threshold is now -25 ps, and the repair on the extracted wires also takes setup.
Run 18 routed with no violation.

Run 18's sign-off run (``--only`` every check but drc, bench, coverage and mutants) passed slack
in both modes at all corners, grid, ir, power, lvs, equiv, rtl and crossings, and failed three
checks: ``structure`` (only the pending rows, whose faults were gone), ``electrical`` (the scan
enable, 493 ps of slew at SS on 91 pins against 320, since case analysis keeps repair off the
net) and ``gatesim`` (the merge buffer's assertions in the RTL slices fired at the first clock
edge on unreset state, a testbench fault now fixed). Electrical repair at the tree and at
routing now also buffers the nets of ports under case analysis, and run 19 was built so.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS, last global route (ps)
     - Setup at SS, extracted (ps)
     - Hold at FF, extracted (ps)
     - Router DRC
   * - 17
     - -15.7
     - not routed
     - not routed
     - not routed
   * - 18
     - -15.7
     - +7.8
     - +8.0
     - 0
   * - 19
     - -10.2
     - +1.9
     - +8.8
     - 0

Run 19's tree, from the router's extraction at SS: the slices' clock pins at 159.7 to 161.7 ps, the
top's registers at a mean of 512.6 ps (494.1 to 524.5), and its 2,166 port registers within
18.5 ps of that mean.
