Release 1.4 ECO: the LOST bit from spare cells
=============================================

Release 1.4 adds the LOST bit of ``ERROR_SNAPSHOT`` to release 1.3's top by a
change in the metal layers alone (specification, section "Release 1.4 ECO").
The start is release 1.3's final top as the head rebuilds it: both levels'
final GDS, DEF and netlist equal the sums in record "Release 1.3" (``make
check-release-1-3-sums``). The ECO's stages are ``eco/edit.tcl``,
``eco/wire.tcl`` and ``eco/finish.tcl`` (``make eco-final``), at 4 threads
in the working build and 8 in the release build.

Edit
----

The edit connects twelve spares and changes the pins of 29 nets. It adds,
removes, moves and resizes no cell (it checks the cell count), lifts
``dont_touch`` on the cells and nets it reconnects for the edit alone, and
writes ``used_spares.txt`` (each used spare, its pins and what it now does)
and ``edit_nets.txt`` (the 29 nets). The map is the specification's table.

Routing
-------

``eco/wire.tcl`` holds every wire but those of the 29 nets as special wires
(``eco/route.tcl``) and routes the 29 on M1 to M4. It never gives back a clock
net (312, traced from ``clk`` and ``pclk`` through the tree) or a net with a
wire on V4 or above (14,569), and stops if a violation names only such nets.
Antennas are checked with no repair, since a diode would be a cell.

::

    route: held layers V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
    route: 312 clock nets and 14569 nets with wires on held layers are never routed again
    eco: 48959 nets held, 29 routed
    route: 29 nets routed, 0 held nets given back:
    compare_routes: PASS, untouched nets keep their wires

Both runs routed in the first pass with no violation and no antenna fault, and
gave back no held net. The new wires total 539 um: 38 on M1, 76 on M2, 170 on
M3 and 255 on M4.

ECO 1 and ECO 2
---------------

ECO 1 took the bit-30 OR from ``spare_g16``, the nearest group to the OR5 and
the only group of its 30 um square. The spare check after the ECO then failed
on reach, since that was the square's only AO22::

    FAIL  reach ao after the ECO: 35 of 46,289 functional cells lie beyond 40.0 um
          (Manhattan, between cell centres) of the 39 unused spare ao cells;
          farthest _50756_ at 41.99 um from spare_g15_ao0

