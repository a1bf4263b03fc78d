Top ECO: untouched nets keep their wires (run 27)
=================================================

The top's ECO stage repairs the last setup, slew and hold misses on the routed database and
routes the nets it changed again. On run 25's routed database it changed 13 cells (9 new hold
buffers and 4 resized ones) and so 26 nets, but the router rewrote 5,420 other nets and gave
them 8,146 M1 patches of the pin's own width (8,089 of them on plain wires, 57 on tapered
ones). Of the 1,058 fetch nets, which are routed on M6 and M7, 215 were rewritten and 28 gained
wire off those layers (up to 0.56 um on ``fetch_in[123]``). The timing moved little (hold at FF
from +8.8 to +8.6 ps), but the repair had judged the extracted wires of the routed database,
and the ECO then changed thousands of wires that it had not judged. Every patch on a pin is
also a chance of the V0.M1.AUX.3 fault that run 23 met.

Run 27 is the same ECO on the same routed database (run 25's ``route.odb``, built before the
reset synchronizer change), with the fix below.

Cause
-----

We compared ``route.def`` and ``eco.def`` net by net with a new script,
``scripts/compare_routes.py``, and ran the ECO's steps one at a time with the number of wired
nets counted after each (log lines in ``tools/logs/top_eco_run27.txt``). There were two causes:

- Hold repair took the wires off 838 nets, although it kept changes on only 13 cells (17 of
  the existing nets). It appears to take the wires off the nets of every cell that it tries,
  and to leave them off when it takes a try back. The incremental global route then took the
  wires off 7 more, all touched. Of the 828 untouched nets that lost their wires, 137 came back
  different.
- Once the router has anything to route in a fresh session, it does not stop at those nets.
  Its first start routed the changed nets and left 548 violations. A new start from the first
  iteration then found 1,794 M1 spacing violations at pins across the die and cleared them with
  the patches, and on the way it moved 1,450 neighbours that had kept their wires through the
  repair. With nothing changed, the same call left every wire as it was. Putting the repair's
  lost wires back before routing did not help: the router then rewrote 7,569 nets and added
  14,316 patches. Routing without timing, without the antenna cure, with the quick option,
  with the fetch nets opened to it, or after a first routing call in the same session changed
  none of this.

