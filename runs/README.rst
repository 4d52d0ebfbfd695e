Runs
====

Each row is a run that decided something; its record is the file named.
Figures are at the slow corner (setup) and at both corners (hold), with
placement estimates unless the row says otherwise. Cell area is the
standard cells' area. The pictures ``layout.png`` (the routed layout of
the forty-seventh run, from ``build/final/mirbat_scl.odb``) and
``placement.png`` (the placement after the clock tree, from
``build/base/cts/mirbat_scl.odb``, the ninth run's, which the thirtieth to
thirty-second, thirty-sixth, fortieth, forty-sixth and forty-seventh runs
share) are made
by ``flow/layout_picture.py`` with ``make layout-picture``, and each names
its generator in its caption.
They show the SRAMs with their short names, the die, revision B's band
and the standard cells as a density map: each square of three rows takes
the colour of the top-level unit with most cell area in it, paler as the
cells cover less of its rows. Filler counts as empty, and clock tree,
repair buffers and ties are grey. Synthesis flattened the design and kept
only the names of registers and of some wires, so the script gives each
other cell the unit of its nearest named neighbours. Over the cells it
draws the AXI4 R data bus in red, from the ``axi_rdata`` ports through the
port, channel, fill and write-data registers to the line buffers'
``A_DIN`` pins, and the tile bus in blue, from the ``A_DOUT`` pins of TB_0
and TB_1 to the ``tile_tdata`` ports. Both are drawn as their routed
wires, or in the placement as straight lines from each driver to its
loads. The power grid is not drawn. ``layout_b.png`` is revision B built
by its ECO on the forty-seventh run's database
(``build/revb/final/mirbat_scl.odb``, ``runs/forty_seventh_run.rst``),
drawn the same way. ``signoff.csv`` holds the forty-seventh run's main
figures for both revisions, written by ``signoff run ... --record`` on
each level (``make signoff SIGNOFF_ARGS=--record`` passes the same
flag), for sign-off's record check.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``H_TAPS`` = 4, commit ``ded77e5``
     - global route
     - +0.13
     - 0
     - -0.74 (no tree)
     - 6,860
     - not routed
     - 745,845 after scan
     - ``synthesis_h_taps.rst``, ``groute_sram_metal5.rst``
   * - ``H_TAPS`` = 2, commit ``7a4a79d``
     - placement
     - met
     - 0
     - -0.73 (no tree)
     - not run
     - not routed
     - 709,390 after scan
     - ``synthesis_h_taps.rst``
   * - stitched placement, SRAM masters read as CORE
     - global route
     - met
     - 0
     - -0.69 (no tree)
     - 533, then 985 with Metal4 covers
     - not routed
     -
     - ``groute_sram_metal5.rst``
   * - pocket blocked, layers kept back 50/30/15/15%
     - global route
     - -0.37 at placement
     - -1.09
     - -0.75 (no tree)
     - 53, 17, then 0
     - not routed
     -
     - ``groute_pocket.rst``
   * - first clock tree, buffers every 100 um
     - clock tree
     - -0.03
     - -0.07
     - 0.00
     - not run
     - not routed
     -
     - ``cts_tree.rst`` (insertion 3.41 ns, skew 0.85 ns)
   * - tree with 300 um trunks and leaf balancing
     - clock tree
     - met
     - 0
     - -0.01
     - not run
     - not routed
     -
     - ``cts_tree.rst`` (insertion 2.70 ns, skew 0.47 ns)
   * - global route after the tree, timed, clock rules
     - global route, stopped
     -
     -
     -
     - not converging
     - not routed
     -
     - ``groute_after_cts.rst``
   * - global route, untimed, tie cells at pins, band corridors
     - global route
     - -5.78 (global routes)
     - -45.21
     - -0.73
     - 0
     - not routed
     -
     - ``groute_after_cts.rst``
   * - repair with global routes, second route
     - global route
     - -0.047 before the second route
     -
     - +0.050 before the second route
     - 53
     - not routed
     -
     - ``groute_after_cts.rst``
   * - repair with global routes, second route, detailed route unbounded
     - detailed route, stopped
     -
     -
     -
     - 53
     - 956 after 10 rounds
     -
     - ``droute.rst``
   * - first full pass from a clean checkout, commit ``4e39cbd``
     - final, stopped at the GDS
     - -50.22 (magic rules), -8.36 (reference rules, nominal)
     - -11,651.86, -145.82
     - -4.06, -0.93
     - 3
     - 742 after 6 rounds
     -
     - ``first_full_pass.rst``
   * - first sign-off run from a clean checkout, commit ``483d402``
     - sign-off
     - -13.758 (sign-off, slow)
     - -208.37 (final stage)
     - -0.074 (sign-off, fast)
     - 15
     - 1,817 router markers, 165 DRC, 12 LVS shorts
     - 857,375
     - ``first_signoff.rst``
   * - antenna diodes on the first sign-off layout (scratch session)
     - antenna repair
     -
     -
     -
     -
     - 1,520 router markers, 443 shorts; 1 antenna net
     -
     - ``eco_antennas.rst``
   * - antenna round inside the ECO session (scratch session)
     - ECO
     -
     -
     -
     -
     - 3,222 router markers; 25 antenna nets
     -
     - ``eco_antennas.rst``
   * - antenna stage on the first sign-off layout (scratch session)
     - antenna
     -
     -
     -
     -
     - 1,450 router markers; 6 antenna nets (OpenROAD's count)
     -
     - ``eco_antennas.rst``
   * - write port at the pocket's mouth, cells moved off the macros,
       clock gates among their registers (scratch builds)
     - global route
     - met (global routes)
     - 0
     - met (global routes)
     - 5
     - not routed
     -
     - ``groute_columns.rst``
   * - second sign-off run from a clean checkout, commit ``71f20cb``
     - sign-off
     - -4.287 (sign-off, slow)
     - -99.89 (final stage)
     - -0.085 (sign-off, fast)
     - 5
     - 1,331 shorts, 3,529 router markers, 241 DRC, 19 LVS shorts; 4
       antenna nets
     - 875,198
     - ``second_signoff.rst``
   * - the second run rebuilt from the ECO with a hold margin of 0.03 ns,
       commit ``b300aca``
     - sign-off
     - -4.167 (sign-off, slow)
     - -40.82 (final stage)
     - -0.222 (sign-off, fast)
     - 5
     - 671 shorts, 1,836 router markers, 89 DRC, 18 LVS shorts; 5
       antenna nets
     - 866,712
     - ``third_signoff.rst``
   * - band clock trees (three bands, gate balancing) on one placement
       of commit ``37babfb``'s files, against its one tree
     - global route
     - -0.86 (global routes; one tree +0.35)
     - -1.65
     - -0.21 (global routes; one tree +0.01)
     - 0
     - not routed; 16 clock nets across a macro row (one tree 63)
     -
     - ``channel_trees.rst``
   * - fourth sign-off run, band clock trees, commit ``0d8ad87``, from an
       empty build folder
     - sign-off
     - +0.103 (sign-off, slow)
     - -0.81 (final stage)
     - +0.028 (sign-off)
     - 0
     - 94 shorts, 185 router markers, 6 DRC, 11 LVS shorts; 3 antenna
       nets
     - 830,496
     - ``fourth_signoff.rst``
   * - fifth sign-off run, Metal5 share at the R0 pin edges, commit
       ``8ca8523``
     - sign-off
     - +0.117 (sign-off, slow)
     - -0.23 (final stage)
     - +0.010 (sign-off)
     - 0
     - 65 shorts, 118 router markers, no DRC, 15 LVS shorts; 3 antenna
       nets
     - 831,839
     - ``fifth_signoff.rst``
   * - sixth sign-off run, band roots beside their loads, commit
       ``4d77d4b`` with ``e671bf1``'s pending rows
     - sign-off
     - +0.243 (sign-off, slow)
     - -0.10 (final stage)
     - +0.039 (sign-off)
     - 0
     - 55 shorts, 121 router markers, 4 DRC, 4 LVS shorts; 4 antenna
       nets; own clock check met (2.924 ns, 0.568 ns)
     - 833,236
     - ``sixth_signoff.rst``
   * - after the sixth run: a larger Metal5 cut at the R0 pin edges, and
       a 40% slew margin in the global-route repair (copies of the sixth
       run's build)
     - global route
     - -0.23 and -0.20 (global routes)
     - -0.58 and -0.50
     - -0.39 and -0.61 (global routes)
     - 0
     - not routed; neither kept
     -
     - ``sixth_signoff.rst``
   * - seventh sign-off run, a second slew repair in global routing,
       commit ``4729780`` (reverted)
     - sign-off
     - -1.525 (sign-off, slow)
     - -11.36 (final stage)
     - +0.021 (sign-off)
     - 0
     - 57 shorts, 107 router markers, no DRC, 10 LVS shorts; 3 antenna
       nets; own clock check missed (3.885 ns, 1.442 ns)
     - 835,943
     - ``seventh_signoff.rst``
   * - before the eighth run: leaf balancing with a buffer amid each
       cluster of sinks; Metal5 closed over the macro's part of the R0
       pin-edge rows (copies of the sixth run's build)
     - detailed route
     - -0.90, then -0.08 with the delay chain removed (global routes)
     - -1.88, then -0.10
     - -0.48 and -0.55 (global routes)
     - 0
     - 78 router markers after 16 rounds (60 Metal4 on the supply
       bars); neither kept
     -
     - ``eighth_signoff.rst``
   * - eighth sign-off run, Metal5 closed over the R0 pin-edge rows,
       16 routing rounds, antenna rounds, ECO buffers, commit
       ``63abc22`` (reverted)
     - sign-off
     - -5.616 (sign-off, slow)
     - -32.80 (final stage)
     - -0.412 (sign-off)
     - 0
     - 43 shorts, 180 router markers, no DRC, 2 LVS shorts; no antenna
       net; own clock check missed (3.366 ns, 0.965 ns)
     - 836,914
     - ``eighth_signoff.rst``
   * - beside the ninth run: the gcell grid's origin at 4.8 um, then at
       0.4 um, with the grid written to the database (a checkout of its
       own on a copy of the sixth run's build)
     - detailed route
     - -0.18, then -0.27 (global routes)
     -
     - -0.23, then -0.06 (global routes)
     - 0
     - 51,951 markers after the first round (stopped); 16 after the last
       at 0.4 um (rows C, A and D)
     -
     - ``ninth_signoff.rst``
   * - ninth sign-off run, detailed router on the global router's gcell
       grid, supply bars counted in the pin-edge rows, 16 routing rounds,
       commit ``0570169``
     - sign-off
     - +0.114 (sign-off)
     - -0.60 (final stage)
     - +0.020 (sign-off)
     - 0
     - 5 shorts, 11 router markers, no DRC, 2 LVS shorts; 2 antenna nets;
       own clock check missed skew (2.989 ns, 0.698 ns)
     - 833,354
     - ``ninth_signoff.rst``
   * - tenth run, Metal5 closed over the R0 pin-edge rows on the aligned
       grid, SRAM input buffers, antenna rounds, commit ``482f6a2``
       (stopped in the ECO)
     - ECO
     - -0.42 (global routes); -1.85 (ECO before repair)
     - -1.34; -58.91
     - -0.28 (global routes)
     - 0
     - 77 router markers after 16 rounds (ninth run 11); the Metal5
       closure taken back
     -
     - ``tenth_run.rst``
   * - eleventh sign-off run, the ninth run's routing, SRAM input buffers
       in the ECO, antenna rounds, commit ``20f6ce4`` (not adopted)
     - sign-off
     - -1.408 (sign-off)
     - -8.24 (final stage)
     - +0.021 (sign-off)
     - 0
     - 11 shorts, 46 router markers, no DRC, 2 LVS shorts; no antenna
       net; own clock check missed skew (2.995 ns, 0.694 ns)
     - 834,591
     - ``eleventh_signoff.rst``
   * - after the eleventh run: SRAM input buffers at the global-routing
       stage (a checkout of its own on a copy of the sixth run's build)
     - detailed route
     - -0.22 (global routes); -1.62 (extracted after detailed routing)
     - -0.28; -32.84
     - -0.21; -0.43
     - 0
     - 30 router markers (ninth run 11); SRAM slew misses before the
       ECO 6 (ninth run 49)
     -
     - ``eleventh_signoff.rst``
   * - twelfth run: pin edges on gcell boundaries, SRAM input buffers at
       placement, clock trunks at double width (trial flow of commit
       ``d6e7b2c``, stopped in the ECO)
     - ECO
     - 0.00 (global routes); -2.61 (ECO before repair)
     - 0.00; -12.02
     - -0.06 (global routes); -1.59 (ECO before repair)
     - 3
     - 15 router markers; clock nets still 1 to 2.5 mm round
     -
     - ``twelfth_run.rst``
   * - global-route trials beside the twelfth run: trunks' rule on the
       ninth tree, clock nets routed alone, Metal2 kept back in VW and
       VE, Metal4 covers from the pin-edge row's middle
     - global route
     - -0.07 (trunks' rule on the ninth tree)
     -
     - -0.26
     - 0 to 9
     - not routed
     -
     - ``twelfth_run.rst``
   * - thirteenth run: the twelfth's flow with the clock nets' own routes
       given back (``d6e7b2c``)
     - antenna stage, stopped
     - -2.63 (ECO before repair)
     - -13.16
     - -0.19 (ECO before repair)
     - 3
     - 24 router markers, 8 after the ECO; the antenna stage's routing
       stopped on 175 clock pins outside their guides
     -
     - ``thirteenth_run.rst``
   * - revision B, the ECO of commit ``b802a5e`` on the ninth sign-off
       run's database
     - sign-off
     - +0.108 (sign-off)
     -
     - +0.020 (sign-off)
     -
     - 4 shorts, 10 router markers, no DRC, 2 LVS shorts, 2 antenna nets,
       all revision A's
     - 256 cells added, 2 resized
     - ``revision_b_first.rst``
   * - fourteenth sign-off run: the thirteenth's flow with SRAM inputs
       buffered across the macros too, the trunks' rule taken off and no
       diodes in the antenna stage (``d6e7b2c`` with that stage changed)
     - sign-off
     - -0.767 (sign-off; clock nets open)
     - -12.40 (final stage)
     - -0.175 (sign-off)
     - 1
     - 257 open clock nets, 20 router markers; 151 antenna nets; SRAM
       slew misses 3 (ninth run 48)
     -
     - ``fourteenth_signoff.rst``
   * - fifteenth run: the flow of ``d6e7b2c`` without the trunks' rule
       (stopped at the final stage)
     - final
     - -2.76 (final stage)
     - -20.61 (final stage)
     - 0.00 (final stage)
     - 0
     - 41 router markers, 28 after the antenna stage; 4 antenna nets;
       own clock check passed (2.912 ns, 0.507 ns)
     -
     - ``fifteenth_run.rst``
   * - sixteenth run: the fifteenth run's routing, with the ECO giving
       detoured nets their old guides back
     - final
     - -2.74 (final stage)
     - -19.71 (final stage)
     - -0.03 (final stage)
     - 0
     - 22 router markers after the ECO, 24 after the antenna stage; 2
       antenna nets
     -
     - ``sixteenth_run.rst``
   * - seventeenth run: Metal5 closed over the R0 macros' first gcell row
       (stopped after detailed routing)
     - detailed route
     - -0.01 (global route)
     - -0.01 (global route)
     - -0.22 (global route)
     - 0
     - 75 router markers, all Metal4 shorts to supply bars (fifteenth
       run 41)
     -
     - ``seventeenth_run.rst``
   * - eighteenth run: the ninth run's routing with the ECO's new rules
       (old guides back, registers not resized, far-moved cells put back)
     - final
     - -0.51 (final stage)
     - -1.40 (final stage)
     - -0.01 (final stage)
     - 0
     - 11 router markers after the ECO, 10 after the antenna stage; 2
       antenna nets, none after a second round of diodes on those nets
       alone (20 markers)
     -
     - ``eighteenth_run.rst``
   * - nineteenth run: guides copied or moved out of the R0 macros
       (stopped at detailed routing's start, then in global routing)
     - global route
     - -0.52 (global route)
     - -1.26 (global route)
     - -0.37 (global route)
     - 0
     - DRT-0218 on moved guides; pins outside their nets' guides counted:
       20.6% of standard-cell pins in the ninth run, 41% in the fifteenth
     -
     - ``nineteenth_run.rst``
   * - twentieth run: the ninth run's flow with the gcell grid from 0 and
       the ECO's restore and put-back rules (stopped in the ECO)
     - ECO
     - -6.46 (extracted after detailed routing)
     - -137.35 (extracted after detailed routing)
     - -0.66 (extracted after detailed routing)
     - 1
     - 30 router markers (20 Metal4 shorts to supply bars, 10 Metal5
       shorts); 165 nets far round against the ninth run's 98
     -
     - ``twentieth_run.rst``
   * - twenty-first run: a guide edit that keeps via stacks out of the R0
       macros, on the twentieth and the ninth runs' global routes
       (detailed routing only)
     - detailed route
     - -2.05 (extracted after detailed routing, ninth run's route)
     - -25.80 (same)
     - -0.21 (same)
     - 0
     - 3 router markers on the twentieth run's route (from 30), none at
       supply bars; 9 and 10 on the ninth run's (from 11), all at row A
     -
     - ``twenty_first_run.rst``
   * - ``make signoff`` from a clean checkout at ``dd7ce0b``
     - sign-off
     - +0.114 (sign-off)
     - met
     - +0.020 (sign-off)
     - 0
     - the ninth run's layout again (same DEF and netlist); SIGNOFF OPEN,
       25 passed
     - 8.3335e5 (sign-off's figure)
     - ``clean_checkout_signoff.rst``
   * - twenty-second run: the guide edit as a step of the global-routing,
       ECO and antenna stages (trial commit ``cc91305``)
     - sign-off
     - -0.021 (sign-off)
     - -0.021 (sign-off)
     - +0.009 (sign-off)
     - 0
     - 8 router markers, all row A's; sign-off: 4 shorts, 2 LVS shorts, 4
       antenna nets, 75 slew and 31 capacitance misses; SIGNOFF FAIL on
       slack
     - 8.3313e5 (sign-off's figure)
     - ``twenty_second_run.rst``
   * - twenty-third run: wire estimates fitted to the extraction, SRAM
       input buffers at placement, antenna rounds of our own (stopped in
       detailed routing)
     - global route
     - -3.02 (global route)
     - -38.26 (global route)
     - -0.31 (global route)
     - 0
     - 139 slew and 72 capacitance violators after the second global
       route; latest clk sink 3.392 ns at the tree stage
     -
     - ``twenty_third_run.rst``
   * - twenty-fourth run: Metal3 closed in the router's tiles of the thin
       R0 pin-edge rows (trial commit ``b6cba8b``)
     - sign-off
     - -0.477 (sign-off)
     - -0.980 (sign-off)
     - +0.012 (sign-off)
     - 0
     - 8 router markers after detailed routing (row A clean); sign-off: 2
       shorts, 2 LVS shorts, 3 antenna nets; our clock skew 0.996
     - 8.3441e5 (sign-off's figure)
     - ``twenty_fourth_run.rst``
   * - twenty-fifth run: the guide edit over pin-edge rows under 2.4 um and
       two rows over the macro, on the twenty-fourth run's flow (trial
       commit ``4dff3f7``)
     - sign-off
     - -0.752 (sign-off)
     - -1.036 (sign-off)
     - -0.005 (sign-off)
     - 0
     - 3 router markers after detailed routing, none after the ECO; sign-off:
       no short, LVS and DRC clean, 4 antenna nets; our clock skew 0.968
     - 8.345e5 (sign-off's figure)
     - ``twenty_fifth_run.rst``
   * - twenty-sixth run: the ECO gives detoured nets their full-route
       guides back, on the twenty-fifth run's route (trial commit
       ``f9e7534``)
     - sign-off
     - +0.101 (sign-off)
     - met
     - -0.0055 (sign-off)
     - 0
     - no router marker after the ECO; sign-off: no short, LVS clean, DRC
       clean, 4 antenna nets; our clock check 3.266 ns and 0.968 ns
     - 8.3454e5 (sign-off's figure)
     - ``twenty_sixth_run.rst``
   * - twenty-seventh run: clock nets routed alone first, on the
       twenty-sixth run's flow; ECO hold margin 0.05 ns (trial commit
       ``be953e7``)
     - sign-off
     - -0.241 (sign-off)
     - -0.241 (sign-off)
     - +0.059 (sign-off)
     - 0
     - 2 router markers after the ECO; sign-off: 1 short, 1 LVS short, DRC
       clean, 3 antenna nets; our clock check 2.727 ns and 0.385 ns, passed
     - 8.3377e5 (sign-off's figure)
     - ``twenty_seventh_run.rst``
   * - twenty-eighth run: leaf-balancing buffers ahead of their driver,
       rebuffer chains removed at the global route (trial commit
       ``cea6c7d``)
     - final stage
     - -1.16
     - -2.89
     - 0.00
     - 0
     - no router marker; 4 antenna nets; our clock check 2.827 ns and
       0.698 ns, failed
     -
     - ``twenty_eighth_run.rst``
   * - twenty-ninth run: global-route repair margins of 40% slew and 30%
       capacitance (trial commit ``d44d058``)
     - final stage
     - -3.69
     - -85.72
     - 0.00
     - 0
     - 5 router markers; 4 antenna nets; our clock check 2.703 ns and
       0.399 ns, passed
     -
     - ``twenty_ninth_run.rst``
   * - thirtieth run: wire figures fitted to the extraction for the
       global-route stage (trial commit ``e2120cc``), adopted, then
       followed by the thirty-first
     - sign-off
     - +0.225 (sign-off)
     - met
     - +0.044 (sign-off)
     - 0
     - 2 router markers; sign-off OPEN: 1 short, 1 LVS short, DRC clean, 7
       antenna nets, 28 slew and 8 capacitance misses; our clock check
       2.726 ns and 0.370 ns, passed
     - 8.3519e5 (sign-off's figure)
     - ``thirtieth_run.rst``
   * - revision B on the thirtieth run's database
     - sign-off
     - +0.225 (sign-off)
     - met
     - +0.044 (sign-off)
     - 0
     - sign-off OPEN: A's short and LVS short, 8 antenna nets (A's 7 and
       one tile net), frozen 8 of 8; own checks passed
     - 8.3905e5 (sign-off's figure)
     - ``revision_b_thirtieth.rst``
   * - thirty-first run: antenna rounds repeated on the thirtieth run's
       ECO database (commit ``d9ddcb0``), adopted
     - sign-off
     - +0.216 (sign-off)
     - met
     - +0.064 (sign-off)
     - 0
     - sign-off: 1 short, 1 LVS short, DRC clean, no antenna net, 24 slew
       and 9 capacitance misses; our clock check 2.724 ns and 0.370 ns,
       passed
     - 8.3524e5 (sign-off's figure)
     - ``thirty_first_run.rst``
   * - revision B on the thirty-first run's database
     - sign-off
     - +0.216 (sign-off)
     - met
     - +0.064 (sign-off)
     - 0
     - sign-off: A's short and LVS short, no antenna net (8 diodes on B's
       8 nets over the ratio), frozen 8 of 8; own checks passed
     - 8.3911e5 (sign-off's figure)
     - ``thirty_first_run.rst``
   * - thirty-second run: the antenna rounds route again the nets of the
       last route's markers, on the thirty-first run's ECO database,
       adopted
     - sign-off
     - +0.216 (sign-off)
     - met
     - +0.058 (sign-off)
     - 0
     - sign-off: no short, LVS clean, DRC clean, no antenna net, 24 slew
       and 9 capacitance misses; our clock check 2.739 ns and 0.385 ns,
       passed
     - 8.3524e5 (sign-off's figure)
     - ``thirty_second_run.rst``
   * - revision B on the thirty-second run's database
     - sign-off
     - +0.216 (sign-off)
     - met
     - +0.058 (sign-off)
     - 0
     - sign-off: no short, LVS clean, no antenna net (8 diodes on B's 8
       nets over the ratio), frozen 8 of 8; the ECO's route ended at 0
       markers
     - 8.3911e5 (sign-off's figure)
     - ``thirty_second_run.rst``
   * - thirty-third run: coefficient-store inputs buffered at placement and
       spread register leaves split into groups (trial commit
       ``1ba8423``, reverted by ``bf5ee6a``), not adopted
     - sign-off
     - +0.124 (sign-off)
     - met
     - -0.086 (sign-off)
     - 1 at the global route
     - sign-off FAIL: hold (22 endpoints into ACC_2e), 2 shorts and an LVS
       short at store pin edges, 16 slew and 20 capacitance misses (none
       at a store pin); clock slew met; our clock check 2.747 ns and
       0.528 ns, passed
     - 8.387e5 (sign-off's figure)
     - ``thirty_third_run.rst``
   * - thirty-fourth run: the leaf split alone on the adopted placement
       (``flow/cts.tcl`` of ``1ba8423``), not adopted
     - global route (stopped)
     - -3.74
     - -14.58
     - -1.27
     - 0
     - not routed; a weak gate left on a long net after the removal of a
       rebuffer chain, 280 more clock nets than the adopted tree
     -
     - ``thirty_fourth_run.rst``
   * - release 1.1: ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout of ``b93c0cc`` (the thirty-second run's flow)
     - sign-off, both levels
     - +0.216 (sign-off)
     - met
     - +0.058 (sign-off)
     - 0
     - the thirty-second run's layout byte for byte; release bars: SIGNOFF
       FAIL at both levels on clock slew and electrical alone
     - 8.3524e5 (sign-off's figure)
     - ``thirty_second_run.rst``
   * - thirty-fifth run: buffers by ECO at the SRAM pins and beside the
       drivers of the nets over their limits, and the slow clock leaves'
       buffers made sg13g2_buf_8, on the thirty-second run's route (trial
       commit ``ea91c86``, reverted by ``9cc1fbb``), not adopted
     - sign-off
     - -0.540 (sign-off)
     - -1.27 (final stage)
     - +0.053 (sign-off)
     - 0
     - clock slew met; 18 slew and 7 capacitance misses (2 SRAM pins);
       ``place9172`` 814.6 fF after the ECO's reroute; size, equivalence
       and gate-level simulation failed on a build without the synthesis
     - 8.3497e5 (sign-off's figure)
     - ``thirty_fifth_run.rst``
   * - thirty-sixth run: the slow clock leaves' buffers made sg13g2_buf_8
       by the ECO (commit ``3dc5d3e``), on the thirty-second run's route,
       adopted
     - sign-off
     - +0.252 (sign-off)
     - met
     - +0.060 (sign-off)
     - 0
     - sign-off: no short, LVS clean, DRC clean, no antenna net, clock
       slew met, 20 slew and 10 capacitance misses; our clock check
       2.702 ns and 0.536 ns, passed
     - 8.3465e5 (sign-off's figure)
     - ``thirty_sixth_run.rst``
   * - revision B on the thirty-sixth run's database
     - sign-off
     - +0.252 (sign-off)
     - met
     - +0.060 (sign-off)
     - 0
     - sign-off: no short, LVS clean, no antenna net (5 diodes on B's 5
       nets over the ratio), clock slew met, frozen 8 of 8; own checks
       passed
     - 8.3851e5 (sign-off's figure)
     - ``thirty_sixth_run.rst``
   * - thirty-seventh run: the thirty-sixth with buffers by ECO at the
       SRAM pins over their limit (trial commit ``4c1e208``, reverted by
       ``8cc8402``), not adopted
     - sign-off
     - -0.017 (sign-off)
     - -0.21 (final stage)
     - +0.057 (sign-off)
     - 0
     - 11 slew and 7 capacitance misses; clock slew 164.29 ps (5 pins)
     - 8.3479e5 (sign-off's figure)
     - ``thirty_sixth_run.rst``
   * - thirty-eighth run: the marker net's neighbours routed again in the
       antenna rounds, on the thirty-sixth run's ECO database (trial
       commit ``5513c18``, reverted by ``829953c``), stopped
     - final stage
     - met
     - 0
     - met
     - 0
     - 36 nets routed again in rounds 2 and 3; the router's report still
       named the same short
     -
     - ``thirty_sixth_run.rst``
   * - thirty-ninth run: electrical repair by ECO on the extracted wires
       and guides bridged to moved pins, one round, on the thirty-sixth
       run's route (not committed; ``runs/fortieth_run.rst``), stopped
     - final stage
     - -0.04 (final stage)
     - -0.04 (final stage)
     - -0.11 (final stage)
     - 0
     - six buffers not put in (load pins not found by their database
       names); 12 slew and 6 capacitance violators at the final stage
     -
     - ``fortieth_run.rst``
   * - fortieth run: the same in two ECO rounds, drivers and loads named
       from the timer (commit ``55f984a``), on the thirty-sixth run's
       route, adopted
     - sign-off
     - +0.212 (sign-off)
     - met
     - +0.067 (sign-off)
     - 0
     - sign-off: no slew, capacitance or fanout miss, no short, LVS
       clean, DRC clean, no antenna net, clock slew met; our clock check
       2.698 ns and 0.531 ns, passed
     - 8.3547e5 (sign-off's figure)
     - ``fortieth_run.rst``
   * - revision B on the fortieth run's database
     - sign-off
     - +0.212 (sign-off)
     - met
     - +0.067 (sign-off)
     - 0
     - SIGNOFF PASS (30 checks passed): no slew, capacitance or fanout
       miss, no short, LVS clean, DRC clean, no antenna net (8 diodes on
       8 nets over the ratio), clock slew met, frozen 8 of 8
     - 8.3935e5 (sign-off's figure)
     - ``fortieth_run.rst``
   * - forty-first run: Metal2 kept back at VW's south end for the
       channel check (trial commit ``4559184``, reverted by ``f93d306``),
       on the fortieth run's tree, stopped
     - global route
     -
     -
     -
     - 548
     - not routed
     -
     - ``forty_first_run.rst``
   * - forty-second run: a soft placement blockage over VW's south end
       for the channel check (trial commit ``635bf52``, reverted by
       ``500f0cf``), from the floorplan on, stopped
     - global route
     - met (global route)
     - 0
     - -0.19 (global route)
     - 1
     - not routed; channel check VW Metal2 77.0%, worse
     -
     - ``forty_second_run.rst``
   * - the timing model check on the fortieth run's views of A and B
       (``scripts/timing_models.py``, ``6ef6c8d``)
     - views
     - +0.212 (sign-off, unchanged)
     - 0
     - +0.067 (sign-off, unchanged)
     - 0
     - models ordered slow > typical > fast (210 delay tables each);
       failed on the slow model given as the fast one
     - 8.3547e5 (unchanged)
     - ``timing_models.rst``
   * - probe of the nets in VW's south end on the fortieth run's global
       route (no run)
     - global route
     -
     -
     -
     - 0
     - not routed; 361 nets in the peak row, 188 of them driven by
       buffers
     -
     - ``vw_south_end_nets.rst``
   * - forty-third run: RTL ``b38280b``, the flow of ``81ef2d9``, from
       synthesis, stopped in revision B's antenna stage
     - A's final database; sign-off of A in part
     - +0.361 (sign-off)
     - met
     - +0.018 (sign-off)
     - 24
     - 113 markers after detailed routing, 370 after the antenna stage;
       sign-off: 50 shorts, clock slew 779 ps, 2 electrical misses
     -
     - ``forty_third_run.rst``
   * - forty-fourth run: pin-edge via guide edit over three rows (trial
       commit ``10f3902``, reverted by ``9fb4543``), on the forty-third
       run's tree, stopped
     - detailed route
     - met (global route)
     - 0
     - met (global route)
     - 24
     - 96 markers, 80 against VDD or VSS
     -
     - ``forty_third_run.rst``
   * - forty-fifth run: the 27 shorted nets routed again with Metal4 and
       Metal5 closed over the R0 macros' first rows (trial commit
       ``04175b8``, reverted by ``aac830d``), on the forty-third run's
       antenna database, stopped
     - detailed route (11 of 16 rounds)
     -
     -
     -
     - 0 over the keep-outs
     - 119 markers
     -
     - ``forty_third_run.rst``
   * - forty-sixth run: RTL ``b38280b`` by the logic ECO on the base
       (release 1.2's RTL to detailed routing), then the ECO rounds,
       antenna, touch-up (``73aadc6``) and final stages and revision B
     - sign-off of A and B
     - +0.248 (sign-off)
     - met
     - +0.068 (sign-off)
     - 0 (the base's)
     - 2 markers after the logic ECO, 0 after the antenna stage;
       sign-off: routing, LVS, DRC and antennas clean in A and B
     - 8.3584e5 (sign-off's figure)
     - ``forty_sixth_run.rst``
   * - forty-seventh run: RTL ``fe6d745`` (the fetch's stale flags) by
       the logic ECO on the same base (``9a28faf``: a sink that reads a
       new register is an ECO sink), then the ECO rounds, antenna,
       touch-up and final stages and revision B
     - sign-off of A and B
     - +0.259 (sign-off)
     - met
     - +0.068 (sign-off)
     - 0 (the base's)
     - 2 markers after the logic ECO, 0 after the antenna stage;
       sign-off: routing, LVS, DRC and antennas clean in A and B
     - 8.3635e5 (sign-off's figure)
     - ``forty_seventh_run.rst``
