Warminster-CE project checks
============================

The sign-off command judges each level on its own. A few of the specification's targets lie
outside what it measures, and we check those with short scripts of our own. Each runs on the
final netlists and layouts, is part of ``make signoff`` (the ``own-checks`` target, and the
read-back of the hand-off views after it) unless the table says otherwise, and has a make
target that runs it once on a broken copy and passes only when the check fails with the line
that names the fault. Release 1.1's own targets and the power split by kind of cell are
described after the specification's checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Script
     - Seen to fail by
   * - Floorplan, scan and layer targets (utilization, channels, pin sides, orientations,
       chains, routing layers), and at the top the die and every pin against release 1.2's
       hand-off LEF (``flow/top/released_pins.txt``, written by ``scripts/pin_reference.py``)
     - ``check-floorplan-slice``, ``check-floorplan-top``
     - ``scripts/check_floorplan.py``
     - ``tests/cases/check_floorplan_bad_slice_settings.tcl``, and
       ``check-floorplan-pins-faults`` (one pin moved by a track); the pin comparison also
       failed on top run 31's floorplan, whose pin placer had moved 918 pins (record
       "Release 1.3")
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
   * - Flat timing of the whole hierarchy, both modes, every corner, with the slices'
       staging macros derated by 10% (``constraints/ce_slice_macros.tcl``)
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
   * - The top's testbench cases: the model writes them as committed, and every run of the
       top's bench has its files
     - ``check-cases``, also in CI
     - ``scripts/cases_check.py``
     - ``check-cases-faults``
   * - Dumps under AW back-pressure and held write responses, with a fabric that takes W
       before AW (the dump-latency assertion on legal input)
     - ``bench-latency``, also in CI
     - ``tests/ce_latency_tb.sv``
     - release 1.4's RTL, on which both inputs stop on the assertion (record "Release 1.5")
   * - Spare cells: the planned groups and mix, tied inputs and open outputs, spare flops
       clocked, scan-enabled and chained, and every functional cell within reach of a spare of
       each kind
     - ``check-spares-slice``, ``check-spares-top``
     - ``scripts/spare_check.py``
     - ``check-spares-faults`` and ``check-spares-eco-faults`` (``tests/cases/break_spares.py``)
   * - Release 1.1's own targets: placed cells of the engine, hold buffers on
       scan paths, power of the engine
     - ``job-targets``, in ``make signoff`` only with ``--record``
     - ``scripts/job_targets.py``
     - ``job-targets-faults``
   * - Power at TT on the workload by kind of cell (a report with no bound, run by
       ``job-targets`` before its figures)
     - ``power-groups``
     - ``scripts/power_groups.py``, ``scripts/power_groups.tcl``
     - ``power-groups-faults``

The scan flush and the reset check are described in the record "Scan and reset checks", and
the read-back of the hand-off views in "Integration notes". The rest are described below.

Which top is checked
--------------------

