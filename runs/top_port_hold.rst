Top port hold: what the budget requires and what the repair added (release 1.1)
=================================================================================

Every port of the top is budgeted against a reference register, the register nearest the mean
clock arrival (``at_mean_arrival`` in the SDC), with a least outside delay of 0. The timer gives
that reference no common clock path with the port registers, so the 5% early and late derates of
both clock paths come off the hold, about 29 ps at FF, with the 8 ps hold uncertainty on top
(record "Top clock balance"). That much hold delay the budget method itself requires. This record
counts what the repair added beyond it. ``make repair-classes`` counts the hold buffers on each
port's paths (from the pin through buffers to a register, or from a register to the pin), the
delay that each chain of them gives at FF, and the port's hold slack with and without it.

Release 1.0 by port
-------------------

``make repair-classes`` on top run 28 (``final.v``, ``eco.spef``), in ps. The scan ports are left
to the scan paths, as in the cell counts.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Hold buffers
     - Chain at FF, mean and most
     - Worst hold slack
     - Mean hold slack
     - Worst slack without the chain
   * - ``fetch_in``
     - 529
     - 2,300
     - 73.8, 100.2
     - +16.3
     - +40.0
     - -53.5
   * - ``axi_rdata``
     - 50
     - 147
     - 49.2, 65.9
     - +33.3
     - +41.4
     - -27.3
   * - ``cmd_addr``
     - 7
     - 12
     - 32.0, 44.6
     - +48.5
     - +57.8
     - +10.4
   * - ``upd_data``
     - 7
     - 8
     - 25.6, 40.3
     - +34.6
     - +49.1
     - +10.3
   * - ``axi_araddr``, ``fetch_out``, ``axi_wdata``
     - 21
     - 22
     - 14 to 17 mean
     - +49.3 or more
     - +58.5 or more
     - +35.1 or more
   * - 10 other ports
     - 16
     - 24
     - 14 to 51 mean
     - +25.6 or more
     - +31.9 or more
     - +5.0 or more
   * - all port paths
     - 630
     - 2,513
     -
     -
     -
     -

The flow repairs hold to a margin of 8 ps. A port whose worst slack without its chain is above
that margin kept its hold without those buffers once routed: 60 buffers on 13 ports are of that
kind, put in on placement or global-route wires and never taken out. ``fetch_in`` is the case that counts.
One of its paths at FF, from the timer's full clock report:

::

     250.1   reference u_ring.staged_high_q[2] clock, early (through a clock gate)
      33.1   fetch_in[71] pin and its wire to the register end
      69.2   hold22337, hold22338, hold22339 (BUFx4_ASAP7_75t_R)
     352.6   data arrival
     291.5   u_fetch.fetch_stage1_q[71] clock, late
       8.0   clock uncertainty
       7.5   library hold time
     307.0   data required
      45.6   slack (MET)

Taken apart, the reference and R1 stand 41.4 ps apart, of which the derates make 27.1 ps and
R1's own lateness 14.3 ps (263.3 against 277.6 ps before the derates). R1 sits among the top's
latest leaves at FF, at the column's south end, farthest from the clock pin on the north edge.
Without the chain this path misses by about 24 ps, and with the flow's margin it needs about
32 ps of buffers. The chain gives 69.2 ps, about 37 ps more. Over the port the picture is the
same: the mean slack is 40.0 ps, 32 ps over the margin, while the worst is 16.3 ps. So the fetch
inputs carry two excesses beyond what the budget requires:

- R1's lateness at FF, about 14 ps on that bit, which the present tree requires and the budget
  does not. At 17 ps a ``BUFx4`` at FF, that is close to one buffer a bit.
- Hold beyond the flow's own aim, 32 ps a bit on average, close to two buffers a bit. The chains
  were sized on estimated wires, 1,926 of the 2,300 already at the tree, and a hold buffer stays
  when routing then makes its path slower.

The worst setup path of release 1.0, ``axi_rdata[130]`` into ``u_axi_read.rdata_q[130]``, pays for
the same method at ``axi_rdata``: its hold buffers stand on a path whose setup meets by 22.3 ps.

Trial A by port
---------------

Trial A of the setup record (placement keeps none of its own repairs) is the only one of these
layouts routed to the end of the route stage. ``make repair-classes`` on its routed netlist and
``route.spef``, against run 28, in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Hold buffers, run 28
     - Hold buffers, A
     - Mean hold slack, run 28
     - Mean hold slack, A
     - Worst slack without the chain, run 28
     - Worst slack without the chain, A
   * - ``fetch_in``
     - 2,300
     - 2,096
     - +40.0
     - +30.4
     - -53.5
     - -53.9
   * - ``fetch_out``
     - 8
     - 1,350
     - +58.5
     - +83.6
     - +35.1
     - +34.1
   * - ``axi_rdata``
     - 147
     - 162
     - +41.4
     - +28.8
     - -27.3
     - -30.5
   * - other ports
     - 58
     - 78
     -
     -
     -
     -
   * - all port paths
     - 2,513
     - 3,686
     -
     -
     -
     -

