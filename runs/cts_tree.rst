Clock tree: depth and leaf balance
==================================

The first tree (``flow/cts.tcl`` with a buffer every 100 um on the trunks,
leaves of at most 8 sinks within 60 um) missed both of the specification's
clock targets at the slow corner:

.. code-block:: text

   [INFO CTS-0012]     Minimum number of buffers in the clock path: 17.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 18.
   FAIL  clk      insertion 3.409 ns (at most 3.0), latest u_hscale.u_chroma_dot.product_sum[1]_reg/CLK
   FAIL  clk      skew 0.854 ns (at most 0.6) over 6291 flops and 16 macros

(the last two lines are ``scripts/clock_tree.tcl``, latest rising arrival
at every register clock pin with placement estimates; this run was also
the check's failing case). The trunk from the north pin crosses up to
2.8 mm to the far corners, and a buffer every 100 um made it 18 deep. The
first run also stopped with CTS-0118 on the dummy loads that the builder
adds for balance, so ``-dont_use_dummy_load`` is set.

We then measured each setting of the trunk's buffer distance and the
leaves' diameter by building the tree alone on the same placement.

.. list-table::
   :header-rows: 1

   * - buffer distance, leaf diameter
     - insertion (ns)
     - skew (ns)
     - flops' mean (ns)
   * - 100 um, 60 um (with repair)
     - 3.409
     - 0.854
     - 3.037
   * - 200 um, 60 um
     - 2.890
     - 0.596
     - 2.585
   * - 300 um, 60 um
     - 2.688
     - 0.629
     - 2.345
   * - 400 um, 60 um
     - 2.928
     - 0.789
     - 2.494
   * - 300 um, 100 um
     - 2.610
     - 0.551
     - 2.329
   * - 300 um, 100 um, leaves balanced
     - 2.610
     - 0.398
     - 2.336

Grouping the sinks by the clock gate above them showed that the gated
branches were no worse than the rest: the plain register tree alone
spread from 2.14 to 2.69 ns, leaf by leaf. So the stage now balances the
leaves itself: every leaf net whose earliest sink is more than 0.40 ns
(clk) or 0.15 ns (vid_clk) ahead of its clock's latest sink gets a
``sg13g2_buf_4`` in front of its sinks. One round delayed 34 leaves of
clk and a second found none left.

The SRAM clock pins sit on the tree builder's macro tree and arrive
between 2.28 and 2.56 ns, against a mean of 2.32 ns at the flops, so no
change was made for them.

After setup and hold repair the stage's database reads (placement
estimates, slow corner):

.. code-block:: text

   ok    clk      insertion 2.582 ns (at most 3.0), latest tile_tdata[44]_reg/CLK
   ok    clk      skew 0.454 ns (at most 0.6) over 6291 flops and 16 macros
   ok    vid_clk  insertion 1.362 ns (at most 3.0), latest u_video_in.pixel_count[3]_reg/CLK
   ok    vid_clk  skew 0.184 ns (at most 0.6) over 498 flops and 0 macros

Hold repair at both corners found 1,795 endpoints, worst -1.06 ns at
``u_line_buffers.u_lb_t0.u_macro/A_ADDR[4]``: the SRAMs ask for 0.3 to
0.6 ns of hold at the fast corner, so nearly every SRAM input gets a hold
buffer (2,215 with a margin of 0.10 ns, 1,660 with 0.05 ns).

Not judged here: slew at the clock pins at the typical corner, which
sign-off bounds at 150 ps, and the port registers' distance from the
mean; both are read at sign-off.
