Release 1.5: five faults at the ports, the flat derate, both levels laid out again
==================================================================================

Release 1.4 was checked at its ports against the interface and the AXI4 and APB3 rules that it
names, and five faults needed RTL changes. The project's flat timing also derated the slices'
staging macros by 5% instead of the specification's 10%. Since four of the faults change logic
at the top, release 1.5 is a base-layer spin: the LOST bit of release 1.4's ECO moves into
``rtl/`` and ``model/``, the faults are mended in the RTL, and both levels are laid out by the
released flow.

Faults and their tests
----------------------

The bench's locked files now check report spacing, the AXI valids at every ``clk`` edge with
``rst_n`` low, and a fabric mode in which AWREADY waits for AWVALID and WVALID together
(``+aw_waits_for_w``, a new run). The other cases are the project's own. Each was run on
release 1.4's RTL with the new bench and cases (a checkout of cbfb9f8 with its two patches
applied) and on release 1.5's RTL, with sign-off's ``--only design,bench``, or with
``make bench-latency`` for the extra bench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Release 1.4
     - Release 1.5
   * - 1. Two report handshakes in consecutive cycles when ``de_snap_ready`` goes 1, 0, 1, 1
       with reports queued
     - ``ordering``: eight dumps complete under ready 0, then ready 1, 0, 1, 1, 0, 1, 1,
       one a cycle
     - ``draw engine: two reports in consecutive cycles``
     - pass
   * - 2. A ``RING_SIZE`` commit accepted in the cycle after the consumed pulse that frees the
       ring's last snapshot leaves the read offset at the freed size
     - ``rings``: a consumed pulse swept over a ``RING_SIZE`` write in forty steps, both
       offsets read after each commit, then the ring filled exactly
     - ``read 010 returned 000025a0, expected 00000000``; a 1,024-beat dump granted while a
       350-beat snapshot is held (``71 snapshots reported by the barrier, the model expects 70``)
     - pass
   * - 3. WVALID waits for the AW handshake, so a slave that waits for WVALID before AWREADY
       hangs the engine
     - ``random`` seed 1 with ``+aw_waits_for_w``
     - ``no progress at item 56 (kind 2) for 20,000 cycles``
     - pass
   * - 4. AWVALID, WVALID and ARVALID high for up to three ``clk`` edges after ``rst_n``
       falls
     - ``core_reset`` and ``error_snapshot``, which reset the core in mid-traffic
     - ``fabric: a valid output is high in reset``
     - pass
   * - 5. The dump-latency assertion fires when AWREADY holds a burst after a 1-beat header
       burst, or when 32 bursts await B
     - ``tests/ce_latency_tb.sv`` (``make bench-latency``): AWREADY held 5 and 20 cycles
       after a 1-beat header; B held 700 cycles over five 1,024-beat dumps
     - ``ce_top.sv:592: [ProcAssertFail] concurrent assertion failed`` in both inputs
     - ``BENCH PASS``, 10,177 cycles

The locked bench's fabric raises WREADY only for a burst whose AW it has taken, so no case of
the locked bench reaches fault 5 on release 1.4: the ``ahead`` run's new sections (AWREADY held
after a 1-beat header, B held for 400 cycles) pass on both releases and stay as legal-input
runs. Fault 5's test is therefore the extra bench, which sign-off counts for coverage and
mutants but not in its ``bench`` check, and which ``make bench-latency`` runs in CI.

The report-spacing fault did not show in any run on release 1.4 under sign-off's seed until the
``ordering`` case scripted the ready pattern. The RTL commit b7fcecf says that ``rings`` and
``core_reset`` failed on it; on release 1.4 those two failed on the RING_SIZE case and on the
valids in reset.

The mends, in ``rtl/top``:

- ``ce_ring``: the report register is loaded only while it is empty, so a handshake empties it
  and the next load comes a cycle later. A commit of a ring cancels a read-offset move still on
  its way from a consumed pulse.
- ``ce_axi_write``: each burst's length is pushed for the W side in the step after its AW load,
  instead of after its AW handshake, and the room check counts the length FIFO alone.
- ``ce_top``: the three valids are ANDed with the ``rst_n`` pin. The pin's path to them is timed
  by the existing bound on ``rst_n`` (one core period, less the AXI output budget of 520 ps).
- ``ce_top``: the dump-latency watch neither starts nor goes on while the W side refuses the
  head beat (``head_ready`` low), which happens only when the beat's burst is not yet loaded or
  W is stalled.

With the mends all twelve runs pass at RTL in 33 s of bench time.

Layout
------

