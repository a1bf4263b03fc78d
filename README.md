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

The top's floorplan (top run 35): four slices about a central column that
holds the dump buffer's two 64x256 macros and the top's logic, with the pin
sides. The routed layouts are in `doc/images/ce_top_routed.png` and
`doc/images/ce_slice_routed.png`.

**Status: release 1.5, signed off at both levels.** Release 1.5 mends five
faults that release 1.4 showed at its ports (report spacing, a `RING_SIZE`
commit against a pending free, W waiting for its AW, the AXI valids in reset,
and the dump-latency assertion on legal input), derates the slices' staging
macros by 10% in flat timing, and carries release 1.4's LOST bit in its RTL.
Both levels are laid out by the released flow: the slice equals release 1.3's
slice run 30 byte for byte, and the top is top run 35, with the die, core and
every pin of release 1.2's hand-off. Both levels were built from a clean checkout into an empty build folder at 8 threads and signed off with `make release` (record "Release 1.5"): `SIGNOFF PASS` for `ce_slice` and `ce_top`, with `--record` and with `--release`. Release 1.1's own targets
on the engine's cells and power stay missed (`make job-targets`, open items),
so `make release` ends with that check's error.

## Targets and measured results

Figures are from the release 1.5 run: slice run 30 and top run 35, built and
signed off by `make release` at 4495a6f from a clean checkout (record
"Release 1.5"). Sign-off times SS (0.63 V, 100 C), TT and FF with 5% OCV, on
its own extraction of each layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks; 29 with `--release` | slice 30 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; 30 with `--release`, `levels` among them; the slices as their views | top 35 |
| Core clock, setup | 943 ps at SS, slack >= 0 | slice +46.0 ps, top +42.9 ps (sign-off, both modes, all corners) | slice 30, top 35 |
| Hold | slack >= 0 at every corner | slice +13.2 ps, top +1.4 ps (sign-off) | slice 30, top 35 |
| Clock-pin slew | at most 60 ps at TT | slice 27.0 ps, top 33.4 ps (sign-off) | slice 30, top 35 |
| Slices balanced with the top's tree | within the tree's 8 ps | slices' register means 465.8 to 467.3 ps against the top's own 467.1 ps at SS, flat; within 2.8 ps at every corner | top 35, `make clock-insertion` |
| Port registers about the mean clock arrival | within 47.2 ps | top 14.1 ps, each slice 13.1 ps, flat, worst corner | top 35, `make clock-insertion` |
| Flat timing of the hierarchy, staging macros derated by 10% | every mode and corner met | met: register paths +42.9 ps setup at SS, +8.4 ps hold at FF; worst of all +42.9 ps setup and +1.4 ps hold (`fetch_in[521]`, against the top's own reference; -1.1 ps as the SDC reads flat) | top 35, `make flat-timing` |
| Die area (outline at RTL freeze) | slice at most 13,050 um2, top at most 68,500 um2 | 12,679.5 and 66,124.8 um2, release 1.2's outline and pins | slice 30, top 35, `make check-floorplan-top` |
| Utilization at the start of placement, channels | 52% and 54%; channels at most 12 um | 52.1% and 54.0%; row channels 9.66 um | `make check-floorplan-*` |
| Placed cells of the engine | about 99,000 (specification's first estimate) | 142,424 = 4 x 23,936 + 46,680 (sign-off's count), with 4 x 300 + 585 spare cells; the specification's planned size is about 155,000, with the reason in the table "Planned size" | slice 30, top 35 |
| Macros | 18 | 18: four 256x64 in each slice, two 64x256 in the top | `make check-capacity` |
| Snapshot of 1,024 beats with one update a cycle | at most 1,040 cycles | 1,035 cycles | testbench `workload`, top 35 sign-off |
| W gap and update stalls during that snapshot | 0 and 0 | 0 and 0 | testbench `workload` |
| Dump latency, uncontended | at most 8 cycles | 7 cycles by design; the RTL assertions hold in every run, and the latency bench holds them under AW and B back-pressure; first data beat 12 cycles after the dump handshake | all testbench runs, `make bench-latency` |
| SLVT share | at most 25% per level | 0% at both levels | `make check-vt` |
| Static IR drop | 1% slice, 2% top | slice 0.22%, top 0.97% (sign-off, worst rail) | slice 30, top 35 |
| Power at TT, workload | none set | slice 29.51 mW, top 158.13 mW with the four slices | slice 30, top 35 |
| Mutants | 85% of 30, 70% of 20 in control | top 93.3% and 95%; slice 96.7% and 95% (90.0% by the top's bench alone) | slice 30, top 35 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | slice 30, top 35 |
| Equivalence, DRC, LVS | proved, clean | proved, no judged marker, matched at both levels | slice 30, top 35 |
| Scan and reset | full scan, synchronous resets | every flop on a chain, spares included (36,889 in 21 chains), all chains flush; reset check passes on RTL and both netlists | own checks |
| Spare cells | the release's own target | 20 groups (300 cells) a slice, 39 (585) at the top; every functional cell within 40 um of a spare of each kind (`make check-spares-slice`, `check-spares-top`) | slice 30, top 35 |

## Release 1.5

- What it mends, each with a test that fails on release 1.4 (record "Release
  1.5", and the review's rows H1 to H5):
  - reports are at least two cycles apart however `de_snap_ready` moves (the
    report register is loaded only while empty);
  - a `RING_SIZE` commit that follows the free of the ring's last snapshot
    leaves both offsets at 0 (the commit cancels the pending read-offset
    move);
  - W no longer waits for the AW handshake, so a slave that raises AWREADY
    only with WVALID is served (each burst's length is queued when its AW is
    loaded);
  - `axi_awvalid`, `axi_wvalid` and `axi_arvalid` are low at every `clk` edge
    with `rst_n` low (gated with the pin, whose path is bounded in
    `constraints/ce_top_crossings.tcl`);
  - the dump-latency assertion no longer fires under legal AW back-pressure or
    slow B responses, and still checks the uncontended latency.
- Flat timing derates the slices' staging macros by 10%, as the slice's SDC
  does (`constraints/ce_slice_macros.tcl`); the integration notes say what a
  flat run of the chip must add.
- Testbench: the locked bench checks report spacing, the valids in reset and a
  slave whose AWREADY waits for WVALID (run `random` seed 1 with
  `+aw_waits_for_w`); the project's cases add a scripted ready pattern to
  `ordering` and a `RING_SIZE` commit swept over a consumed pulse to `rings`;
  `tests/ce_latency_tb.sv` (`make bench-latency`) drives AW and B
  back-pressure with a fabric that takes W before AW. Twelve runs of the top
  in sign-off, and the LOST run of release 1.4 among them.
- Layout: the top's dump-buffer pointers are fenced beside the gap between the
  macros, after top run 34 missed setup by 59 ps at global route with them
  strung along a pin edge; the spares stage gives 39 groups.
- For integration: the same outline, pins and slice; new top views and clock
  insertion; W may come before its AW by one burst (`doc/integration.rst`,
  section "Changes from release 1.4", which the hand-off manifest repeats).

| Figure | Release 1.4 (slice 30 / top 33 with ECO 2) | Release 1.5 (slice 30 / top 35) | Bound |
|---|---|---|---|
| Sign-off, slice / top | PASS / PASS | PASS / PASS | SIGNOFF PASS |
| Setup / hold slack, top | +33.0 / +9.6 ps | +42.9 ps / +1.4 ps | at least 0 |
| Flat timing, register paths (staging macros at 5% / at 10%) | +39.4 / +11.5 ps at 5% | +42.9 / +8.4 ps at 10% | at least 0 |
| Top port registers about their mean | 12.6 ps | 14.1 ps | at most 47.2 ps |
| Testbench runs of the top | 11 | 12, and the latency bench | at most 12 |
| Snapshot of 1,024 beats, W gap, update stalls | 1,035 cycles, 0, 0 | 1,035, 0, 0 | 1,040, 0, 0 |
| Mutants of the top | 93.3% and 95% | 93.3% and 95% | 85% and 70% |
| Spare groups at the top | 41 (12 spares used) | 39 | |
| Placed cells of the engine without the spares | 140,801 | 140,605 | at most 140,000: missed |
| Power of the engine at TT, without the spares | 157.87 mW | 157.73 mW (158.13 mW with them) | at most 157.61 mW: missed |
| Static IR drop, top | 1.32% | 0.97% | 2% |
| Hand-off read-back, largest difference | 0.8 ps | 0.7 ps | 2 ps |

## Release 1.4

- What it added: the LOST bit (bit 30) of `ERROR_SNAPSHOT`, set by a failing
  report that arrives while VALID is set and is not captured, and cleared
  with VALID (`doc/interface.rst`).
- Built from its own commit, cbfb9f8, as a metal-only ECO on release 1.3's
  final top, which that commit rebuilt byte for byte: the RTL and model
  changes were `eco/rtl.patch` and `eco/model.patch` on a copy of the
  sources, and `make eco-final` connected twelve spare cells and routed the
  29 nets whose pins changed on M1 to M4 with every other wire held (records
  "Release 1.4 ECO", with the ECO's design, and "Release 1.4 function"). The
  ECO'd top was signed off under `ce_top_eco` with a `[frozen]` table on
  release 1.3's top. Its scripts, patches and configuration stay in `eco/`
  and `tools/eco/`, outside the build and CI, and run at cbfb9f8.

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
checkout into an empty build folder at 8 threads. The head builds release 1.5.

| Release | Commit | Build |
|---|---|---|
| 1.1 | 591e1ba | `git checkout 591e1ba`, then `make release` |
| 1.2 | d17db9b | `git checkout d17db9b`, then `make release`: release 1.1's top and the ECO on it |
| 1.3 | 08ac9a8 | `git checkout 08ac9a8`, then `make release` |
| 1.4 | cbfb9f8 | `git checkout cbfb9f8`, then `make release`: release 1.3's layouts and the ECO on its top |
| 1.5 | the head | `make release` |

## Building and testing

The test command is `make ci` (run by `.ci/run`, step by step). It runs, in order:
the lock comparison (sign-off's limits and the testbench in `tb/`, both the
specification's, compared with its locked copy; `tb/pending` is the one list
of open items); the testbench, coverage and mutants through sign-off at the
top and the testbench at the slice; the slice's synthesis, floorplan, power
grid, scan, placement and floorplan check; the equivalence proof of the
slice's placed netlist; the scan flush and the four-state reset check; the
early sign-off of both levels (the slice on its placed DEF, the top on its
synthesized netlist); the check that the reference model still writes the
committed cases; and the dump-latency bench (`make bench-latency`).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on the slice and then on the top, then the project's own
checks on the final netlists (`make own-checks`: floorplan with the released
die and pins, scan flush, reset, flat timing, clock insertion, SLVT share,
capacity, the routes of the top flow's timing ECO, the cases, the spare cells
of both levels and the dump-latency bench), and then writes the hand-off views
and reads them back. Every part runs even when an earlier one fails, and the
target fails if any did. `make handoff` writes each level's views for chip
integration into `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, the
netlist, SPEF, self-contained SDC of both modes, the scan chains and the
memory map. It needs both sign-off runs, whose constraints name the registers
that the port budgets count from. `make handoff-readback` reads the views
back in fresh OpenSTA sessions and holds their slack to sign-off's, and `make
handoff-scan-flush` shifts through every chain of the hand-off netlists
(`doc/integration.rst`).

Other targets:

- `make bench` runs the ten runs of the locked run list and the three runs of
  the slice's own bench in Verilator (sign-off's bench runs all twelve top
  runs, error_snapshot and lost included); `make cases` regenerates the top's
  inputs from the reference model.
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
  `check-spares-eco-faults` and `check-floorplan-pins-faults` run each
  project check on a broken copy and pass only when the check fails.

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

Release 1.5, open with figure and cause (record "Release 1.5"):

- Release 1.1's own targets stay missed (`make job-targets`), judged without
  the spares as release 1.1's bounds were set: the engine's placed cells
  against 140,000 and its power at TT on the workload against 157.61 mW
  (release 1.5: 140,605 cells and 157.73 mW; release 1.4: 140,801 cells and 157.87 mW).
- The dump-latency fault's test is an extra bench (`tests/ce_latency_tb.sv`),
  because the locked bench's fabric raises WREADY only for a burst whose AW it
  has taken and so cannot reach that fault. Sign-off counts an extra bench
  for coverage and mutants, not in its `bench` check and not at a release;
  `make bench-latency` runs it in CI and among the own checks. Its input (b)
  relies on five snapshots in a row to meet the 32-burst stall in every
  phase of the watch.
- The `RING_SIZE` sweep in `rings` hits the racing cycle on release 1.4 twice
  in its forty steps; the hit depends on the phase of `pclk` to `clk`. In the
  racing steps the bench takes either outcome through an APB reset that cuts
  the write, so the write's PSLVERR is not compared with the order that the
  offsets show; PSLVERR is checked in the two steps with a fixed order.
- The report-spacing case in `ordering` relies on the bench applying a DRAW
  item and a one-cycle delay in one cycle each.
- The bounds on the waits that the interface now gives were derived from the
  RTL; a monitor bound into a copy of the bench (not kept) measured the
  largest value in the twelve runs. The bounds on `cmd_ready` after a load (16
  cycles) and `upd_ready` after the last update (32) leave room over the
  derivation, since no run drove the merge buffer's retirement to its worst
  case.
- The slice has 17 nets whose router wire on M1 crosses an M1 bar of one of
  their own pins, the pattern that broke V0.M1.AUX.3 at the top; sign-off's
  DRC of the slice drew no marker in its windows, and no DRC run read the
  whole slice. The slice is release 1.3's and was not laid out again.
- The planned number of spare groups stands in each level's settings (20 and
  39), and the spares stage stops when the grid gives another count. Release
  1.5's placement needed it changed twice (41 to 38, then 39 with the fence).
- A top run of sign-off with `--only ir` or `--only power,ir` and no whole
  slice run under `build/signoff` gives the slices no current and reads the
  top's drop low; whole runs, as `make signoff` makes them, are not affected.
- The top's static drop is 0.97% at sign-off (limit 2%), against 1.32% in
  releases 1.3 and 1.4, whose rise from 0.88% was traced to `fetch_out`
  drivers moved into the north corners of the `fetch_stage2` fence (record
  "Release 1.3: the rise of the top's static IR drop"). Release 1.5 made no
  change for it, and where its `fetch_out` drivers stand was not examined;
  its worst point is a clock buffer on the west edge (6.77 mV).
- Release 1.2's ECO'd top stays as released, not signed off on the ECO's own
  bounds (123 cells added against 110, 346 nets rerouted against 214, top run
  30); release 1.3 replaced it.

Closed in release 1.5: the five port faults of release 1.4 and the flat
derate of the staging macros (record "Release 1.5"); `model/gen_cases.py`
writes `tests/cases` by default; `make bench` runs the whole locked run list.
Release 1.4's open items on its ECO (the LOST logic without a sign-off
mutant, the by-hand netlist run of the patched cases, the patched cases'
header, the `snap_error` repeater, the clock comparison's derived bound) end
with it: LOST is in the RTL and laid out with the rest.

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
  inputs about 27 ps of derate at FF. The margin is thin in release 1.5:
  sign-off's worst hold at the top is +1.4 ps, on `fetch_in[521]`, and flat
  timing reads it at +1.4 ps against the top's own reference and -1.1 ps as
  the top's SDC reads flat (release 1.3: +9.6 ps at sign-off, +8.4 ps flat).
  The flow's own extraction read +8.1 ps there; the gap to sign-off was not
  traced.
- Surviving mutants (record "Mutant closure after the reset synchronizer
  change"): top 22, 27 and 97, slice 10 and 99, with a written argument each.
  Release 1.3's draw at the top left 22, 27 and 98; 98 holds the top bit of a
  merge-buffer entry's idle count at 0, so idle entries retire later, which
  the ports show only as timing that the interface leaves free, the same
  class as 97; its own argument is in the record. Release 1.4's draw on the
  patched RTL left the same three, none in `ce_regs`, so no new test was
  written: the bench in `tb/` is locked and the ports leave that timing free.
  Release 1.5's draw left the same three mutants, numbered 23, 29 and 98 in
  it (the `pressure` term of slice 2's retire test, slice 1's `rd_credit`
  stuck at 1, and the idle count's top bit). The slice's own bench counts
  only while the design is open, not at a release.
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
