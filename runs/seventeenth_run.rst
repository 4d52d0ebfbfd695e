Seventeenth run: Metal5 closed over the R0 macros' pin edges
============================================================

The fifteenth run's 28 markers after its antenna stage were all Metal4
shorts to the supply bars of R0 macros, each a Metal4 piece 3 to 6 um long
from the macro's south edge up into the macro, where the detailed router
had dropped from Metal5 through a via stack in the first gcell row wholly
inside the macro. The seventeenth run closed Metal5 over each R0 macro
from its south edge to the top of that first row, by obstructions of our
own (``pin_edge_via_covers`` in ``flow/sram_routing.tcl``, in a trial
checkout), made for global routing and for each detailed route and
removed before the database was saved. It repeats the tenth run's
Metal5 cover (``runs/tenth_run.rst``) on the grid whose gcell boundaries
lie on the pin edges, one row deeper. It started from the fifteenth
run's clock-tree database with the fifteenth run's flow and the sixteenth
run's ECO, and was stopped after detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - seventeenth run
     - fifteenth run
   * - global route: setup, hold, overflow; capacity
     - -0.01 ns, -0.22 ns, 0; 1,945,150
     - -0.52 ns, -0.37 ns, 0; 1,957,292
   * - detailed-routing markers after 8 and after 16 rounds
     - 259; 75
     - 195; 41
   * - markers: Metal4 shorts to VDD or VSS; nets; tie nets among them
     - 75; 28; 10
     - 39 (and 2 on Metal5); 16; 2
   * - length of the Metal4 pieces into the macro
     - 8.0 to 13.2 um
     - 3.2 to 6.0 um

The shorts did not go, as in the tenth run: the router went on up Metal4 from the pin edge to
just above the covers (y = 667 to 671 um at row C, whose covers end at
666.82 um) and took its via to Metal5 there, so the Metal4 pieces on the
bars grew longer and more numerous. The Metal4 run starts at the pins
themselves, so the cause is not the via from Metal5 but the way each net
leaves its pins. Reading the guides of one shorted net,
``tie_low_279_net`` (eight BIST pins of ACC_2E at y = 657.72 to 657.98 um
and a tie cell 185 um east of the nearest of them), showed it: every guide of the net
on Metal2 and Metal3 lay in the gcell row from 659.62 to 666.82 um, the
first row inside the macro, and none in the pin-edge row that holds the
pins. Counted over the design, 3,970 guides on Metal2 and 2,121 on
Metal3 lay 4 um or more inside R0 macros, against 148 and 127 inside MX
macros. ``runs/nineteenth_run.rst`` takes that up. The same covers on
the ninth run's flow were stopped in their third routing round, with this
run's result in hand.
