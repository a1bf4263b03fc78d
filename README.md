# Warminster-CE

Warminster-CE is the constant engine of the GPU command processor. The
micro-engine writes masked 128-bit constant lines into a 32 KB staging RAM and
asks for dumps; each dump is written over a 256-bit AXI4 master into one of four
memory rings as a versioned snapshot, reported to the draw engine once all its
write responses are back. It is built in ASAP7 at 1.06 GHz as four identical
hardened slices (`ce_slice`) under a top (`ce_top`), on a copy of the ASAP7
platform from which the withdrawn 256x128 SRAM is removed at build time. Each
slice keeps its 8 KB on four 256x64 macros.

![ce_top after placement](doc/images/ce_top_placed.png)

The top after placement (run 12): four slices about a central column that holds
the dump buffer's two 64x256 macros and the top's logic.

**Status: not signed off.** Both levels are synthesized and placed at the 943 ps
clock, and the slice is taken on through its clock tree, routing, fill and GDS.
The top's tree and routing, the hand-off views from the routed slice and a whole
sign-off run of each level are the next stage; what is known to fail is listed
in `signoff/pending`.

## Targets and measured results

Figures are at the stage named in each row, from the run and commit given.
Placement timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, on
placement wire estimates with ideal clocks.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 943 ps, slack >= 0 after routing | slice +19.6 ps routed and extracted (sign-off's slack check, both modes, SS, TT and FF); top +46.6 ps after placement | slice run 8 (`runs/slice_signoff_first.rst`); top run 12 (`runs/top_command_copy.rst`), 88b28a3 |
| Hold at SS and FF | slack >= 0 | slice +11.1 ps routed (sign-off, worst corner); top not measured, no tree yet | slice run 8 |
| Slice clock tree | slew at most 60 ps at TT | 61.2 ps on 8 of 7,003 clock pins (missed) | slice run 8 |
| Port budgets (micro-engine 380 ps, draw engine 425, AXI 520, fetch 470, APB 4 ns) | every port path meets | worst interface slack +60.9 ps (AXI inputs), all positive after placement | top 12; 88b28a3 |
| Snapshot of 1,024 beats with one update a cycle | at most 1,040 cycles | 1,035 cycles | testbench `workload`; 88b28a3 |
| W gap and update stalls during that snapshot | 0 and 0 | 0 and 0 | testbench `workload`; 88b28a3 |
| Dump latency, uncontended | at most 8 cycles | the RTL assertion (beat on the port by cycle 8) holds in every run | all testbench runs; 88b28a3 |
| SLVT share | at most 25% per level | 0% at both levels | placement reports, runs D and 12 |
| Starting utilization | slice 52%, top 54% | 52.1% and 53.9% | `make check-floorplan-slice`, `check-floorplan-top`; 88b28a3 |
| Channels between slices | at most 12 um | row channel 10.0 um, column 57.2 um | top 12; 88b28a3 |
| Static IR drop | 3% per rail, as 1% slice and 2% top | estimate at placement: slice 0.61%, top 1.32% | layout tool's estimate, not sign-off's; runs D and 12 |
| No 256x128 instance, 32 KB staging | none; 32 KB | none (the platform copy has no such view); 16 x 256x64 = 32 KB | `make platform`, floorplan check |
| Outline | about 1.6:1, wide side horizontal | top 330.97 x 206.82 um (1.60:1); slice 133.27 x 97.74 um | top 12, slice D |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30) and 95% (19 of 20) | `signoff run --only mutants`; c68a388 |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches | `signoff run --only coverage`; c68a388 |
| Equivalence of the slice's placed netlist with its RTL | proved | proved | `make equivalence-slice`; 88b28a3 |

## Building and testing

The test command is `make ci` (run by `.ci/run`, step by step). It runs, in order:
the lock comparison; the testbench, coverage and mutants through sign-off at the top and
the testbench at the slice; the slice's synthesis, floorplan, power grid, scan,
placement and floorplan check; the equivalence proof of the slice's placed
netlist; and the early sign-off of both levels (the slice on its placed DEF, the
top on its synthesized netlist).

Other targets:

- `make bench` runs the nine testbench runs in Verilator; `make cases`
  regenerates their inputs from the reference model.
- `make model` checks the two Murphi models (outside CI; it installs rumur).
- `make place-slice`, `make abstract-slice`, `make place-top` run the flow
  through placement; each stage reruns only when the content of its inputs
  changes. `make pictures` draws the placed levels.

The project needs the machine's sign-off command (`signoff`), which judges what
the project builds, and four tools for synthesis, layout, simulation and
equivalence, described in `tools/README.rst`, with Verilator, OpenROAD, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts.

## Documents

- `doc/specification.rst`: the design, floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, and the outcome where requests meet.
- `doc/memory_map.rst`: the rebanked memory map, beat and snapshot layout.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/models.rst`: the protocol models and what they found.
- `runs/runs.rst`: every run that decided something, with its record.

## Open items

- The top's clock tree, routing and GDS, the slice's views from its routed
  layout, and a whole sign-off run of each level (with `make signoff`) are not
  built yet.
- The slice's clock tree misses the 60 ps slew limit at TT on 8 clock pins
  (61.2 ps, run 8), and its scan enable has no buffer tree of its own (it
  missed its slew limit by 3.8 ps in run 7 and met it in run 8).
- Three mutants of the draw and one of the control draw survive: they change
  only when merge-buffer entries retire or when the engine leaves reset, which
  the ports show only as timing that the interface leaves free, or (a read
  credit returned every cycle) are masked by the top's own limit of four
  unpaired lines per slice.
- The four reset-synchronizer flops have asynchronous resets, which no ASAP7
  scan flop has, so they stay off the scan chains.
