# Warminster-CE

Warminster-CE is the constant engine of the GPU command processor. The
micro-engine writes masked 128-bit constant lines into a 32 KB staging RAM and
asks for dumps; each dump is written over a 256-bit AXI4 master into one of four
memory rings as a versioned snapshot, reported to the draw engine once all its
write responses are back. It is built in ASAP7 at 1.06 GHz as four identical
hardened slices (`ce_slice`) under a top (`ce_top`), on a copy of the ASAP7
platform from which the withdrawn 256x128 SRAM is removed at build time. Each
slice keeps its 8 KB on four 256x64 macros.

![ce_top after routing](doc/images/ce_top_routed.png)

The routed top (run 25): four slices about a central column that holds the
dump buffer's two 64x256 macros and the top's logic, with the wires that cross
the slices on M6 and M7. The routed slice is in
`doc/images/ce_slice_routed.png`.

**Status: both levels signed off.** The slice (run 12) and the top with the
four hardened slices (run 25) each reached GDS and a whole `signoff run` in both
modes (`func`, `shift`) at SS, TT and FF, and each ended in `SIGNOFF PASS`
(the recorded figures in `runs/signoff.csv`; records "Whole sign-off runs of the slice" and "Sign-off runs of the top").
The project's own checks pass on the same netlists and layouts: scan flush of
all 21 chains, the four-state reset check, flat timing of the whole hierarchy
in both modes at every corner, clock insertion and balance, floorplan, SLVT
share and capacity (document "Warminster-CE project checks"). `signoff/pending` is empty. What is open
is listed at the end.

## RTL freeze

