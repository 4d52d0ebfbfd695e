Tenth run: Metal5 closed over the R0 pin-edge rows (stopped in the ECO)
======================================================================

Commit ``482f6a2`` took the ninth run's flow (``ninth_signoff.rst``) and
changed three things:

* global routing closes Metal5 over each R0 macro's pin-edge gcell row
  with an obstruction that both routers see and that stays in the
  database, in place of the half share of the part over the macro (the
  eighth run's change, ``eighth_signoff.rst``, now on the aligned gcell
  grid);
* the ECO puts a sg13g2_buf_2 beside each SRAM data or address input over
  0.45 ns of slew at the slow corner, before its repairs;
* the antenna stage repeats diodes and routing while a net is over the
  ratio, at most three times.

``make signoff SIGNOFF_ARGS=--record`` ran in the project's own folder at
``482f6a2`` with an empty ``HOME``, on a copy of the sixth run's build up
to the clock tree, and was stopped in the ECO stage once detailed routing
had ended: the routing had not improved on the ninth run's, and the next
run needed the cores. Nothing of it went through sign-off, and
``runs/signoff.csv`` was not written.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ninth run
   * - global route: overflow; wirelength; setup, hold (global-route
       parasitics)
     - 0; 4,346,258 um; -0.42 ns (TNS -1.34), -0.28 ns (TNS -0.46)
     - 0; 4,343,428 um; -0.37 (-1.22), -0.36 (-2.44)
   * - clock guides; longest detour against the sixth run
     - 203.3 mm; clknet_0_u_config.g_curve_gate[2].u_gate.gclk 0.24 mm
       longer
     - 204.8 mm; 1.79 mm
   * - detailed routing, rounds 0 to 16
     - 40,877 markers after the first round, 91 after the thirteenth, 77
       after the last (35 minutes)
     - 36,726; 24; 11 (26 minutes)
   * - where the markers lie
     - 76 Metal4 and 1 Metal5: 65 at row C (y 657.7 to 671.0 um), 8 at
       row A, 4 at row E; 71 within 8 um of an R0 pin edge
     - 10 of 11, rows C and A
   * - ECO, before repair (own extraction); buffers
     - WNS -1.85 ns, TNS -58.91 ns, hold -0.15 ns; 131 SRAM input
       buffers; repair_design then found 51 slew and 58 capacitance
       violations (the ninth run's ECO: 78 and 65); 53 hold buffers; 265
       cells added or resized, 557 nets routed again
     - -2.08, -25.34, -0.19
   * - stopped
     - at the start of the ECO's detailed routing; its incremental
       global route had ended with congestion (GRT-0115)
     -

Reading: with the Metal5 track over the macro gone from the pin-edge row,
the detailed router still climbed from the pins' channel through the
supply bars to Metal5, now just above the closed row: row C's Metal4
shorts run from the macro's edge at 657.72 um to 665.1 to 665.4 um, past
the obstruction's top at 664.8 um. The global route's clock nets kept
their path this time, which the ninth run's did not, but the routing is
worse, and the change to the global route was taken back in commit
``2cf6ed7``; the ECO's SRAM input buffers and the antenna rounds stay.