The checks of the top read the released top through two make variables, ``RELEASE_TOP_DIR``
(default ``build/ce_top``) and ``RELEASE_TOP_SIGNOFF`` (default ``ce_top``), which the Makefile
sets: the SLVT share and the capacity read its final netlist and DEF, flat timing and clock
insertion its sign-off run's netlist and parasitics, and the cell counts, the power split, the
repair classes, the check of release 1.1's targets and the hand-off read it too. The slice's
checks read ``build/ce_slice``. Release 1.5 releases the top as the flow lays it out, so the
defaults serve. Releases 1.2 and 1.4 released ECOs on the top before them, built in
``build/ce_top_eco`` and signed off under ``ce_top_eco``, and their checks run from their own
commits (release 1.4's clock comparison with release 1.3, its ECO cases check, its spare check
with the used spares and release 1.3's sums at cbfb9f8). A later ECO that is laid out in a
folder of its own sets both variables to that folder and its configuration.

The top's cell count takes the synthesized netlist in ``build/ce_top``. When the released top
is an ECO in another folder, a final cell that the final netlist in ``build/ce_top`` lacks, and
whose name gives no layout kind, is counted as the ECO's, and the power split counts such cells
as other logic. A metal-only ECO adds no cell but takes spares into use. When the released top's
folder holds the ECO's ``used_spares.txt``, the count reads it and counts each listed spare as
logic of the ECO (the row "spare cells that an ECO uses as logic"), not as a spare, and no clock
buffer or hold buffer that reaches a used spare flop is counted with the spares. The count fails
on a spare gate whose output has a load, or a spare flop whose D no tie cell drives, that no list
names, and on a listed spare that the netlist lacks. ``make cell-counts-faults`` sees the first
fail on a slice with ``spare_g03_inv0`` spliced in front of a gate by
``tests/cases/break_spares.py`` and no list, and sees the spare counted as logic with the list.

The ECO route comparison below is that of the ECO stage in the top's own flow.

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
``clock_tree_built`` set and every clock propagated, and then the slice's macro derate
(``constraints/ce_slice_macros.tcl``, which the slice's SDC sources too), because the top's SDC
cannot name the staging macros that only the slices hold. Before release 1.5 the flat sessions
left that file out, and the 16 staging macros got the global 5%.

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

Clock arrival through a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This check belongs to release 1.4's ECO and runs at commit cbfb9f8, where its make include
stood in ``scripts/`` (it is now ``eco/clock_insertion.mk``).

Sign-off's ``clock_tree`` keep compares the tree's cells, places and sinks with the ECO's start,
but not its wires. ``make clock-insertion-eco`` therefore times release 1.3's top
(``build/ce_top``) and the ECO'd top (``build/ce_top_eco``) flat, each with the slices, in one
session a corner, and compares the arrival at the clock pin of every register and SRAM, the
slices' among them, pin by pin. Both tops are read with the flow's own extraction (``eco.spef``
of the top's last routing stage and the ECO's ``final.spef``), and the slices with the slice's
``route.spef``, so that only the layouts differ. The check refuses two top SPEF files whose
headers name different writers. It fails on a clock pin that one top has and the other lacks, on
a pin that changes clock, on a session with unannotated nets or an unclocked pin, and on any pin
that moves by more than the bound of its corner.

The ECO holds every clock wire, so an arrival can move only through the load that new wires
couple onto a clock net. The bound takes the worst case of one new net running beside one clock
wire at the minimum spacing for 50 um, the wire that a fix can afford to a spare (specification,
section "Spare cells"). In release 1.3's own extraction of the top, the most that any two nets
couple is 0.107 fF per um of their shorter length, so such a run adds about 5.5 fF. The
weakest buffer of the tree is BUFx12f, whose delay rises by 0.60 ps per fF at SS, 0.36 at TT and
0.25 at FF (kit Liberty, 20 ps input slew, 12 to 46 fF). We double that for the slower slew
passed on to the next stage and for a second clock net on the same path:

.. list-table::
   :header-rows: 1

   * - Corner
     - SS
     - TT
     - FF
   * - Bound on the change of any clock arrival
     - 6.6 ps
     - 4.0 ps
     - 2.8 ps

For scale, release 1.2's ECO rerouted four ``clk`` tree nets and put 20.0 fF beside the ``pclk``
trunk, which moved the ``pclk`` registers by 22.6 ps at SS (record "Release 1.2 ECO").

``make clock-insertion-eco-faults`` compares release 1.3's top with itself at SS, with the
grounded capacitance of the clock leaf net of ``u_regs.response_data_q[30]`` made ten times
larger on one side, and must fail on the registers of that leaf. It must also fail, before any
session, when the two SPEF files carry different writers. Release 1.3's top against itself
with the same SPEF gave a change of 0.00 ps at every one of its 36,910 clock pins at SS. With
the capacitance of that leaf net ten times larger, 28 pins moved beyond the bound, the worst by
+15.5 ps, and with five times, 13 pins, the worst by +7.0 ps.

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

Testbench cases
---------------

Since release 1.3 the reference model holds release 1.2's register itself, and the cases that it
writes into ``tests/cases`` must be release 1.2's. ``make check-cases`` runs
``model/gen_cases.py`` into a scratch folder and holds the ``.hex`` files of ``tests/cases`` to
its output and to ``tests/cases/release_1_2``, byte for byte. It also reads the bench runs of
``designs/ce_top.json`` and needs the items, snapshot and beat files of each. It fails when the
model exits with an error, on a folder without case files, a file that is missing on one side,
a file that differs (reported at its first differing line), and a design description that it
cannot read. ``make check-cases-faults`` runs it on a copy of the cases in which the registers
run's read of 0x8C expects no PSLVERR and on a copy without ``rings_snaps.hex``, and passes only
when each fails with the line that names its fault.

Spare cells
-----------

Both levels carry groups of spare cells from the layout's spares stage, so that a later fix can
be made in metal only. ``make check-spares-slice`` and ``make check-spares-top`` hold each level's
final DEF and final netlist to the plan in its layout settings (``spare_groups``, ``spare_mix``,
``spare_high_kinds`` and ``spare_reach``), with the pin directions and cell sizes of the platform's
LEF views. A spare is known by its name, ``spare_gNN_`` followed by its kind and a number, or by
``tielo`` or ``tiehi`` for the group's two tie cells. The check prints one line for each rule:

.. list-table::
   :header-rows: 1

   * - Rule
     - Passes when
   * - ``groups``
     - exactly the planned number of groups is present, numbered from ``spare_g00``
   * - ``mix``
     - every group holds the planned number of each kind, each of the planned cell, and both tie
       cells, and every spare is placed
   * - ``netlist``
     - the netlist holds the same spares as the DEF, and each of their pins meets the same pins
       on its net in both files
   * - ``gate inputs``
     - every input of a spare gate is driven by a tie cell of its own group, the high one for the
       kinds in ``spare_high_kinds`` and the low one for the rest
   * - ``gate outputs``
     - no output of a spare gate has a net
   * - ``flop data``
     - the D pin of every spare flop is driven by a tie cell of its own group
   * - ``flop clocks``
     - the clock pin is reached from a scan clock of the level (``clk``, or ``pclk`` at the top)
       only through the kinds of cell that the ungated branches of the functional flops use,
       as read from the same DEF, and through an even number of inverters
   * - ``flop scan enable``
     - SE is reached from ``scan_en`` through buffers only
   * - ``flop scan inputs``
     - SI is driven by a scan flop or a ``scan_in`` port, through buffers or inverters
   * - ``flop outputs``
     - QN reaches exactly one load, the SI of the next link on the same clock or a ``scan_out``
       port, either directly or through buffers that drive nothing else (the scan path's hold
       buffers)
   * - ``tie cells``
     - every spare tie cell drives inputs of spare cells only
   * - ``reach``, one line for each kind
     - every placed functional cell lies within ``spare_reach`` of a spare of that kind

A functional cell is any placed standard cell that is not a spare, a tap, a filler or a decap.
The SRAM macros and the slices are left out. Distances are Manhattan, between cell centres, and
each reach line names the farthest cell, its distance and the spare nearest to it. The clock
line lists the kinds of cell found on each clock's ungated branches. A rule that finds nothing to
judge fails too (a level without spare gates fails ``gate inputs``), and so does a file that is
missing or that the check cannot read.

The spares belong to the base layers, so ``check-spares-top`` reads the top that the flow lays
out in ``build/ce_top`` (``TOP_DIR``) and not ``RELEASE_TOP_DIR``.

A metal-only ECO takes spares into use on purpose, so its top is checked with the list of the
spares that it uses (``--used-spares``). ``make check-spares-eco`` reads ``build/ce_top_eco``:
its final DEF and netlist and ``used_spares.txt``, a tab-separated table whose header line is
``instance``, ``master``, ``pins`` and ``use``. Each row gives a used spare, its cell, every
signal pin after the edit as ``PIN=NET`` separated by commas (``PIN=`` for a pin without a net)
and a short note of what it does. Lines starting with ``#`` are comments. Two rules change:

.. list-table::
   :header-rows: 1

   * - Rule
     - Passes when
   * - ``used spares``
     - every listed cell is a spare of the DEF with the listed master, the list names each of its
       signal pins once, each pin is on the listed net, and the spare is in use: a gate has an
       input that no tie cell drives and an output with a load, a flop has its D off the tie
       cells and a load on QN besides its scan link, and a tie cell drives something other than
       an unused spare
   * - ``reach ... after the ECO``
     - every placed functional cell, the used spares among them, lies within ``spare_reach`` of an
       unused spare of that kind

The gate, flop data and flop output rules hold every unlisted spare as the spares stage left
it. A used flop keeps its clock, scan enable and scan link, so the flop rules apply to it too,
with its logic allowed on QN beside the next link. The check then lists the squares of the
spares stage (``spare_pitch`` from the rows' lower left corner, each square taking the groups
whose cells' mean centre lies in it) in which the ECO left no unused spare of a kind.

``make check-spares-faults`` writes two broken copies of the final slice's DEF and netlist under
``build/checks/spares/broken`` with ``tests/cases/break_spares.py``. The first has no group 7,
whose two flops leave their chains (each flop's scan input net takes over what its output net
fed). In the second, ``spare_g03_flop1`` takes its D from the data net of the nearest
functional register instead of its tie cell. The target passes only when the check fails on
each copy with the line that names the fault (``groups`` with ``missing spare_g07``, and
``flop data`` with ``spare_g03_flop1``), and when the copy's ``netlist`` line passes, so that the
failure comes from the fault and not from a difference between the two copied files. The copy
without group 7 also fails the reach lines, since the cells of that group's square then lie
beyond ``spare_reach`` of every spare.

``make check-spares-eco-faults`` makes its inputs from release 1.3's final top in
``build/ce_top`` with the same script. ``--use-spare`` splices a spare inverter or buffer in
front of the nearest functional gate input, as an ECO would, and writes the list of used spares.
The check must pass on the copy with ``spare_g20_inv0`` spliced and listed. It must then fail
with ``used spares`` when the list also names ``spare_g22_buf0``, which is left tied, with
``gate inputs`` when ``spare_g21_inv0`` is spliced too but left off the list, and with ``used
spares`` when the list gives ``spare_g20_inv0`` its old tie net.

Release 1.1 targets
-------------------

Release 1.1 recovers area and power at the same clock and the same specification. Its own
targets are not the specification's, so sign-off records their figures through goals without
a bound, and ``make job-targets`` holds them to these bounds:

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Read from
   * - Placed cells of the engine, four slices and the top
     - at most 140,000
     - ``record_placed_cells`` of both levels, sign-off's count, and the
       number of ``ce_slice`` blocks in the top's cell count
   * - Hold buffers on scan paths, at each level
     - at most 737 in the slice and 258 in the top, a quarter of release 1.0's
     - the table "hold buffers by the path they sit on" of ``make cell-counts``
   * - Power of the engine at TT on the workload
     - at most 157.61 mW, release 1.0's as recorded
     - the top's ``power_mw``, which counts each slice at its own level's figure

The record keeps each configuration's figures under the configuration's name, so the check reads
the top's under the released top's configuration (``RELEASE_TOP_SIGNOFF``, which
``JOB_TARGETS_TOP_RECORD`` follows). It keeps sign-off's main figures and each goal's formula under the
goal's own name, so the configurations copy ``placed_cells`` and the power groups into
``record_placed_cells``, ``record_macro_power_mw``, ``record_clock_power_mw``,
``record_sequential_power_mw`` and ``record_combinational_power_mw``, and add ``standard_cell_power_mw`` (``power_mw`` less
``macro_power_mw``). A run without ``--record`` compares these with the record like the main
figures, and its item ``listed`` counts those that the record lacks, so the record should hold
them (the slice's whole run with ``--release`` on slice run 27 passed with them compared). The check fails on a missing record, report or figure, on a line of the
record or of the hold table that it does not parse, on a hold table whose rows do not add up
to its total, and when a level's recorded placed cells differ from the final standard cells of
its cell count, since the two must come from the same layouts. The cell count lists only the
paths that have a hold buffer, so a hold table without a scan-path row counts none. The
report also gives each level's power groups as recorded and the standard cells' share of the
engine.

The figures are those of the last ``--record`` run, which is why ``make signoff`` runs the check
only when it records (``make release`` does). Without ``--record`` the record still holds an
earlier build's figures, and the check would judge those.

On release 1.0 (slice run 27 and top run 28) the figures were recorded by ``signoff run
--only placement,power,goals --record`` at each level on a copy of the release build, with
the same placement and power figures as the release run (the top's goals check of that run
reported the testbench goals as unmeasured, since ``--only`` left the testbench out). The
check then fails, as it must before release 1.1:

.. code-block:: text

   FAIL  placed cells of the engine: 4 x 25,933 + 51,517 = 155,249 (at most 140,000)
   FAIL  ce_slice: 2,948 hold buffers on scan paths (at most 737)
   FAIL  ce_top: 1,033 hold buffers on scan paths (at most 258)

The power bound is release 1.0's figure as the record holds it, 157.61 mW (sign-off's
157.60998 mW), so that release 1.1 passes only if the engine draws no more than release 1.0
did. Release 1.0 itself meets that bound.

From release 1.3 both levels carry spare cells, which release 1.1's bounds did not foresee. The
check judges each figure without the spares and prints it with them beside it. The spares are
the spare cells, the clock-tree cells whose every sink is a spare flop and the hold buffers that
end only at a spare's scan input, as the cell count finds them, and their power comes from the
power split, which the check runs first. It fails when the count and the split find different
spares. A spare that a metal-only ECO uses counts as logic, as the cell count gives it, and the
placed-cells line names how many there are at each level.

``make job-targets-faults`` runs the check on seven broken inputs and passes only when each
fails with the line that names its fault: the record without the top's placed cells, the
record with its fifth line cut short, the record with the top's power raised to 170 mW, a top
cell count without its hold table, a count folder without the slice's report, a top count whose
line of used spares does not add up, and a slice power split with one spare more than its cell
count.

Power by kind of cell
---------------------

``make power-groups`` splits each level's power at TT on the workload into macros, clock tree
(clock buffers and clock gates), registers, hold buffers, setup and electrical repair
(``rebuffer``, ``split``, ``remap``, ``clone`` and the slew, length, capacitance and fanout
buffers), port buffers and other logic, by the instance kinds of ``make cell-counts``. A cell
of the synthesized netlist is a register, a clock gate or other logic by its master, and a
cell that layout added takes the kind of its name. OpenSTA reads the final netlist of the
level's sign-off run, its TT parasitics, the TT Liberty of the kit, the macros and the slice
view, the functional SDC, and the activity that sign-off's power check took from the
workload on that netlist (``build/signoff/NAME/activity/activity.tcl``). Each macro counts
the configuration's 3.0 mW besides its Liberty power, as sign-off's power check does, and the
top counts each slice at the slice's own total from the same target.

The split fails on a missing input, an error of the timer, a cell without a power row, and
when fewer than 95% of the standard cells' output pins take their activity from the workload
or from the clock. The timer treats the read data of a macro and the outputs of the slice
view as register outputs, whose activity it derives from the clock arcs, so the buffers
behind them are counted as not annotated (none in the slice, 1,737 of 52,064 pins in the
top). ``make power-groups-faults`` runs the slice with its activity cut to the first quarter of
the file, and the split fails with 23.0% of the output pins annotated.

Release 1.0 (slice run 27 and top run 28), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Slice cells
     - Slice
     - Top cells
     - Top
   * - Macros
     - 4
     - 23.947
     - 2
     - 11.972
   * - Slices
     -
     -
     - 4
     - 117.080
   * - Clock tree
     - 845
     - 2.230
     - 298
     - 5.406
   * - Registers
     - 7,003
     - 2.330
     - 8,619
     - 12.498
   * - Hold buffers
     - 4,150
     - 0.108
     - 6,878
     - 1.894
   * - Setup and electrical repair
     - 1,675
     - 0.281
     - 12,411
     - 5.899
   * - Port buffers
     - 290
     - 0.025
     - 859
     - 0.486
   * - Other logic
     - 11,970
     - 0.348
     - 22,452
     - 2.900
   * - Total
     - 25,937
     - 29.270
     - 51,523
     - 158.136

The totals lie within 0.072 mW (0.25%) of the slice's sign-off figure of 29.198 mW and within
0.526 mW (0.33%) of the top's 157.610 mW, of which 0.29 mW is the four slices. Compared
instance by instance with sign-off's power table of the slice, the difference sits in the
scan flops (+0.059 mW) and the clock buffers (+0.037 mW), and the macros read 0.021 mW less.
The split reads the SDC's clock, from which the timer takes the clock network's activity,
while sign-off's power check reads only the SDC's drivers and loads. The standard cells of
the engine draw 4 x 5.32 + 29.08 = 50.4 mW, and the hold buffers and repair buffers that
layout added draw 4 x 0.389 + 7.793 = 9.3 mW of that. This is the most that removing them can
save, before the wires and loads that go with them.

Release 1.1 (slice run 28 and top run 29) beside release 1.0, in mW, from ``make power-groups``
on the release build:

.. list-table::
   :header-rows: 1

   * - Group
     - Slice, 1.0
     - Slice, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Macros
     - 23.947
     - 23.947
     - 11.972
     - 11.972
   * - Slices
     -
     -
     - 117.080
     - 116.984
   * - Clock tree
     - 2.230
     - 2.230
     - 5.406
     - 5.646
   * - Registers
     - 2.330
     - 2.336
     - 12.498
     - 12.506
   * - Hold buffers
     - 0.108
     - 0.083
     - 1.894
     - 2.095
   * - Setup and electrical repair
     - 0.281
     - 0.271
     - 5.899
     - 5.963
   * - Port buffers
     - 0.025
     - 0.027
     - 0.486
     - 0.493
   * - Other logic
     - 0.348
     - 0.353
     - 2.900
     - 2.528
   * - Total
     - 29.270
     - 29.246
     - 158.136
     - 158.188

The slice's 2,274 fewer hold buffers sit on scan paths, which do not switch on the functional
workload, so they save only 0.025 mW. At the top the xp5 gates take 0.372 mW off the other
logic, but the top's tree (373 cells against 298) draws 0.240 mW more and its hold buffers
0.201 mW more, although there are 1,572 fewer of them. We did not split the hold buffers'
power by path, so which of them switch more on the workload is not known. Sign-off's own
figure for the engine rose from 157.61 to 157.65 mW, 0.04 mW over release 1.1's bound.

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

Release 1.1
~~~~~~~~~~~

``make signoff`` with ``--record`` in the release 1.1 run, on slice run 28 and top run 29
(record "Release 1.1"), ran the same checks, and all passed but the check of release 1.1's
targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, slice and top
     - pass: utilization 52.1% and 53.9%, row channels 9.66 um, column 54.59 um
   * - Scan flush
     - pass: all 4 slice chains and 21 top chains on the final netlists, and on the hand-off
       netlists
   * - Four-state reset
     - pass: the top's RTL and both final netlists
   * - SLVT share, capacity, ECO routes
     - pass
   * - Flat timing
     - pass in both modes at SS, TT and FF. Register paths read +34.1 ps setup at SS and
       +9.9 ps hold at FF, and input ports +12.3 ps hold at FF against the level's own
       reference.
   * - Clock insertion
     - pass: the top's port registers within 16.5 ps of their mean and each slice's within
       9.5 ps (bar 47.2). The slices' register means lie within 1.8 ps of the top's own at SS
       (472.7 to 473.9 ps against 472.1 ps).
   * - Release 1.1 targets
     - fail on two of four

::

    FAIL  placed cells of the engine: 4 x 23,619 + 47,206 = 141,682 (at most 140,000)
    PASS  ce_slice: 385 hold buffers on scan paths (at most 737)
    PASS  ce_top: 127 hold buffers on scan paths (at most 258)
    FAIL  power of the engine at TT on the workload: 157.65 mW (at most 157.61)

The fault cases were not run again on release 1.1's layouts.
