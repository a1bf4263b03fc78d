Release 1.1: slice run 28 and top run 29
========================================

What was run
------------

A clean clone of commit 591e1ba with an empty build folder, at 8 threads: ``make release``.
It builds both levels to GDS, runs ``make signoff`` with ``--record`` (both sign-off runs, the
project's own checks with the check of release 1.1's targets, the hand-off views, their
read-back and scan flush), and then ``signoff run ... --release`` at each level in runs of
their own. CI's ``.ci/run`` ran on another clean clone of the same commit at the same time
(9 passed, 0 failed), and ``make repair-classes``, ``make cell-counts`` and ``make
power-groups`` were run on the release build beside it, so the stage times of this run are
longer than release 1.0's.

The layouts are those of trial I2 of the record "Release 1.1 integration: the three layout
changes together" byte for byte: the final DEF of each level is identical in that trial's
build and in this one, and the slice's also in slice run A of the record "Scan order".

Verdicts
--------

::

    SIGNOFF PASS ce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)
    SIGNOFF PASS ce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (--release)

The ``--record`` runs wrote release 1.1's figures into ``runs/signoff.csv``. Sign-off's report
lines of the top::

    setup/func/SS 0.034131 ns (at least 0), u_ring.read_offset_q[82]$_SDFFE_PP0P_/QN to u_ring.read_offset_q[86]$_SDFFE_PP0P_/D
    hold/func/FF 0.009927 ns (at least 0), u_fetch.fetch_stage2_q[421]$_DFF_P_/QN to u_fetch.fetch_stage2_q[415]$_DFF_P_/SI
    port_skew/func/SS/clk 0.013947 ns (at most 0.04715), u_command.cmd_addr_q[10]$_SDFF_PP0_/CLK at 0.4861, mean 0.4721; 0 of 2165 port registers over
    drop/VDD 0.87671 % (at most 2), 6.14 mV at u_slice1 (256.85, 48.771)
    drop/VSS 0.85843 % (at most 2), 6.01 mV at _50784_ (177.12, 202.5)

The own checks passed: floorplan (utilization 52.1% and 53.9%, row channels 9.66 um, column
54.59 um), scan flush of the final netlists (2,007 and 2,378 shifts), reset check (RTL and
both netlists), flat timing (both modes, SS, TT and FF; register paths +34.1 ps setup at SS and
+9.9 ps hold at FF, input ports +12.3 ps hold at FF), clock insertion (the slices' means
within 1.8 ps of the top's own at SS, the top's port registers within 16.5 ps of their mean),
SLVT share (0 at both levels), capacity and the ECO route comparison. The hand-off read-back
passed at every level, mode and corner within 1.2 ps of sign-off, and the hand-off scan flush
passed. The check of release 1.1's targets failed, so ``make signoff`` and ``make release``
ended with an error (the whole run took 97 minutes)::

    FAIL  placed cells of the engine: 4 x 23,619 + 47,206 = 141,682 (at most 140,000)
    PASS  ce_slice: 385 hold buffers on scan paths (at most 737)
    PASS  ce_top: 127 hold buffers on scan paths (at most 258)
    FAIL  power of the engine at TT on the workload: 157.65 mW (at most 157.61)

The hand-off manifest that this run wrote (``build/handoff/MANIFEST.txt``) carried commit
591e1ba's notes on what changed, which gave the column as 54.51 um (the floorplan's own
figure, where the floorplan check measures 54.59 um) and said that every chain keeps its
flops, while the top's four ``clk`` chains exchanged flops with the new placement. The notes
were corrected, and the manifest alone was written again in the release clone from commit
e7ad899 with ``make build/handoff/MANIFEST.txt``. No other hand-off file changed: the 22 files'
sums are those of the release run. The manifest's check for uncommitted changes now leaves out
the record and the pictures, which the release run writes itself, and still flags any other
change (seen with a line added to ``doc/memory_map.rst``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice run 27 / top run 28 (release 1.0)
     - slice run 28 / top run 29 (release 1.1)
   * - setup slack (sign-off, worst of modes and corners)
     - +47.1 / +22.3 ps
     - +55.1 / +34.1 ps
   * - hold slack
     - +10.9 / +10.4 ps
     - +13.8 / +9.9 ps
   * - die area
     - 12,679.5 / 67,049.7 um2
     - 12,679.5 / 66,124.8 um2
   * - placed cells (sign-off's count)
     - 25,933 / 51,517, engine 155,249
     - 23,619 / 47,206, engine 141,682
   * - hold buffers, of which on scan paths
     - 4,150 (2,948) / 6,878 (1,033)
     - 1,876 (385) / 5,306 (127)
   * - power at TT, workload
     - 29.20 / 157.61 mW
     - 29.17 / 157.65 mW
   * - static IR drop, worst rail
     - 0.32% / 1.07%
     - 0.32% / 0.88%
   * - top clock-pin slew at TT
     - 29.3 ps
     - 27.7 ps
   * - wire length
     - 203,427 / 885,068 um
     - 207,084 / 759,450 um
   * - top's mean clock arrival at SS, TT, FF
     - 481.2, 353.5, 279.8 ps
     - 472.1, 344.4, 270.6 ps
   * - hand-off read-back, largest difference from sign-off
     - 1.1 ps
     - 1.2 ps

The top's hold buffers by path and by port, and its setup repair by class, from ``make
repair-classes`` on the release build (release 1.0's are in the records "Top setup repair by
class, and its cause" and "Top port hold"):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup repair, 1.0
     - Setup repair, 1.1
     - Worst setup slack, 1.1 (ps)
   * - fetch bus between R1 and R2
     - 1,960
     - 2,093
     - +193.6
   * - dump paths from the slices to the column
     - 1,398
     - 1,571
     - +36.4
   * - micro-engine and APB ports across slices 0 and 2
     - 236
     - 216
     - +108.0
   * - high-fanout nets
     - 1,883
     - 1,422
     - +34.3
   * - the rest
     - 6,310
     - 5,908
     - +21.8
   * - all
     - 11,787
     - 11,210
     -

.. list-table::
   :header-rows: 1

   * - Port
     - Hold buffers, 1.0
     - Hold buffers, 1.1
     - Worst hold slack without the chain, 1.1 (ps)
   * - ``fetch_in``
     - 2,300
     - 1,911
     - -50.0
   * - ``fetch_out``
     - 8
     - 967
     - +31.8
   * - ``axi_rdata``
     - 147
     - 185
     - -26.7
   * - all ports (cell count's port paths)
     - 2,503
     - 2,238
     -

The ``fetch_out`` chains are the largest excess left: without them those ports keep +31.8 ps
of hold once routed. The hold repair put them in on global-route wires, as in trial A of the
setup-repair record, and the cause was not found.

Slice files
-----------

Release 1.2 changes only the top, so the slice it builds must be this release's slice byte for
byte. These are the SHA-256 sums of the slice's final GDS and netlist in this run's build
folder (the clean clone of commit 591e1ba), which ``make check-slice-identity`` compares with
a build's own files::

    ef113e6243101db8c3dd87ab787d7ae49e75240210b80c5656e7f4e3f17ba331  ce_slice/final.gds
    02983b39a9301a49d100f7f9fe35c146d0950170ed97a4c464ac2f21dc957485  ce_slice/final.v

What went unchecked
-------------------

- DRC beyond the two whole runs' draws: slice seeds 2 to 10 and top seeds 2 to 4 only (record
  "DRC windows of the release layouts").
- The fault cases of the project's checks were not run again on these layouts.
- The power split's hold-buffer power was not broken down by path.
