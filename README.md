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

The top's floorplan (top run 33): four slices about a central column that
holds the dump buffer's two 64x256 macros and the top's logic, with the pin
sides. The routed layouts are in `doc/images/ce_top_eco_routed.png` (release
1.4), `doc/images/ce_top_routed.png` (release 1.3) and
`doc/images/ce_slice_routed.png`.

**Status: release 1.4, signed off at both levels.** Release 1.4 gives
`ERROR_SNAPSHOT` its LOST bit by a metal-only ECO on release 1.3's final top:
twelve of release 1.3's spare cells take the new logic, 29 nets are routed
again on M1 to M4, and every cell, the fill, the layers from V4 up, the
outline and every pin stay as release 1.3 left them. Release 1.3's sources
and flow are unchanged at the head and rebuild its slice and top byte for
byte, and the RTL and model changes are patches in `eco/`. Both levels were
built from a clean checkout into an empty build folder at 8 threads and
signed off with `make release` (records "Release 1.4 ECO" and "Release 1.4
function"): `SIGNOFF PASS` for `ce_slice` (slice run 30) and the ECO'd top
`ce_top_eco` (top run 33 with release 1.4 ECO 2), with `--record` and with
`--release`. In that run the clock arrival comparison with release 1.3
could not start its timer on relative paths; fixed in 145c90a, it passed on
the release build afterwards. Release 1.1's own targets on the engine's cells
and power stay missed (`make job-targets`, open items), so `make release`
ends with that check's error.

## Targets and measured results

Figures are from the release 1.4 run: slice run 30 and top run 33 with
release 1.4 ECO 2, built and signed off by `make release` at f78e987 from a
clean checkout (records "Release 1.4 ECO" and "Release 1.4 function"). The
slice and release 1.3's top are rebuilt byte for byte, so the slice's figures
are release 1.3's. Sign-off times SS (0.63 V, 100 C), TT and FF with 5% OCV,
on its own extraction of each layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | slice 30 |
| Sign-off, top | SIGNOFF PASS | `ce_top_eco`: SIGNOFF PASS, 30 checks with `--record`, `frozen` and `levels` among them; the slices as their views | top 33 + ECO 2 |
| Core clock, setup | 943 ps at SS, slack >= 0 | slice +46.0 ps, top +33.0 ps (sign-off, both modes, all corners) | slice 30, top 33 + ECO 2 |
| Hold | slack >= 0 at every corner | slice +13.2 ps, top +9.6 ps (sign-off) | slice 30, top 33 + ECO 2 |
| Clock-pin slew | at most 60 ps at TT | slice 27.0 ps, top 32.6 ps (sign-off) | slice 30, top 33 + ECO 2 |
| Slices balanced with the top's tree | within the tree's 8 ps | slices' register means 484.3 to 485.5 ps against the top's own 485.8 ps at SS, flat; within 2.7 ps at every corner | top 33 + ECO 2, `make clock-insertion` |
| Port registers about the mean clock arrival | within 47.2 ps | top 12.6 ps, each slice 12.6 ps, flat, worst corner | top 33 + ECO 2, `make clock-insertion` |
| Flat timing of the hierarchy | every mode and corner met | met: register paths +39.4 ps setup at SS, +11.5 ps hold at FF; worst of all +33.4 ps setup (an AXI input) and +7.4 ps hold (a fetch input, as the SDC reads flat) | top 33 + ECO 2, `make flat-timing` |
| Die area (outline at RTL freeze) | slice at most 13,050 um2, top at most 68,500 um2 | 12,679.5 and 66,124.8 um2, release 1.2's outline and pins | slice 30, top 33, `make check-floorplan-top` |
| Utilization at the start of placement, channels | 52% and 54%; channels at most 12 um | 52.1% and 54.0% (52.5% and 54.5% with the spares); row channels 9.66 um | `make check-floorplan-*`, release run |
| Placed cells of the engine | about 99,000 (specification's first estimate) | 142,636 = 4 x 23,936 + 46,892 (sign-off's count), with 4 x 300 + 615 spare cells; the specification's planned size is about 155,000, with the reason in the table "Planned size" | slice 30, top 33 |
| Metal-only ECO (release 1.4's own targets) | no cell added, removed, resized or moved; at most the edit's 29 nets rerouted; base layers, ports, clock tree, pins, pin order, outline and V4 to M9 kept | 0, 0, 0, 0; 29 nets; all kept (sign-off's `frozen`), M1 to M4 drawn | top 33 + ECO 2 |
| Release 1.3's layouts rebuilt | byte for byte | both levels' final GDS, DEF and netlist equal their sums | `make check-release-1-3-sums`, release run |
| Clock arrival against release 1.3 | within the derived bound (6.6 ps at SS) | at most 0.56 ps at SS, 0.37 ps at TT, 0.24 ps at FF | `make clock-insertion-eco` |
| Macros | 18 | 18: four 256x64 in each slice, two 64x256 in the top | `make check-capacity` |
| Snapshot of 1,024 beats with one update a cycle | at most 1,040 cycles | 1,035 cycles | testbench `workload`, top 33 sign-off |
| W gap and update stalls during that snapshot | 0 and 0 | 0 and 0 | testbench `workload` |
| Dump latency, uncontended | at most 8 cycles | 7 cycles by design; the RTL assertions hold in every run; first data beat 12 cycles after the dump handshake | all testbench runs |
| SLVT share | at most 25% per level | 0% at both levels | `make check-vt`, release run |
| Static IR drop | 1% slice, 2% top | slice 0.22%, top 1.32% (sign-off, worst rail) | slice 30, top 33 + ECO 2 |
| Power at TT, workload | none set | slice 29.51 mW, top 158.28 mW with the four slices (157.87 mW without the unused spares) | slice 30, top 33 + ECO 2 |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 95% on the patched RTL; slice 96.7% and 95% (90.0% by the top's bench alone) | slice 30, top 33 + ECO 2 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | slice 30, top 33 + ECO 2 |
| Equivalence, DRC, LVS | proved, clean | proved (the ECO'd top against the patched RTL's synthesis), no judged marker (also on the ECO'd top's seeds 2 to 4, and release 1.3's slice seeds 2 to 10), matched at both levels | slice 30, top 33 + ECO 2 |
| Scan and reset | full scan, synchronous resets | every flop on a chain, spares included (36,892 in 21 chains), all chains flush on the ECO's netlist; reset check passes on RTL and both netlists | release run own checks |
| Spare cells | the release's own target | 20 groups (300 cells) a slice, 41 (615) at the top, 12 of them used by the ECO; every functional cell within 40 um of an unused spare of each kind (`make check-spares-slice`, `check-spares-eco`) | slice 30, top 33 + ECO 2 |

## Release 1.4

- What it adds: the LOST bit (bit 30) of `ERROR_SNAPSHOT`, set by a failing
  report that arrives while VALID is set and is not captured, and cleared
  with VALID (`doc/interface.rst`). No port and no other register changes.
- How it is made: as a metal-only ECO on release 1.3's final top, which the
  head rebuilds byte for byte from release 1.3's unchanged `rtl/`, `model/`,
  constraints and flow (`make check-release-1-3-sums`). The RTL and model
  changes are `eco/rtl.patch` and `eco/model.patch`, which `make eco-src`
  applies to a copy in the build folder; the patched RTL's synthesis is the
  reference for equivalence. `make eco-final` connects twelve spare cells
  (`eco/edit.tcl`), routes the 29 nets whose pins changed on M1 to M4 with
  every other wire held and no clock net or net on V4 and above ever given
  back (`eco/wire.tcl`, `eco/route.tcl`), and writes the final views
  (`eco/finish.tcl`). The map of the change onto the spares, with the price
  of every net it loads, is in the specification, section "Release 1.4 ECO".
  The ECO'd top is signed off under `signoff/ce_top_eco.toml`, with a
  `[frozen]` table on release 1.3's top and its own goals.
- Testbench: the ten released runs on cases that the patched model writes,
  which `make check-eco-cases` holds to the committed cases but for bit 30 of
  reads of 0x88, and one run of the ECO's own, `lost`, for the cases that no
  released run reaches (record "Release 1.4 function"). The patched cases
  fail on release 1.3's netlist, in error_snapshot and lost only.
- Layout: ECO 1 took the OR of bit 30 from the only AO22 of its square and
  failed the spare reach; ECO 2 takes it from a square with two groups
  (record "Release 1.4 ECO").
- For integration: the same outline, pins, LEF, cells, clock trees and chains;
  M1 to M4 drawn again on 29 nets; the `de_snap_error` output 33.0 ps later at
  SS in the timing view (`doc/integration.rst`, section "Changes from release
  1.3", which the hand-off manifest repeats).

| Figure | Release 1.3 (slice 30 / top 33) | Release 1.4 (slice 30 / top 33 with ECO 2) | Bound |
|---|---|---|---|
| Sign-off, slice / top | PASS / PASS | PASS / PASS (`ce_top_eco`, 30 checks, 31 with `--release`) | SIGNOFF PASS |
| Cells added, removed, resized, moved at the top | | 0, 0, 0, 0 | 0 each |
| Nets rerouted | | 29 | at most 29 (the edit's nets) |
| Base layers, ports, clock tree, pins, pin order, outline, V4 to M9 | | unchanged (sign-off's `frozen`) | unchanged |
| Layers drawn again | | M1 to M4, V1 to V3 | the fewest the new wires need |
| Setup / hold slack, top | +32.8 / +9.6 ps | +33.0 / +9.6 ps | at least 0 |
| Clock arrival of any register against release 1.3 | | at most 0.56 ps (SS) | bound derived in `doc/checks.rst` |
| Spares used at the top, reach of the unused ones | 0 of 615, 40 um | 12 of 615, every cell within 37.02 um | 40 um |
| `de_snap_error` clock-to-output, SS view | 677.5 ps | 710.5 ps | the port budget |
| Testbench runs of the top | 10 | 11 (`lost` added) | |
| Snapshot of 1,024 beats, W gap, update stalls | 1,035 cycles, 0, 0 | 1,035, 0, 0 | 1,040, 0, 0 |
| Mutants of the top | 93.3% and 95% | 93.3% and 95% (patched RTL) | 85% and 70% |
| Scan flops, chains | 36,892 in 21 | 36,892 in 21, same order and polarity | |
| Placed cells of the engine without the unused spares | 140,789 | 140,801 (the 12 used spares count as logic) | at most 140,000: missed |
| Power of the engine at TT, without the spares | 157.87 mW | 157.87 mW (158.28 mW with them) | at most 157.61 mW: missed |
| Static IR drop, top | 1.32% | 1.32% | 2% |
| Hand-off read-back, largest difference | 0.9 ps | 0.8 ps | 2 ps |

## Release 1.3

- What it is: a base-layer spin with no change of function. The register that
  release 1.2 added by an ECO is in `rtl/` and `model/`, applied from release
  1.2's two patches by `patch -p1` (record "Release 1.3 sources"), and the ten
  testbench runs are the top's runs, on cases that the model writes and that
  `make check-cases` holds equal to release 1.2's.
- Spare cells at both levels, as a layout stage after placement
  (`flow/common/spares.tcl`, specification section "Spare cells"): groups of
  15 (inverters, a buffer, NAND2, NOR2, AOI22, OAI22, AO22, XOR2, two scan
  flops and both tie cells) on a 30 um grid, with a second group beside dense
  control registers, none in front of the dump buffer's pin edges. The spare
  flops are clocked from the tree and sit on the chains. The hand-off lists
  every spare (`LEVEL_spares.txt`).
- Outline and pins held: the top's core is release 1.1's 5,995 sites by 750
  rows, and its floorplan copies all 2,087 pins from release 1.2's hand-off
  LEF, which the floorplan check compares.
- Layout: slice runs 29 and 30 and top runs 31 to 33 (record "Release 1.3"):
  the spare flops were moved onto the registers that they join in the chain,
  after they had added 198 clock buffers to the slice's tree, and the groups
  out of the dump buffer's pin lanes, after the router left 117 violations
  there.
- For integration: the same outline, pins and function, new views of both
  levels, new clock insertion, longer chains with the spare flops
  (`doc/integration.rst`, section "Changes from release 1.2", which the
  hand-off manifest repeats).

| Figure | Release 1.1 (slice 28 / top 29) | Release 1.2 (slice 28 / top 30) | Release 1.3 (slice 30 / top 33) | Bound |
|---|---|---|---|---|
| Sign-off, slice / top | PASS / PASS | PASS / OPEN (the ECO's own bounds) | PASS / PASS | SIGNOFF PASS |
| Setup slack, slice / top | +55.1 / +34.1 ps | +55.1 / +31.4 ps | +46.0 / +32.8 ps | at least 0 |
| Hold slack, slice / top | +13.8 / +9.9 ps | +13.8 / +9.9 ps | +13.2 / +9.6 ps | at least 0 |
| Clock-pin slew, top, TT | 27.7 ps | 45.2 ps | 32.6 ps | at most 60 ps |
| Top port registers about their mean | 16.5 ps | 31.8 ps | 12.6 ps | at most 47.2 ps |
| Top's `clk` / `pclk` registers, mean at SS | 472.1 / 314.0 ps | 476.1 / 336.6 ps | 485.8 / 261.6 ps | |
| Placed cells, slice / top | 23,619 / 47,206 | 23,619 / 47,329 | 23,936 / 46,892 (300 / 615 spares) | |
| Placed cells of the engine, without the spares | 141,682 | 141,805 | 140,789 (142,636 with them) | at most 140,000: missed |
| Hold buffers on scan paths, slice / top | 385 / 127 | 385 / 127 | 443 / 93 | at most 737 / 258 |
| Power of the engine at TT on the workload, without the spares | 157.65 mW | 157.74 mW | 157.87 mW (158.28 mW with them) | at most 157.61 mW: missed |
| Static IR drop, slice / top | 0.32% / 0.88% | 0.32% / 0.88% | 0.22% / 1.32% | 1% / 2% |
| Snapshot of 1,024 beats, W gap, update stalls | 1,035 cycles, 0, 0 | 1,035, 0, 0 | 1,035, 0, 0 | 1,040, 0, 0 |
| Testbench runs of the top | 9 | 10 | 10 | |
| Scan flops, chains | 36,631 in 21 | 36,650 in 21 | 36,892 in 21 | |
| Hand-off read-back, largest difference | 1.1 ps | 1.2 ps | 0.9 ps | 2 ps |

## Release 1.2

- What it adds: the `ERROR_SNAPSHOT` register at 0x88, which holds the ring
  and version of the first snapshot reported with `de_snap_error` until
  software clears it (`doc/interface.rst`). It is made as an ECO on release
  1.1's final top, so that release 1.1's layout keeps every cell and wire
  that the change does not touch; the slices are release 1.1's, byte for
  byte.
- Built from its own commit, d17db9b (layouts and sign-off at 0ce98e4), where
  `rtl/` was release 1.1's RTL, the change was a pair of patches in `eco/`
  that `make eco-src` applied to a copy of the sources, and `make eco-final`
  ran the ECO's four stages on release 1.1's final top (record "Release 1.2
  ECO"). The ECO'd top was signed off under its own configuration with a
  `[frozen]` table and its own bounds on cells added and nets rerouted. The
  head keeps only the ECO's routing with held wires (`eco/route.tcl`).
- For integration: the register at 0x88, the same outline, pins and slice, new
  timing views of the top, and chain 3 longer by 19 flops (`doc/integration.rst`,
  section "Changes from release 1.1", which the hand-off manifest repeats).
- Not signed off: the ECO'd top's own bounds on cells added and nets rerouted
  (below). The testbench figures, equivalence with the patched RTL, DRC, LVS,
  IR and every timing check passed on the ECO'd top.

| Figure | Release 1.1 (slice 28 / top 29) | Release 1.2 (slice 28 / top 30) | Bound |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (rebuilt byte for byte) | SIGNOFF PASS |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, goals open | SIGNOFF PASS |
| Cells added by the ECO | | 123 (95 of the ECO, 28 repair buffers) | at most 110: missed |
| Nets rerouted by the ECO | | 346 | at most 214: missed |
| Start cells moved, resized, removed; pins, pin order, outline | | 0, 0, 0; unchanged | none |
| Setup / hold slack, top | +34.1 / +9.9 ps | +31.4 / +9.9 ps | at least 0 |
| Clock-pin slew, top, TT | 27.7 ps | 45.2 ps | at most 60 ps |
| Placed cells, top / engine | 47,206 / 141,682 | 47,329 / 141,805 | |
| Power of the engine at TT on the workload | 157.65 mW | 157.74 mW | |
| Static IR drop, top | 0.88% | 0.88% | 2% |
| Snapshot of 1,024 beats, W gap, update stalls | 1,035 cycles, 0, 0 | 1,035 cycles, 0, 0 | 1,040, 0, 0 |
| Testbench runs of the top | 9 | 10 (the nine on the patched model's cases, and error_snapshot) | |
| Mutants, top | 93.3% and 95% | 93.3% and 95% (patched RTL) | 85% and 70% |
| Scan flops, chains | 36,631 in 21 | 36,650 in 21; chain 3 2,141 long | |


## Release 1.1

- Commit: 591e1ba for the layouts, sign-off and hand-off views. Later commits
  change documents, records and the hand-off manifest's script. The manifest
  alone was written again from commit e7ad899, whose integration notes correct
  two of 591e1ba's statements on what changed (record "Release 1.1").
- Layouts: slice run 28 and top run 29 (record "Release 1.1").
- What changed: the chains are put in clock-tree order in the tree stage
  (record "Scan order"); the top's synthesis takes the inverting gates of drive
  xp5 and up, on a strengthened grid (record "Inverting gates at the top");
  the top's repair cells are classified and the port-path hold buffers counted
  by port (records "Top setup repair by class, and its cause" and "Top port
  hold"). How the three were put together is in the record "Release 1.1
  integration: the three layout changes together".
- For integration: a smaller top outline, moved pins, new insertion delays and
  a new scan order; the slice's outline and pins are unchanged
  (`doc/integration.rst`, section "Changes from release 1.0", which the
  hand-off manifest `build/handoff/MANIFEST.txt` repeats).

| Figure | Release 1.0 (slice 27 / top 28) | Release 1.1 (slice 28 / top 29) | Bound of release 1.1 |
|---|---|---|---|
| Placed cells, slice / top | 25,933 / 51,517 | 23,619 / 47,206 | |
| Placed cells of the engine | 155,249 | 141,682 | at most 140,000: missed |
| Hold buffers on scan paths, slice / top | 2,948 / 1,033 | 385 / 127 | at most 737 / 258: met |
| All hold buffers, slice / top | 4,150 / 6,878 | 1,876 / 5,306 | |
| Setup-repair cells at the top | 11,787 | 11,210 | |
| Power of the engine at TT on the workload | 157.61 mW | 157.65 mW | at most 157.61 mW: missed |
| Standard cells' power, slice / top's own | 5.23 / 28.78 mW | 5.21 / 28.92 mW | |
| Setup / hold slack, slice | +47.1 / +10.9 ps | +55.1 / +13.8 ps | at least 0 |
| Setup / hold slack, top | +22.3 / +10.4 ps | +34.1 / +9.9 ps | at least 0 |
| Top die | 328.482 x 204.12 um (67,049.7 um2) | 324.81 x 203.58 um (66,124.8 um2) | at most 68,500 um2 |
| Top column, row channel | 58.27 um, 10.19 um | 54.59 um, 9.66 um | channel at most 12 um |
| Static IR drop, slice / top | 0.32% / 1.07% | 0.32% / 0.88% | 1% / 2% |
| Top's port registers about their mean | 36.5 ps | 16.5 ps | 47.2 ps |
| Hand-off read-back, largest difference | 1.1 ps | 1.2 ps | 2 ps |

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
- Open at its release: DRC sampled, fetch-input hold without a common clock
  path, five surviving mutants, typical-only SRAM views.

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

## How each release is built

Each release is built from its own commit with `make release`, from a clean
checkout into an empty build folder at 8 threads. The head builds release 1.4:
release 1.3's slice and top, byte for byte, and the ECO on that top.

| Release | Commit | Build |
|---|---|---|
| 1.1 | 591e1ba | `git checkout 591e1ba`, then `make release` |
| 1.2 | d17db9b | `git checkout d17db9b`, then `make release`: release 1.1's top and the ECO on it |
| 1.3 | 08ac9a8 | `git checkout 08ac9a8`, then `make release`; the head also rebuilds its layouts (`make final-slice final-top`) |
| 1.4 | the head | `make release`: release 1.3's layouts and the ECO on its top |

## Building and testing

The test command is `make ci` (run by `.ci/run`, step by step). It runs, in order:
the lock comparison (sign-off's limits and the testbench in `tb/`, both the
specification's, compared with its locked copy; `signoff/pending` is the one
list of open items); the testbench, coverage and mutants through sign-off at the top and
the testbench at the slice; the slice's synthesis, floorplan, power grid, scan,
placement and floorplan check; the equivalence proof of the slice's placed
netlist; the scan flush and the four-state reset check; the early sign-off of both
levels (the slice on its placed DEF, the top on its synthesized netlist); the
check that the reference model still writes the committed cases and that these
equal release 1.2's byte for byte; the check of release 1.4's patched cases
against them; and sign-off's design and bench on release 1.4's patched copy.

`make signoff` builds both levels from a clean checkout to GDS, release 1.3's
top and release 1.4's ECO on it, runs the sign-off command on the slice and then
on the ECO'd top, then the project's own checks on the final netlists (`make
own-checks`: floorplan with the released die and pins, scan flush, reset, flat
timing, clock insertion, SLVT share, capacity, the routes of the top flow's
timing ECO, the cases and release 1.4's cases, the spare cells of the slice and
of the ECO'd top, release 1.3's layout sums, and every register's clock arrival
against release 1.3's), and then writes the hand-off views of the slice and the
ECO'd top and reads them back. Every part runs even when an
earlier one fails, and the target fails if any did. In the release 1.0 run, on 15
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

- `make bench` runs the nine testbench runs of the locked run list and the
  three runs of the slice's own bench in Verilator (sign-off's bench runs all
  ten top runs, error_snapshot included); `make cases` regenerates the top's
  inputs from the reference model.
- `make eco-src` writes release 1.4's patched copy of the sources and its
  cases, `make synth-eco` synthesizes it, and `make eco-edit`, `make
  eco-route`, `make eco-final` and `make abstract-eco` run the ECO's stages
  on release 1.3's final top and write its views.
- `make spares-slice` and `make spares-top` run the layout up to the spare
  cells; `make check-spares-slice` and `make check-spares-top` check them on
  the final layouts.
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
- `make repair-classes` sorts the top's setup-repair cells by the path they
  serve and counts its port-path hold buffers by port, with the slack at
  stake (records "Top setup repair by class, and its cause" and "Top port
  hold").
- `make job-targets` holds release 1.1's own targets (placed cells, hold
  buffers on scan paths, power) to their bounds, from `runs/signoff.csv` and
  the cell counts. `make signoff` runs it when it records.
- `make scan-flush-faults`, `reset-check-faults`, `count-checks-faults`,
  `flat-timing-faults`, `clock-insertion-faults`, `handoff-readback-faults`,
  `drc-windows-faults`, `job-targets-faults`, `power-groups-faults`,
  `repair-classes-faults`, `check-cases-faults`, `check-spares-faults`,
  `check-spares-eco-faults`, `check-eco-cases-faults`,
  `clock-insertion-eco-faults`, `check-release-1-3-sums-faults` and
  `check-floorplan-pins-faults` run each project check on a broken copy and
  pass only when the check fails.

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

Release 1.4, open with figure and cause (records "Release 1.4 ECO" and
"Release 1.4 function"):

- Release 1.1's own targets stay missed (`make job-targets`), judged without
  the spares as release 1.1's bounds were set, and with the twelve spares
  that the ECO took counted as logic: the engine's placed cells against
  140,000 and its power at TT on the workload against 157.61 mW (release 1.3:
  140,789 cells and 157.87 mW; release 1.1: 141,682 and 157.65 mW). Each
  slice's clock tree draws 2.47 mW against release 1.1's 2.20 mW, of which
  the power split gives 0.08 mW to the spares; the rest of the rise was not
  traced.
- The LOST logic has no mutant of its own in sign-off's draw (its 30 and 20
  mutants fall elsewhere; the three in `ce_regs` are caught). Mutants made by
  hand outside the project showed that only the `lost` run catches a miss
  without `snap_error`, and that a miss in the cycle of a clearing write
  survives both runs: the ports can't tell that cycle from its neighbours,
  and the model refuses a clearing write while a failing report may be under
  way, so that rule rests on the RTL's and the model's expressions.
- The run of the patched cases on release 1.3's netlist, which fails them as
  it should, was made once by hand (about two hours of processor time) and
  is not a project check.
- A failing report held back by `de_snap_ready` low and read before its
  handshake is not tested. The patched cases' header says "run make cases
  to regenerate", which is wrong for the copy (`make eco-src` writes them).
- The `snap_error` repeater loads `u_ring.snap_error_q`'s QN, which makes the
  `de_snap_error` output 30 ps later at SS; the specification's estimate
  before routing was lower. Its slack stays +207.5 ps.
- The clock arrival comparison's bound (6.6 ps at SS) is a derived worst
  case, not a measurement; the ECO moved no arrival by more than 0.56 ps.
  The spare check calls a spare used when one input is off its tie and its
  output is loaded, so it would not notice a used spare that does nothing
  useful.
- A top run of sign-off with `--only ir` or `--only power,ir` and no whole
  slice run under `build/signoff` gives the slices no current and reads the
  top's drop low (1.245% for 1.32% on release 1.3); whole runs, as `make
  signoff` makes them, are not affected.
- The planned number of spare groups stands in each level's settings (20 and
  41) and is what the grid gives on the placement of release 1.3. A change
  that moves the placement can change the grid's count, and the spares stage
  then stops until the plan is set again.
- The top's static drop stays at release 1.3's 1.32% (limit 2%). Its rise
  from 0.88% is traced to the `fetch_out` drivers that release 1.3's tree
  stage repair moved into the north corners of the `fetch_stage2` fence
  (record "Release 1.3: the rise of the top's static IR drop"); putting them
  back gave 0.89% on a copy that was not timed. A metal-only release can't
  move them, and the next base-layer spin should keep them in place.
- `model/gen_cases.py` run without `--out` writes into
  `tests/cases/release_1_2`, the reference that `make check-cases` holds the
  cases to. `make cases` passes `--out tests/cases`.
- `make bench` runs the nine runs of the locked run list in `tb/`; the tenth,
  error_snapshot, runs in sign-off's bench and in CI, and release 1.4's
  eleven runs on the patched copy run in `ci-function-eco` and in sign-off.
- Release 1.2's ECO'd top stays as released, not signed off on the ECO's own
  bounds (123 cells added against 110, 346 nets rerouted against 214, top run
  30); release 1.3 replaced it.

Closed in release 1.4: the held-wire routing ran on a database at the head
(the ECO's 29 nets in one pass, no held net given back); the top's IR rise
from release 1.1 to 1.3 was traced; mutant 98 has its own argument (record
"Mutant closure after the reset synchronizer change").

Closed in release 1.1, each with its run record: scan chains in clock-tree
order, with the scan-path hold buffers cut from 2,948 to 385 in the slice and
from 1,033 to 127 at the top ("Scan order"); the top's xp5 gates freed on a
grid strengthened for the narrower column ("Inverting gates at the top"); the
top's setup repair classified and the port-path hold buffers counted by port
("Top setup repair by class, and its cause", "Top port hold"); the power split
by kind of cell (`doc/checks.rst`). Closed before, in release 1.0: repeatable
builds, the slices balanced with the top's tree, an ECO that keeps untouched
wires, every flop on a chain, cell counts by unit and kind, the hand-off
read-back, DRC on further draws (record "Release 1.0").

Open since earlier releases, with figure and cause:

- Release 1.1's cuts of cells and power: the three further attempts and the
  excess left (967 hold buffers on the `fetch_out` paths, about 22 ps more
  hold than needed on each `fetch_in` bit) are in the records "Release 1.1
  integration: the three layout changes together" and "Top port hold"; the
  release 1.3 figures are above.
- The top's port-hold excess: R1's 14 ps lateness against the reference
  register at FF was not taken on, since it needs a change to the clock
  structure and its review ("Top port hold").
- DRC is sampled. On release 1.3's layouts the whole and `--release` runs
  with slice seeds 2 to 10 and top seeds 2 to 4 read 60.7% of the slice's
  windows and 34.2% of the top's, with no judged marker. Outside macros and
  slices they cover 84 of 108 slice windows and 97 of 100 top windows; 453 of
  the top's windows over its slices and the dump buffer were not read
  ("DRC windows of the release layouts", section "Release 1.3").
- Hold at the fetch inputs: the fetch R1 registers share no clock path with
  the reference register that the port budgets count from, which costs their
  inputs about 27 ps of derate at FF. The margin holds in release 1.3:
  sign-off's worst hold at the top is +9.6 ps, and flat timing reads the
  fetch inputs at +8.4 ps or more at FF.
- Surviving mutants (record "Mutant closure after the reset synchronizer
  change"): top 22, 27 and 97, slice 10 and 99, with a written argument each.
  Release 1.3's draw at the top left 22, 27 and 98; 98 holds the top bit of a
  merge-buffer entry's idle count at 0, so idle entries retire later, which
  the ports show only as timing that the interface leaves free, the same
  class as 97; its own argument is in the record. Release 1.4's draw on the
  patched RTL left the same three, none in `ce_regs`, so no new test was
  written: the bench in `tb/` is locked and the ports leave that timing free. The slice's
  own bench counts only while the design is open, not at a release.
- The engine's placed cells are 1.43 times the first estimate of 99,000. The
  specification's planned size was corrected with the reason, and no function
  was cut.
- The SRAM views are typical only, so paths through the macros and their
  power are estimates.
- Noticed and left: the unread input `apb_paddr[1]` has its pin at y 1.1 um
  on the west edge, about 110 um south of the other APB pins. The top's
  `pclk` view arcs, which lie below sign-off's mean `pclk` arrival, were
  traced for release 1.2 and are explained in `doc/integration.rst`
  (sign-off's BUFx2 on the pin adds 75.3 ps at SS); TT and shift mode were
  not traced, and release 1.3's new `pclk` tree was not traced again.
