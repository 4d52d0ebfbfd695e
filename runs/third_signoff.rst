Third sign-off run: the ECO's hold margin at 0.03 ns
===================================================

``make signoff SIGNOFF_ARGS=--record`` was run again in the checkout of the
second run (``second_signoff.rst``), pulled to commit ``b300aca``, with an
empty ``HOME``. That commit changes only the ECO's hold margin, from 0.10
back to 0.03 ns, so make's input hashes left synthesis through detailed
routing as the second run built them, and the ECO, antenna, final and GDS
stages, ``signoff run`` and the own checks ran again: 60 minutes on 8
threads, 27 for the stages and 33 for sign-off and the own checks, 31 of
them in sign-off's DRC.

.. code-block:: text

   SIGNOFF OPEN mirbat_scl (not signed off): 22 passed; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: lock,
   frozen, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - hold margin 0.03 ns (this run)
     - 0.10 ns (second run)
   * - ECO hold repair
     - 307 buffers for 365 endpoints
     - 820 buffers for 859 endpoints
   * - nets routed again by the ECO
     - 1,054
     - 2,062
   * - ECO route, six rounds
     - 14,891 down to 2,166 violations
     - 20,475 down to 4,082
   * - antenna stage
     - 185 nets, 310 diodes; 7,790 down to 1,836 violations
     - 189 nets, 324 diodes; 10,887 down to 3,529
   * - final stage (own extraction)
     - WNS -4.22 ns, TNS -40.82 ns, hold -0.10 ns
     - -4.32, -99.89, -0.04
   * - setup, sign-off, slow
     - -4.167 ns, 47 endpoints, from ``u_vscale.stage_odd_read_reg`` to
       ``u_config.cs_wdata[40]_reg``
     - -4.287 ns, 83 endpoints
   * - hold, sign-off, fast
     - -0.222 ns, 40 endpoints (typical: -0.008 ns, 1), from
       ``u_hscale.word_count[3]_reg`` to ``u_hscale.luma_pos[21]_reg/SCD``
     - -0.085 ns, 11 endpoints
   * - slew and capacitance at slow
     - 190 and 87 pins
     - 218 and 103
   * - port-register skew at slow; clock slew at typical
     - 1.216 ns (57 of 302); 654 ps (22 pins)
     - 1.241 ns (57); 636 ps (22)
   * - routing shorts
     - 671 (Metal4 864 items, Metal5 855)
     - 1,331 (1,862 and 1,383)
   * - DRC
     - 89: M2.b 8, M3.b 1, M4.b 38, M4.e 13, M5.b 25, M5.e 4
     - 241
   * - LVS
     - 18 shorts, VDD with VSS at ``_25200_`` among them
     - 19
   * - antenna nets
     - 5, among them ``stg_rdata[33]`` at 247.7 on Metal3 (at most 200)
     - 4
   * - power, IR drop
     - 61.1 mW (clock 28.2 mW), 2.00 mV (0.17%)
     - 61.2 mW, 1.92 mV
   * - clk insertion and skew (own check, extracted)
     - 4.912 ns at ``u_config.cs_wdata[56]_reg``, 2.439 ns
     - 4.874, 2.358
   * - R inputs (own check)
     - 1.233 ns
     - 1.281 ns

The other own checks gave the second run's results: reset 4 of 4, scan
flush 16 of 16, floorplan 46 of 46, band passed, and the channel report
failed with the same global routes (Metal2 peaks 77.8% in VW, 74.4% in VE).

Reading
-------

The smaller margin halved the ECO's rerouting, and the routing shorts and
DRC with it, and left more hold misses: 40 endpoints, up to -0.222 ns, on
scan and data inputs in ``u_hscale``. The larger margin's claim that it
bought nothing was wrong: on this layout it cut the hold misses from 40 to
11. Neither margin mends the cause, which is late capture clocks in S and
at the pocket's mouth; the next fixes of ``second_signoff.rst`` stand, the
clock of the write port's registers first. That clock's level net
``clknet_7_25__leaf_clk_regs`` is compact after the tree: its driver in S
at (955, 149) um and five leaf buffers in VW between y 123 and 263 um,
about 100 um of half-perimeter (read from the tree stage's database). Its
extracted load of 542 fF in the second run therefore comes from routing
round the crowded mouth of VW into S, where the write port's registers,
the stores' hold buffers and the channel's through traffic meet, and not
from the tree. The flow keeps 0.03 ns, so that
the committed flow is the one that made this run's figures.

The routing shorts that remain lie where the second run's did: at the pin
edges of the R0 macros, whose pin edges fall inside a gcell row that lies
almost wholly over the macro (ACC_0E's edge at 657.72 um against a gcell
edge at 657.60 um), so that global routing counts Metal4 and Metal5 there
as free while detailed routing finds supply bars. A gcell grid or Metal4
cover that follows each pin edge is the routing fix to try next.
