Sixth sign-off run: band roots beside their loads
=================================================

Commit ``4d77d4b`` moves every single-load buffer on a band root's net
beside its load before the root moves amid its loads
(``fourth_signoff.rst``, Reading: band S's register split buffer had
been taken to VW's foot). With the fifth run's routing change
(``fifth_signoff.rst``) it was built in a third checkout: synthesis to
scan stitching copied from the fourth run's build (same input hashes),
then the tree, global and detailed routing stages (35 minutes for the
three, alongside the fifth run's sign-off). The project's own folder was
then pointed at that build, and ``make signoff SIGNOFF_ARGS=--record``
ran there with an empty ``HOME`` at commit ``e671bf1`` (which adds only
the fifth run's pending change and figures to ``4d77d4b``'s files): 43
minutes for the ECO, antenna, final and GDS stages, sign-off and the own
checks.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 24 passed; failed: drc; open:
   routing, antenna, lvs, clocks, electrical; not applicable: frozen,
   rebuilt, levels, record

``drc`` failed because the fifth run had been clean and its row was
removed: this run has four Metal2 spacing violations (M2.b), and the row
is back in ``signoff/pending`` with them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - fifth run
     - fourth run
   * - tree stage: band S's mean; latest ``clk`` sink (placement
       estimates)
     - 2.474 ns; 2.977 ns
     - 2.648; 3.014
     - 2.648; 3.014
   * - buffers in front of the band roots (N, M); of the gates
     - 4, 1; 6
     - 6, 3; 10
     - 6, 3; 10
   * - global route: overflow; wirelength; setup, hold
     - 0; 4,357,144 um; -0.15, -0.04 ns
     - 0; 4,335,580 um; -0.77, -0.12 ns
     - 0; 4,305,996 um; -0.86, -0.21 ns
   * - clock nets; crossing a macro row; guide length
     - 2,508; 16; 460,688 um
     - not measured
     - 1,769; 16; 427,064 um
   * - detailed routing, six rounds
     - 57,320 down to 174 (99 within 8 um of an R0 pin edge)
     - 52,897 down to 219 (135)
     - 57,072 down to 377 (273)
   * - ECO, before repair (own extraction)
     - WNS -1.26 ns, TNS -25.17 ns, hold -0.20 ns
     - -3.29, -22.29, -0.17
     - -1.09, -12.71, -0.44
   * - ECO repair
     - 14 buffers on 115 nets; setup to +0.025 ns (20 cells resized);
       47 hold buffers for 71 endpoints; ECO route 168 violations
     - setup to -0.144 ns; 49 hold buffers; 175
     - setup to -0.304 ns; 237 hold buffers; 245
   * - antenna stage
     - 145 nets, 268 diodes; 3,844 down to 121 violations
     - 143, 249; 118
     - 154, 288; 185
   * - final stage (own extraction)
     - WNS -0.10 ns, TNS -0.10 ns, hold met
     - -0.13, -0.23, met
     - -0.17, -0.81, met
   * - setup, hold (sign-off, worst of modes and corners)
     - +0.243 ns, +0.039 ns; met
     - +0.117, +0.010
     - +0.103, +0.028
   * - slew and capacitance at slow
     - 61 and 20 pins; worst ``u_fetch.line_base[20]_reg/D`` at 4.428 ns
       and ``place8956/X`` at 378.5 fF
     - 58 and 18
     - 66 and 30
   * - port-register skew at slow; clock slew at typical
     - 0.163 ns, met; 223 ps (6 pins, at
       ``u_config.cfg_fs_base[25]_reg``)
     - 0.512 ns; 186 ps
     - 0.758 ns; 232 ps
   * - routing shorts; router violations (sign-off)
     - 55; 128
     - 65; 129
     - 94; 210
   * - DRC
     - 4 (M2.b)
     - 0
     - 6
   * - LVS
     - 4 shorts, VDD with VSS at ``_25200_`` among them
     - 15
     - 11
   * - antenna nets
     - 4, the worst ``scan_in[7]`` at 332.6 on Metal3
     - 3
     - 3
   * - power (clock), IR drop; wire length (sign-off)
     - 58.1 mW (25.7), 1.55 mV (0.13%); 3,540,170 um
     - 55.7 mW (23.1), 1.64 mV; 3,533,552 um
     - 55.7 mW (23.1), 1.64 mV; 3,547,360 um
   * - clk insertion and skew (own check, extracted)
     - 2.924 ns at ``u_config.g_matrix[0].value[0]_reg``, 0.568 ns
       (earliest 2.356 ns at LB_P1's clock pin); met
     - 3.516, 1.016
     - 3.599, 1.115
   * - vid_clk insertion and skew (own check)
     - 1.529 ns, 0.172 ns
     - 1.570, 0.162
     - 1.445, 0.163
   * - R inputs (own check)
     - 1.560 ns
     - 1.509
     - 1.797
   * - cell area
     - 833,236 um2
     - 831,839
     - 830,496

The other own checks: reset 4 of 4, scan flush 16 of 16, floorplan 46 of
46, band wires (42,640 routed nets, 2,510 of them clock nets, none in the
band), utilization 51.4%; the channel report failed on Metal2 in VW
(peak 73.7%, at most 70; Metal4 at most 81.5%). The pin-edge counts and
clock-net figures of the table were read as in ``fifth_signoff.rst`` and
``channel_trees.rst``.

Reading
-------

The core clock now meets the block's own limits with extracted
parasitics, 2.924 ns of insertion and 0.568 ns of skew, and sign-off's
port skew passes. The fix took 0.17 ns off band S's mean at the tree
stage, so that N and M needed fewer buffers in front of their roots, and
took S's register split buffer out of VW's foot; the latest sink is now
``u_config.g_matrix[0].value[0]_reg`` instead of a register at the
pocket's mouth. The clock's share of the power rose from 23.1 to 25.7 mW:
leaf balancing put in 1,129 buffers at the tree stage against 382, since
with S earlier more leaves lay more than 0.40 ns before the latest sink.

Of sign-off's 128 routing violations, the Metal4 shorts lie at the R0
pin edges (row E 35, row A 23, row C 9, CS_V 8), still against the
supply bars, and the Metal5 shorts in the pocket, at row D's pin edge and
over ACC_1O. LVS has four shorts. One joins VDD, VSS and
``u_config.cfg_fs_base[25]``, whose Metal4 wire at ACC_0E's pin edge
touches a VDD bar (681.6, 660.2 um) and a VSS bar (654.2, 657.8 um) of
the SRAM; sign-off names the supplies at ``_25200_``'s pins in S
(756.48, 54.81 um), which is only where it probes them, not where they
meet. Every run since the third has had such a VDD-VSS group, each time
named at ``_25200_``; in the fourth it went through
``u_deinterlace.prev_y2[2]``, which touched a VDD bar at LB_T1's pin
edge (1619.9, 1292.8 um). The four DRC
violations are Metal2 spacing on two tie cells' nets at the pin edges of
LB_P0 and LB_P1. The slew and capacitance misses remain on long data nets
(``u_fetch.line_base``, the coefficient stores' data inputs) and on
placement buffers that drive them: ``_00601_``, for example, runs from an
``sg13g2_xnor2_1`` in C2 at (402, 561) um to ``u_fetch.line_base[20]_reg``
in S at (557, 146) um, round rows D and E through VW, with 343 fF of
wire, and the ECO's repair, on extracted parasitics, resized cells on
such nets but put in only 14 buffers. The clock slew of 223 ps at typical is
on six registers of ``u_config``.

Next fixes, in order: the Metal4 stacks at the R0 pin edges, which make
both the routing shorts and the VDD-VSS group in LVS (a Metal4 cover of
the macro's part of the pin-edge gcell, which the third run pointed to,
is untried; global routing does not count vias against a layer's
capacity, so it may not move the stacks, and a smaller Metal5 share
there is the other way); buffering of the long data nets before
detailed routing; the tie cells' nets at LB_P0 and LB_P1.

Tried after this run at global route, not kept
----------------------------------------------

Both trials rebuilt only the global-route stage on a copy of this run's
build, with 8 threads, and were judged on the stage's own reports.

* Metal5 in the R0 pin-edge rows keeping only the part over the channel
  (a region adjustment equal to the part over the macro, 0.49 to 0.98,
  instead of half of it). Metal5's capacity in the congestion report rose
  to 1,083,345 tracks, against 1,076,305 with the half share, and the
  Metal5 guides in those rows grew back (rows A and E 1,909 and 2,456
  gcell lengths, against 1,192 and 1,627; ``fifth_signoff.rst`` has the
  measure). The router's region adjustment therefore does not act as a
  larger cut at these values, and the trial went no further.
* Slew repaired at this stage to 60% of each limit (``-slew_margin 40``
  instead of 10), since extraction gave 1.3 to 2.0 times the
  global-route slew on the 18 pins left over the limit here. The repair
  found 139 slew violations and put in 112 buffers on 106 nets, but after
  the second route 28 pins were over the limit (18 in this run) and
  hold fell to -0.61 ns (TNS -33.67 ns; -0.04 ns in this run): the
  second route, not the repair's target, decides these nets. A repair
  after the second route, or parasitics for the estimates fitted to
  extraction, is the next thing to try.
