Twenty-fifth run: thin pin-edge rows up to 2.4 um in the guide edit
===================================================================

The twenty-fourth run left two shorted nets (``runs/twenty_fourth_run.rst``),
each a case that the guide edit in its flow form (rows under 1 um of
channel count as over the macro, one row over the macro counts) passed
over:

* ``stg_rdata[23]`` climbs on Metal4 from the channel below row C through
  the pin-edge row (657.6 to 664.8 um) to its Metal5 guide in the next
  row (664.8 to 672.0 um). Row C's pin-edge row counts as over the macro,
  so that next row is the second over it, which the edit did not look at.
* ``u_hscale.delay_word[0][164]`` has its Metal4 guide up to row E's
  pin-edge row (160.8 to 168.0 um, 1.74 um of channel below CS_H), where
  its Metal5 guide lies, and the via landed over the macro at 165.3 to
  168.1 um.

The twenty-fifth run takes the twenty-fourth run's flow with the edit's
defaults at 2.4 um and two rows (the third trial of
``runs/twenty_first_run.rst`` without its copies, which the Metal3
closure now stands in for). It ran in a trial checkout from the ninth
run's clock-tree database, with 8 threads. The global route is the
twenty-fourth run's; the edit changed 202 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-fifth run
     - twenty-fourth run
     - twenty-second run
   * - detailed-routing markers after rounds 0, 4, 8 and at the end
     - 30,687; 40; 3; 3
     - 30,309; 116; 10; 8
     - 36,914; 173; 71; 8
   * - where
     - 3 Metal4 shorts to VDD on ``u_hscale.delay_word[0][164]`` at
       x = 636.9 um, y = 164.9 to 168.1 um, over CS_H
     - 6 Metal4 shorts on two nets at rows E and C, 2 Metal5 spacing
     - 8 Metal4 shorts on four nets at row A

``u_hscale.delay_word[0][164]`` keeps its short, now 28 um further east:
its guides give Metal4 only in the via row (590.4 to 597.6 um, 153.6 to
160.8 um) and Metal5 from 153.6 um up, and the detailed router ran
Metal3 past the Metal4 guide and took its via stack over the macro at
x = 636.9 um. Why it left the guide there was not read.

The run went on through the ECO, antenna and final stages.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-fifth run
     - twenty-fourth run
   * - extracted after detailed routing: setup, hold
     - -2.10 ns (TNS -19.86 ns), -0.37 ns (TNS -10.24 ns)
     - -2.16 ns, -0.41 ns
   * - ECO: slew and capacitance violations found; cells added or resized
       (hold buffers); nets routed again; markers after its route
     - 71 and 70; 209 (137); 463; 0
     - 71 and 72; 208 (135); 459; 6
   * - antenna stage: nets over the ratio before, diodes, nets left;
       markers
     - 136, 281, 4; 0
     - 138, 265, 3; 5
   * - final stage: setup, hold; slew and capacitance violators
     - -0.92 ns (TNS -2.24 ns), 0.00 ns; 111 and 47
     - -0.62 ns (TNS -2.17 ns), 0.00 ns; 110 and 48

This is the first run of the design whose router ended without a marker:
after the ECO's routing ``u_hscale.delay_word[0][164]`` no longer
shorts (whether the ECO routed it again for a changed cell or its search
rounds repaired it was not read), and the antenna stage added no marker. Its timing has the twenty-fourth run's cause: the worst
path ends at ``u_config.cs_wdata[45]_reg/D`` through ``_36758_``, which
the ECO resized again, and ``place9188``, a ``sg13g2_buf_1`` whose net
the ECO took from 1,078 um to 2,912 um (600 fF).

Sign-off (``signoff run signoff/mirbat_scl.toml -j 8`` in the trial
checkout, without ``--record``):

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: routing, lvs,
   slack, record; open: antenna, clocks, electrical; not applicable: lock,
   frozen, rebuilt, levels

Routing and LVS failed only on their pending rows: each reported
``nothing fails under the pending row ... remove the row``. No short, no
routing rule and no LVS mismatch was found, and DRC was clean; this is
the first layout of the design with none. The record check failed only on
the setup figure against ``runs/signoff.csv`` (the ninth run's).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - twenty-fifth run
     - ninth sign-off run
   * - setup; hold
     - -0.752 ns, 3 endpoints (TNS -1.036 ns;
       ``u_vscale.stage_odd_read_reg`` to ``u_config.cs_wdata[45]_reg/D``);
       -0.005 ns at fast, 1 endpoint (``u_hscale.delay_word[0][87]_reg`` to
       ``delay_word[0][127]_reg/D``)
     - +0.114 ns; +0.020 ns
   * - routing shorts; LVS; DRC
     - none; clean; clean
     - 5; 2 shorts; clean
   * - antenna nets
     - 4 (``net12920`` on Metal4, ``scan_in[4]`` and ``net12045`` on
       Metal3, one more)
     - 2
   * - slew and capacitance at the slow corner
     - 105 (worst ``wire15294/A`` 5.249 ns) and 35 (worst
       ``place9172/X`` 624.8 fF)
     - 54 and 27
   * - clock slew at typical; port-register skew at slow
     - 210.47 ps at ``u_config.cfg_fs_base[29]_reg``, 6 pins; 0.653 ns, 7
       of 302 over 0.5 ns
     - 208.7 ps, 6 pins; within 0.5 ns
   * - own checks
     - clock tree (clk 3.273 ns, skew 0.968 ns) and channel routing (VW
       Metal2 77.0%) failed, the other six passed
     - clock tree (0.698 ns skew) and channel (73.7%) failed

Reading
-------

The routing fixes of the twenty-second, twenty-fourth and twenty-fifth
runs together close the routing and LVS classes: the guide edit keeps
via stacks out of the R0 macros, and Metal3 closed in the router's own
tiles of the thin pin-edge rows keeps nets off the rows where the
written guides hold too little channel. The run is not adopted: the same
global route sent two clock nets far round (our clock check 0.968 ns of
skew), and the ECO's reroutes cost setup as in the twenty-fourth run.
What the next run needs is these routing fixes with a global route that
keeps the clock nets on their paths and an ECO whose nets are not routed
again round VE.
