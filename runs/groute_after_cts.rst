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

   * - Metal3 and Metal5 kept back less
     - 30/15/10/5
     - 0
     - 4.68
     - 42 s

The band corridors (Metal2 and Metal4 blocked in revision B's band
outside the south pins' corridors) came in after one of the runs had
routed a clock leaf through the band.

Repair with the global routes
-----------------------------

The route without overflow read far worse timing than the placement
estimates had:

.. code-block:: text

   wns max -5.78
   tns max -45.21
   wns min -0.73
   u_config.u_cs_v.u_macro/A_DIN[7]        0.60    3.40   -2.80 (VIOLATED)

The nets between S and the pocket, and the buffer trees that repair had
built on them at placement, are routed through VW and the pocket's mouth,
up to 1.6 mm, where the placer had counted the 60 um across CS_H. The
stage therefore repairs slew, capacitance, setup and hold with the global
routes' parasitics and routes the design again. Two ways of rerouting
failed first: antenna repair with diodes, and the incremental route after
detailed placement, both of which need the SRAM masters read as BLOCK
while the router needs them as CORE (detailed placement stopped on
``u_config.u_cs_v.u_macro``, and the incremental route ran over 20
minutes and was stopped). The repaired design is now routed again from
scratch, and antennas get only jumpers at this stage.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - electrical repair
     - 87 slew and 57 capacitance violations, 163 buffers in 119 nets
   * - setup repair, after the electrical repair
     - 65 endpoints, -1.50 ns to -0.047 ns (46 resized, 36 buffers)
   * - hold repair, at both corners
     - 773 endpoints, -0.73 ns to +0.050 ns (156 buffers)
   * - second route, 100 rounds
     - 53 overflows, 40 on Metal4, mostly at the pin edge of row E
   * - antenna jumpers
     - 239 violations, 132 left for diodes after detailed routing

Two of these runs stopped at the end and cost a full rerun each: the
first gate allowed five overflows, and the timer refuses global routes
that end with overflow (EST-0005), so the report now falls back to
placement estimates. The 53 overflows went on to detailed routing, against
the rule that global routing must be clean first; the time left no third
round of placement changes for the top of S.
