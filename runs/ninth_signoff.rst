Ninth sign-off run: the detailed router on the global router's gcells
=====================================================================

Commit ``0570169`` changes the stages from global routing on; the tree is
the sixth run's (``sixth_signoff.rst``):

* **The gcell grid.** The global router works on 7.2 um gcells whose rows
  start at y = 2.4 um (``-grid_origin``), but it writes its grid to the
  database from y = 0, and the detailed router takes its gcells from the
  database: its log of the sixth run reads ``GCELLGRID Y 0 DO 227 STEP
  7200`` while every guide's edge lay at 2.4 um plus a multiple of 7.2
  um. Each guide therefore spread over two gcell rows of the detailed
  router, 14.4 um instead of 7.2 um, and the guides of an R0 macro's
  pin-edge row reached 10 to 12 um into the macro, where the Metal4
  shorts to the supply bars lay (``eighth_signoff.rst``: 7 to 14 um).
  ``align_gcell_grid`` in the new ``flow/sram_routing.tcl`` now writes the
  grid that the router used, after the global-routing stage and after the
  ECO's incremental route, which now uses the same origin (it used 0).
  A detailed route started on this grid read ``GCELLGRID Y 2400 DO 228
  STEP 7200``.
* **The supply bars.** While the router runs, the SRAM masters read as
  CORE, and the router does not count their pins. Each supply bar's part
  inside a macro's pin-edge gcell row (2,176 parts on 16 macros) is now a
  Metal4 obstruction while the router runs, so that it counts there only
  the Metal4 tracks that the bars leave: Metal4's capacity in the
  congestion report fell from 306,315 to 301,795 tracks. The covers of the
  rest of each macro are as before.
* Detailed routing, the ECO's routing and the antenna stage's routing stop
  after 16 rounds instead of 6.

The run was built in a checkout of its own on a copy of the sixth run's
build (synthesis to the tree, same input hashes), global and detailed
routing with 8 threads; the project's own folder was then pointed at that
build, and ``make signoff SIGNOFF_ARGS=--record`` ran there at
``0570169`` with an empty ``HOME``, from the ECO stage on. Global routing
took 5 minutes, detailed routing 27, the ECO 13, the antenna stage 9 and
sign-off with our own checks 35.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 24 passed; failed: drc; open:
   routing, antenna, lvs, clocks, electrical; not applicable: frozen,
   rebuilt, levels, record
   own checks failed: channel-routing clock-tree

``drc`` failed only because its pending row had nothing left to cover:
the layout has no DRC violation.

Trials beside the run
---------------------

Global and detailed routing also ran in another checkout with the grid's
origin at 4.8 um, which puts the pin edges of rows E and A within 0.9 um
of a gcell row's top, so that their pin-edge rows lie almost wholly over
the channel (and row B's almost wholly over the macro). Its global route
read setup -0.18 ns and hold -0.23 ns; its detailed router's first round
ended at 51,951 markers against this run's 36,726, and it was stopped
after that round to give this run the cores. The same checkout then ran
with the origin at 0.4 um to the end of detailed routing: 22,061 markers after
the first round, 16 after the last (12 within 8 um of an R0 pin edge,
rows C and A, and 4 at row D's), against this run's 11.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - sixth run
   * - global route: overflow; wirelength; setup, hold (global-route
       parasitics)
     - 0; 4,343,428 um; -0.37 ns (TNS -1.22), -0.36 ns (TNS -2.44)
     - 0; 4,357,144 um; -0.15 (-0.35), -0.04 (-0.04)
   * - clock guides; longest detour against the sixth run
     - 204.8 mm; clknet_0_u_config.g_control_gate[0].u_gate.gclk 1.79 mm
       longer
     - 204.1 mm
   * - detailed routing
     - 36,726 markers after the first round, 60 after seven, 11 after
       the seventeenth (rounds 0 to 16), 26 minutes
     - 57,320; 174 after seven (rounds 0 to 6)
   * - the 11 markers left
     - Metal4 against supply bars, each wire counted twice: 8 at row C's
       pin edge (657.7 to 670.9 um, four wires), 2 at row A's (1,292.8 to
       1,298.4 um, one wire); 1 Metal5 short between signals at row C's
     - 99 of 174 within 8 um of an R0 pin edge
   * - ECO, before repair (own extraction)
     - WNS -2.08 ns, TNS -25.34 ns, hold -0.19 ns (TNS -3.36)
     - -1.26, -25.17, -0.20
   * - ECO repair
     - 78 slew and 65 capacitance violations found; 27 resized, 12
       buffers on 130 nets; setup to +0.026 ns; 77 hold buffers; 132
       cells added or resized, 314 nets routed again; 2,985 markers after
       the first round, 14 after the last
     - 14 buffers and 25 resized; +0.025; 47 hold buffers; 105 cells, 262
       nets; 168 markers after six rounds
   * - antenna stage
     - 148 nets over the ratio, 271 diodes; 5,322 markers after the first
       round, 10 after the last; 2 nets left
     - 145 nets, 268 diodes; 121 markers; 4 nets
   * - final stage (own extraction)
     - WNS -0.19 ns, TNS -0.60 ns, hold -0.01 ns (TNS -0.02)
     - -0.10, -0.10, met
   * - setup, hold (sign-off, worst of modes and corners)
     - +0.114 ns, +0.020 ns; met
     - +0.243, +0.039
   * - slew and capacitance at slow (sign-off)
     - 54 and 27 pins; worst ``u_fetch.line_base[21]_reg/D`` at 4.548 ns
       and ``place11590/X`` at 630.6 fF (limit 600)
     - 61 and 20
   * - clock slew at typical (sign-off)
     - 208.7 ps at ``u_config.cfg_fs_base[29]_reg``, 6 pins over 150 ps
     - 223.2 ps, 6 pins
   * - routing (sign-off)
     - 5 shorts, all Metal4 against supply bars: 4 at row C's pin edge
       (ACC_0E, y 660.5 to 664.3 um) and 1 at row A's (LB_T0, y 1,295.5
       um); 12 rule items
     - 55 shorts; 128 items
   * - DRC; LVS shorts; antenna nets
     - 0; 2 (VDD with u_fetch.back_buf[1] and u_config.stg_wdata[59];
       VSS with net9939 and net9812), none joining VDD and VSS; 2
       (net12337 at 240.3 and net10035 at 246.9 on Metal4, limit 200)
     - 4 (M2.b); 4, one joining VDD and VSS; 4
   * - power; IR drop; wire length (sign-off)
     - 58.0 mW; passed; 3,527,360 um
     - 58.1 mW; 1.55 mV; 3,540,170 um
   * - clk insertion and skew (own check, extracted)
     - 2.989 ns at ``u_config.cfg_h_step[5]_reg``; 0.698 ns (earliest
       ``u_csc.round_merged_reg`` at 2.291 ns); skew missed
     - 2.924, 0.568; met
   * - vid_clk insertion and skew (own check)
     - 1.561 ns, 0.180 ns
     - 1.529, 0.172
   * - own channel check: VW Metal2; Metal4
     - 73.7%; 81.1%
     - 73.7%; 81.5%
   * - R inputs (own check)
     - 1.495 ns
     - 1.560
   * - cell area (sign-off)
     - 833,354 um2
     - 833,236 um2

