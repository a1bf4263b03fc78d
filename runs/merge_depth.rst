Merge-buffer depth
==================

The slice was synthesized at three merge-buffer depths to choose
``MERGE_DEPTH``. Each run used the SS corner (0.63 V, 100 C) with LVT and RVT
cells, 4 threads, a clock of 943 ps with 30 ps uncertainty and 5% derates, and
no port delays. Area includes the four 256x64 macros. The slack figures are the
synthesis tool's own estimate before placement, and it sizes paths until they
just meet, so near-zero figures are not margins.

.. list-table::
   :header-rows: 1

   * - MERGE_DEPTH
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ps)
     - Address-match slack (ps)
   * - 8
     - 11,192
     - 4,275
     - 4,704
     - 0
     - +183
   * - 16
     - 14,919
     - 5,607
     - 5,381
     - +12
     - +160
   * - 24
     - 18,528
     - 7,003
     - 6,079
     - +7
     - +129

No depth in the legal range reaches the estimate of 21,000 cells. Depth 24 is
the nearest, and its address match keeps 129 ps at synthesis, so we set
``MERGE_DEPTH`` to 24. The depth stands only if the address match still closes
at placement; the slice placement record gives that figure.

Not run: the register-keeping synthesis policy (about 5% more cells), port
delays and the 10% derate on the macros' typical-only views. Those are in the
project's synthesis script and constraints, which came later.
