Twenty-fourth run: Metal3 closed in the router's tiles of the thin pin-edge rows
================================================================================

The twenty-second run left eight Metal4 shorts at row A, on four nets
whose guides lie only on Metal2 and Metal3 along LB_T0 to LB_T2
(``runs/twenty_second_run.rst``). The global router keeps its gcells on
a grid from 0, whatever ``-grid_origin`` says, and writes its guides
2.4 um higher (``runs/nineteenth_run.rst``). Its tile for row A's pin
edge, 1,288.8 to 1,296.0 um, holds 3.96 um of channel below the macros'
edge at 1,292.76 um; the guide that it writes for that tile, 1,291.2 to
1,298.4 um, holds 1.56 um. The SRAMs' Metal3 obstruction covers the
whole macro, so on Metal3 the router counted the tile's channel share,
about eight tracks, and ran nets along it (``net11062``, 396 um beside
LB_T0); the detailed router had three tracks in the guide's channel
part, among the pins' own accesses, and took such nets over the macro on
Metal5.

The global-routing stage therefore closes Metal3 (a region adjustment of
1.0) in the router's own tile of each R0 pin-edge row with under 2.4 um
of channel in its written guide: rows A, C and E, nine macros. The region
has to be given in the router's tiles, and how the router maps a region
to tiles was found by trial on the ninth run's tree, global routing only,
with Metal3's derated capacity in the router's resource report:

