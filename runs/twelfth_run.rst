Twelfth run and global-route trials: aligned pin edges, SRAM input buffers, clock trunks
========================================================================================

The twelfth run took the ninth sign-off run's flow (commit ``0570169``)
with four changes, from the floorplan on, in a checkout of its own, and
was stopped in its ECO stage to free the cores for the thirteenth and
fourteenth runs, which carry the same changes and more. Three trials
beside it stopped after global routing.

Changes
-------

* The global router's gcell grid starts 4.42 um up instead of 2.4 um,
  and CS_V sits 1.98 um lower (58.02 um above CS_H), so that every R0
  row's pins lie just below a gcell boundary and every MX row's just
  above one. Each pin-edge gcell row then lies over the channel, with at
  most 1.9 um of the macro in it (row C), against 5.46 to 7.08 um of the
  7.2 um over the R0 macros before. The grid origin was chosen over all
  origins in steps of 0.02 um, with each macro row allowed to move by
  whole rows; the origin alone aligns every row but CS_V and leaves row C
  at 1.9 um, and the other choices moved S, C1 or C2 by 7.6 to 15 um.
* Each SRAM input on a net longer than 250 um gets a ``sg13g2_buf_2`` at
  its pin after global placement (``flow/place.tcl``), so that repair,
  the tree and hold repair see it. On the ninth run's final database 44
  of the 46 SRAM inputs over their slew limit lay on such nets.
* Clock trunks, every clock net that drives only buffers and gates (1,003
  nets), get a non-default rule of double width and spacing before
  global routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - twelfth run
     - ninth sign-off run
   * - SRAM input buffers
     - 294
     - none
   * - setup and hold, placement (slow, estimates)
     - -0.01 ns, -0.71 ns (no tree)
     - 0.00 ns, -0.75 ns
   * - clk insertion and skew, tree stage (registers and SRAMs)
     - 2.84 ns, 0.77 ns
     - 2.99 ns, 0.91 ns
   * - global route: setup, hold, overflow
     - 0.00 ns, -0.06 ns, 3
     - -0.37 ns, -0.36 ns, 0
   * - slew and capacitance violators at global route
     - 17 (4 at SRAM inputs)
     - 30
   * - detailed routing markers after 16 rounds
     - 15 (57,140 after the first)
     - 11 (36,726)
   * - extracted after detailed routing: setup, hold
     - -2.61 ns, -1.59 ns (TNS -93.5)
     - -2.08 ns, -0.19 ns
   * - ECO
     - 333 cells, 683 nets routed again; stopped at 1,406 markers
       in its third round
     - ended at 27 markers

The global route again sent clock nets round the crowded channels in spite
of the trunks' rule. Against their half-perimeters,
``clknet_0_u_config.g_control_gate[0].u_gate.gclk`` had 2,678 um of guides
for 665 um, and two ``clk_band_S_regs`` leaf nets and two balancing nets
(``clk_balance_5_0_net13895`` 3,650 um of guides) went 1 to 2.5 mm round.
Those late clocks are the hold misses of -1.59 ns after detailed routing.

The 15 router markers are Metal4 shorts to the SRAMs' supply bars at
the R0 pin edges of row C (y 660 to 668 um) and row E (162.5 to 169.4 um),
the first 2 to 7 um inside the macro: via stacks from Metal5 over the
first gcell row inside the macro down to the channel.

The worst slews after detailed routing were again at CS_H's data inputs
(``A_DIN[6]`` 3.66 ns). Their nets got no buffer: the placer's own timing
repair had put ``place11493``, which drives only that pin, in the pocket
above CS_H at (74.9, 274.1) um, 112 um from the pin in a straight line
through the store and over 1 mm by any route, so the net read short.
56 SRAM inputs had their driver across a macro in the placed database.

Trials after global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result at global route
   * - clock trunks on the ninth tree
     - the trunks' rule on the ninth run's tree database
     - clock guides 199.4 mm against 204.8; the gated root net no longer
       went round (no clock net over 50 um longer than in the sixth run);
       setup -0.07 ns and hold -0.26 ns against -0.37 and -0.36 ns.
       Not enough on the twelfth run's tree (above)
   * - clock nets routed alone
     - on the twelfth run's tree database, every signal net held back
       (marked special) and the clock nets routed
     - 1,999 clock nets routed; against the full route, 8 clock nets were
       over 300 um longer there and 23 over 150 um. This became the
       thirteenth run's change
   * - Metal2 kept back in VW and VE
     - region adjustment of 0.40 on Metal2 beside the middle column (0.30
       elsewhere), so that long vertical runs take Metal4
     - first route 4.64 m of wire against 4.41 m, 9 overflows (Metal4)
       against none; stopped
   * - Metal4 cover from the pin-edge row's middle
     - the covers over the R0 macros start at the middle of the pin-edge
       gcell row instead of its top (and end there for MX)
     - Metal4 guides in the first gcell row over an R0 macro 339 against
       277, wire 4.55 m against 4.45 m; not taken

The Metal2 trial shows that VW has no vertical room to spare: in the
twelfth run's route, 113 nets had guides spreading over 300 um beyond
their pins' box, most of them R data and fetch nets from S to C1 that
went up VE instead of VW (``net11587``, 1,359 um of half-perimeter, guides
across 2,722 um). The cover trial shows that the router places its via
stacks from Metal5 in the first gcell row over the macro whatever Metal4
it sees there, so the covers can't keep them out.

Not run: sign-off, the antenna stage and the final stage.
