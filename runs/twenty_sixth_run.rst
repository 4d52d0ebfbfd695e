Twenty-sixth run: the ECO keeps detoured nets on their full-route guides
========================================================================

The twenty-fourth and twenty-fifth runs lost their setup in the ECO,
whose incremental global route took some of the nets that it routes
again from VW round TB_0 through VE (``runs/twenty_fourth_run.rst``).
The twenty-sixth run took the twenty-fifth run's flow and gave its ECO
the rule first tried in the sixteenth run (trial flow ``0c3738e``): a net
whose new guides are over 150 um longer than its guides from the full
route gets those back, extended by a patch of three by three gcells on
Metal1 to Metal3 round any pin that lies within one gcell of them, and
keeps its new guides when a pin lies further off. The put-back of far-moved
cells and the registers' exclusion from resizing, which the eighteenth
run had with it, were left out. The ECO, antenna and final stages ran by
hand, with 8 threads, on a copy of the twenty-fifth run's detailed route
(trial commit ``f9e7534``, reverted by ``87580c8``), and sign-off on
the result.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-sixth run
     - twenty-fifth run
   * - ECO: cells added or resized (hold buffers); nets routed again;
       markers after its route
     - 209 (137); 463; 0
     - 209 (137); 463; 0
   * - ECO routes over 150 um longer than the full route's; given back
     - 53; 22 (31 had a pin over a gcell from their old guides)
     - 
   * - antenna stage: diodes, nets left; markers
     - 289, 4; 0
     - 281, 4; 0
   * - final stage: setup (TNS), hold; slew and capacitance violators
     - -0.16 ns (-0.16 ns), 0.00 ns; 97 and 37
     - -0.92 ns (-2.24 ns), 0.00 ns; 111 and 47
   * - own clock tree check (extracted): clk insertion, skew
     - 3.266 ns, 0.968 ns; failed
     - 3.273 ns, 0.968 ns; failed

The twenty-fifth run's worst path, through ``place9188`` and ``_36758_``
to ``u_config.cs_wdata[45]_reg/D``, now meets by 0.233 ns at the final
stage, with 472 fF on ``place9188`` against 600 fF. Its own net was not
among those given back (``net9188``, like ``net9172``, has a pin more
than a gcell from its old guides), so the gain comes from elsewhere in
the ECO's routing, most likely the 22 nets that kept their old paths;
which change made it was not read.

Sign-off (``signoff run signoff/mirbat_scl.toml -j 8`` in the trial
checkout, without ``--record``; the GDS streamed by hand with
``flow/gds.py`` as ``make gds`` does):

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 24 passed; failed: routing, lvs,
   slack; open: antenna, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels

Routing and LVS failed only on their pending rows (nothing fails under
them), and slack on the hold miss alone.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - twenty-sixth run
     - twenty-fifth run
     - ninth sign-off run
   * - setup; hold
     - +0.101 ns; -0.0055 ns at fast, 1 endpoint
       (``u_hscale.delay_word[0][87]_reg`` to ``delay_word[0][127]_reg/D``)
     - -0.752 ns; -0.005 ns, the same endpoint
     - +0.114 ns; +0.020 ns
   * - routing shorts; LVS; DRC
     - none; clean; clean
     - none; clean; clean
     - 5; 2 shorts; clean
   * - antenna nets
     - 4 (``net12920`` on Metal4, ``stg_rdata[4]`` and ``net12045`` on
       Metal3, one more)
     - 4
     - 2
   * - slew and capacitance at the slow corner
     - 88 (worst ``wire15294/A`` 5.081 ns) and 33 (worst ``place9172/X``
       545.9 fF)
     - 105 and 35
     - 54 and 27
   * - clock slew at typical; port-register skew at slow
     - 212.68 ps, 6 pins; 0.652 ns, 7 of 302 over 0.5 ns
     - 210.47 ps; 0.653 ns
     - 208.7 ps; within 0.5 ns

Reading
-------

Giving the ECO's detoured nets their old guides back took setup at
sign-off from -0.752 ns to +0.101 ns on the same route, with routing and
LVS still clean. The run is not adopted: hold misses by 5.5 ps on one
endpoint, the clock tree of the twenty-fourth run's global route misses
the requirement's 3.0 ns insertion (3.266 ns) where the ninth run's meets
it, and port-register skew misses 0.5 ns. The clock nets that this global
route takes far round are the cause of the last two; the flow that is
next to try is this one with the clock nets routed on their own paths
first (``runs/thirteenth_run.rst``, ``runs/fifteenth_run.rst``).
