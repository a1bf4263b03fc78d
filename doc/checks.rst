Warminster-CE project checks
============================

The sign-off command judges each level on its own. A few of the specification's targets lie
outside what it measures, and we check those with short scripts of our own. Each runs on the
final netlists and layouts, is part of ``make signoff`` (the ``own-checks`` target), and has a
make target that runs it once on a broken copy and passes only when the check fails with the
line that names the fault.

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
     - ``scan-flush-slice``, ``scan-flush-top``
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

The scan flush and the reset check are described in the record "Scan and reset checks". The
rest are described below.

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
time-out, a result line that the parser does not recognise, and negative setup or hold slack
on any register-to-register path, across a slice boundary or inside a level. Paths from input
ports and to output ports are reported and not judged here. Their budgets count from the mean
clock arrival at the level's own registers, which the level's sign-off reproduces; read flat,
the SDC's reference takes the slices' registers into that mean as well (4 x 7,003 registers
against the top's 8,489), which moved the top's port hold slack by up to 18 ps in the first
flat run. The report gives, for each session, the worst slack over all paths and over
register-to-register paths, the five worst paths of each kind, and the worst setup and hold
path in each direction across a slice boundary.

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
