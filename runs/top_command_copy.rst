Top space check from a local copy of the command
================================================

Run 11 of the top missed setup by 27.7 ps (2.2 ns over 222 endpoints). All but
one path started at ``u_command.cmd_ring_q``, the command's ring number in its
port register. That register stands in the west edge strip, and the space
check read it directly: about 230 ps of repeaters across the slice to the
column, then the ring select, the free-space compare and the grant into the
ring's offset and limit registers.

::

    u_command.cmd_ring_q[0]/QN        145.1
    rebuffer16803 ... rebuffer12597   376.9   (west strip to the column)
    ring select and compare           664.8
    grant into u_ring                 900.3   u_ring.read_offset_q[99]/D, slack -27.7

The dump sequencer already keeps a copy of the command's ring, first beat and
beat count. The space check now starts only from that copy, one cycle after
the command's port register, so the wire from the edge strip ends in a
register of its own. The testbench's workload still reports 1,035 cycles for
the snapshot, because the grant was already held back a cycle by the lag of
the free-space count behind a reservation.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells
     - Snapshot cycles
   * - 11
     - -27.7
     - -2,172
     - 222
     - 44,267
     - 1,035
   * - 12
     - +46.6
     - 0
     - 0
     - 43,846
     - 1,035

Run 12 also took ``rtl/common/ce_clock_gate.sv`` into the top's own file
list, which the ring's configuration gate needs; runs 1 to 11 used a copy of
the list with that line added. The floorplan check passes on run 12. Hold is
-3.1 ps with ideal clocks and means nothing until the tree is built.
