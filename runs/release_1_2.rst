Release 1.2
===========

Release 1.2 hands over release 1.1's slice and the top with the ``ERROR_SNAPSHOT`` register,
made by an ECO on release 1.1's final top (record "Release 1.2 ECO").

How it was built
----------------

A clean clone of the repository, with ``build`` a link to an empty folder, at 8 threads on the
15-core machine. ``make final-slice final-top abstract-slice`` first built the slice and release
1.1's top at commit f26b0e7, whose flow, constraints and RTL are release 1.1's. Its slice GDS and
netlist and its top's final DEF equal release 1.1's build byte for byte (SHA-256 ef113e62... for
the slice GDS, 02983b39... for its netlist, 9429e982... for the top's DEF). ``make release`` then
ran in the same clone, pulled forward to each later commit, and rebuilt only what those commits
changed: the ECO's stages, since the flow of both levels is unchanged. Three attempts of the
release ran:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Ended
   * - 1
     - e978c9c
     - ECO run 10: the routing stage left one short (record "Release 1.2 ECO")
   * - 2
     - 86b33c1
     - ECO run 12: the slice signed off; the ECO'd top failed sign-off's slack (-5.1 ps) and
       electrical (two slews over 320 ps) checks, and the netlist's names had been mended
       after attempt 1's sign-off could not read a cell and a net of one name. Stopped.
   * - 3 (the release)
     - 0ce98e4, pulled to ee9478c before the top's sign-off (the ``cells_added`` row of
       ``signoff/pending``)
     - ECO run 13, top run 30; results below

Sign-off
--------

Run with ``--record`` inside ``make release``:

::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        4 of 6 items passed, 0 s
            fail cells_added: 123 (at most 110) [open: ...]
            fail nets_rerouted: 346 (at most 214) [open: ...]
    SIGNOFF OPEN ce_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every other check of the ECO'd top passed, among them frozen (pins, pin order, outline and
placement unchanged; 123 cells added, none removed, resized or moved), equiv and rtl against
the patched RTL, bench (ten runs), coverage, mutants (93.3% and 95%), gatesim, crossings, slack
(+31.4 ps setup at SS, +9.9 ps hold at FF), electrical, clocks, drc, lvs and ir (0.88%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice run 28
     - Top run 30
   * - Setup slack, worst of all modes and corners
     - +55.1 ps
     - +31.4 ps
   * - Hold slack, worst of all modes and corners
     - +13.8 ps
     - +9.9 ps
   * - Placed cells (sign-off's count)
     - 23,619
     - 47,329; the engine 141,805
   * - Clock-pin slew at TT
     - 27.0 ps
     - 45.2 ps
   * - Power at TT on the workload
     - 29.17 mW
     - 157.74 mW with the four slices
   * - Static IR drop
     - 0.32%
     - 0.88%
   * - Snapshot of 1,024 beats
     -
     - 1,035 cycles, no W gap, no update stall, first beat at 12 cycles

Own checks, hand-off and release bars
-------------------------------------

The own checks passed on the release build: floorplan of both levels (the top's on the ECO's
final DEF, 53.9% at release 1.1's start of placement), scan flush (2,007 and 2,397 shifts), reset
checks on RTL and both netlists, flat timing (register paths +31.4 ps setup at SS and +9.9 ps
hold at FF, input ports +10.6 ps hold at FF), clock insertion (port registers within 31.8 ps of
the mean, limit 47.2 ps; slices within 2.6 ps of the top's own mean), SLVT share (0%), capacity,
both route comparisons (untouched nets keep their wires; 163 untouched nets routed again on
purpose), release 1.2's cases and the slice's identity with release 1.1. ``make job-targets``
failed, as listed: the engine's placed cells, 141,805 against 140,000, and its power, 157.74 mW
against 157.61 mW; the scan-path hold buffers pass (385 and 127).

The hand-off was written from the release build (``build/handoff/MANIFEST.txt``, 22 files,
release 1.2), read back within 1.2 ps of sign-off at every level, mode and corner, and its
netlists flushed through every chain. ``--release`` on the slice gave SIGNOFF PASS (29 checks). ``--release`` on the ECO'd top ended in SIGNOFF FAIL with
30 checks passed and its goals failed: the release bars admit no open row, and the two bounds of
the ECO stand in ``signoff/pending``. ``make release`` therefore exited with an error, as did its
``make job-targets`` step. The attempt's log and build folder were not kept in the repository.

