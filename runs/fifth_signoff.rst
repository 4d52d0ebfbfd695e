Fifth sign-off run: Metal5 at the R0 pin edges
==============================================

Commit ``8ca8523`` limits Metal5 in the gcell row that holds each R0
macro's pin edge to the share that the SRAMs' Metal4 supply bars leave
its via stacks (``fourth_signoff.rst``, Reading). It was built in a
second checkout of that commit: synthesis to scan stitching reused from
the fourth run's build (same input hashes), the tree stage again (only a
comment in ``flow/cts.tcl`` had changed), global and detailed routing,
then ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME``: 51
minutes for the ECO, antenna, final and GDS stages, sign-off and the own
checks. That checkout lay outside the project's usual folder, so
sign-off's lock check found no lock to compare ("not applicable"); the
fourth run, in the usual folder, passed it with the same limits file.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: drc; open:
   routing, antenna, lvs, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels, record

The failure is again sign-off's pending check: no DRC rule failed, and
the tool asks for the row ``mirbat_scl:drc`` to go ("nothing fails under
the pending row"). Commit ``e671bf1`` removes it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - fourth run
   * - global route: overflow; wirelength
     - 0; 4,335,580 um
     - 0; 4,305,996 um
   * - Metal5 guides in the R0 pin-edge rows over the macros, in gcell
       lengths (rows A, C, E; CS_V)
     - 1,230, 207, 1,742; 208
     - 2,534, 857, 3,290; 793
   * - detailed routing, six rounds
     - 52,897 down to 219 violations
     - 57,072 down to 377
   * - of these, within 8 um of an R0 pin edge; of an MX pin edge
     - 135; 4
     - 273; 3
   * - ECO, before repair (own extraction)
     - WNS -3.29 ns, TNS -22.29 ns, hold -0.17 ns
     - -1.09, -12.71, -0.44
   * - ECO repair
     - 14 buffers on 101 nets; setup to -0.144 ns (54 cells resized);
       49 hold buffers for 73 endpoints; ECO route 175 violations
     - 14 buffers on 121 nets; -0.304 ns; 237 hold buffers; 245
   * - antenna stage
     - 143 nets, 249 diodes; 3,957 down to 118 violations
     - 154 nets, 288 diodes; 4,876 down to 185
   * - final stage (own extraction)
     - WNS -0.13 ns, TNS -0.23 ns, hold met
     - -0.17, -0.81, met
   * - setup, hold (sign-off, worst of modes and corners)
     - +0.117 ns, +0.010 ns (fast); met
     - +0.103, +0.028; met
   * - slew and capacitance at slow
     - 58 and 18 pins; worst CS_H's ``A_DIN[6]`` at 2.727 ns and
       ``u_fetch.line_base[15]_reg/Q`` at 378.9 fF
     - 66 and 30
   * - port-register skew at slow; clock slew at typical
     - 0.512 ns (1 of 302, ``u_fetch.skid_addr[9]_reg``); 186 ps (6
       pins, at ``u_config.cfg_h_bank[0]_reg``)
     - 0.758 ns (8); 232 ps (6)
   * - routing shorts; router violations (sign-off)
     - 65 (Metal4 76 and Metal5 53 items); 129
     - 94; 210
   * - DRC
     - 0
     - 6
   * - LVS
     - 15 shorts, VDD with VSS at ``_25200_`` among them
     - 11
   * - antenna nets
     - 3, the worst ``net12920`` at 570.1 on Metal4
     - 3
   * - power, IR drop; wire length (sign-off)
     - 55.7 mW, 1.64 mV (0.14%); 3,533,552 um
     - 55.7 mW, 1.64 mV; 3,547,360 um
   * - clk insertion and skew (own check, extracted)
     - 3.516 ns at ``u_config.u_cs_v.rdata[0]_reg``, 1.016 ns
     - 3.599, 1.115
   * - vid_clk insertion and skew (own check)
     - 1.570 ns, 0.162 ns
     - 1.445, 0.163
   * - R inputs (own check)
     - 1.509 ns
     - 1.797 ns

The other own checks: reset, scan flush, floorplan, band wires and
utilization passed as in the fourth run; the channel report failed on
Metal2 in VW (peak 75.6%, at most 70; Metal4 at most 81.1%). The pin-edge
counts of detailed routing were read from each run's ``droute/drc.rpt``
with a short script that was not kept, and the guide lengths from each
run's guides with another (likewise); the other figures are from the
stage logs and sign-off's report.

Reading
-------

The change did what it was for: half as many Metal5 guides in the R0
pin-edge rows, half as many router violations there, and no DRC
violation in the GDS. The routing shorts that remain moved partly off
the pin edges: Metal5 shorts now also lie over ACC_1O, away from its pin
edge (for example at 949.6, 399.4 and 1034.8, 408.2 um), where east-west
nets that left the edge rows jog across the macro. LVS saw four more
shorts than in the fourth run, and one of them again joins VDD, VSS and
a signal net, here ``u_deinterlace.prev_y2[9]`` (sign-off names the
supplies at ``_25200_``'s pins, where it probes them;
``sixth_signoff.rst`` traces such a group to a wire that touches both
kinds of supply bar). The ECO started from a worse
setup slack (-3.29 against -1.09 ns) and repaired it.
