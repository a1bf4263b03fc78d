Hand-off views of slice run 12 and top run 25
=============================================

``make handoff`` wrote both levels' views from the final databases of slice run 12 and top run
25, and ``make handoff-readback`` read them back in OpenSTA, one session per level, mode and
corner, against the sign-off reports of the same runs. The top's layout predates the reset
synchronizers without reset, so these views are not the release's.

First read-back: the layout tool's extraction
---------------------------------------------

The first hand-off SPEF was the layout tool's extraction of each final database, with the
platform's rules file and cut resistances, as the flow's ``route.spef`` and ``eco.spef`` are.
With a tolerance of 10 ps the read-back failed at the top:

::

    ce_top func SS             18.7      24.8     22.0      23.9       49  FAIL
    ce_top shift SS           103.1     116.0     22.0      23.9       45  FAIL
    FAIL  ce_top func SS: 92 unannotated and 0 partially unannotated drivers
    FAIL  ce_top shift SS: setup slack 103.1 ps against sign-off's 116.0 ps (-12.9 ps, tolerance 10),
          u_apb_slave.address_q[5]$_DFFE_PP_/QN to u_regs.response_data_q[20]$_DFFE_PP_/D

The worst shift path is a crossing bounded at 943 ps, so the clocks play no part in it: its data
arrival was 823.4 ps against sign-off's 810.1 ps, spread over every stage of the path. Net by
net, the layout tool's extraction had up to 3.0 fF (slice) and 4.5 fF (top) more capacitance
than sign-off's, with the same rules. The open tool's extraction of the final DEF, with the cut
resistances of the platform's ``setRC.tcl``, equals sign-off's net for net at both levels, and it
is now the hand-off SPEF. The 92 unannotated drivers were carry outputs of full adders that drive
no load, so the read-back now counts only drivers with a load, as the flat timing check does.

Second read-back
----------------

With sign-off's extraction the tolerance came down to 2 ps, which is what the reference register
of the port budgets can move. All 12 sessions passed:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS, TT, FF (ps)
     - Sign-off
     - Hold at SS, TT, FF (ps)
     - Sign-off
   * - ``ce_slice``, func
     - 45.7, 103.5, 132.9
     - 45.8, 105.1, 132.3
     - 30.1, 16.5, 9.7
     - 30.1, 16.5, 9.7
   * - ``ce_slice``, shift
     - 3,215.6, 3,273.5, 3,302.8
     - 3,215.7, 3,275.1, 3,302.2
     - 30.1, 16.5, 9.7
     - 30.1, 16.5, 9.7
   * - ``ce_top``, func
     - 24.6, 137.8, 192.3
     - 24.8, 138.0, 192.7
     - 23.9, 13.4, 4.4
     - 23.9, 13.5, 4.5
   * - ``ce_top``, shift
     - 116.0, 364.0, 500.1
     - 116.0, 364.0, 500.1
     - 23.9, 13.4, 4.4
     - 23.9, 13.5, 4.5

The ports of each level were the same in its LEF, its three Liberty views and its netlist (295
signal bits in the slice, 2,087 in the top). Each session took 23 to 51 s. ``make handoff-readback-faults`` failed the read-back as expected
on the top's functional SDC without ``pclk``'s clock, with 171 messages while the SDC was read and
132 unclocked register pins, though its worst slack stayed at 24.6 and 23.9 ps, and on a copy
of the slice's LEF with ``req_credit`` made an input.
``make handoff-scan-flush`` passed all 4 slice chains in 2,007 shifts and all 21 top chains in
2,378.

Not checked
-----------

The GDS files were streamed again from the same DEFs after sign-off, so their checksums are not
the ones that sign-off recorded. A third stream of the slice matched the hand-off's layout in
KLayout's comparison, and the top's was not compared. The views were not read in any timer but
OpenSTA. The LEF abstracts were read by the layout tools and by sign-off, and by no placer of a
chip.
