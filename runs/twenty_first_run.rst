Twenty-first run: via stacks kept out of the R0 macros by guide edits
=====================================================================

The twentieth run's supply-bar shorts came from one pattern of guides
(``runs/twentieth_run.rst``): a Metal4 guide from the channel into the
first gcell row over an R0 macro, where a Metal5 guide of the net lies,
so that the detailed router has to take the via between them over the
macro, where Metal4 is all supply bars and obstructions.
``pin_edge_via_guides`` (in ``flow/sram_routing.tcl`` of the trial
commit ``0c3738e``) edits each net with that pattern: its Metal4 guides
over the macro end at the pin-edge row's top, its Metal4 guides wholly in
the first row over the macro go, and each of its other guides in that
row gets a copy over both rows, so that the via and the Metal5 run can
lie in the pin-edge row. A second call changes nothing.

The edit was applied by a short script (read the global-routing
database, source ``flow/sram_routing.tcl``, call the procedure, write the
database) to the twentieth run's global route, and ``flow/droute.tcl``
was run on the result. ``scripts/analysis/pin_edge_via_guides.tcl``
holds the procedure in its last form (the third trial below); the first
two used earlier forms, which looked at one row over the macro instead
of two and had no copies for thin rows, the first as in commit
``0c3738e``. It changed 6 nets, five of them among the seven
with supply-bar shorts in the twentieth run (``_13338_``,
``u_config.stg_wdata[5]``, ``stg_wdata[61]``, ``u_fetch.back_buf[1]``,
``net11730``, and ``_13489_``).

.. list-table::
   :header-rows: 1

   * - detailed routing, 16 rounds
     - with the edit
     - twentieth run
   * - markers after rounds 0, 4, 8, 16
     - 25,478; 362; 152; 3
     - 25,439; 374; 132; 30
   * - Metal4 shorts to supply bars
     - none
     - 20, on 7 nets at R0 pin edges
   * - other markers
     - 3 Metal5 shorts between signal nets at y = 541 to 544 um, just
       inside the pin edges of the MX macros ACC_0O and ACC_1O (545.22 um)
     - 10 Metal5 shorts between 5 signal nets at y = 177 um over TB_0

The shorts on the two nets that the edit did not touch
(``net11760``, ``clknet_3_3_0_clk_band_S_regs``) went as well, and the
cluster of Metal5 shorts over TB_0 with them. Timing was not read: this
global route is the twentieth run's, whose setup after detailed routing
was -6.46 ns.

On the ninth run's global route
-------------------------------

The ninth run's grid starts at 2.4 um, where row C's pin-edge gcell row
(657.6 to 664.8 um) holds only 0.12 um of channel below ACC_0E's edge at
657.72 um. For that run the procedure takes a pin-edge row with under
1 um of channel as the first row over the macro and the row below it as
the row for the vias. Applied to the ninth run's global-routing database
(``build/groute/mirbat_scl.odb`` of that run) in the same way, it changed
11 nets, among them three of the five that the ninth run's sign-off found
shorted (``u_config.stg_wdata[59]``, ``net9939``, ``net9812``).

.. list-table::
   :header-rows: 1

   * - detailed routing, 16 rounds, on the ninth run's global route
     - with the edit
     - ninth sign-off run
   * - markers after rounds 0, 4, 8, 16
     - 36,914; 173; 71; 9
     - 36,726; 232; 53; 11
   * - where
     - 9 Metal4 shorts to VSS at row A (y = 1,292.76 to 1,298.37 um,
       LB_T0 to LB_T2) on 4 nets: ``net11062``, ``net11054``,
       ``net11100``, ``u_deinterlace.pair_sum_y[4]``
     - 10 Metal4 shorts to supply bars at rows C and A, 1 Metal5 short
   * - extracted after detailed routing: setup, hold
     - -2.05 ns (TNS -25.80 ns), -0.21 ns (TNS -2.97 ns)
     - -2.08 ns (-25.34 ns), -0.19 ns (-3.36 ns)

Row C's shorts went and timing stayed. Row A's pin-edge row holds 1.56 um
of channel, over the threshold, and its shorts are of a second kind:
``net11062`` (a buffer in VW to ``A_DIN[36]`` of LB_T0 and LB_P0) had no
Metal4 or Metal5 guide at all, only a Metal3 guide 396 um long in row A's
pin-edge row, whose 1.56 um beside the macro hold few Metal3 tracks; the
router climbed over the macro from there.

The third trial used the procedure in its last form
(``scripts/analysis/pin_edge_via_guides.tcl`` with its defaults, on the
ninth run's global route): a pin-edge row with under 2.4 um of channel
counts as over the macro (rows C, A and E at this grid), two rows over
the macro count, and a thin pin-edge row's guides along the macro also
get a copy over the row below. It changed 684 nets.

.. list-table::
   :header-rows: 1

   * - detailed routing, 16 rounds, on the ninth run's global route
     - last form
     - second trial
     - ninth sign-off run
   * - markers after rounds 0, 4, 8, 16
     - 33,606; 197; 81; 10
     - 36,914; 173; 71; 9
     - 36,726; 232; 53; 11
   * - where
     - 10 Metal4 shorts to VDD or VSS at row A on 4 nets (``net11062``,
       ``net11054``, ``net11077``, ``net14678``)
     - 9 at row A on 4 nets
     - 10 at rows C and A, 1 Metal5

Row C stays clean, and row A's shorts stay: the copies over the row below
did not keep the router off the macro there. Its Metal4 pieces still run
from the pin edge (1,292.76 um) to 1,298.4 to 1,299.2 um, where the
router took Metal5 over LB_T0 and LB_T1. Why the router leaves the
channel for Metal5 on these nets, whose guides have no Metal5, was not
found in this session. Timing was not read for this trial.
