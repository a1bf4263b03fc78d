# Warminster-CE

Warminster-CE is the constant engine of the GPU command processor. The
micro-engine writes masked 128-bit constant lines into a 32 KB staging RAM and
asks for dumps. Each dump is written over a 256-bit AXI4 master into one of
four memory rings as a versioned snapshot, and the draw engine is told once all
its write responses are back. It is built in ASAP7 at 1.06 GHz as four identical
hardened slices (`ce_slice`) under a top (`ce_top`), on a copy of the ASAP7
platform from which the withdrawn 256x128 SRAM is removed at build time. Each
slice keeps its 8 KB on four 256x64 macros.

![ce_top floorplan](doc/images/ce_top_floorplan.png)

The top's floorplan (top run 28): four slices about a central column that
holds the dump buffer's two 64x256 macros and the top's logic, with the pin
sides. The routed layouts are in `doc/images/ce_top_routed.png` and
`doc/images/ce_slice_routed.png`.

**Status: release 1.0, both levels signed off.** Slice run 27 and top run 28
were built from a clean checkout into an empty build folder at 8 threads, and
each level ended in `SIGNOFF PASS` in a whole run with `--record` and again
with `--release` (record "Release 1.0: slice run 27 and top run 28"). The
project's own checks passed on the same layouts, and the hand-off views read
back within 1.1 ps of sign-off. `signoff/pending` is empty. What stays open
is listed below.

## Targets and measured results

