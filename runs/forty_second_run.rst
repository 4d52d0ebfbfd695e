Forty-second run: a soft placement blockage over VW's south end (stopped at the global route)
=============================================================================================

The forty-first run (``runs/forty_first_run.rst``) showed that 59 to 87
of the nets on Metal2 in each of VW's busiest gcell rows (y 160.8 to
232.8 um, beside CS_V, CS_H and TB_0) reach a pin in that row. The
fortieth run's global-routing database holds 338 cells in that part of
VW: 87 hold buffers, 78 ``u_config`` registers, 58 other gates, 37
placement buffers, 36 clock tree cells and 13 ``u_hscale`` cells. A soft
blockage over the channel's mouths is already in the floorplan (15.12 um
deep); the trial put one over all of VW from y 160.8 to 240.0 um
(``flow/floorplan.tcl``, trial commit ``635bf52``, reverted by
``500f0cf``), so that the placer would keep cells, and their pin
connections on Metal2, out of those rows. It ran ``make groute`` from
the floorplan in a checkout of its own (the fortieth run's synthesis).

.. list-table::
   :header-rows: 1

   * - figure
     - forty-second run
     - fortieth run
   * - cells in VW, y 160.8 to 240.0 um (global-routing database)
     - 293
     - 338
   * - cells in VW, y 240.0 to 262.0 um
     - 136
     - 74
   * - global route: overflows; wire
     - 1; 4,370,407 um
     - 0; 4,404,225 um
   * - global route: setup, hold (global-route parasitics, the stage's
       report)
     - met, -0.19 ns
     - -0.74 ns, -0.26 ns
   * - channel check, VW Metal2: peak; rows' nets over capacity
     - 208 nets (77.0%) at y 247.2 um; 64
     - 196 nets (72.6%) at y 218.4 um; 18
   * - channel check, VW Metal4: peak
     - 184 nets (68.1%)
     - 216 nets (80.0%)

The soft blockage keeps only global placement out: legalization, the
tree and repair still put 293 cells there. The cells that it did keep
out went to the rows just north of it, where the Metal2 rows at 247.2
and 254.4 um then held 208 and 197 nets, 112 and 106 of them with a pin
in the row. The check failed by more than before; the run went no
further. Not adopted. With the twelfth and forty-first runs, this is the
third attempt on the channel check recorded; each moved the crowding
elsewhere rather than removing it, since VW's south end carries both
the north-south traffic past the coefficient stores and the cells that
serve them.
