Fifteenth run: clock nets on their own routes without the trunks' rule
======================================================================

The fifteenth run took the trial flow of commit ``d6e7b2c`` without the
clock trunks' non-default rule (a change in its own checkout), with the
ninth run's antenna stage unchanged: pin edges on gcell boundaries, SRAM input buffers
at placement (353), the clock nets routed alone and their routes given
back after the full route (19 nets). It started from the fourteenth run's
clock-tree database and was taken to the final stage; sign-off was not
run, for lack of time in the session.

.. list-table::
   :header-rows: 1

   * - figure
     - fifteenth run
     - ninth sign-off run
   * - global route: setup, hold, overflow
     - -0.52 ns, -0.37 ns, 0
     - -0.37 ns, -0.36 ns, 0
   * - detailed routing markers after 16 rounds
     - 41
     - 11
   * - extracted after detailed routing: setup, hold; violators
     - -2.01 ns, -0.10 ns; 284, 5 at SRAM inputs
     - -2.08 ns, -0.19 ns; 155, 49 at SRAM inputs
   * - ECO
     - 129 cells, 345 nets, 33 markers
     - 27 markers
   * - antenna stage
     - 171 nets over the ratio, 326 diodes, 4 nets left, 28 markers
     - 148 nets, 2 left, 10 markers
   * - final stage (OpenROAD, extracted): setup, hold
     - -2.76 ns, 0.00 ns; 8 SRAM pins among the slew lines
     - -0.19 ns, -0.01 ns
   * - own clock check, clk insertion and skew
     - 2.912 ns and 0.507 ns, passed
     - 2.989 ns and 0.698 ns, failed

The antenna stage ran through with 326 diodes and no clock pin outside
its guides, so it was the trunks' non-default rule, not the clock routes
given back, that stopped the thirteenth run's antenna stage. With the
clock nets on their own routes the core clock meets our insertion and
skew limits again, with 0.09 ns and 0.09 ns to spare.

Setup does not close: the worst slews are on the nets round the
coefficient stores that now end at the SRAM input buffers
(``u_config.g_matrix_gate[0].u_gate.u_cell/GATE`` at 6.22 ns, ``_51159_/Y``
6.18 ns), driven by the placer's repair buffers in the pocket, and the
ECO's repairs leave -2.76 ns. The next run keeps this flow and gives
those nets a strong driver at the pocket's mouth or moves the pocket's
repair buffers to the stores' pin side, as ``runs/fourteenth_signoff.rst``
proposes.