Figures are from the release run: slice run 27 and top run 28, built and
signed off from commit 9eadda3, with the hand-off views from commit f40f746
(the hand-off SDC script is the only difference). Two earlier builds gave
the same layouts byte for byte. Sign-off times SS (0.63 V, 100 C), TT and FF
with 5% OCV, on its own extraction of each layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | slice 27 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release`, the slices as their views | top 28 |
| Core clock, setup | 943 ps at SS, slack >= 0 | slice +47.1 ps, top +22.3 ps (sign-off, both modes, all corners) | slice 27, top 28 |
| Hold | slack >= 0 at every corner | slice +10.9 ps, top +10.4 ps (sign-off) | slice 27, top 28 |
| Clock-pin slew | at most 60 ps at TT | top 29.3 ps (sign-off) | top 28 |
| Slices balanced with the top's tree | within the tree's 8 ps | slices' register means 479.6 to 484.4 ps against the top's own 481.2 ps at SS, flat | top 28, `make clock-insertion` |
| Port registers about the mean clock arrival | within 47.2 ps | top 36.5 ps, each slice 11.0 ps, flat at SS | top 28, `make clock-insertion` |
| Flat timing of the hierarchy | every mode and corner met | met: register paths +31.5 ps setup at SS, +10.4 ps hold at FF; input ports +14.6 ps hold at FF | top 28, `make flat-timing` |
| Die area (outline at RTL freeze) | slice at most 13,050 um2, top at most 68,500 um2 | 12,679.5 and 67,049.7 um2 | slice 27, top 28 |
| Placed cells of the engine | about 99,000 (specification's first estimate) | 155,249 = 4 x 25,933 + 51,517 (sign-off's count); the specification's planned size is now about 155,000, with the reason in the table "Planned size" | slice 27, top 28 |
| Macros | 18 | 18: four 256x64 in each slice, two 64x256 in the top | `make check-capacity` |
| Snapshot of 1,024 beats with one update a cycle | at most 1,040 cycles | 1,035 cycles | testbench `workload`, top 28 sign-off |
| W gap and update stalls during that snapshot | 0 and 0 | 0 and 0 | testbench `workload` |
| Dump latency, uncontended | at most 8 cycles | 7 cycles by design; the RTL assertions hold in every run; first data beat 12 cycles after the dump handshake | all testbench runs |
| SLVT share | at most 25% per level | 0% at both levels | `make check-vt`, release run |
| Static IR drop | 1% slice, 2% top | slice 0.32%, top 1.07% (sign-off) | slice 27, top 28 |
| Power at TT, workload | none set | slice 29.2 mW, top 157.6 mW with the four slices; split by kind of cell in `doc/checks.rst` | slice 27, top 28, `make power-groups` |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 95%; slice 96.7% and 95% | slice 27, top 28 sign-off |
| Coverage | 90% of lines and branches | 100% and 100% | top 28 sign-off |
| Equivalence, DRC, LVS | proved, clean | proved, no judged marker, matched at both levels | slice 27, top 28 |
| DRC windows read | clean (sign-off reads a drawn sample) | at least 61.4% of the slice and 51.2% of the top, no judged marker | slice 27, top 28, `make drc-windows` |
| Scan and reset | full scan, synchronous resets | every flop on a chain (36,631 in 21 chains), all chains flush; reset check passes on RTL and both netlists | release run own checks |

## Release 1.0

- Commit: 9eadda3 for the layouts and sign-off, f40f746 for the hand-off views.
  A checkout of 9eadda3 builds the released layouts with `make release` from
  an empty build folder at 8 threads, and a checkout of f40f746 writes the
  hand-off views as they were delivered.
- Layouts: slice run 27 and top run 28 (record "Release 1.0: slice run 27 and
  top run 28").
- Delivered by `make handoff` into `build/handoff`: for each level GDS, LEF,
  Liberty at SS, TT and FF (each written in a session of its own), the final
  netlist, SPEF (one file for SS, TT and FF, since the kit has one set of RC
  rules), self-contained SDC of `func` and `shift`, the
  scan description, and the memory map (`doc/integration.rst`).
- Signed off: `SIGNOFF PASS` at both levels, with and without `--release`.
- Hand-off views read back in fresh timing sessions within 1.1 ps of sign-off
  at every level, mode and corner (tolerance 2 ps).
- Open: the items below.

| Figure | Slice run 27 | Top run 28 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |
| Setup slack, worst of all modes and corners | +47.1 ps | +22.3 ps |
| Hold slack, worst of all modes and corners | +10.9 ps | +10.4 ps |
| Die area | 12,679.5 um2 | 67,049.7 um2 |
| Placed cells (sign-off's count) | 25,933 | 51,517; the engine 155,249 |
| Hold buffers on scan paths (`make cell-counts`) | 2,948 of 4,150 | 1,033 of 6,878 |
| Static IR drop | 0.32% | 1.07% |
| Power at TT on the workload | 29.2 mW | 157.6 mW with the four slices |
| Snapshot of 1,024 beats | | 1,035 cycles, no W gap, no update stall |

## Building and testing

The test command is `make ci` (run by `.ci/run`, step by step). It runs, in order:
the lock comparison (sign-off's limits and the testbench in `tb/`, both the
specification's, compared with its locked copy; `signoff/pending` is the one
list of open items); the testbench, coverage and mutants through sign-off at the top and
the testbench at the slice; the slice's synthesis, floorplan, power grid, scan,
placement and floorplan check; the equivalence proof of the slice's placed
netlist; the scan flush and the four-state reset check; and the early sign-off of both
levels (the slice on its placed DEF, the top on its synthesized netlist).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on the slice and then on the top, then the project's own
checks on the final netlists (`make own-checks`: floorplan, scan flush, reset,
flat timing, clock insertion, SLVT share, capacity, ECO routes), and then
writes the hand-off views and reads them back. Every part runs even when an
earlier one fails, and the target fails if any did. In the release run, on 15
cores at 8 threads, the layouts took 10 minutes, the slice's sign-off 11 and
the top's 28, the own checks 17 and the hand-off with its read-back 10.
`make handoff` writes each level's views for chip integration into
`build/handoff`: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF,
self-contained SDC of both modes, the scan chains and the memory map. It needs
both sign-off runs, whose constraints name the registers that the port
budgets count from. `make handoff-readback` reads the views back in fresh
OpenSTA sessions and holds their slack to sign-off's, and `make
handoff-scan-flush` shifts through every chain of the hand-off netlists
(`doc/integration.rst`).

Other targets:

- `make bench` runs the nine testbench runs of the top and the three runs of
  the slice's own bench in Verilator; `make cases` regenerates the top's
  inputs from the reference model.
- `make model` checks the two Murphi models (outside CI; it installs rumur).
- `make final-slice`, `make abstract-slice`, `make final-top`, `make abstract-top`
  run the flow to GDS and write the hand-off views; each stage reruns only when
  the content of its inputs changes. `make pictures` draws the placed and
  routed levels.
- `make drc-seeds` runs sign-off's drc check on the final layouts with further
  seeds, each into its own folder, and `make drc-windows` records which
  windows all those runs read and every marker they judged.
- `make cell-counts` counts each level's cells by unit and by kind, and
  `make power-groups` splits each level's power at TT on the workload by
  kind of cell, from the final netlist, parasitics and activity of its
  sign-off run.
- `make job-targets` holds release 1.1's own targets (placed cells, hold
  buffers on scan paths, power) to their bounds, from `runs/signoff.csv` and
  the cell counts. `make signoff` runs it when it records.
- `make scan-flush-faults`, `reset-check-faults`, `count-checks-faults`,
  `flat-timing-faults`, `clock-insertion-faults`, `handoff-readback-faults`,
  `drc-windows-faults`, `job-targets-faults` and `power-groups-faults` run
  each project check on a broken copy and pass only when the check fails.

The project needs the machine's sign-off command (`signoff`), which judges what
the project builds, and four tools for synthesis, layout, simulation and
equivalence, described in `tools/README.rst`, with Verilator, OpenROAD and
OpenSTA, KLayout's Python module, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking, budgets and RTL freeze.
- `doc/interface.rst`: ports, registers, and the outcome where requests meet.
- `doc/memory_map.rst`: the rebanked memory map, beat and snapshot layout.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/models.rst`: the protocol models and what they found.
- `doc/checks.rst`: the project's own checks beside sign-off.
- `runs/runs.rst`: every run that decided something, with its record;
  `runs/signoff.csv` holds the recorded sign-off figures.

