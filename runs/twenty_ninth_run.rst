Twenty-ninth run: global-route repair margins for the estimates' shortfall
==========================================================================

The twenty-seventh run's one setup miss at sign-off was a long enable
net that the global-route repair had left unbuffered, since the flow's
wire estimates read 0.72 of the extracted capacitance and 0.61 of the
resistance (``runs/twenty_seventh_run.rst``, ``runs/twenty_third_run.rst``).
The twenty-ninth and thirtieth runs took the twenty-seventh run's flow,
with the twenty-eighth run's rebuffer-chain removal, and tried two ways
of making the global-route repair see the extracted figures. This run
raised the global-route stage's ``repair_design`` margins from 10% to
40% on slew and 30% on capacitance, the estimates unchanged (trial
commit ``d44d058``). It started from the twenty-seventh run's tree and
ran the later stages by hand with 8 threads in a trial checkout,
alongside the thirtieth run.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-ninth run
     - twenty-seventh run
   * - global route: buffers from ``repair_design``; setup, hold
       (estimates)
     - 115 in 112 nets; -0.23 ns, -0.30 ns
     - 47 in 43 nets; -0.17 ns, -0.34 ns
   * - detailed routing markers
     - 5
     - 2
   * - extracted before the ECO: setup (TNS), hold
     - -4.45 ns (-58.01 ns), -0.31 ns
     - -2.17 ns (-22.86 ns), -0.23 ns
   * - ECO: cells added or resized (hold buffers); nets routed again;
       longer than the full route by 150 um, given back; markers
     - 146 (95); 351; 35, 18; 5
     - 166 (97); 391; 25, 13; 2
   * - antenna stage: nets left; markers
     - 4; 5
     - 3; 2
   * - final stage: setup (TNS), hold
     - -3.69 ns (-85.72 ns), 0.00 ns
     - -0.34 ns (-0.50 ns), 0.00 ns
   * - own clock check (extracted): clk insertion, skew
     - 2.703 ns, 0.399 ns; passed
     - 2.727 ns, 0.385 ns; passed

The worst path at the final stage runs from ``u_fetch.skid_valid_reg``
to ``axi_arvalid_reg``: the register's output drives 471 fF at 2.95 ns
of slew, ``_29041_`` (sg13g2_nand2_2) 464 fF and ``_50962_``
(sg13g2_nor2_2) 517 fF, 10.1 ns of data path in all. The margins added
buffers but did not keep the nets that matter short; why these nets
came out so long after detailed routing was not traced, since the
thirtieth run met setup at the same stage. Sign-off was started and
stopped for the same reason.

Not adopted.