ECO 2 takes ``spare_g15``'s AO22 instead, 17 um from the OR5, in a square
that keeps ``spare_g14``'s. The check passes, with the buffers of the squares
of ``spare_g31`` and ``spare_g37`` used up and every cell within 37.02 um of
an unused spare of each kind. Its routing report (router's extraction) read
+33.0 ps of setup at SS on the new path from ``de_snap_ready`` to the LOST
register, +102.5 ps on the read term into ``response_data_q[30]``, and +82.4
ps for the worst hold into the LOST register at FF.

Sign-off of ECO 2
-----------------

A run of every check but coverage, mutants and DRC (which the release run
makes), and rebuilt, levels, faults and record, which need a whole run,
passed all 26::

    PASS  frozen       17 of 17 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  rtl          6 of 6 items passed, 372 s
    PASS  gatesim      22 of 22 items passed, 680 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PARTIAL ce_top_eco (not signed off): 26 passed; not applicable: antenna;
            not run: coverage, mutants, drc, rebuilt, levels, faults, record

``frozen`` gives 0 changes for ``base_layers``, ``ports``, ``clock_tree``,
``pins``, ``pin_order``, ``outline`` and each of V4 to V9 and M5 to M9, with
cells added, removed, resized and moved all 0 and 29 nets rerouted. The
testbench checks passed (``bench`` 15 items on the RTL, ``gatesim`` 22 on
the synthesized and final netlists), with the snapshot at 1,035 cycles and no
W gap or update stall.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.3's top (rebuilt)
     - ECO 2
   * - Setup, func, SS (worst path)
     - +32.8 ps (``axi_bresp[1]``)
     - +33.0 ps (``axi_bresp[1]``)
   * - Hold, func, FF (worst path)
     - +9.6 ps (``fetch_in[189]``)
     - +9.6 ps (``fetch_in[189]``)
   * - Setup, shift, SS
     - +103.2 ps
     - +101.3 ps
   * - Output setup, func, SS
     - +99.1 ps
     - +98.9 ps
   * - Standard-cell power on the workload
     - 28.207 mW (release 1.3's record)
     - 28.209 mW

The release 1.3 column is a run of the timing checks alone on the rebuilt
top (``--only parasitics,slack,clocks``). The ECO's own paths lie well inside
these figures. On the nets that the edit loads, ECO 2's session reads the
slack of the specification's price table. The one cost that the estimate
missed is the ``de_snap_error`` output: the repeater's INVx2 input and 10 um
of wire on ``snap_error_q``'s QN made its clock-to-output 33.0 ps longer at
SS in the top's timing view, from +237.7 ps to +207.5 ps of slack.

Own checks on ECO 2 in the working build: the floorplan check, the scan flush
through every chain of the ECO's netlist, the reset check on it, SLVT,
capacity, the spare check after the ECO and release 1.3's sums passed. ``make
clock-insertion-eco`` on ECO 2 found no register's clock arrival moved by more
than 0.56 ps at SS (0.37 ps at TT, 0.24 ps at FF) from release 1.3's.

Release run
-----------

``make release`` ran from a clean checkout (a clone of the head at df918c5, pulled to
f78e987 before its hand-off step, which changed only documents and the hand-off's names) into an
empty build folder at 8 threads. It rebuilt release 1.3's slice and top, whose six files equal
the recorded sums, and then the ECO, whose final DEF, GDS and netlist equal ECO 2's of the
working build byte for byte (4 threads there, 8 here). Sign-off::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ce_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first two are the recorded runs (``--record``), the last two the release bars
(``--release``), each in a folder of its own. In the ECO'd top's whole run::

    PASS  frozen       17 of 17 items passed, 197 s
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 1586 s
    PASS  goals        9 of 9 items passed, 0 s
    drop/VSS 1.3199 % (at most 2), 9.24 mV at _51131_ (188.46, 202.5)
    port_skew/func/SS/clk 0.013361 ns (at most 0.04715), 0 of 2187 port registers over
    slew/func/TT 32.603 ps (at most 60)

Own checks in the run: floorplan of both levels, scan flush of both levels' final netlists,
reset checks, flat timing, clock insertion, SLVT share, capacity, the top flow's ECO routes, the
cases and release 1.4's cases, the spare checks of the slice and of the ECO'd top, and release
1.3's sums passed. ``clock-insertion-eco`` failed to start its timer sessions, since it passed
the netlists and extractions by relative paths and its timer runs in a folder of its own::

    FAIL  compare SS: release 1.3's top: netlist: build/ce_slice/final.v: Error: cannot read file build/ce_slice/final.v.

The paths are absolute since 145c90a, and the check was rerun on the release build after the
run, with this result::

    SS      clk    36772  +0.01        +0.00  +0.56  spare_g37_flop0/CLK +0.56    6.6    pass
    FF      clk    36772  +0.00        +0.00  +0.24  spare_g37_flop0/CLK +0.24    2.8    pass
    CLOCK INSERTION PASS (259 s)

 ``make job-targets`` failed on release 1.1's two listed targets, as in
release 1.3: the engine's placed cells without the spares are 140,801 against 140,000 (release
1.3: 140,789; the twelve used spares now count as logic) and its power without the spares is
157.87 mW against 157.61 mW. The hand-off was written with the manifest of release 1.4, read
back within 0.8 ps of sign-off at every level, mode and corner, and its chains flushed.

DRC seeds 2 to 4 of the ECO'd top (``make drc-seeds DRC_LEVELS=ce_top_eco``, run on ECO 2 in the
working build, whose GDS is the release build's byte for byte) passed with no judged marker. The
slice is release 1.3's, whose seeds 2 to 10 passed (record "DRC windows of the release
layouts").

Not run
-------

No detailed placement ran, no filler was removed, and no timing repair was needed. The DRC
windows record (``make drc-windows``) was not made for the ECO'd top.

Design of the ECO
-----------------

This section is the ECO's design as the specification gave it for release 1.4, at commit
cbfb9f8, where its scripts ran. Release 1.5 is laid out again from RTL that holds the change, so
the specification no longer describes it.

Release 1.4 gives ``ERROR_SNAPSHOT`` its LOST bit (document "Interface",
section "ERROR_SNAPSHOT") by a change in the metal layers alone. Release 1.3's
``rtl/``, ``model/``, constraints and flow stay as they are and rebuild both
levels byte for byte (record "Release 1.3", section "Sums of the final
views"). The RTL and model changes are ``eco/rtl.patch`` and
``eco/model.patch``, applied by make to a copy under the build folder, and the
layout change is a script on release 1.3's final top: ``eco/edit.tcl``
connects spare cells, ``eco/wire.tcl`` routes the nets whose pins changed with
every other wire held, and ``eco/finish.tcl`` writes the final views.

The patched RTL, synthesized with release 1.3's settings, has one register
more than release 1.3's synthesis (``u_regs.snapshot_lost_q``, 8,639 against
8,638 registers). Its logic is small enough to write by hand, so the map below
is built from the patched RTL's equations and the names of release 1.3's final
netlist, and equivalence with the patched synthesis proves it.

.. code-block:: text

   lost_next      = !clear & (report_missed | lost_kept)
   report_missed  = snap_valid & snap_ready & core_rst_n & snap_error & VALID
   lost_kept      = LOST & core_rst_n
   clear          = data[31] & (address == ERROR_SNAPSHOT) & access & write
   read bit 30    = OR5 of release 1.3 | (address == ERROR_SNAPSHOT) & LOST

The clear, VALID and reset terms are taken from nets of release 1.3's own
snapshot logic, which sits near VALID in the middle of the core column.
``snap_error`` reaches that logic only on a net with wires on M6 and M7, which
the change may not move, so it is taken again from the QN of the ring's
``snap_error_q`` at the east end of the channel and brought in by three
repeaters. The read term joins bit 30's read value at the fifth input of its
OR5, in the column, instead of at the D pin of ``response_data_q[30]``, which
lies at the west edge 190 um away behind a buffered M6 and M7 wire.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare (group)
     - Inputs
   * - LOST register
     - ``spare_g33_flop0`` (SDFHx1, on VALID's own ``clk`` leaf)
     - D from ``eco_lost_next``, SE, SI and clock as placed
   * - LOST next state
     - ``spare_g33_ao0`` (AO22)
     - clear inverted twice, ``eco_report_missed``, ``eco_lost_kept``
   * - LOST kept
     - ``spare_g33_nor0`` (NOR2)
     - LOST's QN, core reset (``net5603``)
   * - missed report
     - ``spare_g32_nor0`` (NOR2)
     - ``eco_report_failed_n``, VALID's QN (``_08584_``)
   * - failed report, inverted
     - ``spare_g32_nand0`` (NAND2)
     - ``_17507_`` (valid, ready and out of reset), ``eco_report_error``
   * - clear select
     - ``spare_g14_nor0`` (NOR2)
     - data bit 31 inverted (``_14548_``), address mismatch (``net20986``)
   * - clear, inverted
     - ``spare_g14_nand0`` (NAND2)
     - ``eco_clear_select``, access and write (``_10604_``)
   * - read term
     - ``spare_g14_nor1`` (NOR2)
     - address mismatch, LOST's QN
   * - bit 30 OR
     - ``spare_g15_ao0`` (AO22)
     - ``_16289_`` twice, ``eco_lost_read`` twice, into the OR5's input E
   * - ``snap_error`` repeaters
     - ``spare_g39_inv0``, ``spare_g37_buf0``, ``spare_g31_buf0``
     - the QN of ``u_ring.snap_error_q`` (``_08592_``)

Twelve spares are used, and 29 nets change pins: 11 new nets, 9 functional
nets that gain or lose a pin, and the 9 tie nets that the used spares leave.
That is the bound on nets rerouted in the ECO's sign-off configuration, with no
cell added, removed, resized or moved. The new wires need M1 to M4 (V1 to V3),
because the tie nets of the used groups already run on M4, and every net that
the edit touches was chosen among nets with no wire above M4. V4 and every
layer above keep release 1.3's wires, vias and fill, which sign-off's
``frozen`` check holds (``layers``).

Each new net was priced before routing at the wire cost of the section "Spare
cells" (1.8 ps per um behind an x1 gate), from its pins' spread in release
1.3's DEF. The longest are the ``snap_error`` repeaters' nets (58, 68 and 52
um) and the clear (40 um), all on paths from registers with over 300 ps of
slack. Every existing net that the edit loads or cuts was priced against its
worst path in release 1.3's sign-off (a session of that run's own database,
Liberty and extraction, read by ``eco/net_slack.tcl``). The last column is
the same reading of ECO 2's sign-off run (record "Release 1.4 ECO"). Before
the first routing run ``snap_error`` was priced on the net into the
handshake's AND4 and bit 30 at the OR5's output (+162.0 ps), and the rows of
``_08592_`` and ``_16289_`` were read after ECO 1.

.. list-table::
   :header-rows: 1

   * - Net
     - Added
     - Estimate at SS
     - Release 1.3 worst setup (SS), hold (FF)
     - ECO 2, same session
   * - ``_17507_`` (report handshake, out of reset)
     - a NAND2 input, 14 um
     - 29 ps
     - +69.4 ps, +43.5 ps
     - +38.0 ps (LOST's D), +55.9 ps
   * - ``_08584_`` (VALID's QN)
     - a NOR2 input, 16 um
     - 32 ps
     - +188.3 ps, +17.2 ps
     - +130.7 ps, +32.0 ps
   * - ``net5603`` (core reset)
     - a NOR2 input, 2 um
     - 7 ps
     - +189.0 ps, +114.4 ps
     - +174.6 ps, +118.4 ps
   * - ``net20986`` (address mismatch)
     - two NOR2 inputs, 15 um
     - 30 ps
     - +175.1 ps, no hold path (APB side)
     - +122.6 ps, no hold path
   * - ``_10604_`` (access and write)
     - a NAND2 input, 12 um
     - 24 ps
     - +300.7 ps, +118.4 ps
     - +285.4 ps, +125.3 ps
   * - ``_14548_`` (data bit 31, inverted)
     - a NOR2 input, 26 um
     - 49 ps
     - over 9 ns (``pclk``), +92.5 ps
     - +409.7 ps (LOST's D), +112.0 ps
   * - ``_08592_`` (``snap_error_q``'s QN)
     - an INV input, 8 um
     - 17 ps
     - +237.7 ps (the ``de_snap_error`` output), +26.8 ps
     - +207.5 ps, +36.7 ps
   * - ``_16289_`` into the OR5 (cut)
     - an AO22 stage, 9 um
     - 42 ps
     - +275.1 ps, +176.0 ps
     - +154.4 ps, +226.2 ps

The tightest is ``_17507_``, whose path from the ``de_snap_ready`` port was
once the top's worst. Its 69 ps cover the added load, so the NAND2 takes it
there rather than behind a spare buffer. The estimate for ``_08592_`` was
low: the INVx2 and its wire on the register's weak QN cost the
``de_snap_error`` output 30 ps (33.0 ps of clock-to-output in the SS view),
which its 238 ps of slack still cover. Adding load only delays the paths
through a net, so no existing hold slack falls. The one new path from a port,
``de_snap_ready`` to the LOST register, shares VALID's leaf and all of VALID's
logic up to ``_17507_``, and then passes three gates where VALID's path passes
four, so its hold at FF was expected near VALID's own. The ECO's routing run
read +33.0 ps of setup on it at SS, and +82.4 ps for the worst hold into the
LOST register at FF, which starts at VALID (router's extraction).

After the ECO every functional cell still has an unused spare of each kind
within 40 um. The buffers of the squares of ``spare_g31`` and ``spare_g37`` in
the channel are used up, and the nearest buffers of the neighbouring groups
still reach every cell there. The first edit took the AO22 of
``spare_g16``, the only group of its square, and left 35 cells 42 um from the
nearest AO22, which the spare check failed; the second takes ``spare_g15``'s,
whose square keeps ``spare_g14``'s.