## Open items

Closed in this release, each with its run record: repeatable builds with
content-only stamps ("Repeatable builds", and byte-identical layouts from
three builds of the release sources); the slices balanced with the top's tree
and flat timing that judges port paths ("Top run 26: slices balanced with the
top's tree"); an ECO that keeps the wires of untouched nets ("Top ECO:
untouched nets keep their wires"); reset synchronizers from flops without
reset, so that every flop is on a chain; better tests for the surviving
mutants ("Mutant closure after the reset synchronizer change"); cell counts
per unit and kind ("Cell counts, and the inverters behind registers"); the
hand-off read-back within its tolerance ("Hand-off read-back: the reference
register of the port budgets"); DRC on further draws of windows ("DRC windows
of the release layouts").

Open, with figure and cause:

- DRC is sampled. Eleven runs of sign-off's drc check at the slice and
  thirteen at the top (the two whole runs and further seeds) read at least 61.4% of the slice's windows and
  51.2% of the top's, with no judged marker ("DRC windows of the release
  layouts"). Outside macros and slices the top's reads cover 97 of 100
  windows and the slice's 85 of 108. The windows over the SRAM macros, whose
  kit cells are empty, are almost never drawn, and 335 of the top's 593
  windows over its slices and macros were not read.
- Hold at the fetch inputs: the fetch R1 registers share no clock path with
  the reference register that the port budgets count from, which costs their
  inputs about 29 ps of hold at FF, and two tries at the cause did not raise
  it ("Top clock balance"). The margin holds in both readings of the release:
  sign-off's worst hold at the top is +10.4 ps, and flat timing reads every
  input port at +14.6 ps or more at FF.
- Surviving mutants (record "Mutant closure after the reset synchronizer
  change"): top 22, 27 and 97, slice 10 and 99, with a written argument each.
  The slice's own bench counts only while the design is open, not at a
  release.
- The engine's placed cells are 1.57 times the first estimate of 99,000. The
  specification's planned size was corrected with the reason, and no function
  was cut.
- The SRAM views are typical only, so paths through the macros and their
  power are estimates.
- The release's hand-off views were made after the clone had moved from
  commit 9eadda3 to f40f746 during the top's sign-off. The two commits differ
  in the hand-off SDC script alone, and no file that the layouts or sign-off
  read changed.
