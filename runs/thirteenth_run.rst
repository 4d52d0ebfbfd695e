Thirteenth run: clock nets on their own routes; stopped in the antenna stage
============================================================================

The thirteenth run took the twelfth run's flow (``runs/twelfth_run.rst``:
pin edges on gcell boundaries, SRAM input buffers at placement, double
width and spacing on the clock trunks) from its clock-tree database, with
one change in ``flow/groute.tcl``: after repair, every signal net is held
back (marked special) and the clock nets are routed alone; after the full
route, each clock net whose guides came out over 150 um longer than its
route alone gets that route back. It was meant for sign-off and stopped
in its antenna stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - thirteenth run
     - twelfth run
   * - clock routes given back after the full route
     - 18 (among them the gated root net, 2,995 um of guides against
       1,166 um alone, and ``clk_balance_5_0_net13895``, 3,650 against
       1,138)
     - none
   * - global route: setup, hold, overflow
     - 0.00 ns, -0.06 ns, 3
     - the same
   * - detailed routing markers after 16 rounds
     - 24 (57,995 after the first)
     - 15
   * - extracted after detailed routing: setup, hold
     - -2.63 ns, -0.19 ns (TNS -2.89)
     - -2.61 ns, -1.59 ns (TNS -93.5)
   * - slew and capacitance violators before the ECO
     - 164, 17 of them SRAM inputs (``u_cs_h`` ``A_DIN[6]`` 3.60 ns)
     - 169
   * - ECO
     - 114 cells added or resized, 260 nets routed again, 8 markers
     - 333 cells, 683 nets (stopped)

With the clock nets on their own routes, hold after detailed routing came
back to the ninth run's figure (-0.19 ns), and the ECO needed a third of
the twelfth run's cells. The 24 markers are again Metal4 shorts to the
SRAM supply bars, 18 of them at row E's pin edge (y 162.5 to 169.8 um)
and 3 at row C's, on nets such as ``u_fetch.line_base[14]`` and
``stg_rdata[15]``.

The antenna stage
-----------------

After the ECO, 156 nets were over the antenna ratio (the ninth run had
148 at the same point) and the stage put in 306 diodes. Its detailed
routing then stopped at its end with 175 lines such as

.. code-block:: text

   Error: clknet_0_u_config.g_curve_gate\[5\].u_gate.gclk 1 pin not visited #guides = 21
   Error: checkConnectivity break, net vid_clk

and no database. The router had first logged ``[WARNING GRT-0273]
Disabled NDR (to reduce congestion) for net: clknet_1_1_0_clk_band_S``
from the diode repair. Three changes to ``flow/antenna.tcl`` were tried
on the run's ECO database, each once:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the trunks' non-default rule taken off every net before the diodes
     - no GRT-0273; the same 175 errors
   * - every placed cell LOCKED while the diodes go in (the repair's
       legalizer moved 46 cells, which turned out to be diodes)
     - the same 175 errors
   * - clock nets given guides made from their own routed wires, in whole
       gcells
     - the router refused them (``DRT-0218 Guide is not connected to
       design``) on the clock_band_M leaf nets

The ninth run's antenna stage, on routes without the rule or the clock
routes given back, ran clean, so one of the two is the cause; which one
was not found. The run was not taken further.
