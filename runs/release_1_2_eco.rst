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
