Top placement and setup repair
==============================

The first placement of the top used the slice's placed views and the trial top netlist, with
the top's file list completed by ``rtl/common/ce_clock_gate.sv``, which ``rtl/top/files.f``
still lacks. It ended 191 ps short with 34 ns of negative slack:

::

    u_update_steer.u_skid.read_ptr_q[0] -> u_update_steer.req_data_q[331]   -191.4 ps
    axi_wready -> u_dump_seq.reserved_q[7]                                   -164.0 ps
    u_fetch.fetch_stage2_q[175] -> fetch_out[175]                             -99.7 ps

The first path is logic: 22 cells, with a select of fanout 33 at 135 ps slew. The second is a
ready input into a chain of full adders in the dump sequencer, which its 367 ps port budget
cannot hold. The third is a long output wire driven through BUFx2 cells. The flow so far only
repaired slew and load after global placement, so setup repair on placement wires was added
before detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells
   * - 1, electrical repair only
     - -191.4
     - -34,157
     - not counted
     - 42,555
   * - 2, setup repair added
     - -193.2
     - -4,433
     - 83
     - 41,974

The RTL of the top changed between the two runs. In run 2 the failing endpoints were all in
logic that synthesis also misses: 26 paths from ``u_ring.de_consumed_ring_q`` into the ring
counters, 18 from ``u_apb_slave.data_q`` into ``u_ring.read_offset_q`` under the crossing's
943 ps delay limit, and 17 more inside ``u_ring``. Only four were port paths of the fetch bus
(-28 ps). Those are reported to the RTL owners and are not worked round in the layout.
