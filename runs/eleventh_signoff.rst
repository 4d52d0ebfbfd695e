Eleventh sign-off run: buffers at the SRAM inputs, antenna rounds
=================================================================

Commit ``20f6ce4`` runs the ninth run's global and detailed routing
(``ninth_signoff.rst``; the tenth run's Metal5 closure was taken back,
``tenth_run.rst``) and changes two later stages:

* the ECO puts a sg13g2_buf_2 beside each SRAM data or address input with
  more than 0.45 ns of slew at the slow corner on the extracted
  parasitics, just past the pin edge's 4 um halo, before its repairs
  (``flow/eco_buffers.tcl``, kind ``sram``);
* the antenna stage repeats diodes and routing while a net is over the
  ratio, at most three times.

``make signoff SIGNOFF_ARGS=--record`` ran in the project's own folder at
``20f6ce4`` with an empty ``HOME``, on a copy of the sixth run's build up
to the clock tree (the commit that changed the ECO came in while detailed
routing ran, before the ECO stage began). Global and detailed routing
gave the ninth run's result again, marker for marker (the two ``drc.rpt``
are the same file).

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 24 passed; failed: antenna,
   slack; open: routing, lvs, clocks, electrical; not applicable: frozen,
   rebuilt, levels, record
   own checks failed: channel-routing clock-tree

``antenna`` failed only because its pending row had nothing left to
cover: no net is over the antenna ratio. DRC is clean.

Trials before the run
---------------------

Both ran the ECO stage alone, in checkouts of their own, on a copy of the
ninth run's routed database and parasitics, with 8 threads.

