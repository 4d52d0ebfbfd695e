First sign-off run
==================

``make signoff SIGNOFF_ARGS=--record`` was run from a clean checkout of
commit ``483d402`` with an empty ``build/`` and an empty ``HOME``. It built
every stage to the GDS, ran ``signoff run`` over every check and then the
own checks, in 119 minutes on 8 threads (the flow 92, sign-off 27). The
checkout lay outside the project's usual place, so sign-off's lock check
had no locked files to compare and read N/A; it passes in the project
itself. The layout is ``layout.png``, made from this run's GDS. ``make views`` on
the same build then wrote every hand-off view in 68 s.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 14 passed; failed: gatesim,
   placement, macros, grid, power, ir, corners, parasitics, record; open:
   routing, antenna, drc, lvs, slack, clocks, electrical; not applicable:
   lock, frozen, rebuilt, levels

Every check under "failed" passed its own items and failed only because
``signoff/pending`` still held a row for it (``nothing fails under the
pending row``), and record because this run wrote ``runs/signoff.csv``
for the first time. Those rows are gone. The open checks are the misses
of this layout, and each now has a row with its figure.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 15 overflows (13 on Metal4); 4.84 m of wire
   * - detailed route, six rounds
     - 75,161, 15,586, 13,430, 2,500, 1,152, then 981 violations
   * - ECO, before repair (extracted, slow)
     - WNS -8.13 ns, TNS -211.75 ns, hold -0.77 ns
   * - ECO repair
     - 87 cells resized and 19 buffers for 198 slew and 141 capacitance
       violations, setup -5.77 to -1.45 ns (estimated), 352 hold buffers;
       1,242 nets routed again
   * - ECO route
     - 15,582 down to 1,681 violations after six rounds
   * - final (extracted, slow)
     - WNS -14.01 ns, TNS -208.37 ns, hold -0.01 ns

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, bench, crossings, equiv, rtl, gatesim,
       coverage, mutants, faults, goals
     - pass; coverage 98.44% of lines and 97.36% of branches; mutants 28 of
       30 and 17 of 20; gate-level runs on the synthesized and final
       netlists; ``bench_line_cycles`` 1,920
   * - placement, macros, grid, corners, parasitics, constrained, sdc,
       exceptions
     - pass; 43,177 cells placed, 857,375 um2 of cells
   * - power, ir
     - pass; 59.5 mW (clock 26.5 mW), drop 1.63 mV (0.14%)
   * - slack
     - setup -13.758 ns at slow (69 endpoints, from
       ``u_vscale.stage_odd_read_reg`` to ``u_config.g_matrix[7].value[14]``),
       -3.545 ns at typical, +1.777 ns at fast; hold -0.074 ns at fast (11
       endpoints, scan paths in ``u_hscale``); ``scan_shift`` setup +25.2 ns
   * - electrical
     - 301 slew and 117 capacitance violations at slow, worst 14.0 ns and
       1,376 fF
   * - clocks
     - port-register skew 0.876 ns at slow (29 of 304 over 0.5 ns); clock
       slew 460 ps at typical (17 pins over 150 ps)
   * - routing
     - 522 shorts, 1,817 router markers (Metal4 shorts 1,025 items, Metal5
       449)
   * - antenna
     - 175 nets, worst ratio 335 on Metal4
   * - drc
     - 165 (M1.b 12, M4.b 84, M4.e 32, M5.b 37)
   * - lvs
     - 12 shorts, the routing shorts again

Own checks: the reset check (4 of 4), the scan flush of the final netlist
(16 of 16, all eight chains and two seeds), the floorplan check (46 of 46,
utilization 51.4%), the band check and the R input check (3.210 ns at the
4.5 ns budget) passed. The clock tree check failed with clk insertion
4.677 ns and skew 2.384 ns (vid_clk 1.263 and 0.070 ns), and the channel
report with Metal2 over 70% in some gcell rows of VW and VE (peaks 77% and
83%).

Cause
-----

The misses come from one place. Nets between S, the pocket and C1 of the
west column (``u_config`` above all, and leaf clock nets) have pins a few
hundred micrometres apart in a straight line, but every route between them
must leave the column through VW. The placer and the tree builder count the
straight distance. In the global route 301 nets ran more than twice their
half-perimeter plus 200 um, 463 mm of extra wire in all, and
``clknet_7_3__leaf_clk_regs`` took 4.9 mm from a buffer in C1 to five leaf
buffers in S. Of those 301 nets, 135 have a pin on a ``u_config`` register and 36 on a
``u_fetch`` one. The configuration registers lie on both sides of the
column: the deinterlacer's curve registers (``g_curve``, 306 cells) in C1
west of VW, the colour matrix (``g_matrix``, 165) in S, and the write path
that loads them all from the FIFO in VW and the pocket. These nets carry
the slew misses, the setup misses, the late
clock branches behind the port skew and insertion delay, and they crowd
the pocket's mouth and the top of S, where the shorts are. The ECO
buffered what it could (``makeBufferedNet failed`` on the longest) and its
route left more markers than it found.

Next fixes
----------

- Keep the logic that feeds the coefficient stores on one side of the west
  column, by a region for ``u_config`` beside the pocket and VW, so that no
  net has to go around the column.
- Build the clock tree with the column as an obstacle: cluster the sinks
  of S, the pocket and C1 separately before the tree builder joins them.
- Keep Metal1 out of signal routing next to the band, where it shorts to
  the row's VDD rail.
- Antenna diodes in the ECO stage, once the routes are short.
