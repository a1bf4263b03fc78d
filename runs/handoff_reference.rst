Hand-off read-back: the reference register of the port budgets
==============================================================

The release run of slice run 27 and top run 28 read its hand-off views back
within 2 ps of sign-off everywhere but at the slice's SS corner, where setup
and hold both read about 3.3 ps better than sign-off on paths from
``scan_in[0]`` and ``scan_in[1]``::

    FAIL  ce_slice func SS: setup slack 50.3 ps against sign-off's 47.1 ps (+3.3 ps, tolerance 2), scan_in[1] to u_merge.pair_older[179]$_SDFFE_PP0P_/SI
    FAIL  ce_slice func SS: hold slack 29.1 ps against sign-off's 25.9 ps (+3.2 ps, tolerance 2), scan_in[0] to u_merge.g_entry[17].g_dword[1].dword_q[17]$_SDFF_PP0_/SI

Cause
-----

Both paths start at an input port, so they count from the register that the
port budgets name with ``-reference_pin``. The read-back's path report has no
common-path credit on them, so the difference lies in the reference itself.
Sign-off times one corner at a time and takes, at each, the register whose
arrival midway between early and late is nearest the mean over the level's
registers. It then times setup from that register's late arrival and hold
from its early one. The hand-off SDC is one file for three corners, and was
written with the register nearest the mean at all three, again by the
midpoint. At SS that register arrived at 264.8 ps early and 312.1 ps late,
against 261.5 and 315.4 ps implied by sign-off's figures. Both midpoints lie
within 0.1 ps of the mean (288.5 ps), but the two registers' early and late
arrivals spread by 47.3 and 53.9 ps. Half of the difference falls on each
side, so setup and hold both read 3.3 ps better.

Fix
---

A first try had the hand-off SDC script find sign-off's register at each
corner again, in its own session with all three corners loaded, and count
from the register whose early and late arrivals came nearest it. The slice
then read back within 1.4 ps, but the registers it found were not sign-off's:
many registers lie within a fraction of a picosecond of the mean, and
sign-off, one corner a session, had picked others at every corner. At FF its
register arrived 1.5 ps earlier on the late side than the one found again.

The script now reads sign-off's register for each mode, corner and clock from
the constraints that sign-off ran with (``timing/MODE/CORNER/effective.sdc``
in its run folder) and counts the budgets from the register whose early and
late arrivals come nearest those of sign-off's register at every corner. The
SDC header names both registers with their arrivals. ``make handoff``
therefore needs both levels' sign-off runs, as ``make signoff`` orders them,
and fails without them. The hand-off scripts were also taken out of the
layout stages' input stamps, so that a change to them reruns only the
hand-off.

Results
-------

The views of slice run 27 and top run 28, read back in a scratch build folder
against the sign-off runs of the same layouts:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup before / first try / now (ps)
     - Sign-off
     - Hold before / first try / now (ps)
     - Sign-off
   * - ``ce_slice``, func, SS
     - 50.3 / 47.0 / 48.2
     - 47.1
     - 29.1 / 26.0 / 26.4
     - 25.9
   * - ``ce_slice``, func, TT
     - 130.6 / 128.8 / 129.5
     - 128.9
     - 18.8 / 18.8 / 18.8
     - 18.8
   * - ``ce_slice``, func, FF
     - 176.2 / 174.8 / 175.4
     - 176.2
     - 10.9 / 10.9 / 10.9
     - 10.9
   * - ``ce_top``, func, SS
     - not read / not read / 22.6
     - 22.3
     - not read / not read / 31.5
     - 31.5
   * - ``ce_top``, func, FF
     - not read / not read / 202.5
     - 202.1
     - not read / not read / 10.4
     - 10.4

The shift mode reads the same differences. The largest is now 1.1 ps, in the
slice's setup at SS, where the chosen register's late arrival lies 1.1 ps
ahead of sign-off's. The new header of the slice's SDC::

    #   clk: u_merge.retire_choice[37]$_SDFF_PP0_/CLK
    #     SS: early 262.1, late 314.2; sign-off's u_merge.g_entry[13].g_dword[1].dword_q[19]$_SDFF_PP0_/CLK: early 261.6, late 315.3; mean 288.5
    #     TT: early 191.4, late 227.5; sign-off's u_merge.g_entry[7].g_dword[2].dword_q[16]$_SDFF_PP0_/CLK: early 191.4, late 228.1; mean 209.8
    #     FF: early 151.0, late 178.4; sign-off's u_merge.apply_data[108]$_SDFF_PP0_/CLK: early 151.8, late 177.5; mean 164.7

The top's ``pclk`` budgets count from the same register as sign-off's at
every corner. The whole read-back of both levels on the release layouts is
in the record "Release 1.0".