The slice's RTL is unchanged, and its constraints only moved the macro derate into
``constraints/ce_slice_macros.tcl``. The rebuilt slice's final GDS, DEF and netlist have the
SHA-256 sums of release 1.3's slice run 30 (``runs/release_1_3.sha256``), so the slice is slice
run 30.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top 34
     - release 1.5's RTL, release 1.3's flow; 38 spare groups, as the placement gives them
       (41 in release 1.3)
     - stopped at global route: -59.4 ps after two repair rounds, under the flow's -40 ps for
       detailed routing
   * - top 34 with a third repair round (trial, not kept)
     - ``foreach round {1 2 3}`` in ``flow/top/route.tcl``
     - -83.1 ps after round 3
   * - top 35
     - the dump buffer's 41 pointer flops fenced beside the gap between the macros; 39 groups
     - global route +19.9 ps after two rounds; routed clean, +35.0 ps and +8.1 ps at FF on the
       router's extraction; sign-off's DRC found one V0.M1.AUX.3 marker
   * - top 35, ECO stage with pin-crossing routes
     - ten nets whose M1 wire crosses a pin bar routed again from M2, one held net given back
     - no crossing left; sign-off passes every check but the record (+42.9 ps, +1.4 ps)

Top run 34's placement. Global route ended at -59.4 ps on the dump buffer's pointer paths
(``u_dump_buffer.fetched_ptr_q[7]`` to ``fetch_ptr_q[3]``, and ``write_ptr_q`` in the second
round). The launch flop's clock arrived 95 ps after the capture flop's at SS, since the two
stood in different subtrees below ``clkbuf_4_0_0_clk`` and shared only 327 ps of clock path, and
the data path was 160 ps longer than release 1.3's, through a BUFx2 driving eight loads with a
slew of 182 ps. In release 1.3's top, rebuilt at 08ac9a8 for the comparison, the same path had
+142.7 ps: its 32 pointer flops stood within 4 x 10 um at the north end of the upper macro's
pin edge and shared their clock path down to ``clkbuf_7_6_0_clk``. In top run 34 they were strung
from y 81 to y 136 um along that edge. The second repair round reached +13.3 ps and was taken
back because it cost hold (RSZ-9930), and a third round in a trial ended at -83.1 ps, so the
fix is the placement: a fence of 9 x 16 um on the upper macro's pin edge, centred on the gap
between the macros, which the address wires to the lower macro cross.

::

    global route, timing repair 2 SS setup wns -59.4 ps, hold wns 8.2 ps      (top run 34)
    global route, timing repair 2 SS setup wns 19.9 ps, hold wns 9.0 ps       (top run 35)
    detailed route, extracted SS setup wns 35.0 ps, hold wns 26.8 ps          (top run 35)
    detailed route, extracted FF setup wns 202.0 ps, hold wns 8.1 ps

The top's detailed routes were the same at 6 and at 8 threads (the final DEF's SHA-256 was
equal).

Top run 35's DRC. Sign-off's whole run read 139 of the die's 693 windows and found one marker
of a rule that stock blocks never break::

    FAIL  drc          3 of 4 items passed, 1302 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
                 direction perpendicular to the M1 length' at (181.31, 51.98) in ce_top

The router had run an M1 wire of net ``_20967_`` up across the horizontal M1 bar of
``rebuffer10653``'s A pin (y 0.126 to 0.144 um in the cell), between two vias onto the pin, so
the bar is widened over the cell's V0 there. ``scripts/pin_crossings.py`` finds every net whose
M1 wire crosses an M1 bar of one of its own pins, from the DEF and the cells' LEF: ten at the
top (it exits 1 on that DEF, which is how it was seen to fail), fourteen in release 1.3's top
and seventeen in the slice. The top's ECO stage now routes those nets again with M2 as the
lowest layer and every other wire held, gives back a held net that blocks them (``net11597``
once) and stops if a crossing is left. Sign-off's DRC of the result, on the same windows,
passes. The slice was not laid out again, and the DRC of its windows passes; its seventeen nets
are listed in the README's open items.

Bounds on the waits that the interface left free
------------------------------------------------

The interface now bounds six waits that it had left free. Each bound was derived by reading the
RTL, and a monitor bound into a copy of the bench (not kept in the project) measured the
largest value in the twelve runs on release 1.5's RTL.