The fetch nets were moved by the same two causes, not by a fault of their layer setting, which
the routed database keeps. The router's own layer report listed 35 nets with some wire off M6
and M7 (31 fetch nets, each with up to 2 um of pin access, and 4 nets behind hold buffers,
which take over the fetch nets' layers) both before and after the ECO, but not the same 35:
six fetch nets left the list and six joined it.

Fix
---

``flow/top/eco.tcl`` now keeps a copy of every wire through the repair, each made on a scratch
net of its own, and records each net's pins (cell, pin, master, place and orientation). After
the repair and the incremental global route, a net whose pins are as they were gets its copy
back in place of whatever the repair left of its wire, and is held as special wires of the same
shapes, which the router leaves alone. The changed and new nets are routed, and go on from what
the repair left of their wires, as before. A held net that the router names in a violation that
it can't clear gets its own wire back and is routed again with the new nets, for up to three
passes. Then every held net gets its own wire back, the rule check runs on the whole die, and
the database is extracted as before.

Run 27 routed the 17 changed nets and 9 new ones. While the nets are held, the router's own
layer report counts 135 nets as off their layers, since held nets have no wire of their own
then. The router left three end-of-line violations on M2 between the new net of ``hold37489``
and the held net ``_30544_``. In the second pass ``_30544_`` was routed again with the new
nets, and the route closed with no violation. The stage took about 55 s, against about 90 s
before, both with 4 threads, and run again from the same database it wrote the same
``eco.def`` to the byte.

A first version took the wires off their nets for the repair instead of copying them. On run 25
it changed the same cells and kept the same untouched wires, because the repair had no miss to
mend there. In a trial with the ECO's setup margin raised to 40 ps (a copy of the script), the
setup repair without wires inserted 305 buffers and resized 45 cells, where with the wires on
it resizes 8, and with the other 47,790 nets held the router left 62 violations in the middle
of the column. Giving back the held nets within 1 and 2 um of a violation as well did not clear
them. With copies, the same trial resized 8 cells, routed 42 changed nets and the new ones,
gave ``_30544_`` back, and closed with no violation, at +20.4 ps of setup at SS and +8.8 ps of
hold at FF. The old ECO read +21.9 and +8.2 ps on that trial and rewrote 1,363 untouched nets.

The ECO then compares ``route.def`` with ``eco.def`` and writes the result into
``eco_report.txt``. It stops with an error when an untouched net other than those the ECO
routed again on purpose (``eco_released.txt``) has changed its wires, or when a fetch net has
more wire off M6 and M7 than before. ``make check-eco-routes`` runs the same comparison, and
``make eco-routes-faults`` shows it failing on three broken copies of ``route.def``
(document "Warminster-CE project checks", section "ECO wiring"). On the old ECO's DEF it
failed too:

::

    compare_routes: FAIL, 5420 untouched nets changed their wires; 28 held nets left their layers

From run 27's ``eco_report.txt``:

::

    routed, before the ECO SS setup wns 18.0 ps, hold wns 22.1 ps
    routed, before the ECO FF setup wns 189.6 ps, hold wns 8.8 ps
    nets                     count wires changed M1 patches before      after
    touched                     26            24          0          2
    untouched                53555             1          0          0
    all                      53581            25          0          2
    untouched nets routed again on purpose: 1 _30544_
    held nets fetch_*: 1058, wires changed 2, with more wire off M6-M7 than before 0
    compare_routes: PASS, untouched nets keep their wires and held nets their layers
    ECO, extracted SS setup wns 18.0 ps, hold wns 22.1 ps
    ECO, extracted FF setup wns 189.6 ps, hold wns 8.8 ps

Before and after
----------------

Both ECOs start from run 25's routed database. Wires are counted by the comparison script,
timing is the router's extraction from ``eco_report.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25's ECO
     - Run 27's ECO
   * - Cells changed (new hold buffers, resized)
     - 13 (9, 4)
     - 13 (9, 4)
   * - Touched nets, of them with new or changed wires
     - 26, 24
     - 26, 24
   * - Untouched nets with changed wires
     - 5,420 of 53,555
     - 1 (``_30544_``, routed again on purpose)
   * - M1 patches, touched nets
     - 0
     - 2
   * - M1 patches, untouched nets (0 in ``route.def``)
     - 8,146
     - 0
   * - Fetch nets with changed wires
     - 215 of 1,058
     - 2 (``fetch_in[92]`` and ``fetch_in[150]``, which got hold buffers)
   * - Fetch nets with more wire off M6 and M7
     - 28
     - 0
   * - Router's list of nets with wire off M6 and M7
     - 35, six of them new
     - 35, the routed database's own
   * - Router violations after the ECO
     - 0
     - 0
   * - Setup at SS
     - +18.0 ps
     - +18.0 ps
   * - Hold at FF
     - +8.6 ps
     - +8.8 ps

After ``make final-top``, ``signoff run signoff/ce_top.toml --only slack,electrical -j 4`` on
run 27 passed:

::

    PASS  electrical   13 of 13 items passed, 276 s
    PASS  slack        42 of 42 items passed, 276 s
    slack      setup/func/SS 0.025069 ns, de_snap_ready to u_ring.snap_version_q[14]$_SDFFE_PP0P_/D
               hold/func/FF 0.004404 ns, fetch_in[71] to u_fetch.fetch_stage1_q[71]$_DFF_P_/D
    figures: period_ns=0.943 setup_slack_ns=0.025069 hold_slack_ns=0.004404

Run 25's sign-off read the same two paths at +24.8 ps and +4.479 ps. The input net of the hold
path, ``fetch_in[71]``, is untouched and now keeps the route stage's wire, which the old ECO had
rewritten, and the path reads 0.075 ps less. The first version of the fix (wires taken off for
the repair) read +24.965 and +4.468 ps at sign-off on the same paths.

Not checked
-----------

Only slack and electrical were run at sign-off, so drc, lvs, antenna, routing and the rest of
run 27's layout are unchecked there. The router's own rule check found no violation after the
ECO and after fill. On run 25 the ECO's repair found no setup or hold miss (its 13 cells pad
narrow hold margins), so only the 40 ps trial has had a repair that mends misses with the
held wires, and no run has had a second round. Whether the special wires keep new routes
exactly as far from the held nets as their own wires would was judged only by the router's
rule check after the wires went back, not by the sign-off deck. The two M1 patches of run 27
lie on touched nets, which the router built anew. The routed database predates the reset
synchronizer change, so run 27 is not a layout of the current RTL. The flat timing and clock
checks and the project's other checks were not run on run 27.
