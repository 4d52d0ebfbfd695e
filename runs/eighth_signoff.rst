Eighth sign-off run: Metal5 closed at the R0 pin edges, ECO buffers
===================================================================

Commit ``63abc22`` changes the stages from global routing on; the tree
is the sixth run's (``sixth_signoff.rst``):

* global routing closes Metal5 over each R0 macro's pin-edge gcell row
  with an obstruction that both routers see and that stays in the
  database, in place of the half share of the fifth and sixth runs;
* after setup repair at global route and in the ECO, chains of three or
  more rebuffer cells within 100 um are removed, and setup is repaired
  again without buffering (``flow/buffer_chains.tcl``);
* detailed routing, the ECO's routing and the antenna stage's routing
  stop after 16 rounds instead of 6;
* the antenna stage repeats diodes and routing until no net is over the
  ratio, at most three times;
* the ECO stage puts a sg13g2_buf_4 beside each clock pin with more than
  0.55 ns (SRAMs) or 0.25 ns (registers) of slew at the slow corner, and
  buffers every 500 um along the routed wire of each net over a slew or
  capacitance limit, before its repairs (``flow/route_buffers.tcl``).

The run was built in the project's own checkout on a copy of the sixth
run's build: the global-route stage was copied from the last trial below
(same input hashes), and ``make signoff SIGNOFF_ARGS=--record`` ran
from the detailed-routing stage on at ``63abc22``, with 8 threads.

Trials before the run
---------------------

Each trial ran in a checkout of its own on a copy of the sixth run's
build, with 8 threads (4 for the first), and was judged on the stage's own
reports; none of them went through sign-off.

* **Detailed routing to its own end.** The sixth run's antenna stage was
  run again without the bound of six rounds. Its router went from 3,844
  markers to 121 after six rounds, as in the run, then 118, 110, 96, 68,
  68, 58, 58, 54 after fourteen and 54 after sixteen, at under a minute a
  round; from the seventeenth round it swung between 54 and 110 until it
  was stopped after the 27th. The 54 left were Metal4 shorts (50) and
  Metal5 shorts (4). The flow now stops after 16 rounds.
