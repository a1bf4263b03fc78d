Scan flush and reset checks
===========================

These are the project's own scan and reset checks, which sign-off does not make. Both run in the
four-state simulator, on the placed netlists of the current build (slice placed at 17:49, top at
17:20, both on 2026-12-21) and on the RTL. The make rules are in ``tools/checks.mk``.

Scan flush
----------

``scripts/scan_flush.py`` traces every chain of a netlist from its ``scan_in`` port through scan
flops, buffers, inverters and hardened blocks to its ``scan_out`` port. It counts the flops and the
inversions on the way (every SDFH flop inverts, because it has only QN). It then shifts a random
pattern into every chain with ``scan_en`` at 1 and both clocks driven by one shift clock, for the
longest chain plus 256 shifts, from an all-X start. A chain passes when its output repeats the
pattern, with the traced polarity, after exactly the traced number of shifts, and is never unknown
from then on. Every scan flop of the level must be on a chain. At the top, port k of chains 5 to
20 must pass chain c of slice s, with k = 5 + 4s + c.

At the top the slices are black boxes, so the slice's placed netlist is linked in for them and all
21 chains are flushed through it. The top was placed before the slice's current netlist was
written, and the two were linked as they stand.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Scan flops
     - Chains (flops)
     - Shifts
     - Result
     - Time
   * - ``scan-flush-slice``
     - slice, placed
     - 7,003
     - 1,750, 1,751, 1,751, 1,751
     - 2,007
     - pass
     - 3 s
   * - ``scan-flush-top``
     - top, placed, with four placed slices
     - 8,615 own, 36,627 in all
     - 2,121, 2,121, 2,121, 2,122 (clk), 130 (pclk), then the 16 slice chains
     - 2,378
     - pass
     - 17 to 19 s

Some lines of the top's run::

   block ce_slice: 7003 scan flops, 0 on no chain, chains 1750 1751 1751 1751
   level ce_top: 8615 scan flops of its own, 0 on no chain, 21 chains
   pass  chain 3: netlist 2122 flops, true; output shows the pattern after 2122 shifts, true; 0 unknown after the flush
   pass  chain 4: netlist 130 flops, true; output shows the pattern after 130 shifts, true; 0 unknown after the flush
   pass  chain 20: netlist 1751 flops, inverted; output shows the pattern after 1751 shifts, inverted; 0 unknown after the flush
   SCAN FLUSH PASS (17 s, 2378 shifts)

Four-state reset check
----------------------

``scripts/reset_check.py`` starts a level from an all-X state with every input at a defined value,
holds both resets low for 200 ns (20 ``pclk`` cycles, with ``clk`` at 1 ns in simulation),
releases them and runs 600 ns of traffic. At the top the traffic is three APB accesses (a
``RING_SIZE`` commit of 32,800 bytes, a read and an access to an unused address), 16 updates, a
4-beat dump, a 2-beat load and a 2-beat dump, against a fabric model that takes every address and
beat at once and answers each burst. The slice gets 12 writes, a marker for eight lines, their
eight reads and eight writes behind the marker. Every control output is sampled in every cycle
after the release (``apb_pready`` and ``apb_pslverr`` on ``pclk``), and ``fetch_out`` from the
third ``clk`` cycle of the run, reset included. A sample that is X or Z fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Outputs
     - Traffic seen
     - Result
     - Time
   * - ``reset-check``
     - ``ce_top`` RTL with the project's models
     - 14, sampled 600 times on ``clk`` (60 on ``pclk``)
     - 16 updates, 3 commands, 2 write bursts of 8 beats in all, 2 reports, 1 read burst
     - pass
     - 1 s
   * - ``reset-check``
     - slice, placed, with the kit's cell models
     - 4, 600 samples each
     - 21 writes, 8 reads, 8 dump lines
     - pass
     - 2 s
   * - ``reset-check-top-netlist``
     - top, placed, with four placed slices
     - 14, as for the RTL
     - the same as the RTL
     - pass
     - 7 to 8 s

The RTL run drops the RTL's concurrent assertions. At the first clock edge of an all-X start the
top's reset synchronizer still holds X, and the slice's local reset register reads it as the
``else`` branch of ``if (!rst_n)``, so ``slice_reset_n`` is 1 for one cycle. A probe showed
exactly that (``core 0 slice 1`` after the first edge, ``slice 0`` after the second), and with
assertions enabled 40 of them failed at that one edge, 10 in each slice. The project's testbench
logs from earlier today show the same failures at its first edge (943 ps). This is harmless in
silicon, because the reset is held far longer, but it stops the simulator's exit status from
serving as a pass. Registering the reset as data (``slice_reset_n <= rst_n``) would carry the X
instead.

Failure runs
------------

Each check was run once on a copy with a known fault, kept in ``build/checks/broken``. The targets
``scan-flush-faults`` and ``reset-check-faults`` repeat all but the third and pass only if the check
fails on the expected line. The third was run by hand, with ``--block-first 4``.

.. list-table::
   :header-rows: 1

   * - Fault
     - What the check printed
   * - slice netlist, scan inputs of flops 100 and 1,000 swapped
       (``tests/cases/break_netlist.py``)
     - ``FAIL  flops on no chain, such as u_bank0.access_data[100]$_SDFF_PP0_``; 281 flops form a
       loop, and chain 2 shifts correctly in its shortened 1,470 flops
   * - slice netlist, scan enable of flop 500 tied low
     - ``FAIL  chain 0: netlist 1750 flops, true; output shows the pattern at no delay; 28 unknown
       after the flush``
   * - top, slice chains expected from port 4 instead of 5
     - ``FAIL  chain 4 passes no block``, ``FAIL  chain 5 passes u_slice0 chain 0`` and so on
   * - RTL, reset of the report error flag in the rings removed
       (``tests/cases/reset_check_no_error_reset.patch``)
     - ``FAIL  de_snap_error: unknown in 289 of 600 samples, first in cycle 199``
   * - slice netlist, the flop behind ``req_credit`` fed from its own output
     - ``FAIL  req_credit: unknown in 600 of 600 samples, first in cycle 199``

The swapped pair is found only by the trace (every flop on a chain), since the chain that it
shortens still shifts. The tied scan enable is found only by the simulation, because the trace
follows scan inputs alone.

Limits of these runs
--------------------

- The netlists are placed and not yet clock-tree built or routed, and run with zero delay
  (specify blocks off). Shift timing and hold are left to sign-off's shift mode. The checks must be
  run again on the routed netlists.
- The kit ships behavioural models of the RVT cells only. The LVT and SLVT cells are simulated with
  the RVT models under their own names, which have the same logic. The project's models stand for
  the clock gate and the SRAMs.
- Every flop model gets a 10 ps clock-to-output delay, so that the result does not depend on the
  order in which the simulator evaluates a clock gate and a flop on the same edge. One top flush
  without that delay gave the same result.
- Both clocks share one shift clock, so the check says nothing about the clock of each chain. The
  floorplan check traces the chains' clocks.
- The reset check runs one seed with light traffic, and samples from the release of reset onward,
  so it does not check the outputs during reset. RTL in a four-state
  simulator is optimistic at ``if`` and ``case``, which is why the placed netlists are run too.
- Capture mode and stuck-at coverage are not checked.
