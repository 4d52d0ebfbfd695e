Eighteenth run: the ECO's new rules on the ninth run's routing
==============================================================

The eighteenth run took the ninth sign-off run's detailed-routing database
(flow of ``0570169``) and ran the ECO, antenna and final stages with three
rules added to ``flow/eco.tcl`` (in a trial checkout): the sixteenth run's
restore of old guides for nets that the incremental route detours; no
resizing of registers and clock gates (their cells set_dont_use during
repair); and a resized cell that legalizing takes over 10 um away goes
back to its old master and place. Sign-off was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - eighteenth run
     - ninth sign-off run
   * - ECO, before repair (own extraction)
     - WNS -2.08 ns, hold -0.19 ns (the same database)
     - -2.08 ns, -0.19 ns
   * - ECO repair
     - 78 slew and 71 capacitance violations found; 21 resized, 12
       buffers on 131 nets; 19 resized for setup, to +0.026 ns by the
       repair's own estimate; 77 hold buffers; 8 resized cells put back,
       7 of them in place; 119 cells added or resized, 253 nets routed
       again; 13 nets over 150 um longer in guides, 7 of them given their
       old guides
     - 78 and 65 found; 27 resized, 12 buffers on 130 nets; +0.026 ns;
       77 hold buffers; 132 cells, 314 nets
   * - router markers after the ECO; after the antenna stage
     - 11; 10
     - 14; 10
   * - antenna stage
     - 143 nets over the ratio, 265 diodes, 2 nets left
     - 148 nets, 271 diodes, 2 nets left
   * - final stage (own extraction): setup, hold
     - -0.51 ns (TNS -1.40 ns), -0.01 ns
     - -0.19 ns (TNS -0.60 ns), -0.01 ns

The ECO's routing came out cleaner (253 nets routed again against 314, 11
markers against 14), but setup at the final stage is 0.32 ns worse. The
worst path, from ``u_vscale.read_mask[0]_reg`` to
``u_vscale.acc_wdata[0][15]_reg``, ends in ``_32527_`` (sg13g2_o21ai_1)
driving 91 fF in 1.11 ns. Two causes fit and were not told apart: the
repair reads the nets that it changes by wire-load models (``EST-0027``),
so its +0.026 ns stands on estimates in either run, and the 8 cells put
back lost their share of the repair. Reading SPEF over placement
estimates, so that changed nets get placement estimates, stopped the
repair at once (``EST-0104``, inconsistent parasitics state). The rules
are not adopted as they stand; the restore of old guides is kept for the
next runs, and registers may be resized again, since the revert rule
already brings back any that legalizing takes far.

The antenna stage was then run again on this run's ECO database with a
second round of our own (``flow/antenna.tcl``): a sg13g2_antennanp beside
each gate pin still over the ratio, guides on Metal1 to Metal3 from the
diode to its gate, and only those nets routed again. The first round
left ``stg_rdata[18]`` (at ``place10062/A``) and
``u_vscale.u_c_odd_a.term[11]`` (at ``_48308_/A1``) over the ratio, as
before; the second put one diode on each (16.1 um and 3.5 um from the
gate after legalizing) and left no net over the ratio. The router's
markers went from 10 to 20, all Metal4 shorts to supply bars at R0 pin
edges, among them new ones on ``u_config.g_matrix_gate[3].u_gate.enable``
at row E, which the round had not touched: the router's first pass works
over every region again.
