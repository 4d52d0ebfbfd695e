Twenty-second run: the pin-edge via guide edit as a step of the flow
====================================================================

The twenty-second run took the ninth run's flow with the guide edit of
``runs/twenty_first_run.rst`` (``pin_edge_via_guides``, now in
``flow/sram_routing.tcl``) made a step of three stages: the global-routing
stage calls it before it writes its guides, the ECO after its
incremental global route, and the antenna stage after its diodes, each
time before detailed routing. The edit has the form of that record's
second trial: a pin-edge gcell row with under 1 um of channel (row C's,
0.12 um) counts as over the macro, one row over the macro counts, no
copies. It ran in a trial checkout with the flow of trial commit ``cc91305``
(reverted by ``33a1b44``) from the ninth
run's clock-tree database, with 8 threads, through the final stage, GDS
and sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-second run
     - ninth sign-off run
   * - global route: setup, hold; nets whose guides the edit changed
     - -0.37 ns, -0.36 ns (the same route); 11
     - -0.37 ns, -0.36 ns; none
   * - detailed-routing markers after rounds 0, 4, 8, 16
     - 36,914; 173; 71; 8
     - 36,726; 232; 53; 11
   * - extracted after detailed routing: setup, hold
     - -2.05 ns (TNS -25.80 ns), -0.21 ns (TNS -2.97 ns)
     - -2.08 ns (TNS -25.34 ns), -0.19 ns (TNS -3.36 ns)
   * - ECO: slew and capacitance violations found; cells added or resized;
       nets routed again; markers after its route
     - 75 and 64; 125 (69 hold buffers); 305; 8
     - 78 and 65; 132 (77 hold buffers); 314; 27
   * - antenna stage: nets over the ratio before, diodes, nets left;
       markers
     - 136, 253, 4; 8
     - 148, 271, 2; 10
   * - final stage (own extraction): setup, hold; slew and capacitance
       violators at both corners
     - -0.28 ns (TNS -0.73 ns), -0.01 ns; 84 and 39
     - -0.19 ns (TNS -0.60 ns), -0.01 ns; 67 and 37

Every marker left from detailed routing to the final stage is one of
eight Metal4 shorts to VDD or VSS at row A, on four nets
(``net11062``, ``net11054``, ``net11100``,
``u_deinterlace.pair_sum_y[4]``), from the pin edge at 1,292.76 um to
1,298.37 um: row C's shorts are gone, and the ECO and antenna stages added
none. The ECO's incremental global route ended with congestion
(GRT-0115), which the ninth run's did not report.

Sign-off (``signoff run signoff/mirbat_scl.toml -j 4`` in the trial
checkout, without ``--record``):

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 24 passed; failed: slack; open:
   routing, antenna, lvs, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - twenty-second run
     - ninth sign-off run
   * - setup; hold
     - -0.021 ns, 1 endpoint (``u_vscale.word[0][0]_reg`` to
       ``u_vscale.acc_wdata[0][15]_reg/D``); +0.009 ns
     - +0.114 ns; +0.020 ns
   * - routing shorts; LVS shorts; DRC
     - 4 (row A's four nets); 2; clean
     - 5; 2; clean
   * - antenna nets
     - 4 (``_00176_``, ``stg_rdata[15]``, ``net11768`` and one more, on
       Metal4)
     - 2
   * - slew and capacitance at the slow corner
     - 75 (worst ``wire15296/A`` 4.663 ns) and 31 (worst ``place9160/X``
       792.2 fF, limit 600)
     - 54 and 27
   * - clock slew at typical
     - 247.5 ps at ``u_config.cfg_h_bank[0]_reg/CLK``, 6 pins
     - 208.7 ps, 6 pins
   * - own checks
     - clock tree (clk skew 0.676 ns, insertion 2.985 ns) and channel
       routing (VW Metal2 73.7%) failed, the other six passed
     - the same two failed (0.698 ns, 2.989 ns; 73.7%)

Reading
-------

The edit does what it was made for: row C's supply-bar shorts went, and
no stage after detailed routing added a short. The run is not adopted,
since setup missed at sign-off by 0.021 ns where the ninth run met it by
0.114 ns. The ECO's setup repair ended at +0.024 ns by its own
reckoning (worst ``u_vscale.acc_wdata[0][15]_reg/D`` at -0.009 ns in its
last round), and the final stage's extraction read -0.28 ns; nets that
the ECO routes again can come out far longer, as in the eleventh and
eighteenth runs: ``net9160``, driven by ``place9160``, measured 2,603 um
after detailed routing and 3,811 um after the ECO (792.2 fF at sign-off,
limit 600; not among the ninth run's misses). Row A's four
nets are the next cause (``runs/twenty_fourth_run.rst``).
