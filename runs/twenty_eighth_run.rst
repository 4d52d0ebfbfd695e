Twenty-eighth run: leaf-balancing buffers ahead of their driver
=================================================================

Sign-off's clock slew check fails on six ``u_config`` registers
(``u_config.cfg_fs_base[29]_reg`` and five more, 212.68 ps at typical in
the twenty-sixth run, limit 150 ps). Read on the twenty-sixth run's
final database with sign-off's slow parasitics: their leaf net,
``clk_balance_2_6_net13855``, is driven by ``clk_balance_2_613855``, a
sg13g2_buf_4 that leaf balancing put beside the leaf's driver
(``clkbuf_2_2__f_u_config.g_control_gate[1].u_gate.gclk``, a
sg13g2_buf_16) in its second round, after ``clk_balance_1_2813162`` in
its first. The six registers lie from 504 to 847 um in x and 231 to
556 um in y, so the sg13g2_buf_4 drives 213 fF at 0.349 ns of slew at the
slow corner.

The twenty-eighth run took the twenty-seventh run's flow and changed
leaf balancing in ``flow/cts.tcl``: where a leaf's sinks lie more than
100 um apart and its driver is a buffer whose net reaches only those
sinks, the delaying sg13g2_buf_4 goes in front of the driver's input,
so that the driver keeps the leaf's long wire. It ran from the tree
stage on, by hand with 8 threads, in a trial checkout, with the ECO hold
margin of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-eighth run
     - twenty-seventh run
   * - leaf balancing of clk: leaves delayed per round (ahead of their
       driver)
     - 715 (159), 444 (89), 40 (8), 8 (4), 8 (4)
     - 715, 363, 35, 8, 8
   * - tree stage latency of clk (placement estimates): earliest, latest
     - 1.96 ns (``u_line_buffers.u_lb_c.u_macro/A_CLK``), 3.02 ns
     - 2.09 ns, 2.99 ns
   * - global route: setup, hold (estimates)
     - -1.12 ns, then -0.04 ns with the rebuffer chain removed; -0.30 ns
     - -0.17 ns, -0.34 ns
   * - detailed routing markers; after the ECO; after the antenna stage
     - 0; 0; 0
     - 2; 2; 2
   * - ECO: cells added or resized (hold buffers); nets routed again;
       longer than the full route by 150 um, given back
     - 163 (104); 385; 54, 21
     - 166 (97); 391; 25, 13
   * - final stage: setup, hold; antenna nets left
     - -1.16 ns, 0.00 ns; 4
     - -0.34 ns, 0.00 ns; 3
   * - own clock check (extracted): clk insertion, skew
     - 2.827 ns, 0.698 ns (earliest ``u_line_buffers.u_lb_c.u_macro/A_CLK``
       at 2.129 ns); failed
     - 2.727 ns, 0.385 ns; passed

The first global route of this run read -1.12 ns: setup repair had strung
34 sg13g2_buf_1 (``rebuffer15159`` to ``rebuffer15194``) in a row on the
path into ``u_csc.g_channel[1].u_channel.c_cur[13]_reg``, 4.5 ns of
delay that the estimates after the repair read as met (+0.09 ns). The
stage now removes chains of three or more such cells within 100 um and
repairs setup again without buffering (as ``runs/eighth_signoff.rst``
did by hand), which took it to -0.04 ns; on the twenty-sixth and
twenty-seventh runs' global routes it finds no chain and changes
nothing.

The change did what it was for on the ``u_config`` leaf: its net is
driven by the sg13g2_buf_16 again. But where a leaf's far-apart sinks
are SRAM clock pins, the sg13g2_buf_16 now drives them with less delay
than the sg13g2_buf_4 did, and LB_C's clock pin came 0.13 ns earlier at
the tree stage; after routing it was the earliest clock pin, and clk
skew missed our 0.6 ns. Setup at the final stage missed by 1.16 ns on
``u_config.cs_wdata[28]_reg`` and by 0.88 ns on the enable of
``u_config.g_matrix_gate[1]``, the same kind of long enable net as the
twenty-seventh run's one miss. Sign-off was started and stopped, to
leave the cores to the twenty-seventh run's; its clock slew figure was
not read.

Not adopted. The leaf change stays out of the flow; a form that leaves
macro leaves as they were was not tried.