The other own checks passed: reset 4 of 4, scan flush 16 of 16, floorplan
46 of 46, band wires (42,651 routed nets, 2,510 of them clock nets, none
in the band), utilization 51.4%.

Reading
-------

With the detailed router's gcells on the global router's grid, the
guides of the R0 pin-edge rows end at the row's top, 4.7 to 7.1 um above
the edge, and detailed routing converged in 26 minutes to 11 markers
from a first round a third smaller than before. Sign-off's routing
shorts fell from 55 to 5, DRC from 4 to 0 (the sixth run's M2.b markers
on the tie cells' nets at LB_P0's and LB_P1's pin edges did not recur),
LVS from 4 shorts to 2, and for the first time since the third run no
LVS group joins VDD and VSS. Of the four R0 rows, row E, which had most
of the sixth run's shorts (35 of its 128 items), has none; the 5 left
lie at row C, whose pin-edge gcell row is 98% over the macro (7.08 of
7.2 um), and at row A (78%). Each is a Metal4 wire that climbs from the
channel to a Metal5 track over the macro inside that row, where Metal5
keeps half the share of the part over the macro (``flow/groute.tcl``).

The clock missed our skew limit for a reason of routing, not of the
tree, which is the sixth run's: the global route sent
``clknet_0_u_config.g_control_gate[0].u_gate.gclk``, the root net of a
gated u_config clock, 1.79 mm further than in the sixth run, down VW
from row D to S, and the latest sink is now a register under that gate,
``u_config.cfg_h_step[5]_reg``, at 2.989 ns against 2.924 ns, while the
earliest came 0.065 ns earlier. The router routes the clock nets among
all the others, and a change of capacity elsewhere can move them.

The slew misses are again mostly at SRAM inputs (A_DIN, A_ADDR, A_CLK,
limit 0.595 ns at the slow corner): 49 of the 155 slew violations in the
ECO's report before its repair (``build/eco/before.rpt``) were SRAM pins,
and 48 of sign-off's 54 at the slow corner (4 of them clock pins). The ECO's repair_design reported them
mended, but the driver that it resizes, or the buffer that it adds, has
no parasitics in that session for the net that it changes, so the net
reads as mended; after routing it is not. The capacitance misses are on
long nets of registers and placement buffers, and on ``place11590``,
which drives 630.6 fF against a limit of 600.

Adopted: the layout improves on the sixth run's in routing, DRC, LVS and
antennas and meets setup and hold, and the flow at ``0570169`` stays.
Its clock skew miss is listed in ``signoff/pending`` with the clock slew.

Next fixes
----------

In order: Metal5 closed over each R0 pin-edge gcell row by an
obstruction that both routers see (the eighth run's change, now on the
aligned grid) for the last shorts at rows C and A; a buffer beside each
SRAM input over its slew limit, put in by the ECO before its repairs;
antenna rounds until no net is over the ratio; and clock nets that the
global route can't send round the channels.
