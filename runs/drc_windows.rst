DRC windows of the release layouts
==================================

Sign-off's DRC runs the deck on a drawn sample of each die's windows of about
10 x 10 um: 36 of the slice's 140 and 139 of the top's 693 in a whole run.
We ran the drc check again on the release layouts (slice run 27, top run 28)
with further seeds, each with ``--only drc`` and an output folder of its own
(``make drc-seeds``), until most windows of each level had been read, and
recorded which windows every run read and every marker it judged (``make
drc-windows``, records in ``build/checks_drc``).

What was run
------------

In the release build folder: the whole sign-off runs with ``--record`` and
with ``--release``, slice seeds 2 to 10 and top seeds 2 to 12, 9 and 11 runs
beside the two whole ones. A slice seed took about 4 minutes and a top seed
15 to 19 minutes at 6 or 7 threads. Every run passed with no judged marker.
The markers in rules that stock blocks break too (16,247 at the slice and
118,834 at the top in the whole runs) are counted by sign-off and not judged,
as in every sign-off run.

Placing the windows
-------------------

Sign-off keeps each window as a GDS file and does not say where it lies. The
record script finds the column and row from the extents of the layers no
larger than a window and its margin, as those they overlap most. The first
version took the centre of those layers instead and put two of slice seed
4's windows on one place, because the cells near a window are kept whole and
shift the centre. A window whose runner-up column or row overlaps more than
half as much as the best, or two windows of one run on one place, count as
read but unplaced: 12 window reads at the slice and 72 at the top. The shares
below are therefore lower bounds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows read (placed)
     - Outside macros and slices
     - Under macros and slices
     - Judged markers
   * - ``ce_slice``
     - 11
     - 86 of 140 (61.4%)
     - 85 of 108
     - 1 of 32
     - 0
   * - ``ce_top``
     - 13
     - 355 of 693 (51.2%)
     - 97 of 100
     - 258 of 593
     - 0

The draw favours windows with standard cells. The top's own column and edge
strips were all read but 3 windows after 13 runs, while the windows over the
slices came in at 9 to 17 new ones a seed. Those hold the slices' layout,
which the slice's own runs check, and the top's M6 to M9 wires over it. At the
slice the last seeds added one new window each. The windows under the SRAM
macros hold no macro layout (the kit's macro cells are empty) and are almost
never drawn. The slice's 23 unread windows outside its macros lie mostly
along its west and east edges, with a few between the banks.

From the slice's record (``make drc-windows``), north up, a letter for the
run that first read a window, ``#`` for an unread window half or more under a
macro, and ``.`` for any other unread window::

    run          status  windows placed   new judged
    whole        pass         36     36    36      0
    release      pass         36     36     0      0
    seed2        pass         36     33    15      0
    seed3        pass         36     36     9      0
    seed9        pass         36     34     1      0
    seed10       pass         36     35     1      0

    read in all: 86 of 140 windows (61.4%) placed, and 12 window reads without a clear place
    windows half or more under macros: 32, of them read 1
    unread windows: 54, of them 31 under macros and 23 not

    ..aaacjadha...
    ..eahfccaecd..
    ..deedaehahad.
    ..aaa..kccacc.
    g.caaaaaaaeaad
    .eaf.fcai.aaae
    ##c####d##afea
    ##i####a##.cga
    ##c####a##gac.
    ##a###gd##dach

    judged markers over all runs: 0

From the top's record::

    read in all: 355 of 693 windows (51.2%) placed, and 72 window reads without a clear place
    windows half or more under macros: 593, of them read 258
    unread windows: 338, of them 335 under macros and 3 not
    judged markers over all runs: 0

``make drc-windows-faults`` gives the script a run folder without its
report, and the record failed on it as it must.

Not checked
-----------

The top's 335 unread windows over the slices and the dump buffer's macros,
the slice's 54 unread windows, and whatever the 84 unplaced reads covered
beyond the placed ones. The deck itself is sign-off's, and the windows'
margins were taken as sign-off drew them.

Release 1.1
-----------

On release 1.1's layouts (slice run 28 and top run 29) ``make drc-seeds`` ran slice seeds 2 to
10 and top seeds 2 to 4 (``DRC_SEEDS="2 3 4"``, the time left for the release allowing no
more), each in its own folder of the release build, and ``make drc-windows`` recorded them
with the whole and ``--release`` runs. No run judged a marker::

    ce_slice: read in all: 86 of 140 windows (61.4%) placed, and 13 window reads without a clear place
              unread windows: 54, of them 31 under macros and 23 not
    ce_top:   read in all: 236 of 693 windows (34.1%) placed, and 31 window reads without a clear place
              unread windows: 457, of them 455 under macros and 2 not

Outside macros and slices the top's reads cover 98 of 100 windows and the slice's 85 of 108.
The top's share is lower than release 1.0's 51.2% because eight fewer seeds ran, and 455 of its
windows over the slices and the dump buffer were not read.

Release 1.3
-----------

The same runs on release 1.3's layouts (slice run 30, top run 33) in the release build: the
whole and ``--release`` runs and slice seeds 2 to 10 and top seeds 2 to 4 (``make drc-seeds``,
``make drc-windows DRC_SEEDS_ce_top="2 3 4"``). Every run passed with no judged marker.

::

    ce_slice: read in all: 85 of 140 windows (60.7%) placed, and 15 window reads without a clear place
              windows half or more under macros: 32, of them read 1
              unread windows: 55, of them 31 under macros and 24 not
    ce_top:   read in all: 237 of 693 windows (34.2%) placed, and 37 window reads without a clear place
              windows half or more under macros: 593, of them read 140
              unread windows: 456, of them 453 under macros and 3 not

Outside macros and slices the runs read 84 of the slice's 108 windows and 97 of the top's 100.
