Global routing: the coefficient-store pocket
============================================

With Metal5 open over the SRAMs (``groute_sram_metal5.rst``), 985
overflows were left, and 679 of them were upright edges over CS_H and
CS_V, the two coefficient stores in the west slot of row E:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:stg_rdata\[13\]
           comment: capacity:0 usage:1 overflow:1
           bbox = (496.8000, 288.0000) - (504.0000, 295.2000) on Layer -

The pocket between the two stores opens only to the east, into VW. The
placer had filled it like any other channel (842 cells, mostly of
``u_config``, ``u_hscale`` and ``u_fetch``, whose other ends are in S and
C2), and their nets either climbed over a store or left through the
pocket's mouth, whose horizontal edges were over capacity as well. A net
from x = 300 um in the pocket to the same x in S is 60 um long as the
placer sees it and about 1.1 mm as routed.

Fix
---

``flow/floorplan.tcl`` blocks the pocket's rows except the two under
CS_V, which hold that store's capture flip-flops and port cells. Two
further changes to
``flow/groute.tcl`` came from the remaining reports: the gcell grid starts
2.4 um up, so that the strip between row A and the north pins is a gcell
row of its own, and the layers keep back 50%, 30%, 15% and 15% (Metal2 to
Metal5) instead of a third each.

.. list-table::
   :header-rows: 1

   * - run, stitched placement before the tree
     - overflow
     - runtime
   * - covers over the whole macros
     - 985
     - 2 min 44 s
   * - pocket blocked below its two top rows
     - 53
     - 1 min 30 s
   * - cover leaves out the pin gcell, grid origin 2.4 um
     - 17
     - 1 min 21 s
   * - layers keep 50/30/15/15%
     - 0
     - 44 s

The pocket's density fell from 51.9% to 10.7%, and S rose from 58.2% to
60.2%, within the 65% that R10 allows. Setup at placement went from met
to -0.37 ns on ``u_csc.g_channel[0].u_channel.total[28]``, a long carry
chain that the clock-tree stage's repair then met.

Channel use in VW and VE on the last run (``make channel-routing``, which
counts the nets with a guide on the layer in each gcell row against 70%
of the tracks):

.. code-block:: text

   channel  layer    tracks capacity    peak  peak %     mean %  overflow
   VW       Metal2      270      189     148   54.8%      36.5%         0
   VW       Metal4      270      189     200   74.1%      42.3%        16
   VE       Metal2      270      189     139   51.5%      36.9%         0
   VE       Metal4      270      189     178   65.9%      38.9%         0

Metal2 in VW, the subject of R12, went from 57 overflows (at ``H_TAPS`` =
4, a third kept back) to none: with Metal5 open over the macros, the
east-west nets no longer turn through the channels. The report still
counts against 70% of the tracks, while the router now keeps 15% of
Metal4 back, so its 16 rows over 189 on Metal4 are within the router's
capacity of 229.
