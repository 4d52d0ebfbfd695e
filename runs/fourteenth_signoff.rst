Fourteenth sign-off run: SRAM inputs buffered across the macros, no diode round
===============================================================================

The fourteenth run used the trial flow of commit ``d6e7b2c`` from the
placement on (``runs/twelfth_run.rst``, ``runs/thirteenth_run.rst``): pin
edges on gcell boundaries, double width and spacing on the clock trunks,
the clock nets' own routes given back, and SRAM input buffers at
placement, now also for every SRAM input whose driver lies across a
macro from it. Since the thirteenth run's antenna stage had stopped on
the clock nets, this run's antenna stage took the trunks' rule off every
net and then put in no diodes, so that the rest could be measured at
sign-off. Sign-off ran with ``--record`` in the run's own checkout, and
its figures were not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - fourteenth run
     - ninth sign-off run
   * - SRAM input buffers
     - 353
     - none
   * - global route: setup, hold, overflow
     - 0.00 ns, -0.06 ns, 1; no slew or capacitance violator
     - -0.37 ns, -0.36 ns, 0; 30 violators
   * - clock routes given back
     - 17
     -
   * - detailed routing markers after 16 rounds
     - 20
     - 11
   * - extracted after detailed routing: setup, hold
     - -2.46 ns (TNS -73.1), -0.12 ns
     - -2.08 ns, -0.19 ns
   * - slew and capacitance violators before the ECO
     - 180, 5 of them SRAM inputs
     - 155, 49 SRAM inputs
   * - ECO
     - 137 cells added or resized, 339 nets routed again, 20 markers
     - 27 markers
   * - sign-off slew and capacitance at the slow corner
     - 32 slew (3 at SRAM inputs, worst CS_V ``A_DIN[61]`` 0.73 ns),
       31 capacitance
     - 54 slew (48 at SRAM inputs), 27 capacitance
   * - sign-off setup and hold
     - -0.767 ns (``u_vscale.vs_sol_reg`` to
       ``u_hscale.luma_pos[22]_reg``), -0.175 ns (``u_line_buffers.c_en_reg``
       to LB_C's ``A_MEN``)
     - +0.114 ns, +0.020 ns
   * - clock slew at typical
     - 212.1 ps, 21 pins over 150 ps
     - 208.7 ps, 6 pins
   * - routing
     - 257 open nets, all clock trunks, and 449 minimum-area and spacing
       items on clock nets
     - 5 shorts
   * - antenna nets
     - 151 (no diode round)
     - 2

Sign-off's verdict:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 21 passed; failed: drc,
   parasitics, slack; open: routing, antenna, lvs, clocks, electrical

DRC failed on the same clock wires: 450 minimum-area items on Metal2 to
Metal5 (M2.d 122, M3.d 299, M4.d 22, M5.d 1) and 6 spacing items (M2.b 5,
M3.b 1), and parasitics on the 257 open nets.

Reading
-------

Buffering the SRAM inputs at placement works where it counts: the SRAM
pins over their 0.595 ns limit at sign-off fell from 48 to 3, and the
global route had no slew or capacitance violator at all. The long routes
round the stores are now cell nets, whose limit is 2.507 ns, and the
worst of them (``u_config.cfg_h_step[13]_reg/D`` at 5.36 ns, ``place9021``
driving 816.5 fF) are the repair buffers in the pocket that drive the
new pin buffers by way of VW. The ECO did not bring setup back (-0.767 ns
at sign-off).

Taking the non-default rule off the trunks after routing broke their
wires: the final DEF writes them at the default width, and sign-off found
257 clock nets open, with 449 minimum-area and spacing items on them. So
this run's clock figures, and the setup and hold figures that rest on the
clock arrivals, do not describe a usable layout. Whether the rule, or the
clock routes given back, also stopped the thirteenth run's antenna stage
was not settled here.

Next fixes
----------

* Keep the SRAM input buffers at placement, and place the pocket's repair
  buffers on the pin side of the stores, or drive those nets from the
  pocket's mouth with a strong cell, so that the long nets round CS_H end
  at a cell of enough drive.
* Route the clock nets alone first, but without a non-default rule, and
  see whether the antenna stage then runs (a run with that flow was
  started in the same session).
* For the Metal4 shorts at the R0 pin edges: close the Metal5 tracks over
  the first gcell row inside each R0 macro to via stacks only, or route
  those via stacks in the channel row by a guide of our own; the covers
  and the grid alignment alone do not do it.
