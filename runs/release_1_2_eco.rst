Release 1.2 ECO: the ERROR_SNAPSHOT register on release 1.1's final top
=========================================================================

Release 1.2 adds the ``ERROR_SNAPSHOT`` register at 0x88 to the top's register file as an ECO
on release 1.1's final top database (top run 29, commit 591e1ba), so that the closed layout
keeps what it has and only the new logic is placed and routed. The slices do not change. This
record gives the patch, its logical difference, the bounds derived from it, and each ECO run
with the figures that decided the next one.

The patch and its logical difference
------------------------------------

``eco/rtl.patch`` changes ``ce_regs`` (the register, its decode, its read value and the refusal
of 0x88) and the wiring of the draw-engine report into it in ``ce_top``. ``eco/model.patch``
changes the reference model and its case generator. The patched RTL, synthesized with release
1.1's settings (``make synth-eco``), has 29,554 cells and 8,638 registers against release 1.1's
29,514 and 8,619.

Synthesis maps the whole flat top again, so the two netlists share few gates by structure:
17,566 of the 20,909 gates of the new netlist have no twin of the same cell and inputs in the
old one. A count of the difference by kind over the whole top is therefore mostly re-mapping.
``eco/difference.py`` counts instead, in each netlist, the registers of the changed module
(``u_regs``) and the gates whose every load is one of them:

