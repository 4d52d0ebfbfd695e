Fourth sign-off run: band clock trees
====================================

Commit ``0d8ad87`` (band clock trees, ``channel_trees.rst``) was built in
``/work/main`` from an empty build folder: synthesis to scan stitching
(2 minutes), the tree and global routing (about 10 minutes), detailed
routing (27 minutes), then ``make signoff SIGNOFF_ARGS=--record``, which
ran the ECO, antenna, final and GDS stages, ``signoff run`` and the own
checks in 48 minutes on 8 threads. ``HOME`` was not emptied for this run.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: slack; open:
   routing, antenna, drc, lvs, clocks, electrical; not applicable: frozen,
   rebuilt, levels, record

The one failure is sign-off's pending check: every setup and hold item
passed, and the tool asks for the pending row ``mirbat_scl:slack`` to be
removed ("nothing fails under the pending row"). Commit ``8ca8523``
removes it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run (band trees)
     - third run (one tree)
   * - tree stage: latest ``clk`` sink, placement estimates
     - 3.014 ns
     - 2.85 ns
   * - global route: overflow; wirelength
     - 0; 4,305,996 um
     - 0; 4,666,564 um (rebuilt here, ``channel_trees.rst``)
   * - detailed routing, six rounds
     - 57,072 down to 377 violations, 27 minutes
     - 68,348 down to 1,320 (the second run's route, which the third
       reused)
   * - ECO, before repair (own extraction)
     - WNS -1.09 ns, TNS -12.71 ns, hold -0.44 ns; 76 slew and 57
       capacitance violations
     - see ``third_signoff.rst``
   * - ECO repair
     - 14 buffers on 121 nets; setup -1.078 to -0.304 ns (61 cells
       resized); 237 hold buffers for 228 endpoints; ECO route 245
       violations
     - 307 hold buffers; ECO route 2,166 violations
   * - antenna stage
     - 154 nets, 288 diodes; 4,876 down to 185 violations
     - 185 nets, 310 diodes; 7,790 down to 1,836
   * - final stage (own extraction)
     - WNS -0.17 ns, TNS -0.81 ns, hold met
     - WNS -4.22 ns, TNS -40.82 ns, hold -0.10 ns
   * - setup, sign-off, slow
     - +0.103 ns, met
     - -4.167 ns, 47 endpoints
   * - hold, sign-off
     - +0.028 ns, met
     - -0.222 ns at fast, 40 endpoints
   * - slew and capacitance at slow
     - 66 and 30 pins; worst CS_H's ``A_DIN[6]`` at 2.673 ns and
       ``hold15014/X`` at 466 fF
     - 190 and 87
   * - port-register skew at slow; clock slew at typical
     - 0.758 ns (8 of 302, latest ``u_fetch.skid_valid_reg``); 232 ps
       (6 pins, at ``u_config.cfg_h_bank[0]_reg``)
     - 1.216 ns (57); 654 ps (22)
   * - routing shorts (sign-off)
     - 94; Metal4 136 and Metal5 64 items
     - 671
   * - DRC
     - 6: M2.b 2, M4.b 3, M4.e 1
     - 89
   * - LVS
     - 11 shorts, VDD with VSS at ``_25200_`` among them
     - 18
   * - antenna nets
     - 3, the worst ``u_vscale.acc_wdata[0][163]`` at 337.0 on Metal3
       (at most 200)
     - 5
   * - power, IR drop; wire length (sign-off)
     - 55.7 mW, 1.64 mV (0.14%); 3,547,360 um
     - 61.1 mW, 2.00 mV; 3,949,110 um
   * - clk insertion and skew (own check, extracted)
     - 3.599 ns at ``u_hscale.delay_word[0][148]_reg``, 1.115 ns
       (earliest 2.483 ns at ``u_vscale.u_acc_1o.rdata[19]_reg``)
     - 4.912, 2.439
   * - vid_clk insertion and skew (own check)
     - 1.445 ns, 0.163 ns
     - 1.559, 0.224
   * - R inputs (own check)
     - 1.797 ns
     - 1.233 ns

The other own checks: reset 4 of 4, scan flush 16 of 16, floorplan 46 of
46, band wires passed, utilization 51.4%; the channel report failed on
Metal2 in VW (peak 74.1%, at most 70), Metal4 at most 80.4%.

Reading
-------

Timing is met at sign-off for the first time. The band trees took the
long clock detours out of global routing, and with them the crowding at
the columns' mouths: detailed routing, the ECO's route and the antenna
stage each ended with a fraction of the third run's violations, and the
routing shorts fell from 671 to 94.

The shorts that remain lie at the R0 macros' pin edges. Of the 377
violations that detailed routing left, 273 lay within 8 um of an R0 pin
edge and 3 within 8 um of an MX pin edge (read from the stage's
``drc.rpt`` with a short script, not kept). An R0 macro's pin edge falls
in a gcell row that is mostly over the macro (5.46 to 7.08 of 7.2 um),
whose Metal5 global routing counts as free, while the via stacks of those
Metal5 wires land in the first 38.8 um of the macro, where half of
Metal4 is supply bars. Commit ``8ca8523`` gives Metal5 in those rows only
the share that the bars leave; on this run's tree database detailed
routing then ended with 219 violations instead of 377.

The clock is still late in S's register tree. The latest sinks, at the
write port by the pocket's mouth (815 to 822 um, 253 to 268 um), hang on
``clknet_3_3_0_clk_band_S_regs``, which runs from S into VW's foot: 430 fF
and 0.62 ns after extraction, against 293 um of half-perimeter. The band
root ``clk_root_S``, moved amid its two loads, drives 368 fF. The port
skew's latest register, ``u_fetch.skid_valid_reg``, is on that net too.
The next fixes are a root of S's tree at VW's foot, so that the pocket's
mouth is reached without a net through the mouth, and a second look at
where the band roots stand.
