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
