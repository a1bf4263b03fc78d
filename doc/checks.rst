Warminster-CE project checks
============================

The sign-off command judges each level on its own. A few of the specification's targets lie
outside what it measures, and we check those with short scripts of our own. Each runs on the
final netlists and layouts, is part of ``make signoff`` (the ``own-checks`` target, and the
read-back of the hand-off views after it), and has a make target that runs it once on a broken
copy and passes only when the check fails with the line that names the fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Script
     - Seen to fail by
   * - Floorplan, scan and layer targets (utilization, channels, pin sides, orientations,
       chains, routing layers)
     - ``check-floorplan-slice``, ``check-floorplan-top``
     - ``scripts/check_floorplan.py``
     - ``tests/cases/check_floorplan_bad_slice_settings.tcl``
   * - Scan shift through every chain
     - ``scan-flush-slice``, ``scan-flush-top``, and ``handoff-scan-flush`` on the hand-off
       netlists
     - ``scripts/scan_flush.py``
     - ``scan-flush-faults``
   * - Four-state reset: no control output unknown after reset
     - ``reset-check``, ``reset-check-top-netlist``
     - ``scripts/reset_check.py``
     - ``reset-check-faults``
   * - SLVT share, at most 25% of cells at each level
     - ``check-vt``
     - ``scripts/vt_share.py``
     - ``count-checks-faults``
   * - No 256x128 instance, 32 KB of staging RAM
     - ``check-capacity``
     - ``scripts/capacity_check.py``
     - ``count-checks-faults``
   * - Flat timing of the whole hierarchy, both modes, every corner
     - ``flat-timing``
     - ``scripts/flat_timing.py``, ``scripts/flat_timing.tcl``
     - ``flat-timing-faults``
   * - Insertion delay and skew at the port registers, and the balance of the slices
     - ``clock-insertion``
     - ``scripts/clock_insertion.py``, ``scripts/clock_insertion.tcl``
     - ``clock-insertion-faults``
   * - Hand-off views read back in a plain timer, slack held to sign-off's
     - ``handoff-readback``
     - ``scripts/handoff_readback.py``, ``scripts/handoff_readback.tcl``
     - ``handoff-readback-faults``
   * - Wires of untouched nets and the fetch bus's layers through the top's ECO
     - ``check-eco-routes``, and the ECO stage itself
     - ``scripts/compare_routes.py``
     - ``eco-routes-faults``

The scan flush and the reset check are described in the record "Scan and reset checks", and
the read-back of the hand-off views in "Integration notes". The rest are described below.

SLVT share
----------

We count the cells of a level's own final netlist by the flavour in the cell name (``_R``,
``_L``, ``_SL``). Logic and sequential cells count, and so do clock, repair and tie cells.
Physical-only cells (taps and fillers), the SRAM macros and the hardened slices are left out,
and the report lists what it left out. The slices are counted at their own level, so the
top's row holds only the top's own cells. A master of any other flavour fails the check.

Staging capacity
----------------

The check fails on any instance or platform view whose name contains ``256x128``. The staging
RAM is the slice's four ``fakeram_256x64`` macros, which must form two banks of a low and a
high half. A macro's size comes from its Liberty memory group, or else from its LEF's address
and data pins, and the report says which. The capacity is one slice's bytes times the
``ce_slice`` instances of the top's netlist, and must be exactly 32,768 bytes. The dump
buffer's two ``fakeram7_64x256`` macros are listed but are not staging. Each DEF must hold the
same macros and slices as its netlist.

Flat timing
-----------

Sign-off times the top with each slice as its Liberty view, so it never sees a path inside a
slice together with the top's clock tree. ``make flat-timing`` times the whole hierarchy flat
in OpenSTA, one session for each mode and corner, three at a time. Each slice instance is
linked from the slice's routed netlist and annotated with ``read_spef -path`` from the slice's
own parasitics, and no Liberty view of ``ce_slice`` is read. The netlists and parasitics are
those of each level's sign-off run (``build/signoff/NAME/layout`` and ``parasitics``), one
SPEF a corner, as the sign-off command's extraction wrote them. The top's SDC is read with
``clock_tree_built`` set and every clock propagated.

A session fails on a missing input, an unlinked cell, an error while reading the SDC, a driver
whose net reaches a load and is not annotated, a ``check_setup`` finding, a crash or a
time-out, a result line that the parser does not recognise, negative setup or hold slack on
any register-to-register path, across a slice boundary or inside a level, and negative setup
or hold slack on any path from an input port or to an output port.