The fetch inputs need what they needed before (-53.9 against -53.5 ps without the chain), and
A's chains hold 10 ps less in hand on average, 204 buffers fewer. The ``fetch_out`` chains of A
are all excess: the port keeps +34.1 ps of hold without them.

Register paths
--------------

For each hold buffer between registers the timer gives the earliest path into the registers it
serves, and the lead of the capturing register's clock over the clock of the register where that
path starts:

.. list-table::
   :header-rows: 1

   * - Capturing clock less launching clock
     - Run 28
     - Trial A (record "Top setup repair classes")
   * - under 0 ps
     - 55
     - 78
   * - 0 to 10 ps
     - 577
     - 1,011
   * - 10 ps and more
     - 0
     - 1
   * - the earliest path starts at a port or a slice pin
     - 1,401
     - 981
   * - all
     - 2,033
     - 2,071

No register path pairs leaves that are far apart in arrival. The buffers between registers serve
short paths on leaves within 10 ps of each other, against a requirement of 8 ps of uncertainty,
the derates of the clock paths below their common point and the repair's margin. Most of them
(1,401 in run 28) serve ports after all: their earliest path starts at a port, through the enable
multiplexer of a port register, such as 248 endpoints of ``axi_rdata`` and 124 of ``upd_data``. The
cell counts sort these as register paths because a gate stands between pin and buffer. Counted
with the ports, the port share of release 1.0's hold buffers is about 3,900, not 2,503.

Trial E: the fetch inputs' hold repaired on routes
--------------------------------------------------

To take out the second excess at its cause, the tree stage of trial E leaves the fetch pin nets
closed to hold repair (``repair_hold`` with open 0 in ``flow/top/cts.tcl``; the proc in
``flow/top/corners.tcl`` takes the new argument), so that their chains are first sized on global
routes and again on the extracted wires. Everything else is trial A.

The tree then leaves the fetch inputs open (hold WNS -82.5 ps at SS and -56.2 ps at FF) with
1,706 hold buffers in all against A's 3,746. Global routing's first repair closed both, and the
second left setup at -47.5 ps on ``axi_rdata[6]`` into ``u_axi_read.rdata_q[6]``, so the flow
stopped short of detailed routing:

::

    global route, timing repair 1 SS setup wns 0.8 ps, hold wns 18.7 ps
    global route, timing repair 1 FF setup wns 176.3 ps, hold wns 3.5 ps
    global route, timing repair 2 SS setup wns -47.5 ps, hold wns 22.0 ps
    Error: route.tcl, 57 route: setup slack -47.47 ps at global route, under -40 ps

At global route the fetch inputs carried 2,001 hold buffers against A's 2,095, so the chains
were hardly shorter when first sized on routes, and the mean excess is not only the tree stage's.
All hold buffers at global route fell from 8,571 to 7,408 (``fetch_out`` 1,147 against 1,350). The
change was taken out again, and the excess beyond the flow's aim stays unexplained in part.

The AXI read-data path is where E and trial D of the setup record both stopped. Its capture
registers are early leaves against the reference (the report of D's path gives the launch at
574.0 ps late and the capture at 478.1 ps early at SS), so the same budget method that asks for
hold delay at FF takes it out of a setup budget of 365 ps inside the block. Any change that moves
hold buffers on that port moves this path by tens of ps.

Stop conditions
---------------

The port budgets, the least outside delay of 0, the 8 ps hold uncertainty and the 5% OCV are
unchanged. No clock of a port register was moved, so the lead that was tried before (record "Top
clock balance") was not repeated. The flow's own clock report after the ECO (``eco_clock.txt``,
top registers only) reads the port registers within 26.6 ps (SS) and 18.5 ps (FF) of the mean
in run 28, and within 14.9 and 12.9 ps in trial A, against sign-off's 47.2 ps. Sign-off's clocks
check itself was not run on any of these layouts.

Not done
--------

R1's lateness at FF was not taken on. It needs the tree to reach R1's leaves earlier at FF
without rebuilding the rest, for instance a trunk to the column's south end on a layer or with
cells that scale alike at SS and FF, which is a change of the clock structure and would first
need the plan's review. The 60 buffers on ports that meet hold without them were only counted.

Release 1.1 keeps the placer's own repairs (record "Release 1.1 integration: the three layout
changes together"), so trial A's port chains are not what was released. The release's own
counts by path and by port are in the record "Release 1.1".