.. list-table::
   :header-rows: 1

   * - Wait
     - Derived from the RTL
     - Largest in the twelve runs
     - Bound given
   * - Report offered after the last write response of its snapshot
     - 5 cycles (B register, burst pop, completion, report FIFO, head copy, load)
     - 5
     - 5, or 2 after the report ahead's handshake
   * - First AW of a waiting dump after a consumed pulse frees its space
     - 10 cycles (read offset 3, free count 2, grant 1, generator 4)
     - not isolated by the monitor
     - 10 after the later of the room and the earlier dumps' last response
   * - First AR of a load after the last write response of the dumps before it
     - 5 cycles
     - 5
     - 5
   * - ``cmd_ready`` after a load's last R beat
     - 5 cycles when its lines leave at once, more only while a slice's write stream waits
     - 5
     - 16
   * - ``upd_ready`` after the last update, no command open
     - a few cycles: a full merge buffer retires at once above 20 entries
     - 2
     - 32
   * - APB access, setup phase to completion, at the rated clocks
     - 6 ``pclk`` edges, and 2 more behind an access that has just ended
     - 6 to 8
     - 8

The last two bounds leave room over the derivation, because the merge buffer's retirement
depends on traffic that no run drove to its worst case.

Flat timing with the staging macros at 10%
------------------------------------------

The flat sessions read only the top's SDC, whose 10% derate names only the dump buffer's macro,
so the 16 staging macros had the global 5%. Their derate now stands in
``constraints/ce_slice_macros.tcl``, which the slice's SDC sources and every flat session reads
after the top's SDC. The slice's layout did not change: its SDC reads the same two lines. On
slice run 30 and top run 35, the functional mode with the file emptied (the old 5%, run from a
copy of the constraints) and as committed:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - 5%
     - 10%
   * - SS
     - worst setup, register paths (a ring offset path of the top)
     - +42.9 ps
     - +42.9 ps
   * - FF
     - register-to-register setup
     - +395.6 ps
     - +384.7 ps
   * - FF
     - register-to-register hold
     - +8.4 ps
     - +8.4 ps
   * - FF
     - worst hold, all paths (``fetch_in[521]``, as the SDC reads flat)
     - -1.1 ps
     - -1.1 ps

The worst paths at each corner do not pass a staging macro, so the derate moves only paths with
slack to spare here. ``make flat-timing`` passes in both modes at every corner (``FLAT TIMING
PASS``). Its port-hold figure, +1.4 ps on ``fetch_in[521]`` at FF, is counted from the top's own
reference register, as the check defines it; the -1.1 ps is the same path counted from the
register that the SDC picks when the slices' registers join the mean (README, open items).

Release run
-----------

``make release`` at 8 threads from a clean checkout of 4495a6f into an empty build folder.
Both levels' final DEF equal those of the working build above (SHA-256), and the slice's final
GDS, DEF and netlist equal release 1.3's sums.

::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two are the recorded runs (``--record``), the last two the release bars. The own
checks passed: floorplan of both levels with the released die and pins, scan flush of both
levels' final netlists and of the hand-off netlists, the reset check on RTL and both netlists,
flat timing (``FLAT TIMING PASS``), clock insertion (``CLOCK INSERTION PASS``), SLVT share,
capacity, the ECO stage's wire comparison, the cases, the spares of both levels and the
dump-latency bench. The hand-off views read back within 0.7 ps of sign-off at every level,
mode and corner (tolerance 2 ps). ``make job-targets`` failed, as listed:

::

    FAIL  placed cells of the engine without the spares: 4 x 23,628 + 46,093 = 140,605 (at most 140,000), and with them 4 x 23,936 + 46,680 = 142,424
    FAIL  power of the engine at TT on the workload without the spares: 157.73 mW (at most 157.61), and with them 158.13 mW as recorded, of which the power split gives 4 x 0.077 + 0.095 mW to the spares

Further draws of sign-off's DRC on top run 35 (``make drc-seeds DRC_LEVELS=ce_top DRC_SEEDS="2 3
4"``, working build) passed, each on 139 windows. The DRC windows record (``make
drc-windows``) was not made for release 1.5, and the slice's seeds were not run again, since the
slice is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (top 33 with ECO 2)
     - Release 1.5 (top 35)
   * - Setup / hold at sign-off, top
     - +33.0 / +9.6 ps
     - +42.9 / +1.4 ps (hold on ``fetch_in[521]`` at FF)
   * - Clock-pin slew at TT
     - 32.6 ps
     - 33.4 ps
   * - Static IR drop, top
     - 1.32%
     - 0.97%
   * - Power at TT on the workload, with the slices
     - 158.28 mW
     - 158.13 mW
   * - Placed cells, top (sign-off's count)
     - 46,892
     - 46,680
   * - Mutants of the top
     - 93.3% and 95%
     - 93.3% and 95% (survivors 23, 29, 98: the same three mutants as before)
   * - Hand-off read-back, largest difference
     - 0.8 ps
     - 0.7 ps

What was not checked: the hold gap at ``fetch_in[521]`` between the flow's extraction (+8.1 ps)
and sign-off (+1.4 ps) was not traced; no DRC run read the whole die at either level.
