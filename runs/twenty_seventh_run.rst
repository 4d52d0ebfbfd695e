Twenty-seventh run: the clock nets routed alone first, on the twenty-sixth run's flow
=====================================================================================

The twenty-sixth run met setup at sign-off with routing and LVS clean,
but its global route took clock nets far round, and the tree missed the
requirement's 3.0 ns insertion (3.266 ns in our clock check) and the
port-register skew; hold missed by 5.5 ps on one endpoint
(``runs/twenty_sixth_run.rst``). The twenty-seventh run kept that flow
(trial flow ``f9e7534``) and changed two things:

* ``flow/groute.tcl``: after the repair and detailed placement, the
  clock nets are routed alone, with every signal net held back as
  special, and their guides kept; after the full route, any clock net
  whose guides are over 150 um longer than alone gets its lone route
  back (the thirteenth and fifteenth runs' rule, without the trunks'
  non-default rule that stopped the thirteenth run's antenna stage). The
  routes are given back after the antenna jumpers.
* ``flow/eco.tcl``: hold margin 0.05 ns in place of 0.03 ns, since the
  twenty-sixth run's one miss was 5.5 ps beyond what the ECO's margin
  foresaw.

The run started from the twenty-sixth run's tree (the stages up to the
tree are unchanged) and ran the global-routing, detailed-routing, ECO,
antenna and final stages by hand with 8 threads in a trial checkout, the
GDS streamed with ``flow/gds.py`` as ``make gds`` does, then our clock
check and ``signoff run signoff/mirbat_scl.toml -j 8`` (without
``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-seventh run
     - twenty-sixth run
   * - global route: setup, hold (estimates); overflow
     - -0.17 ns, -0.34 ns; 0
     - -0.37 ns, -0.36 ns; 0
   * - clock nets given their lone route back
     - 18 of 2,510 (``clknet_3_3_0_clk_band_S_regs`` 2,901.6 um of
       guides in the full route against 583.2 um alone)
     - none (not in the flow)
   * - detailed routing markers
     - 2
     - 1
   * - ECO: cells added or resized (hold buffers); nets routed again;
       longer than the full route by 150 um, given back; markers
     - 166 (97); 391; 25, 13; 2
     - 209 (137); 463; 53, 22; 0
   * - antenna stage: diodes, nets left; markers
     - 267, 3; 2
     - 289, 4; 0
   * - final stage: setup (TNS), hold
     - -0.34 ns (-0.50 ns), 0.00 ns
     - -0.16 ns (-0.16 ns), 0.00 ns
   * - own clock check (extracted): clk insertion, skew
     - 2.727 ns, 0.385 ns; passed
     - 3.266 ns, 0.968 ns; failed

Sign-off:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: slack, record;
   open: routing, antenna, lvs, clocks, electrical; not applicable: lock,
   frozen, rebuilt, levels

``record`` failed because the run compares its setup slack with the last
recorded one (the ninth run's +0.114 ns in ``runs/signoff.csv``); the run
was not recorded.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - twenty-seventh run
     - twenty-sixth run
     - ninth sign-off run
   * - setup; hold
     - -0.241 ns, 1 endpoint (``u_config.load_word[3]_reg`` to
       ``u_config.g_matrix_gate[3].u_gate.u_cell/GATE``); +0.059 ns
     - +0.101 ns; -0.0055 ns
     - +0.114 ns; +0.020 ns
   * - routing shorts; LVS; DRC
     - 1 (VSS and ``u_hscale.delay_word[0][164]`` on Metal4 at 518.4,
       165.3 um); 1 short, the same; clean
     - none; clean; clean
     - 5; 2 shorts; clean
   * - antenna nets
     - 3 (``_01338_``, ``net10011`` on Metal3, ``net11565`` on Metal2;
       ratios 217 to 251)
     - 4
     - 2
   * - slew and capacitance at the slow corner
     - 68 (worst ``wire15294/A`` 6.105 ns) and 29 (worst ``_30431_/Y``
       420.9 fF)
     - 88 and 33
     - 54 and 27
   * - clock slew at typical; port-register skew at slow
     - 198.52 ps, 6 pins (``u_config.cfg_h_bank[0]_reg``); 0.174 ns
     - 212.68 ps; 0.652 ns
     - 208.7 ps; within 0.5 ns

Reading
-------

Routed alone first, the clock nets kept their paths: our clock check passed
with 0.27 ns of insertion and 0.21 ns of skew to spare, port-register
skew fell from 0.652 ns to 0.174 ns, and hold was met at every corner
with 59 ps (the 0.05 ns margin took 97 hold buffers, against 137 at
0.03 ns on the twenty-sixth run's routes; which of the two changes saved
the buffers was not separated).

One setup path misses: the enable of ``u_config.g_matrix_gate[3]``. Its
driver, ``_51148_`` (a sg13g2_o21ai_1 at 864, 325 um), lies in
``u_config``; the gate sits with its registers at 1,428, 110 um. After
detailed routing the net had 1,484 um of wire. The ECO's electrical
repair put ``wire15294`` (a sg13g2_buf_1) at 1,033, 147 um, and the
incremental global route took the driver's new net over 2,043 um for
347 um of distance, which no rule of the ECO keeps on an older path
(its pins are new); the o21ai_1 then drove 410 fF at 6.1 ns of slew. The
twenty-sixth run had the same net and buffer (2,069 um) and met setup
there by 0.52 ns on a different clock tree. The cause is upstream of
the ECO: the flow's estimates, at 0.72 of the extracted capacitance,
left the net unbuffered at the global route, where a buffer would have
been placed and routed with everything else. The twenty-ninth and
thirtieth runs take that on.

The one short is the twenty-fifth run's detailed-routing short at row E
(``u_hscale.delay_word[0][164]``), here left by the ECO's route.

Not adopted: setup misses where the ninth run meets it.
