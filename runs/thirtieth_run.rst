Thirtieth run: wire figures fitted to the extraction for the global-route stage (adopted)
=========================================================================================

The twenty-seventh run's one setup miss at sign-off was the enable of
``u_config.g_matrix_gate[3]``: an o21ai_1 over 1,484 um of routed wire
that the global-route repair had left unbuffered, since the flow's wire
estimates read 0.72 of the extracted capacitance and 0.61 of the
resistance, and whose ECO buffer's reroute then made 2,043 um
(``runs/twenty_seventh_run.rst``). The twenty-ninth run raised the
global-route repair's margins and missed setup by 3.69 ns at the final
stage (``runs/twenty_ninth_run.rst``). This run gave the global-routing
stage's repairs and report the per-layer resistance and capacitance
fitted to the ninth run's extraction by ``scripts/analysis/rc_fit.py``
(the twenty-third run's figures), with placement and the tree on the
flow's estimates as before, since with the fitted figures from placement
on the tree came 0.4 ns later (``runs/twenty_third_run.rst``). The rest
is the twenty-seventh run's flow: the clock nets routed alone first, the
ECO's hold margin of 0.05 ns, and the twenty-eighth run's removal of
rebuffer chains at the global route.

The run started from the twenty-seventh run's tree, which is the ninth
run's (the tree stage's database is the same file), and ran the
global-routing, detailed-routing, ECO, antenna and final stages by hand
with 8 threads in a trial checkout with the flow of commit ``e2120cc``;
the GDS was streamed with ``flow/gds.py`` as ``make gds`` does. Then, in
the same checkout, ``signoff run signoff/mirbat_scl.toml -j 8 --record``,
revision B's three stages and GDS as ``eco/revb.mk`` runs them,
``signoff run signoff/mirbat_scl_b.toml -j 8 -D build=build --record``,
and every own check of both revisions with the commands of the
``Makefile`` and ``eco/revb.mk``.

.. list-table::
   :header-rows: 1

   * - figure
     - thirtieth run
     - twenty-seventh run
   * - global route: buffers from ``repair_design``; rebuffer chain
       removed; setup, hold
     - 139 in 127 nets; 34 cells; -0.74 ns, -0.26 ns (fitted figures)
     - 47 in 43 nets; none; -0.17 ns, -0.34 ns (flow's estimates)
   * - clock nets given their lone route back
     - 18
     - 18
   * - detailed routing markers
     - 2
     - 2
   * - extracted before the ECO: setup (TNS), hold (TNS)
     - -0.95 ns (-2.37 ns), -0.07 ns (-0.46 ns)
     - -2.17 ns (-22.86 ns), -0.23 ns (-2.80 ns)
   * - ECO: cells added or resized (hold buffers); nets routed again;
       longer than the full route by 150 um, given back; markers
     - 85 (62); 192; 15, 4; 2
     - 166 (97); 391; 25, 13; 2
   * - antenna stage: nets over the ratio, diodes, nets left; markers
     - 138, 252, 7; 2
     - 131, 267, 3; 2
   * - final stage: setup, hold
     - 0.00 ns, 0.00 ns (met)
     - -0.34 ns, 0.00 ns
   * - own clock check (extracted): clk insertion, skew
     - 2.726 ns, 0.370 ns; passed
     - 2.727 ns, 0.385 ns; passed

With the fitted figures, the global-route repair buffered the long nets
that it had left before: the enable of ``u_config.g_matrix_gate[3]`` now
has 85 um of wire from its o21ai_1. The extracted slack before the ECO
was -0.95 ns against -2.17 ns, so the ECO had half the work, and its
reroutes half the chances to detour.

Sign-off of revision A:

.. code-block:: text

   SIGNOFF OPEN mirbat_scl (not signed off): 24 passed; open: routing,
   antenna, lvs, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - thirtieth run
     - twenty-seventh run
     - ninth sign-off run
   * - setup; hold
     - +0.225 ns (``u_vscale.word[0][0]_reg`` to
       ``u_vscale.acc_wdata[0][15]_reg/D``); +0.044 ns at fast
       (``u_vscale.acc_wdata[0][171]_reg`` to ACC_2E's ``A_DIN[43]``)
     - -0.241 ns; +0.059 ns
     - +0.114 ns; +0.020 ns
   * - routing shorts; LVS; DRC
     - 1 (VSS and ``u_fetch.line_base[25]`` on Metal4 at 643.7, 165.3 um,
       row E's pin edge); 1 short, the same; clean
     - 1 (VSS and ``u_hscale.delay_word[0][164]`` at 518.4, 165.3 um);
       1; clean
     - 5; 2 shorts; clean
   * - antenna nets
     - 7 (worst ``net11768`` on Metal4 at 776.5 and
       ``u_line_buffers.u_lb_p0.rdata[39]`` on Metal3 at 619.5; at most 200)
     - 3
     - 2
   * - slew and capacitance at the slow corner
     - 28 (worst ``u_config.u_cs_h.u_macro/A_DIN[6]`` 2.869 ns, limit
       0.595 ns) and 8 (worst ``place9188/X`` 451.2 fF)
     - 68 and 29
     - 54 and 27
   * - clock slew at typical; port-register skew at slow
     - 204.17 ps, 6 pins (``u_config.cfg_fs_base[29]_reg``); 0.153 ns
     - 198.52 ps; 0.174 ns
     - 208.7 ps; within 0.5 ns
   * - cells' area; IR drop
     - 835,186 um2; 0.129%
     - 833,771 um2; 0.128%
     - 833,354 um2; 0.13%

Everything that failed lies under a pending row, so sign-off reads OPEN.
Our own checks of A: reset, scan flush (16 passed), floorplan (48
items), clock tree (2.726 ns and 0.370 ns; vid_clk 1.532 ns and
0.170 ns), band and R inputs (2.146 ns of slack at 4.5 ns) passed;
the channel check failed on VW's Metal2, 72.6% at its peak (73.7% in the
ninth run).

Reading
-------

This run is adopted as revision A: setup and hold are met with more
margin than the ninth run's, our clock check passes with 0.27 ns of
insertion and 0.23 ns of skew to spare, port-register skew is 0.153 ns,
one routing short and one LVS short are left of five and two, and the
electrical misses fell from 54 and 27 to 28 and 8. It is worse on
antennas: the one round of diodes left 7 nets over the ratio, up to
776.5 on Metal4, against 2 in the ninth run. The routing short is at
row E's R0 pin edge again (y 165.3 um), as in the twenty-fifth and
twenty-seventh runs, each time on a different net. The SRAM input slews
that remain are the coefficient stores' (``u_config.u_cs_h``,
``u_cs_v``) write data.

Revision B built on this database: see ``runs/revision_b_thirtieth.rst``.
