Repeatable builds
=================

Two builds of the slice from the same sources had once given global-route slack of +22.1 and
-57.5 ps at SS before repair (slice runs 4 and 5, record "Slice routing"), and the stage stamps
held each input's path beside its hash, so a build folder under another name reran every stage.
We rebuilt both levels from clean checkouts in differently named folders and compared the DEF
that every stage writes.

Builds compared
---------------

All four builds are of commit 537cdd2 (the sources of slice run 12 and top run 25), each from
its own clone and its own empty build folder.

.. list-table::
   :header-rows: 1

   * - Build
     - Checkout folder
     - Threads
     - Levels
   * - run 25 (the signed-off layouts, built in the working tree)
     - ``/work/main``
     - 8
     - slice and top
   * - B
     - ``.../repro/other_checkout``
     - 8
     - slice
   * - C
     - ``.../repro/third_tree``
     - 8
     - slice and top
   * - D
     - ``.../repro/other_checkout``, build folder ``build_d``
     - 4
     - slice up to routing

Every file compared was identical to the byte (SHA-256) in every build that made it: the
synthesized netlist, and the floorplan, power grid, placement, tree, global route, detailed
route and final DEF of the slice, and the same stages of the top with its ECO stage and final
netlist. The slice's timing reports agree exactly too (before repair at global route,
-214.5 ps at SS and -40.7 ps of hold at FF in B and D; +49.0 ps and +10.3 ps after detailed
routing). D shows that the thread count does not change the slice's result either. The
thread count is still pinned (``THREADS`` = 8, which ``.ci/run`` passes as well), because the
top was compared at 8 threads only.

::

    synth.v       run25=69785f462ac4 c=69785f462ac4       (top)
    place.def     run25=83579a75b573 c=83579a75b573
    route.def     run25=aa3932494747 c=aa3932494747
    eco.def       run25=d41767974f89 c=d41767974f89
    final.def     run25=d91a8f6eea90 c=d91a8f6eea90
    route.def     main=06abdab231ab  c=06abdab231ab  d(THREADS=4)=06abdab231ab   (slice)

Cause of the old difference
---------------------------

The tools repeat, so the old difference came from the inputs. Runs 4 and 5 were built from
different commits of the routing stage, and the tree stage had been run again in between: their
tree reports agreed to 0.1 ps, so their tree databases were not the same, and a global route's
slack before repair turns a small change of placement into a large one. Which input changed
cannot be traced from the records of those runs. We did not find a seed, a time, an unordered
iteration or a path that reaches a stage's result: placement takes a fixed seed from the
settings, the layout tool gave the same result at 4 and 8 threads, and the Tcl and Python steps
iterate over sorted or ordered lists.

Fixes
-----

* The stamps hold only the hashes of their inputs' content, so a stage reruns when content
  changes and never because of a folder's name or a file's date.
* The slice's abstract and timing views and both GDS streams now rerun on stamps of their
  inputs too. Before, they followed file dates.
* The GDS stream writes no time stamps, so the same layout gives the same file (two streams of
  the slice's final DEF were identical; before, they differed at byte 20).

Not checked: the top at another thread count, and the views and GDS of a second top build
(both streams are new since these builds).
