Top fetch drivers
=================

Run 7 still had its first legalization move cells by up to 136 um. A repeat of its steps that
listed every cell moved by more than 20 um found 548, led by 21 repeaters that legalization
took from the die's north corners, at the ends of the edge strips, to the column:

::

    rebuffer1392 BUFx2  from (1.3, 198.9)   to (137.2, 198.7)
    rebuffer1853 BUFx2  from (327.8, 194.0) to (191.9, 194.1)

They stood on the nets from the stage-two flops to the inverters that drive ``fetch_out``.
Those inverters were not in the fence, so the placer pulled them out towards their far pins
and then buffered the long nets behind them in the only rows near the corners, which were
full. The cells on the fetch pin nets now join the fence of their stage (529 inverters on the
``fetch_out`` pins; the ``fetch_in`` pins reach the stage-one flops directly).

.. list-table::
   :header-rows: 1

   * - Run
     - Largest first move (um)
     - Worst fetch_out path (ps)
     - WNS (ps)
     - TNS (ps)
     - Routing forecast
   * - 7
     - 136
     - +24.4
     - +24.4
     - 0
     - will route, 8% over capacity, tightest 123%
   * - 8
     - 110
     - +221.0
     - -10.8
     - -26.8
     - crowded, 8% over capacity, tightest 124%

The fetch outputs gained 197 ps. Run 8's four misses are paths from the APB slave's data
flops into ``u_ring.read_offset_q`` and ``u_ring.write_offset_q`` under the 943 ps limit of the
clock crossing, the worst at -10.8 ps, which is within 5% of the period. The cells that still
moved by 110 um were not listed again. The forecast now says that one die in ten of this kind
stayed open after detailed routing, with the tightest spot at (128.8, 87.8) um, on the west
side of the column beside the lower dump-buffer macro.