* **Leaf balancing with a sg13g2_buf_16 beside the driver.** Where a
  leaf's sinks lie far apart, leaf balancing puts its buffer beside the
  leaf's driver, and in the sixth run those sg13g2_buf_4 drove 870 to
  1,144 um of wire to up to four SRAMs' clock pins (0.60 to 0.70 ns of
  slew at the slow corner; the limit is 0.595 ns) and 790 um to six
  u_config registers (223 ps at typical; the limit is 150 ps). As a
  sg13g2_buf_16 it delays less, and the tree stage's earliest clock pin
  (LB_C's) came at 1.77 ns against 2.09 ns. Not kept.
* **A buffer amid each cluster of sinks, and ten rounds.** Each cluster of
  a leaf's sinks within 100 um got its own buffer, and clk had ten
  rounds of leaf balancing instead of five. Our clock check at the tree
  stage (placement estimates) gave 0.489 ns of skew against 0.654 ns,
  but the global route then had 246.5 mm of clock guides against 204.1,
  and clknet_3_3_0_clk_band_S_regs went 2.2 mm round VW and the south
  channel (375 fF), which put 0.64 ns into one branch at the fast corner
  and left hold at -0.48 ns (TNS -24.03 ns; -0.04 ns in the sixth run).
  Not kept; the ECO stage buffers the slow clock pins instead.
* **Metal5 closed over the macro's part of each R0 pin-edge gcell row**,
  in both routers. On the sixth run's tree the global route had 207.7 mm
  of clock guides, clknet_3_3_0_clk_band_S_regs 1.85 mm longer, and hold
  at -0.55 ns (TNS -29.10 ns). With the cluster buffers above, detailed
  routing ended with 78 markers after 16 rounds (sixth run: 174 after
  six): 60 Metal4 shorts to the supply bars, at y 163 to 169, 287 to 294,
  658 to 667 and 1,293 to 1,301 um, and 18 Metal5 shorts. The Metal4
  shorts had moved above the closed part: net11155's guide ran on Metal5
  along the pin-edge row over LB_T0 (208.8 to 820.8 um), where only the
  1.56 um below the macro's edge was open, and the router took Metal5
  tracks over the macro above the closed part and reached them with
  Metal4 through the bars.
* **Metal5 closed in detailed routing only** (the sixth run's global
  routes): stopped after six rounds (60,795, 12,010, 9,695, 922, 374, 301
  markers; the sixth run 57,320 to 236), once the global-route trials had
  decided.
* **Metal5 closed over the whole pin-edge gcell row along each R0 macro.**
  On the sixth run's tree: overflow 0, setup -0.10 ns (TNS -0.36 ns), hold
  -0.36 ns (TNS -1.11 ns), 204.6 mm of clock guides, one clock net
  (clknet_5_2_0_clk_band_S_regs) 1.88 mm longer; Metal5 guides in the R0
  pin-edge rows along the macros fell from 1,192, 1,627, 282 and 293
  gcell lengths (rows A, E, C and CS_V) to 526, 699, 185 and 163. Kept:
  this is the run below.
* **Delay chains.** With the cluster buffers, setup repair at global route
  strung 33 sg13g2_buf_1 (rebuffer*) within 32 x 23 um on the path into
  u_csc.g_channel[1].u_channel.c_cur[13]_reg, 4.5 ns of delay, and setup
  read -0.90 ns after the second route. Removing chains of three or more
  such cells within 100 um and repairing setup again without buffering
  gave -0.08 ns. The sixth run's global route had one chain of two.
* **Buffers along the routed wire**, run on the sixth run's routed
  database and extracted parasitics without saving: 102 buffers on 35 of
  the nets over a slew or capacitance limit, in 1 s; and 12 clock-pin
  buffers on 4 clock nets (10 SRAM clock pins over 0.55 ns and the six
  u_config registers in two groups).

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - sixth run
   * - global route: overflow; wirelength; setup, hold (global-route
       parasitics)
     - 0; 4,354,149 um; -0.10 ns (TNS -0.36), -0.36 ns (TNS -1.11)
     - 0; 4,357,144 um; -0.15 (-0.35), -0.04 (-0.04)
   * - clock guides; longest detour against the sixth run
     - 204.6 mm; clknet_5_2_0_clk_band_S_regs 1.88 mm longer
     - 204.1 mm
   * - detailed routing
     - 56,786 markers after the first round, 355 after six, 41 after
       sixteen (80 minutes; rounds 9 to 12 took 4 to 17 minutes each)
     - 57,320; 174 after six (stopped)
   * - ECO, before repair (own extraction)
     - WNS -1.76 ns, TNS -29.28 ns, hold -0.22 ns
     - -1.26, -25.17, -0.20
   * - ECO buffers and repair
     - 16 clock-pin buffers on 7 clock nets; 131 buffers along the wires
       of 42 nets; repair_design 12 buffers and 27 resized; setup to
       +0.027 ns (19 resized); 61 hold buffers; 264 cells added or resized
       and 473 nets routed again; 123 markers after sixteen rounds
     - 14 buffers and 25 resized; setup +0.025; 47 hold buffers; 105
       cells, 262 nets; 168 markers after six rounds
   * - antenna stage
     - 151 nets over the ratio; after the first round of diodes and
       routing (16 rounds) 6 nets and 93 markers; the second round's
       routing ended its 16 rounds at 180 markers
     - 145 nets, 268 diodes; 121 markers after six rounds, 4 nets left

Final stage and sign-off
------------------------

The antenna stage left no net over the ratio after its second round, so
the third did not run. ``make signoff SIGNOFF_ARGS=--record`` then ran
the final stage and the GDS (1 minute), sign-off (31 minutes, 30 of them
in DRC) and our own checks (2 minutes): 3 hours 51 minutes for the whole
command from the detailed-routing stage on, of which detailed routing
took 80 minutes, the ECO with its extraction 58 and the antenna stage 60.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: antenna,
   drc, slack, clocks; open: routing, lvs, electrical; not applicable:
   frozen, rebuilt, levels, record
   own checks failed: channel-routing clock-tree

``antenna``, ``drc`` and ``clocks`` failed only because their pending
rows had nothing left to cover ("nothing fails under the pending row"):
this layout has no net over the antenna ratio, no DRC violation and no
clock pin over its slew limit.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - sixth run
   * - final stage (own extraction)
     - WNS -5.97 ns, TNS -32.80 ns, hold -0.45 ns (TNS -18.19 ns)
     - -0.10, -0.10, met
   * - setup, hold (sign-off, worst of modes and corners)
     - -5.616 ns (u_fetch.next_is_t_reg to u_fetch.line_base[24]_reg/D,
       20 endpoints); -0.412 ns (u_vscale.acc_wdata[0][20]_reg to
       u_acc_0o's A_DIN[20], 104 endpoints at the slow corner)
     - +0.243, +0.039
   * - slew and capacitance at slow (sign-off)
     - 106 and 30 pins; worst route_buffer__00587__0's input, 8.809 ns;
       place9164, 790.1 fF
     - 61 and 20
   * - clock pins over their slew limit
     - none
     - 6 (223 ps at typical)
   * - routing (sign-off): shorts; rule items
     - 43; Metal4 shorts 87, Metal5 shorts 11
     - 55
   * - DRC; LVS shorts; antenna nets
     - 0; 2 (one joins VDD and VSS through u_deinterlace.prev_y2[9]);
       0
     - 4; 4; 4
   * - own clock check (extracted): insertion, skew
     - 3.366 ns, 0.965 ns; missed. SRAM clock pins at 2.608 to 3.119 ns
     - 2.924, 0.568; met. SRAM clock pins at 2.356 to 2.693 ns
   * - own channel check: VW Metal2
     - 74.8%
     - 73.7%
   * - R inputs
     - 2.091 ns of slack
     - 1.560
   * - cells placed (sign-off); cell area
     - 42,265; 836,914 um2
     - 833,236 um2

Reading
-------

Closing Metal5 over the whole pin-edge row cut detailed routing's
markers from 174 (six rounds) to 41 (sixteen rounds), but 35 of the 41
were still Metal4 against the SRAMs' supply bars, now reaching 7 to 14
um into the macro (20 in row A over LB_T0 to LB_T2, up to 1,300.0 um; 9
in row E over CS_H and TB_0, up to 176.1 um; 6 in row C, up to 665.4
um): the detailed router left the guides, which held Metal3 along the
pin-edge row (net11091: Metal3 from 864.0 to 1,260.0 um in the row
1,291.2 to 1,298.4 um, of which 1.56 um lies below the macro's edge),
and climbed to Metal5 over the macro above the closed row. The gcell row
that holds an R0 macro's pins is 76 to 98% macro, so the global router
counts Metal3 and Metal5 tracks there that the detailed router can't
use. The router's gcell here is 7.2 um (15 tracks of 0.48 um), and the
flow sets only the grid's origin. A gcell of 7.74 um with its origin at
0.78 um would put every R0 pin edge within 0.96 um below a gcell
boundary, so that the pins' gcell row would lie almost wholly in the
channel and the Metal4 cover could start at the macro's edge; with 7.2
um gcells, the same needs the four R0 macro rows moved on the 3.78 um
row grid, by 3 or 4 rows each (11 to 15 um, rows E and A down, CS_V and
row C up) with the grid origin at 3.72 to 3.79 um, so that each pin edge
lies 0.3 to 0.8 um below a boundary. Both were worked out from the
macros' places and not tried.

The ECO's buffers rerouted 473 nets, against the sixth run's 262, and
the incremental global route sent the new nets further round than the
old ones: route_buffer__00587__0, put on _00587_'s wire and placed at
(711.4, 272.2) um between CS_H and CS_V, ended with 3,908 um of wire
from its driver in the pocket and 2,570 um to u_fetch.line_base[24]_reg
below CS_H, which made the setup miss of 5.6 ns and the worst slews. The
clock-pin buffers cleared the clock slew check, but with the clock nets
routed again the SRAMs' clock pins came -0.04 to +0.67 ns later than in
the sixth run (ACC_0O the latest, at 3.119 ns), and the ECO's hold
repair had judged them before they were routed; that fits the hold
misses at the SRAM inputs. Our clock check missed on registers (the
latest u_config.u_cs_v.rdata[16]_reg at 3.366 ns, the earliest
u_csc.round_merged_reg at 2.401 ns), which this record has not traced.
The antenna rounds cleared the antennas, but the second round's routing
ended at 180 markers against the first's 93. DRC was clean, but the
sixth run's four M2.b markers came from one routing of the tie cells'
nets, and a clean result once does not show that the cause is gone.

The run was not adopted: its setup, hold and clock misses outweigh the
checks that it cleared, and commit ``63abc22`` was reverted, so the flow
at the head of the branch is again the sixth run's. ``runs/signoff.csv``
keeps the sixth run's figures.

Next fixes
----------

In order: the closed Metal5 row with sixteen routing rounds, which
helped detailed routing, together with gcell rows aligned to the R0 pin
edges (by moving the R0 macro rows); clock-pin buffers with the ECO's
hold repair judged on extracted parasitics of the rerouted clock nets
(or the buffers placed before the detailed route); antenna rounds that
reroute only the nets of the new diodes; and no buffers along detoured
wires until the incremental global route keeps the new nets on the old
path.