.. list-table::
   :header-rows: 1

   * - region (y), along LB_T0 to LB_T2
     - Metal3 capacity
   * - none
     - 357,584
   * - 1,291.2 to 1,298.4 um (the written pin-edge row)
     - 357,584
   * - 1,288.8 to 1,296.0 um (the router's tile, exactly)
     - 357,584
   * - 1,289.0 to 1,295.8 um
     - 357,584
   * - 1,291.4 to 1,298.2 um (as the Metal5 regions of the stage)
     - 357,584
   * - 1,288.0 to 1,297.0 um (the tile with 0.8 um below and 1.0 um above)
     - 356,119

Only the last region changed the capacity, by 1,465 tracks, about the
tile's channel share over the macros' width; the stage uses that form.
The Metal5 regions that the stage has set since the fifth sign-off run
(a share kept back in the R0 pin-edge rows) change Metal5's capacity
(1,076,305 with them against 1,088,401 without), but which of the
router's tiles they fall on was not determined.

A first try of the run stopped in detailed routing on DRT-0218 (guides
not connected to the design) on tie nets of row C's ``A_BM`` pins: with
Metal3 closed, the router took them along the row on Metal5 with via
stacks down in the pin-edge row, and the guide edit dropped those Metal4
guides, which lie wholly over the macro, leaving the Metal5 guides
unjoined. The edit now moves such a guide down into the via row instead.
The run's flow is trial commit ``b6cba8b`` (reverted by ``33a1b44``); it
ran in a trial checkout from the ninth run's clock-tree database, with 8
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-fourth run
     - twenty-second run
   * - global route: Metal3 capacity; wirelength; setup, hold
     - 351,428; 4,373,157 um; -0.17 ns (TNS -0.35 ns), -0.34 ns (TNS
       -10.66 ns)
     - 357,584; 4,343,428 um; -0.37 ns (TNS -1.22 ns), -0.36 ns (TNS
       -2.44 ns)
   * - nets whose guides the edit changed
     - 60
     - 11
   * - detailed-routing markers after rounds 0, 4, 8 and at the end
     - 30,309; 116; 10; 8
     - 36,914; 173; 71; 8
   * - where
     - row A clean; 6 Metal4 shorts to VSS on two nets,
       ``u_hscale.delay_word[0][164]`` at row E (x = 608.5 um, y = 165.3
       to 168.1 um) and ``stg_rdata[23]`` at row C (x = 442.0 um, y =
       660.1 to 663.3 um), and 2 Metal5 spacing markers between
       ``u_hscale.delay_word[0][164]`` and VSS
     - 8 Metal4 shorts to VDD or VSS at row A on four nets

The run went on through the ECO, antenna and final stages and sign-off
(``signoff run signoff/mirbat_scl.toml -j 4`` in the trial checkout,
without ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-fourth run
     - twenty-second run
   * - extracted after detailed routing: setup, hold
     - -2.16 ns (TNS -21.99 ns), -0.41 ns (TNS -10.91 ns)
     - -2.05 ns (TNS -25.80 ns), -0.21 ns (TNS -2.97 ns)
   * - ECO: slew and capacitance violations found; cells added or resized
       (hold buffers); nets routed again; markers after its route
     - 71 and 72; 208 (135); 459; 6, the same two nets
     - 75 and 64; 125 (69); 305; 8
   * - antenna stage: nets over the ratio before, diodes, nets left;
       markers
     - 138, 265, 3; 5
     - 136, 253, 4; 8
   * - final stage: setup, hold; slew and capacitance violators
     - -0.62 ns (TNS -2.17 ns), 0.00 ns; 110 and 48
     - -0.28 ns (TNS -0.73 ns), -0.01 ns; 84 and 39
   * - own clock tree check (extracted): clk insertion, skew
     - 3.285 ns, 0.996 ns; failed
     - 2.985 ns, 0.676 ns; failed on skew
   * - own channel check: VW Metal2 peak
     - 77.0%, 26 gcell rows over; failed
     - 73.7%, 14 rows over; failed

The global route with Metal3 closed took two clock nets far round:
``clknet_3_3_0_clk_band_S_regs`` got 2,592 um of guides for 293 um of
half perimeter and ``clknet_5_13__leaf_clk_band_M_regs`` 1,973 um for
556 um (``scripts/analysis/clock_nets.tcl`` on the global-routing
database); in the ninth run the longest was the gated u_config clock's
root net at 2,981 um, here 1,260 um. Its hold after detailed routing was
twice as far off, and the ECO needed 135 hold buffers.

The worst setup path at the final stage runs from
``u_config.load_kind[3]_reg`` through ``place9172`` (a ``sg13g2_buf_1``)
driving 700 fF and ``_36758_`` driving 421 fF to
``u_config.cs_wdata[45]_reg/D``. ``net9172`` measured 461 um after
detailed routing and 3,162 um after the ECO, 2,866 um of its guides on
Metal5: the ECO had resized ``_36758_``, one of its nine loads
(``sg13g2_nor2_1`` to ``_2``, moved 15 um), and so routed the whole net
again. The same ECO with ``-infinite_cap`` on its incremental global
route (trial commit ``3dd4b37``, run by hand on this run's detailed
route with 4 threads, stopped after the ECO) gave the same 208 cells, 459
nets, the same six markers and ``net9172`` again at 3,162 um. Its
guides after the ECO show the path: from its pins in VW (x = 786 to 910
um, y = 88 to 297 um) the net runs east on Metal5 over TB_0 to VE (x =
1,764 to 1,800 um), takes its north-south runs there on Metal4, and comes
back west on Metal5 at two other heights. VW's north-south layers were
the fullest of the route (Metal2 77.0% and Metal4 79.6% of their tracks
in this run's channel check), so the incremental route found no vertical
way in VW; that ``-infinite_cap`` did not change it suggests that the
option does not act on an incremental route, which was not checked
further.

Sign-off's verdict:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: slack,
   record; open: routing, antenna, lvs, clocks, electrical; not applicable:
   lock, frozen, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - twenty-fourth run
     - ninth sign-off run
   * - setup; hold
     - -0.477 ns, 3 endpoints (TNS -0.980 ns; ``u_config.load_kind[3]_reg``
       to ``u_config.cs_wdata[45]_reg/D``); +0.012 ns
     - +0.114 ns; +0.020 ns
   * - routing shorts; LVS shorts; DRC
     - 2 (``stg_rdata[23]``, ``u_hscale.delay_word[0][164]``); 2; clean
     - 5; 2; clean
   * - antenna nets
     - 3 (``u_line_buffers.macro_wdata[1]`` and ``net15181`` on Metal3,
       ``net11571`` on Metal4)
     - 2
   * - slew and capacitance at the slow corner
     - 102 (worst CS_H ``A_DIN[7]`` 3.082 ns) and 41 (worst
       ``place9172/X`` 698.1 fF, limit 300)
     - 54 and 27
   * - clock slew at typical; port-register skew
     - 196.95 ps at ``u_config.cfg_fs_base[29]_reg``, 6 pins; 0.674 ns at
       slow, 8 of 302 port registers over 0.5 ns
     - 208.7 ps, 6 pins; within 0.5 ns

The record check failed only because the setup figure differs from
``runs/signoff.csv`` (the ninth run's), which this run does not replace.