The RTL is frozen as of commit 9e58004 ("Keep the APB request fields and
the core's response through a reset" is the last RTL change). Both levels were
built from it to GDS and signed off: the slice in run 12, the top in run 25.
Later RTL changes need a reason from a report, a review finding or a failing
test, named in the commit.

| Level | Die | Core | Starting utilization (target) | Channels |
|---|---|---|---|---|
| `ce_slice` (run 12) | 133.27 x 97.74 um, 13,026 um2 | 132.19 x 96.66 um, 12,778 um2 | 52.1% (52%) | none |
| `ce_top` (run 25) | 330.91 x 206.82 um, 68,439 um2 | 329.83 x 205.74 um, 67,860 um2 | 53.9% (54%) | row channel 10.18 um (limit 12), column 57.24 um |

## Targets and measured results

Figures are from the runs given, built from commit 8dfb589 (the flow of both
runs). A later commit tightened the bench's check of the readies after a core
reset, and both layouts were signed off again with it, with the same figures;
the other later commits change documents and records. Sign-off times SS
(0.63 V, 100 C), TT and FF with 5% OCV, on its own extraction of each layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | slice run 12 (record "Whole sign-off runs of the slice") |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, the slices as their views | top run 25 (record "Sign-off runs of the top") |
| Core clock, setup | 943 ps at SS, slack >= 0 | slice +45.8 ps, top +24.8 ps (sign-off, both modes, SS, TT and FF) | slice 12, top 25 |
| Hold | slack >= 0 at every corner | slice +9.7 ps, top +4.5 ps (`fetch_in[71]` at FF) (sign-off) | slice 12, top 25 |
| Clock-pin slew | at most 60 ps at TT | slice 28.2 ps, top 33.0 ps (sign-off) | slice 12, top 25 |
| Port registers about the mean clock arrival | within 47 ps (5% of the period) | slice 11.1 ps, top 11.6 ps (sign-off); across the flat hierarchy 23.7 ps | slice 12, top 25; `make clock-insertion` |
| Slices balanced with the top's tree | slice pins early by the slice's insertion delay | slices' registers within 0.7 ps of the top's own mean at SS and 4.3 ps at FF, flat on the router's extraction (4.8 to 25.4 ps ahead in top run 25) | top 26 (`make clock-insertion`; record "Top run 26") |
| Flat timing of the hierarchy | every mode and corner met | met in both modes at SS, TT and FF: register paths +30.7 ps setup at SS, +8.6 ps hold at FF | top 25 (`make flat-timing`) |
| Port budgets (micro-engine 380 ps, draw engine 425, AXI 520, fetch 470, APB 4 ns) | every port path meets | met in both modes at all corners (sign-off's slack and sdc checks) | top 25 |
| Snapshot of 1,024 beats with one update a cycle | at most 1,040 cycles | 1,035 cycles | testbench `workload`, RTL and gate-level |
| W gap and update stalls during that snapshot | 0 and 0 | 0 and 0 | testbench `workload` |
| Dump latency, uncontended | at most 8 cycles | the RTL assertion (beat on the port by cycle 8) holds in every run | all testbench runs |
| SLVT share | at most 25% per level | 0% at both levels (25,610 slice cells, 50,907 top cells) | `make check-vt` on the final netlists |
| Starting utilization | slice 52%, top 54% | 52.1% and 53.9% | `make check-floorplan-slice`, `check-floorplan-top` |
| Channels between slices | at most 12 um | row channel 10.18 um (column 57.24 um) | top 25 |
| Static IR drop | 3% per rail, as 1% slice and 2% top | slice 0.18%, top 1.15% (sign-off) | slice 12, top 25 |
| Power at TT, workload | none set | slice 29.4 mW, top 158.6 mW with the four slices (sign-off) | slice 12, top 25 |
| No 256x128 instance, 32 KB staging | none; 32 KB | none; 4 slices x 2 banks x 2 x 2,048 bytes = 32,768 bytes | `make check-capacity` |
| Outline | about 1.6:1, wide side horizontal | top 330.91 x 206.82 um (1.60:1); slice 133.27 x 97.74 um | top 25, slice 12 |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 95%; slice 96.7% and 95% with the slice bench (90% and 80% by the top's bench alone) | `--only mutants` draws of the record "Mutant closure" |
| Coverage | 90% of lines and branches | 100% of lines (1,067) and 100% of branches (388) | top 25 sign-off |
| Equivalence, DRC, LVS | proved, clean | proved, no judged DRC marker in the windows read, matched, at both levels | slice 12, top 25 sign-off |
| Scan and reset | every chain flushes; no control output unknown after reset | 21 chains flush (slice 2,007 shifts, top 2,378); reset check passes on RTL and both final netlists | `make own-checks` on the final netlists of slice 12 and top 25 |

## Building and testing

The test command is `make ci` (run by `.ci/run`, step by step). It runs, in order:
the lock comparison; the testbench, coverage and mutants through sign-off at the top and
the testbench at the slice; the slice's synthesis, floorplan, power grid, scan,
placement and floorplan check; the equivalence proof of the slice's placed
netlist; the scan flush and the four-state reset check; and the early sign-off of both
levels (the slice on its placed DEF, the top on its synthesized netlist).

`make signoff` builds both levels from a clean checkout to GDS (about 15
minutes on 8 threads on the machine of runs 12 and 25), runs the sign-off
command on the slice and then on the top (17 and 49 minutes at `-j 4` in those
runs), then the project's own checks on the final netlists (`make
own-checks`: floorplan, scan flush, reset, flat timing, clock insertion, SLVT
share, capacity), and then writes the hand-off views and reads them back.
Every part runs even when an earlier one fails, and the
target fails if any did. `make handoff` writes each level's views for chip
integration into `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, the
netlist, SPEF, self-contained SDC of both modes, the scan chains and the memory
map. `make handoff-readback` reads them back in fresh OpenSTA sessions and holds
their slack to sign-off's, and `make handoff-scan-flush` shifts through every
chain of the hand-off netlists (`doc/integration.rst`).

Other targets:

- `make bench` runs the nine testbench runs of the top and the three runs of
  the slice's own bench in Verilator; `make cases` regenerates the top's
  inputs from the reference model.
- `make model` checks the two Murphi models (outside CI; it installs rumur).
- `make final-slice`, `make abstract-slice`, `make final-top`, `make abstract-top`
  run the flow to GDS and write the hand-off views; each stage reruns only when
  the content of its inputs changes. `make pictures` draws the placed and
  routed levels.
- `make scan-flush-faults`, `reset-check-faults`, `count-checks-faults`,
  `flat-timing-faults`, `clock-insertion-faults` and `handoff-readback-faults`
  run each project check on a broken copy and pass only when the check fails.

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

Nothing that sign-off judges is open: `signoff/pending` is empty. These were
seen and left:

- DRC is sampled. Sign-off's deck reads 143 of the top's 714 windows and 36 of
  the slice's 140 (`--seed` draws others); the other windows were not read. Two
  V0.M1.AUX.3 markers in top run 23 came from router patches that widened M1
  pins; with the vias kept inside the pins no such patch is left in either
  level, which was counted in the DEF, not by a DRC of every window.
- The top's ECO stage adds about 8,000 M1 patches of the pin's own width on
  nets it does not change (10,147 in run 23, 8,089 in run 25). Sign-off's DRC
  judged none of them in the windows it read; why the router adds them was not
  found.
- Hold at the top is thin at the fetch inputs: +4.5 ps at FF on `fetch_in[71]`
  (sign-off). Flat timing reads the same input paths at up to -4.5 ps at FF,
  because read flat the port budget's reference takes the slices' registers
  into its mean clock arrival; flat timing reports port paths and judges only
  register paths (document "Warminster-CE project checks").
- Slices 1 and 3 get one delay buffer on their clock pin and arrive 24.9 and
  25.4 ps ahead of the top's own registers at SS (flat), slices 0 and 2 within
  6.2 ps: a buffer step is about 19 ps against a tolerance of 8 ps.
- Surviving mutants. In the top's draw 2 of 30 survive (and 1 of 20 control
  mutants), in the slice's 1 of 30 and 1 of 20 with the slice's own bench,
  which counts only while the design is open; by the top's bench alone, as at
  a release, 3 of 30 and 4 of 20 survive there (record "Mutant closure").
  Read from the RTL, not proved: the top's retire-pressure survivor changes
  only when merge-buffer entries retire, which the interface leaves free; the
  top's read credit stuck at 1 is masked by the top's own limit of four
  unpaired lines per slice and fails the slice bench at the slice's ports; the
  top's idle-count survivor and the slice's survivors 10 and 99 look
  equivalent at the ports.
- The four reset-synchronizer flops have asynchronous resets, which no ASAP7
  scan flop has, so they stay off the scan chains.
- The fetch pins stand within 70 um of the column on each side, nearer than
  the plan's spread along the whole south and north edges, so that the port's
  buffer can drive the pin wire without repeaters (top run 22).
- The staging macros draw 24.0 mW of the slice's 29.4 mW, twice the 3 mW a
  macro that the IR budget assumed; the drop is still 0.18% of the slice's 1%.
  The SRAM views are typical only, so paths through them and their power are
  estimates.
- The slice's scan enable has no tree designed for it; repair buffers its net,
  and it meets its slew limits in sign-off.
- The top's standard cells came out 2.4 times the plan's estimate, and the
  slice's 47% larger; the outlines grew with them (specification, section
  "Floorplan").
- Stage stamps hold the files' paths as well as their content, so a build
  folder under another name reruns every stage.