Port paths need their own reference. The SDC counts each port budget from the register nearest
the mean clock arrival at the registers, and the level's sign-off takes that mean over its own
registers, with the slices as macros. Read flat, the mean also takes in the slices' registers
(4 x 7,003 against the top's 8,489), so the register that the SDC picks moves with the slices'
balance. In top run 25 it stood 9 ps early at FF, and the fetch inputs' hold read -4.5 ps flat
against +4.5 ps at sign-off. The session therefore finds the register nearest the mean over the
top's own registers (standard cells outside the slices) and moves each port path's slack by
the difference between the two registers' clock arrivals, late where the path launches at the
reference for setup or captures at it for hold, and early otherwise. The timer credits a
reference register with no common clock path, so the move is exact. A bound without a clock
(the raw resets) is judged as read.

The report gives, for each session, the worst slack over all paths, over register-to-register
paths and over port paths against the level's own reference, both reference registers, the
five worst paths of each kind, the worst port path in each direction, and the worst setup and
hold path in each direction across a slice boundary.

Clock insertion
---------------

``make clock-insertion`` times the functional mode at each corner for the slice alone and for
the flat top. Each register's clock arrival is taken midway between its early and late arrival.
For each clock the report gives count, mean, minimum, maximum and skew of the arrival at every
register, at the port registers and at the SRAM clock pins. A port register is one that a data
input reaches or that drives an output, with the clock ports and ``scan_en`` left out.

A level's own port registers against its own mean are sign-off's clocks check, so they are
only reported here. Across the flat hierarchy the bar is the specification's (5% of the period
or 30 ps, whichever is looser, which is 47.2 ps for ``clk``), applied to the top's port
registers and to each slice's port registers against the mean of all registers of the
hierarchy. For each slice the report also gives the arrival at its clock pin, its insertion
delay flat and alone, and the pin target, which is the mean arrival at the top's own registers
less the slice's insertion delay alone. The top's tree reaches a slice early by its insertion
delay when the pin arrival meets that target.

ECO wiring
----------

The top's ECO changes a few cells on the routed database and must route only the nets whose
pins changed. ``scripts/compare_routes.py`` reads the routed DEF and the ECO's DEF and counts a
net as touched when its connections differ or when a cell on it was added, removed, resized or
moved. Every other net must keep its wires exactly, statement by statement, apart from the
nets that the ECO lists in ``eco_released.txt`` (held nets that stood in the way of a new
route and were routed again). The fetch nets must not gain wire off M6 and M7. The report
counts the M1 patches of touched and untouched nets before and after. The ECO stage runs the
comparison on its own output and stops when it fails, and ``make check-eco-routes`` runs it
again on the files in the build.

``make eco-routes-faults`` compares the routed DEF with itself, which must pass, and with three
broken copies, which must fail: one with an M1 patch added to an untouched net, one with an M7
segment of ``fetch_in[200]`` moved to M5, and one cut in the middle of its nets.

Results on the signed-off layouts
---------------------------------

``make own-checks CHECK_STAGE=final`` in the release run, on slice run 27 and top run 28, with
each level's sign-off output in ``build/signoff`` (record "Release 1.0"):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, slice and top
     - pass: utilization 52.1% and 53.9%, row channels 10.19 um, column 58.27 um, every pin on
       its edge and layer, 21 chains as specified
   * - Scan flush
     - pass: slice 4 chains in 2,007 shifts, top 21 chains in 2,378 shifts
   * - Four-state reset
     - pass: the top's RTL, the slice's final netlist and the top's final netlist with the
       slices' final netlists. No control output, ``scan_out`` included, is unknown after reset.
   * - SLVT share
     - pass: 0 of 25,933 slice cells and 0 of 51,517 top cells
   * - Capacity
     - pass: no 256x128 instance, and 4 x 8,192 = 32,768 bytes of staging RAM
   * - Flat timing
     - pass in both modes at SS, TT and FF. Register paths read +31.5 ps setup at SS and
       +10.4 ps hold at FF, and input ports +14.6 ps hold at FF against the level's own
       reference.
   * - Clock insertion
     - pass: the top's port registers within 36.5 ps of their mean and each slice's within
       11.0 ps (bar 47.2). The slices' register means lie within 3.3 ps of the top's own at SS.
   * - ECO routes
     - pass: the top's ECO changed the wires of 30 of its 33 touched nets and of none of the
       54,152 untouched nets, added no M1 patch, and moved no wire of the 1,058 fetch nets off
       M6 and M7

The figures of slice run 12 and top run 25, the earlier signed-off layouts, are in the record
"Sign-off runs of the top".

Top run 23 passed flat timing and clock insertion too (register paths +36.3 ps setup at SS,
+11.6 ps hold at FF). On run 23's final netlist the scan flush first failed chain 3, because
timing repair had put a ``CKINVDCx16`` in the chain and the trace did not pass it. The trace
now passes clock inverters and counts them as inversions (record "Sign-off runs of the top").

Port paths have been judged since top run 26. The functional session at FF on run 25's data
then picks sign-off's own reference register and reads the fetch inputs' hold at +4.5 ps,
sign-off's figure, where the SDC read flat gives -4.5 ps (record "Top run 26").

``make flat-timing-faults clock-insertion-faults`` passed on the release layouts (slice run 27
and top run 28, 24 minutes). Flat timing failed on a slice SPEF cut to its first net (26,076
unannotated nets in ``u_slice2``), on the core clock tightened to 800 ps (register-to-register
setup -111.5 ps), on a netlist with an unknown cell (``ce_top did not link``) and on the fetch
bus's outside delay raised to 900 ps (input-port setup -355.5 ps against the level's own
reference, 529 violating endpoints). The clock report failed on a slice SPEF in which one leaf
clock net of the write-stream input registers has 100 times its resistance (each slice's port
registers about 141 to 146 ps from the mean, beyond 47.2). On run 25's data the same cases had
failed likewise, the fetch case at -346.8 ps.
