Second sign-off run
===================

``make signoff SIGNOFF_ARGS=--record`` was run from a clean checkout of
commit ``71f20cb`` with an empty ``build/`` and an empty ``HOME``: the flow
of ``groute_columns.rst`` (write port at the pocket's mouth, cells moved
off the macros, clock gates among their registers, a buffer at the ``clk``
pin, Metal2 to Metal5 for detailed routing, an ECO hold margin of 0.10 ns,
and the antenna stage). The whole target took 126 minutes on 8 threads: the
flow 91, ``signoff run`` 34 (its DRC alone 32) and the own checks one. As in the first run, the checkout lay outside the
project's usual place, so the lock check read N/A.

.. code-block:: text

   SIGNOFF OPEN mirbat_scl (not signed off): 22 passed; open: routing,
antenna, drc, lvs, slack, clocks, electrical; not applicable: lock,
frozen, rebuilt, levels, record

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure (first sign-off run in brackets)
   * - global route
     - 5 overflows (15); 4.67 m of wire (4.84 m); setup and hold met with
       global-route parasitics
   * - detailed route, six rounds
     - 68,348, 14,314, 12,480, 2,351, 1,770, 1,497, then 1,320
       violations (981); 894 of them Metal5 shorts
   * - ECO, before repair (extracted, slow and fast)
     - WNS -3.36 ns (-8.13), TNS -47.29 ns (-211.75), hold -1.31 ns
       (-0.77)
   * - ECO repair
     - 57 cells resized and 29 buffers for 127 slew and 78 capacitance
       violations, 32 cells resized for setup, 820 hold buffers for 859
       endpoints at the 0.10 ns margin (352 at 0.03); 2,062 nets routed
       again
   * - ECO route
     - 20,475 down to 4,082 violations after six rounds (1,681)
   * - antenna stage
     - 189 nets, 324 diodes; 10,887 down to 3,529 violations after six
       rounds
   * - final (extracted, slow and fast)
     - WNS -4.32 ns (-14.01), TNS -99.89 ns (-208.37), hold -0.04 ns
       (-0.01)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result (first sign-off run in brackets)
   * - design, size, structure, bench, crossings, equiv, rtl, gatesim,
       coverage, mutants, placement, macros, grid, power, ir, corners,
       parasitics, constrained, sdc, exceptions
     - pass, as before; coverage 98.44% of lines and 97.36% of branches;
       61.2 mW (clock 28.2 mW), drop 1.92 mV (0.16%)
   * - slack
     - setup -4.287 ns at slow (-13.758), 83 endpoints (69), from
       ``u_vscale.u_acc_0o.rdata[49]_reg`` to ``u_config.cs_wdata[49]_reg``;
       typical met (-3.545); hold -0.085 ns at fast (-0.074), 11 endpoints
       (11), from ``u_hscale.luma_taps[1][8]_reg`` to
       ``u_config.u_cs_h.rdata[25]_reg/SCD``
   * - electrical
     - 218 slew (301) and 103 capacitance (117) violations at slow, worst
       7.03 ns and 955 fF
   * - clocks
     - port-register skew 1.241 ns at slow (0.876), 57 of 302 over 0.5 ns
       (29), latest ``u_config.cs_wdata[60]_reg``; clock slew 636 ps at
       typical (460), 22 pins over 150 ps (17), at ``u_config.cs_wdata[61]``
   * - routing
     - 1,331 shorts (522); Metal4 short items 1,862 (1,025), Metal5 1,383
       (449), Metal4 spacing 317, Metal5 spacing 113
   * - antenna
     - 4 nets (175), worst ratio 515 on Metal4 at
       ``u_fetch.channel_data[6]_reg/D``
   * - drc
     - 241 (165): M2.b 6, M3.b 2, M4.b 124, M4.e 46, M5.b 59, M5.e 2,
       V4.b 2; no M1.b (12); density was not checked
   * - lvs
     - 19 shorts (12), one of them VDD with VSS at ``_25200_`` in S

``record`` read N/A because it wrote ``runs/signoff.csv`` (now this run's
figures) and had nothing to compare it with.

Own checks: the reset check (4 of 4), the scan flush of the final netlist
(16 of 16), the floorplan check (46 of 46; utilization 51.4%, VW at
59.3% and the pocket at 8.4%), the band check and the R input check
(1.281 ns at the 4.5 ns budget, against 3.210) passed. The clock tree
check failed with clk insertion 4.874 ns at ``u_config.cs_wdata[56]_reg``
and skew 2.358 ns (4.677 and 2.384 before), vid_clk 1.555 and 0.224 ns;
the flops' mean arrival is 2.784 ns, and CS_H and CS_V are clocked at
3.593 and 3.426 ns. The channel report failed as before: Metal2 peaks
77.8% in VW and 74.4% in VE, Metal4 82.2% and 72.2%.

What the run shows
------------------

Setup, slew and antennas improved, and the misses have moved:

- The worst setup path is the staging read from ACC_0O's capture
  flip-flop in C2 to the write port's register at the pocket's mouth. Its
  data path crosses three ECO hold buffers and two nets of 347 fF and
  667 fF (slews of 4.4 and 4.2 ns), and its capture clock arrives at
  4.25 ns against 2.76 ns at the launch, through a level net of 542 fF
  (``clknet_7_25__leaf_clk_regs``), a leaf buffer driving 381 fF and a
  balancing buffer driving 463 fF. The write port's registers at the
  mouth thus have both the latest clock (port skew, clock slew) and the
  longest data nets; their clock leaves run from S's middle into VW.
- The hold misses at the routed stage were up to -0.57 ns on scan and data
  inputs of registers in S and at the mouth, whose clocks arrive late; the
  ECO padded the data paths with 820 hold buffers instead of mending the
  clock, and routing those took the router's violations from 1,320 to
  4,082.
- The routing shorts sit at the pin edges of the R0 macros (ACC_0E,
  TB_0, ACC_1E, LB_T1) and over them, on Metal4 against the SRAMs' supply
  bars and on Metal5 as short upright jogs between the horizontal tracks:
  pin access from above in the gcell row that the Metal4 cover leaves
  open. Metal1 shorts beside the band are gone.

Next fixes
----------

- Clock the write port's registers from a leaf of their own in VW, built
  before the tree's balancing, and route the mouth's clock nets first.
- Repair hold at the clock where the capture clock is late, and keep the
  ECO's hold margin near the difference between the two extractions, so
  that the ECO reroutes a few hundred nets, not two thousand.
- Give the R0 macros' pin edges room: a deeper halo or a soft blockage in
  the first rows, and the Metal4 cover one gcell further in, so that the
  global router sees the pin gcell as crowded as it is.
