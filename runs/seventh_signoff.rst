Seventh sign-off run: a second slew repair in global routing (not kept)
======================================================================

Commit ``4729780`` added to global routing a second slew repair, on the
second route's parasitics and to 60% of each slew limit, and a third
route. On a copy of the sixth run's build (``sixth_signoff.rst``) it left
5 pins over the slew limit at the end of the stage instead of 18, with
no overflow, setup -0.14 ns and hold -0.63 ns (TNS -17.05 ns) on
global-route parasitics; the repair put in 80 buffers on 89 nets.
Detailed routing (33 minutes) ended with 167 violations (174 in the
sixth run), and ``make signoff SIGNOFF_ARGS=--record`` then ran in the
project's own folder, pointed at that build, with an empty ``HOME``.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: drc, slack;
   open: routing, antenna, lvs, clocks, electrical; not applicable: frozen,
   rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - sixth run
   * - ECO, before repair (own extraction)
     - WNS -1.07 ns, TNS -20.28 ns, hold -0.89 ns (TNS -13.28 ns)
     - -1.26, -25.17, -0.20 (-2.35)
   * - ECO hold buffers; antenna stage's route
     - 133; 107 violations
     - 47; 121
   * - final stage (own extraction)
     - WNS -1.66 ns, TNS -11.36 ns
     - -0.10, -0.10
   * - setup, hold (sign-off)
     - -1.525 ns (12 endpoints, from ``u_vscale.stage_odd_read_reg`` to
       ``u_config.g_matrix[11].value[7]_reg``), +0.021 ns
     - +0.243, +0.039
   * - slew and capacitance at slow
     - 76 and 22 pins; worst ``_36747_/B`` at 5.007 ns and ``place9159/X``
       at 771.6 fF
     - 61 and 20
   * - port skew at slow; clock slew at typical
     - 1.060 ns (7 of 302, latest ``u_config.cs_wdata[60]_reg``); 197 ps
     - 0.163 ns; 223 ps
   * - routing shorts; router violations; DRC; LVS shorts; antenna nets
     - 57; 112; 0; 10; 3
     - 55; 128; 4; 4; 4
   * - clk insertion and skew (own check, extracted)
     - 3.885 ns at ``u_config.cs_wdata[60]_reg``, 1.442 ns
     - 2.924, 0.568
   * - cell area; power; wire length
     - 835,943 um2; 58.3 mW; 3,603,409 um
     - 833,236; 58.1; 3,540,170

Reading
-------

The second repair cleared the slew misses that global routing itself
sees, but not those that extraction finds: sign-off counted more slew and
capacitance misses than in the sixth run, on other nets. Its buffers
changed the routes at the write port by the pocket's mouth, whose
registers' clock came late again (3.562 ns at ``u_config.cs_wdata[60]_reg``)
and whose paths from the staging read missed setup by up to 1.525 ns. The
change was reverted (commit ``2723810``), so the flow is again the
sixth run's, and the README's figures stay the sixth run's. The gap
between global-route and extracted parasitics on long nets remains the
cause of the slew misses; fitting the estimates' layer parasitics to
extraction, which moves every stage from placement on, is the fix to try
instead.
