Release 1.1 integration: the three layout changes together
==========================================================

Three changes came out of separate trials on release 1.0's layouts: the chains put in
clock-tree order in the tree stage (record "Scan order"), the inverting
gates of drive xp5 and up freed at the top on a strengthened grid (record "Inverting gates at
the top"), and the top's placement without the buffers of its own early timing repair (record
"Top setup repair by class, and its cause", trial A). Each routed clean alone. We then built
them together from the slice up, and tried two more ways to take cells off, one at each level.
The engine's target is at most 140,000 placed cells.

Trials
------

I1 took all three changes. Its placement had 39,219 cells against 43,523 in release 1.0, but
global routing read the top far more crowded than any single change had, at the west slices'
port edge in front of the dump buffer::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 171% near
    (131.1, 73.0) um. With 2433 tracks over 115% ...

Release 1.0 read 135% and 830 tracks there, the narrower column alone 139% and 984, and the
placement without its own repairs alone 132% and 567. Detailed routing ended its first call
with 76 violations (57 shorts), nearly all on M6 between x 145.4 and 145.6 um and y 54 and
85 um, just west of the even dump-buffer macro's pin edge (x 145.756 um). The narrower column
leaves 10.7 um between the slice's port edge and that pin edge, against 12.5 um in release 1.0,
and without the placer's buffers more of the column's cells sit in it. Extraction then
refused the layout (RCX-0577). A second build, with the router called again from its own wires,
still stood at 154 violations well into its first call and was stopped.

I2 kept the placer's own repairs and took the other two changes. It routed clean in one call,
with +21.3 ps of setup at SS and +10.2 ps of hold at FF after extraction, and the ECO moved
8 cells. The release is built from these sources.

I3 added to I2 a hold on the fetch bus between R1 and R2 during global placement, so that the
placer's repair could not buffer it (its halves of about 95 um need no repeater, record "Top
setup repair by class, and its cause"). Placement had 638 fewer cells (41,486), but global
routing ended at -8.1 ps and the routed top at +3.2 ps, and the ECO left a violation after its
first round, so the flow stopped. The change was taken out again.

S1 built the slice without its placer's own repairs. Placement had 20,339 cells against
20,756, and global routing ended at -21.9 ps after its second repair, under the slice's
-10 ps bar for detailed routing, so the flow stopped there.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells
     - Global route, setup at SS
     - Routed
     - Kept
   * - I1 (all three)
     - 39,219
     - +2.1 ps, forecast 171%
     - 76 violations after the first call
     - no
   * - I2 (scan order, xp5 gates and grid)
     - 42,124
     - +8.9 ps, forecast 134%
     - clean, +21.3 ps, hold +10.2 ps at FF
     - yes
   * - I3 (I2, fetch bus held in placement)
     - 41,486
     - -8.1 ps
     - +3.2 ps, ECO left a violation
     - no
   * - S1 (slice placement without its own repairs)
     - 20,339 (slice)
     - -21.9 ps
     - not routed
     - no

I2's final netlists count 23,619 cells a slice and 47,206 at the top, 141,682 for the engine
(``make cell-counts``). That is 1.2% over the target of 140,000, and the three attempts above
to go further failed on routing congestion at the dump buffer's pin edge or on timing. The
target stays open with I2's figure, and the release's own count is in the record "Release 1.1".

What went unchecked
-------------------

- I1, I3 and S1 were not taken to sign-off, and I2 only as the release run.
- The router was not given more calls on I1 past the one stopped build, and no trial moved the
  dump buffer or widened the gap at its pin edge, which would change the floorplan.
