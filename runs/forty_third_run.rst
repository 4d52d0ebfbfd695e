Forty-third to forty-fifth runs: the RTL change of b38280b, with routing shorts at row E's pin edge
====================================================================================================

The forty-third run is the first layout of the RTL at ``b38280b`` (a late
pass no longer stops simulation, the paced last pass drops its read on
``seq_abort``, and the FIFO pointers' joint reset is registered in
``clk``). It ran ``make signoff SIGNOFF_ARGS=--record`` from synthesis
with the flow of ``81ef2d9``, which is the fortieth run's flow, with 8
threads. It was stopped in revision B's antenna stage, once A's final
database held 370 router markers, and sign-off was run on A alone for the
checks that don't need the bench (``signoff run ... --only size,
structure, crossings, slack, routing, antenna, clocks, electrical, sdc,
constrained, exceptions``). The forty-fourth and forty-fifth runs were two
attempts at the shorts, each stopped after its detailed route. Neither is
adopted, so no layout of the current RTL is signed off.

Forty-third run
---------------

Synthesis gave 33,085 cells (33,079 for ``eb31cc1``, whose only
difference is a checker register that synthesis removes), and placement
met every floorplan target: 51.3% utilization, channel S at 59.9%, VW at
59.0%. The global route ended with 24 overflows, 21 of them on Metal4,
all in the gcell row from 165.6 to 172.8 um in the router's report,
which is the first row over row E's pin edge (CS_H, TB_0 and TB_1 start
at y 162.54 um). The fortieth run's route had none.

.. code-block:: text

   Metal4          301795         48508           16.07%             0 /  1 / 21
   Total          1958635        492907           25.17%             0 /  3 / 24
   global route overflows: 24

The detailed router then stopped after its 16 rounds with 113 markers,
104 of them shorts, and 87 of those on Metal4 against ``VDD`` or ``VSS``
between y 162.5 and 183 um over CS_H and TB_0. The guides of those nets
show the cause. net9730, for example, runs east on Metal5 in the pin-edge
row over TB_0, steps up on Metal4 at x 1382.4 um from 168.0 to 182.4 um,
inside the macro, and runs on along the third row to VE. Over an SRAM,
Metal4 is supply bars and the flow's cover, so the global router has no
Metal4 track there. Those steps are its overflow, and the detailed router
put them on the bars. The pin-edge via guide edit of
``flow/sram_routing.tcl`` moves such a net's via stacks below the edge
only when one of its Metal4 guides climbs from the channel, and only for
Metal5 guides in the first two rows, so it left these nets alone.

The ECO rounds and the antenna stage made it worse. Each antenna round
routed again, from the same guides, the 27 to 30 nets of the last route's
markers.

.. list-table::
   :header-rows: 1

   * - figure
     - forty-third run
     - fortieth run (on the thirtieth run's route)
   * - synthesis: cells
     - 33,085
     - 33,108
   * - global route: overflows; channel check, VW and VE Metal2 peak
     - 24; 79.6% and 71.5%
     - 0; 72.6% and at most 70%
   * - detailed routing markers
     - 113
     - 2
   * - extracted before the first ECO round: setup (TNS), hold
     - -1.91 ns (-33.65 ns), -0.04 ns
     - -0.95 ns (-2.37 ns), -0.07 ns
   * - markers after ECO rounds 1 and 2
     - 143, 108
     - not recorded
   * - antenna stage: rounds; markers after the last; nets over the ratio
     - 3; 370 on 27 nets; none
     - 2; 0; none
   * - sign-off (A only): setup, hold
     - +0.361 ns, +0.018 ns (36 of 36 items)
     - +0.212 ns, +0.067 ns
   * - sign-off (A only): routing
     - 50 shorts, 96 Metal4 and 22 Metal5 short markers, 6 spacing
     - clean
   * - sign-off (A only): clock slew at typical
     - 779.05 ps at ``u_config.cfg_h_bank[1]_reg/CLK``, 12 of 6,794 pins
       over 150 ps
     - 126.25 ps
   * - sign-off (A only): electrical
     - CS_V ``A_DIN[51]`` 0.6315 ns against 0.5952 ns; ``place10400/X``
       300.1 fF against 300 fF
     - none
   * - our clock check (extracted): clk insertion, skew
     - 2.982 ns, 0.844 ns at ``u_config.cfg_h_bank[1]_reg/CLK``; failed
     - 2.698 ns, 0.531 ns; passed
   * - our R input check, with ``axi_arready`` (extracted, 4.5 ns)
     - 1.029 ns at ``u_fetch.skid_addr[19]_reg/D``; passed
     - 2.784 ns without ``axi_arready`` (B's check, which has it, gave
       0.487 ns at 5.2 ns)
   * - sign-off (A only): size, structure, crossings, antenna, sdc,
       constrained, exceptions
     - passed (crossings 8 of 8, with the joint reset's entry)
     - passed

The clock slew miss is most likely on ``clk_balance_1_30_net12886``, a
clock leaf that the antenna rounds routed again three times among the
marker nets and that shorts to ``net8642`` on Metal5. This was not
checked further.

Forty-fourth run: the guide edit over three rows (trial ``10f3902``)
---------------------------------------------------------------------

The pin-edge via guide edit was given three gcell rows over the macro
instead of two, and a net is now edited also when it has a Metal4 guide
wholly over the macro that reaches past the pin-edge row. It ran ``make
droute`` from the forty-third run's tree in a checkout of its own, and
the global route came out the same but for 204 nets edited instead of
197. The detailed router left 96 markers, 80 of them against ``VDD`` or
``VSS``, 70 of them on Metal4 between y 164 and 176 um. With the steps
moved below the edge, the Metal5 guides over the macro's first rows are
still there, and the router still landed its Metal4 to Metal5 vias over
the bars. Reverted by ``9fb4543``.

Forty-fifth run: a reroute stage (trial ``04175b8``)
----------------------------------------------------

A stage between the antenna stage and the final one took the 27 nets of
the forty-third run's last markers, closed Metal4 and Metal5 over every
R0 macro from its pin-edge row to four gcell rows above it, and routed
those nets again by the incremental global router, the other nets
keeping their wires. None of the new Metal4 or Metal5 guides lay over a
keep-out. The detailed router still read 119 markers after eleven of its
16 rounds, and the run was stopped. Reverted by ``aac830d``.

What was not done
-----------------

Revision B was not built on the forty-third run's database, and neither
level's bench, gate-level, equivalence, DRC, LVS, power, IR drop or
record checks were run on it. Of our own checks, only the floorplan,
channel, clock and R input checks were run on it. The signed-off
layout remains release 1.2's (the fortieth run, RTL ``9c6c793``).

The shorts come from a global route that crowds row E's pin edge, and
neither the guide edit nor a second route of the shorted nets alone
cleared them. A next attempt has to change what the global router sees
there before the first detailed route: for example Metal5 closed over
the R0 macros' first rows while the S channel's nets are routed, so that
no route reaches those rows without a Metal4 track, and the S channel's
top kept sparser by placement so that the east-west traffic finds room
below the edge.