::

    registers added: 19 (u_regs.snapshot_valid_q, snapshot_ring_q[1:0], snapshot_version_q[15:0])
    u_regs: 37 registers before, 56 after
    u_regs logic (gates that feed only its registers): 451 before, 487 after
    cells added: 55 (19 registers, +36 gates)
    gates that feed only the added registers: 24
    nets touched: 107 (pins of the added registers and of the gates that feed only them,
    and the next-value nets of the module's 37 other registers)

By kind, the 55 are 19 DFFHQNx1 and, among others, +27 AOI221xp5, +19 OAI211xp5, +15
OAI221xp5, +14 AOI22xp5, +9 OR2x2 against -35 OAI22xp5 and -21 OR5x1 (the full table is
``build/ce_top_eco/difference.txt``). The ECO's bounds, in ``signoff/ce_top_eco.toml``, are twice
these: at most 110 cells added and 214 nets rerouted.

How the ECO is built
--------------------

The new netlist's read path shares no gates with the routed one, so the ECO is written as cells
and connections in ``eco/place.tcl`` rather than copied from it. The 19 flops take the report's
ring and version through one OAI22 each (load on capture, hold otherwise, clear in reset), and a
short capture and VALID term. Release 1.1 reads 0 at 0x88 with PSLVERR, so each changed response
bit (VERSION, RING, VALID) becomes its old next value OR the field in a read of 0x88, and the
error flag its old next value AND NOT an access to 0x88. Every start cell stays in use, and
sign-off's equivalence with the resynthesized netlist is the proof. That is 95 cells before any
repair.

The report registers that the flops load from stand at the draw-engine end of the channel
between the slice rows (x about 322 um) and the response registers at its APB end (x about
12 um), so 19 read wires cross the die, about 290 um each.

ECO runs
--------

Each run starts again from release 1.1's final database (``build/ce_top/final.odb``). The
routing stage holds every other wire and gives back to the router a held net that it names in a
violation it can't clear; the nets that it gives back are counted under "released". Timing is
the routing stage's own extraction at SS before any repair.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Routing
     - Released
     - Setup at SS before repair
   * - ECO 1
     - each new cell at the mean of its partners' pins, every gate of the smallest drive
     - stopped by hand in the last pass at 6 violations; the cells had gone into the channel
       between the slice rows, crowded among held wires
     - 45 in the first pass
     - not reached
   * - ECO 2
     - each gate next to the register it serves (the OR gates at the response registers, the
       field logic at the report registers), one free site beside each new cell, NOR2x2 read
       gates at the flops
     - 3 violations left after three passes, at an OAI22's pins and an OR gate's pin at the
       die's west edge
     - 23
     - not reached
   * - ECO 3
     - two free sites beside each new cell, and held nets within 1 um of a violation given back
       in every pass
     - clean
     - about 1,300
     - -840.1 ps: the read gates' 290 um wires, 560 to 720 ps edges
   * - ECO 4
     - flops of drive 4 driving the read wires to NOR gates at the response registers; held
       nets within 0.3 um of a violation given back from the second pass
     - 9 violations left at the decode's AND3, in the channel, and at an OR gate at the die's
       west edge
     - not counted
     - not reached
   * - ECO 5
     - the decode next to the APB slave's held fields, the access term next to the request's
       synchronizer, the OR gates 8 um in from the west edge
     - clean
     - 81
     - -566.8 ps: the core reset taken from its synchronizer's own output, which then drove a
       150 um wire as well as the whole reset tree (565 ps edge), and ``u_apb_slave.write_q``
       driving the decode 30 um away
   * - ECO 6
     - gates of the decode and capture of drive 2 and up, the reset taken from its tree next to
       the report registers, the neighbours of a violation given back only in the third pass
     - clean
     - 46
     - -78.4 ps; the repair then needed 38 buffers on 25 nets for slew, mostly the read wires
   * - ECO 7
     - the long wires kept on M6 and M7
     - clean
     - 46
     - -69.1 ps; 24 slew violations left, the read wires at 400 to 670 ps (a 290 um wire on
       M6 reads 81 fF and about 6 kohm)
   * - ECO 8
     - each read wire cut by an inverter, which also gives the field's true value for an AO21
       (D_old OR read AND field) beside the response register, 20 um in from the west edge;
       three free sites beside each new cell; held nets near a violation given back from the
       second pass
     - clean
     - 186
     - -54.8 ps. The repair then added 20 buffers for slew: the legalizer had put the inverters
       75 um from the flops (the column is the dump buffer's at that height), leaving 200 um
       for the second stretch. It resized 9 new cells and stopped at -23.2 ps on
       ``u_regs.response_error_q``, an existing path that the AND gate 20 um away lengthened
   * - ECO 9
     - the inverters placed in the column's strip west of the dump buffer (about 160 um from
       the flops, 120 um from the AO21s), the AO21s 5 um in, the error flag's AND gate of
       drive 4
     - 1 violation left after four passes, a short between one inverter's own input and
       output on M2
     - not counted
     - not reached
   * - ECO 10
     - the first attempt of the release run, with ECO 9's layout and up to six passes
     - 1 violation left, a short on M6 between two inverters' output wires: stacked on the
       channel's few rows, the 19 wires met in a few um2
     - not counted
     - -85.0 ps (same placement as ECO 9)
   * - ECO 11
     - the inverters spread 1.08 um apart in height, the long wires on M4 to M7, a seventh
       pass that gives back held nets within 1 um of a violation
     - clean after three passes
     - 170, and 10 more in the repair's routing
     - -85.0 ps; the repair added 10 buffers for slew on 10 nets and resized 3 new cells, and
       left +4.6 ps of setup at SS and +10.2 ps of hold at FF on its own extraction, with 105
       cells added. Sign-off could not read the final netlist: a new cell and its output net
       had the same name (``eco_access``), which a Verilog netlist can't hold. New nets now
       end in ``_net``.
   * - ECO 12
     - ECO 11 with new nets named apart from their cells; the second attempt of the release
       run, from a clean checkout of commit 86b33c1 at 8 threads
     - clean after three passes (18 + 27, 139 + 14 and 16 + 1 held nets given back or started
       afresh)
     - 170, and 10 more in the repair's routing
     - -85.0 ps; the repair added 10 buffers for slew and left +4.6 ps of setup at SS and
       +10.2 ps of hold at FF on the router's extraction, 105 cells added. Sign-off read
       -5.1 ps of setup (``u_request_sync.stage2_q`` to ``u_regs.snapshot_version_q[3]``) and
       two slews over 320 ps (368.5 ps at ``eco_version_5_repeat/A``, 331.3 ps at a repair
       buffer's output). Its ``frozen`` check read 105 cells added and 324 nets rerouted, and
       failed the configuration's exception for fill, which matched no change.
   * - ECO 13, top run 30 (release)
     - the repair with the flow's slew margin (25%) and 20 ps of setup, from a clean checkout
       of commit 0ce98e4 at 8 threads (ECO 12's placement and routing, byte for byte)
     - clean, as ECO 12
     - 170, and the repair's own
     - -85.0 ps; the repair added 28 buffers on 27 nets for slew and resized 13 new cells,
       leaving +13.3 ps of setup at SS on the router's extraction

The released ECO
----------------

Top run 30 is the ECO of the release run. Sign-off read +31.4 ps of setup at SS and +9.9 ps
of hold at FF, against release 1.1's +34.1 and +9.9 ps, and its ``frozen`` check read::

    pass pins: 0 changes
    pass pin_order: 0 changes
    pass outline: 0 changes
    pass placement: 0 changes
    figures: cells_added=123 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=346

No start cell moved, was resized or was removed, and the pins, their order and the outline are
release 1.1's. The two bounds are missed and stand in ``signoff/pending``, so the ECO'd top's
sign-off is OPEN on its goals and not signed off:

- 123 cells added against 110: the ECO's 95 and 28 buffers that the repair put on the read
  path's long wires for slew. The difference's count (55) does not see that the read path
  crosses the die twice, from the report registers at the east end of the channel between the
  slice rows to the response registers at its west end. With a 10% slew margin the repair
  added 10 buffers (105 cells), and sign-off read two slews over the limit (ECO 12).
- 346 nets rerouted against 214: the 154 nets whose pins the ECO changes (against the
  difference's 107, because the ECO's decode, capture and read path share no gate with release
  1.1's netlist), 170 held nets that the router was given back, 139 of them in the second pass
  within 0.3 um of violations at new cells' pins, and the repair's 52 changed nets (these sets
  overlap). Over ECO runs 5 to 13 the given-back nets went from 46 to 186 as the routing was
  made to close. Fewer would need the new cells out of the crowded channel and column strips,
  which would lengthen the read path that uses its slack already.

pclk arrival in top run 30
--------------------------

In top run 30 the ``pclk`` registers arrive 22.6 ps later on average at SS than in top run 29
(336.6 against 314.0 ps in ``make clock-insertion``, and 240.9 against 224.4 ps at TT, 185.3
against 172.2 ps at FF), although the ECO kept the tree's cells and wires. The cause is the
capacitance of those wires. New wires of the ECO and held nets that the router was given back
now run on the tracks beside the tree's long trunk wires, and sign-off's extraction gives the
tree 20.0 fF more than in run 29.

We read the tree from the ``pclk`` pin to its 132 registers in both final DEFs
(``build/ce_top/final.def`` and ``build/ce_top_eco/final.def`` of release 1.2's build). It has 28
nets and 27 buffers, with SDFHx1 registers at the leaves and no clock gate. The 28 nets' DEF
entries are the same byte for byte, and every buffer and register has the same master, place
and pins. In sign-off's SPEF of each run every tree net has the same resistance (1,909.7 ohm on
``clknet_1_0_0_pclk`` in both), and the sinks' pin capacitance is the same. The ECO's 123 cells
change nothing on the tree. Its decode stands within 0.3 to 0.6 um of some of the APB slave's
``pclk`` registers, but it loads their outputs, and its wires add at most 0.1 fF to a leaf net.

Only the capacitance differs. Across the tree the coupled part rises by 26.4 fF and the part to
ground falls by 6.5 fF. The table gives the nets that carry most of it, with the arrival that
each net or group gives back at SS when it alone takes run 29's parasitics into run 30's SPEF.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire
     - Run 29
     - Run 30
     - Given back at SS
   * - ``pclk``, pin to root buffer
     - 56 um, 53 um of it on M7 along the west edge
     - 12.2 fF
     - 13.8 fF
     - 8.4 ps
   * - ``clknet_0_pclk``, root buffer to first branch
     - 44 um, 36 um of it on M6
     - 6.5 fF
     - 9.4 fF
     - 3.9 ps
   * - ``clknet_1_0_0_pclk``, first branch
     - 124.5 um, 111 um of it on M6 in the channel between the slice rows
     - 20.0 fF
     - 28.5 fF
     - 7.8 ps
   * - the other 25 nets
     - 487 um
     - 67.7 fF
     - 74.6 fF
     - 2.4 ps (``clknet_2_2_0_pclk`` 1.0 ps, ``clknet_4_0__f_pclk`` 0.7 ps)
   * - all 28 nets
     -
     - 106.4 fF
     - 126.4 fF
     - 22.6 ps

The pin's own net weighs most, at about 5.4 ps per fF, because sign-off drives the pin with a
BUFx2 (as the hand-off SDC does), whose edge on that net goes from 117.7 to 130.3 ps. The
root buffer's output is then 9.3 ps later, and the first branch's 111 um of M6 adds another 10
ps before the second level. Every register arrives 19.8 to 26.0 ps later, the most on the branch
through ``clkbuf_2_2_0_pclk`` to the APB slave's held fields at x 138 um.

The coupling comes from these neighbours (change of their coupling to the tree, run 29 to
run 30):

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Nets
     - Coupling
   * - held nets given back to the router in the ECO's routing, all routed anew
     - 48
     - +21.6 fF
   * - held nets given back in the repair
     - 2
     - -0.6 fF
   * - new nets of the ECO
     - 15
     - +12.4 fF
   * - new nets of the repair
     - 4
     - +0.9 fF
   * - nets whose wires did not change, now shielded by the new ones
     - 374
     - -9.0 fF
   * - the tree's own nets, and cell pins
     -
     - +1.1 fF

The largest single ones are the read wires ``eco_version_11_field_net`` and
``eco_version_12_field_net`` (4.0 and 3.2 fF on ``clknet_1_0_0_pclk``, the first on the next M6
track, 64 nm away, for about 34 um), ``eco_access_net`` (2.1 fF on ``clknet_0_pclk``), and two
given-back nets, ``net2536`` (3.2 fF on ``clknet_0_pclk``) and ``net505``, a scan-enable net of
the APB read-data registers (2.4 fF on the pin's net). The 50 neighbours of release 1.1 whose
wires changed are all in the routing or repair stage's list of given-back nets.

To confirm it, ``scripts/spef_splice.py`` copies run 30's SPEF with the 28 tree nets' parasitics
taken from run 29's, and the clock-insertion script reads that copy:

::

    python3 scripts/spef_splice.py --base build/signoff/ce_top_eco/parasitics/SS.spef \
        --donor RELEASE_1_1_BUILD/signoff/ce_top/parasitics/SS.spef --nets 'pclk|clknet_.*_pclk' --out tree29.spef
    python3 scripts/clock_insertion.py --platform build/platform/asap7 --levels top --corners SS --jobs 1 \
        --top-netlist build/signoff/ce_top_eco/layout/final.v --top-spef tree29.spef \
        --block-netlist build/signoff/ce_slice/layout/final.v \
        --block-spef build/signoff/ce_slice/parasitics/SS.spef --out tree29/clock_insertion.txt
    ...

    ce_top  SS      clk    top's own registers      8506   476.1  465.0  506.1  41.1  +31.8
    ce_top  SS      pclk   all registers            132    314.0  300.9  327.5  26.6  +13.5

Here ``build`` is release 1.2's build folder and ``RELEASE_1_1_BUILD`` release 1.1's (commit
591e1ba). The copy gives run 29's ``pclk`` figures, mean, earliest and latest, while ``clk``
keeps run 30's. Timing sessions of our own with sign-off's libraries, database, constraints and
SPEF read 314.03 and 336.60 ps for the two runs, as the check does, and 224.38 and 172.25 ps for
the copy at TT and FF, which are run 29's figures. Sign-off writes one SPEF for all three
corners, so the copy serves each. The same sessions gave the first table's figures, each from a
copy made with ``--nets`` naming that net or group.

For a later metal-only ECO that reuses the held-wire routing, this means that held wires keep
their shape but not their parasitics. The router fills the free tracks beside a held clock wire
with new wires and with the held nets that it is given back, and in a metal-only ECO no tree
buffer can be resized or added to take the delay back. The route comparison shows only that the
wires are kept. That ECO should keep the tracks beside the clock trunks free of its routing
(the ``pclk`` pin's net, ``clknet_0_pclk``, ``clknet_1_0_0_pclk``, ``clknet_2_2_0_pclk`` and
``clk``'s long nets), for example with routing blockages along them, and it should be held to
the base release's clock insertion register by register, not only to its wires.

We did not read ``clk``'s tree, of which the ECO routed four nets again and whose trunks may
have gained coupling in the same way, nor shift mode. The hand-off views' ``pclk`` arcs, up to
16.8 ps later at SS, were not traced either. The flow's own extraction, from which those views
are written, gives the tree 129.8 fF against 107.6 fF in run 29, so they probably have the same
cause. No crosstalk analysis was run, and the timer grounds each coupling capacitor at its full
value, as in sign-off's timing.