* **SRAM input buffers alone** (commit ``482f6a2``'s ECO): 131 buffers;
  repair_design then found 36 slew and 65 capacitance violations (the
  ninth run's ECO: 78 and 65); 80 hold buffers; 257 cells added or
  resized and 529 nets routed again (314 in the ninth run); the
  incremental global route ended with congestion (GRT-0115, which the
  ninth run's did not report); detailed routing from 6,823 markers to
  23 (the ninth run's ECO: 14). This is the ECO of the run.
* **Three kinds of buffer**: the same 131, a sg13g2_buf_8 beside the
  driver of each other net with a pin over its slew or capacitance limit
  (63) and a sg13g2_buf_4 at each clock pin over 0.55 ns (SRAMs) or 0.25
  ns (registers) of slew (12), all chosen before any went in (commit
  ``2cf6ed7``). Before the repairs the ECO's own timing read WNS -1.09 ns
  against -2.08; 333 cells added or resized, 643 nets routed again;
  detailed routing from 9,041 markers to 180 after sixteen rounds (146
  Metal4 and 70 Metal5 shorts at the ninth). Extracted afterwards: setup
  -0.47 ns (TNS -1.47), hold -0.80 ns (TNS -4.49), 30 slew and 19
  capacitance violations at the loaded corners. Not kept: commit
  ``20f6ce4`` asks the ECO for the SRAM input buffers only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ninth run
   * - global and detailed routing
     - the ninth run's: 11 markers
     - 11
   * - ECO
     - 131 SRAM input buffers; 36 slew and 65 capacitance violations
       found; 27 resized, 3 buffers on 89 nets; setup to +0.026 ns; 80
       hold buffers; 257 cells, 529 nets routed again; incremental global
       route with congestion; 23 markers after the last round
     - 78 and 65 found; 27 resized, 12 buffers on 130 nets; +0.026; 77
       hold buffers; 132 cells, 314 nets; 14 markers
   * - antenna stage
     - round 1: 148 nets, 280 diodes, 23 markers, 3 nets left; round 2:
       3 diodes, 434 markers after the first round and 46 after the
       last, no net left
     - one round: 148 nets, 271 diodes, 10 markers, 2 nets left
   * - final stage (own extraction)
     - WNS -1.70 ns, TNS -8.24 ns, hold -0.01 ns (TNS -0.02)
     - -0.19, -0.60, -0.01
   * - setup; hold (sign-off)
     - -1.408 ns, 9 endpoints (TNS -5.253), worst
       u_vscale.stage_odd_read_reg to u_config.g_matrix[8].value[3]_reg/D;
       missed; hold +0.021 ns
     - +0.114; +0.020
   * - slew and capacitance at slow (sign-off)
     - 71 and 48 pins; worst place10023/A at 5.631 ns, wire15428/X at
       814.3 fF (limit 300), place9160/X at 922.6 fF (limit 600)
     - 54 and 27
   * - clock slew at typical
     - 243.5 ps at u_config.cfg_fs_base[29]_reg, 6 pins
     - 208.7 ps, 6 pins
   * - routing shorts; DRC; LVS shorts; antenna nets
     - 11; 0; 2; 0
     - 5; 0; 2; 2
   * - clk insertion and skew (own check, extracted)
     - 2.995 ns, 0.694 ns; skew missed
     - 2.989, 0.698
   * - R inputs (own check); VW Metal2 (own channel check)
     - 1.106 ns; 73.7%
     - 1.495; 73.7%

Reading
-------

The SRAM input buffers took the ECO's own count of slew violations from
78 to 36, but the run is worse than the ninth. The ECO routed 529 nets
again instead of 314, its incremental global route ended with congestion,
and nets that it routed again went far round: ``net9160``, driven by
``place9160`` at (786.7, 601.0) um, carries 911 fF in this run's
extraction against 161 fF in the ninth run's, and ``wire15428``'s net
(the ninth run's ``wire15297``, from (276.5, 567.0) um in C2 to loads in
S) 807 fF against 379 fF. Those detours make the worst slew and
capacitance misses and the setup miss. The eighth run's buffers along
detoured wires failed the same way (``eighth_signoff.rst``): whatever the
ECO adds, the nets that it routes again must keep their old path, or the
buffers must go in before detailed routing. The antenna stage's second
round cleared the last 3 nets but doubled the router's markers (23 to
46), because its routing takes up the whole design again.

Not adopted: ``runs/signoff.csv`` keeps the ninth run's figures, and the
ECO and antenna stages go back to the ninth run's in the commit that
lands this record. The code of the buffers stays in the history at ``20f6ce4``.

Tried after the run, to detailed routing
----------------------------------------

In a checkout of its own, on a copy of the sixth run's build up to the
tree, with 8 threads: the SRAM input buffers of ``flow/eco_buffers.tcl``
(kind ``sram``, at ``20f6ce4``) put in at the global-routing stage instead,
after the first route and before its repairs, for each SRAM data or
address input over 0.30 ns of slew on the global route's parasitics. The
legalizer inside insert_buffer stopped the session (SIGFPE in
``dpl::Opendp::pointOffMacro``) while the SRAM masters read as CORE, and
again with them read as BLOCK until a detailed placement had run first.

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - ninth run
   * - buffers at SRAM inputs
     - 258
     - none
   * - global route: setup, hold (global-route parasitics); clock guides
     - -0.22 ns, -0.21 ns (TNS -4.64); 205.5 mm, two nets 1.58 and 1.61
       mm longer than in the sixth run (clknet_3_3_0_clk_band_S_regs and
       the ninth run's clknet_0_u_config.g_control_gate[0].u_gate.gclk)
     - -0.37, -0.36 (-2.44); 204.8 mm, one net 1.79 mm longer
   * - detailed routing
     - 36,800 markers after the first round, 30 after the last (28
       within 8 um of an R0 pin edge)
     - 36,726; 11
   * - after detailed routing, extracted (the ECO's starting point):
       setup, hold; slew and capacitance violators at the loaded corners
       (of them at SRAM pins)
     - -1.62 ns (TNS -32.84), -0.43 ns (TNS -16.05); 123 (6) and 66 (6)
     - -2.08 (-25.34), -0.19 (-3.36); 155 (49) and 55 (5)

The buffers before detailed routing took the SRAM pins' slew misses from
49 to 6 without an ECO reroute, but detailed routing ended with 30
markers instead of 11 and hold started 0.24 ns worse; the ECO, antenna
and sign-off stages were not run on it.

Next fixes
----------

In order: buffers at the SRAM inputs put in at the global-routing stage
(tried above to detailed routing: the SRAM slews mended, 30 router
markers), taken through the ECO and sign-off, with fewer buffers where
the pin edges are crowded; an ECO whose incremental global route keeps
the old nets' guides; a second antenna round that routes only the nets of
its new diodes; the clock root net that the ninth run's global route sent
round (``ninth_signoff.rst``).
