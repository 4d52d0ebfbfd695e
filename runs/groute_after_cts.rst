Global routing after the clock tree
===================================

The settings that reached zero overflow on the stitched placement
(``groute_pocket.rst``) did not converge once the clock tree and the hold
buffers were in. The first run, with every net timed and the clock nets
on the tree builder's non-default rule, spent a minute on each congestion
round and was stopped at round 27 of 50 after half an hour:

.. code-block:: text

   [INFO GRT-0019] Found 1438 clock nets.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   [INFO GRT-0102] Start extra iteration 27/50

Three causes were found, one run at a time:

* With timing available, the router reorders the critical nets by slack
  in every round, which is what took the minute.
  ``-critical_nets_percentage 0`` brought a round back to a few seconds.
* The router retried the whole congestion loop each time it dropped the
  non-default rule of one clock net. The tree is now built with
  ``-apply_ndr none``.
* The SRAMs need 0.3 to 0.6 ns of hold at the fast corner, so nearly
  every SRAM input gets a hold buffer (1,660 with a margin of 0.05 ns). The
  coefficient stores share their write nets, and a buffer that drove both
  was placed under CS_V, so each such net crossed the pocket's mouth
  twice. ``flow/cts.tcl`` moves those buffers beside CS_H, on the S side.
  The tie cells of each macro's pins, left to the placer, also went far
  from their pins; ``flow/place.tcl`` now places them at the pins with the
  capture flip-flops.

The rest was capacity: the top of S under row E and the channels beside it
carry every hold buffer of TB_0, TB_1 and CS_H. The layer adjustments were
lowered step by step, Metal3 (the horizontal layer of the channels) and
Metal5 most.

.. list-table::
   :header-rows: 1

   * - run
     - kept back, Metal2/3/4/5 (%)
     - overflow
     - wire (m)
     - runtime
   * - timed, clock rules on, 50 rounds
     - 50/30/15/15
     - stopped
     -
     - over 30 min
   * - untimed, 2 rounds
     - 50/30/15/15
     - 8,475
     - 4.35
     - 9 s
   * - clock rules removed, 30 rounds
     - 50/30/15/15
     - 754
     - 5.18
     - 3 min
   * - tree without rules, hold buffers moved
     - 50/30/15/15
     - 647
     - 5.07
     - 2 min 49 s
   * - same
     - 35/30/10/10
     - 88
     - 4.94
     - 3 min
   * - same, 100 rounds
     - 35/25/10/10
     - 31
     - 4.93
     - 14 min 26 s
   * - tie cells at the pins
     - 35/25/10/10
     - 12
     - 4.78
     - 15 min
   * - band corridors
     - 30/20/10/10
     - 6
     -
     - 15 min

The last runs left single overflows at the top of S beside the east end of
TB_0 and on nets that the router took up into TB_0 to reach the Metal5
above it. The band corridors (Metal2 and Metal4 blocked in revision B's
band outside the south pins' corridors) came in at the same time, after
one of the runs had routed a clock leaf through the band.
