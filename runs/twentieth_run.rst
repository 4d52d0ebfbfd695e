Twentieth run: the global router's grid from 0
==============================================

The twentieth run took the ninth run's flow with the gcell grid starting
at 0 (``gcell_origin_y`` in ``flow/sram_routing.tcl``, so that every pin
lies in the gcell row that the router gives it; ``runs/nineteenth_run.rst``)
and the ECO with the sixteenth and eighteenth runs' restore of old guides
and put-back of far-moved resized cells, registers resizable again, in a
trial checkout. It started from the ninth run's clock-tree database and
was stopped in the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - twentieth run
     - ninth sign-off run
   * - standard-cell pins outside their net's guides
     - 1,651 of 134,222
     - 27,559 of 133,818
   * - global route: wirelength; overflow; setup, hold (global-route
       parasitics)
     - 4,521,009 um; 1; 0.00 ns, -0.10 ns
     - 4,343,428 um; 0; -0.37 ns, -0.36 ns
   * - R0 pin-edge gcell rows over the macro (row C, row A, row E)
     - 65%, 45%, 42%
     - 98%, 78%, 76%
   * - detailed-routing markers after 16 rounds
     - 30: 20 Metal4 shorts to supply bars at R0 pin edges (7 nets), 10
       Metal5 shorts between 5 signal nets at y = 177 um over TB_0
     - 11: 10 Metal4 shorts to supply bars, 1 Metal5 short
   * - nets routed over twice their bounding box's half perimeter plus
       200 um; their excess length
     - 165; 256 mm
     - 98; 130 mm
   * - extracted after detailed routing: setup, hold
     - -6.46 ns (TNS -137.35 ns), -0.66 ns
     - -2.08 ns, -0.19 ns
   * - ECO repair
     - 129 slew and 85 capacitance violations; setup to +0.041 ns by its
       own estimate; 127 hold buffers; 36 resized cells put back, 31 in
       place; 212 cells, 461 nets routed again; stopped after its repair
     - 78 and 65; +0.026 ns; 77 hold buffers; 132 cells, 314 nets

With every pin in its guides the global route counts what the ninth run's
left out, and the channels are fuller than it showed: the route is 4%
longer, 67 more nets go far round, the worst slews lie on the coefficient
stores' write data (``u_config.cs_wdata[55]_reg/D`` at 6.64 ns) and the
vertical scaler's words, and setup after detailed routing is 4.4 ns worse.
The global route's own timing (0.00 ns) hid it. The ninth run's timing
therefore rested on a route that did not join a fifth of the pins, whose
joins the detailed router then made near the pins.

The supply-bar shorts stay. Reading one of them, ``u_fetch.back_buf[1]``,
showed the pattern: the net climbs on Metal4 from the channel to
y = 657.4 um, just below ACC_0E's edge (657.72 um), runs on Metal5 there,
then jogs on Metal4 over the macro (x = 603.8 um, y = 660.1 to 664.1 um,
across a bar) to Metal5 in the first gcell row over the macro, where its
guide lies. The global router gave the net a Metal4 guide from the
channel into that first row, where Metal4 is all bars and obstructions,
so the via to Metal5 had no legal place. A guide edit for that pattern is
tried on this run's global route in ``runs/twenty_first_run.rst``.
