Keeping nets off the macro columns
==================================

The first sign-off run (``first_signoff.rst``) lost its setup, slew,
clock and routing figures to nets that went round the west macro column.
These runs tried the fixes named there, each from placement to global
route in a scratch build with 8 threads, and read the global routes, the
clock arrivals and the paths. Figures are with global-route parasitics at
the global-route stage and with placement estimates at the tree, slow
corner; "latest sink" is the latest clock arrival at a register. "Detoured" counts the nets whose guides run more than twice the
net's half-perimeter plus 200 um, by a script of the session that read the
guide file; it is a diagnostic, not a check of the project.

Reference
---------

The first sign-off run's global route: 15 overflows (13 on Metal4),
4.84 m of wire, 301 detoured nets. Of those, 231 had a pin on a
``u_config`` register and 45 on a ``u_fetch`` one. By place: 120 joined S
west of VW to the pocket or to CS_V's pins, about 30 joined C2 and S west
of VW, 29 lay in VW alone (routed round crowded gcells), and 19 were the
north pins' nets, which must reach C1 through the strip above row A.

The write port's registers: 13 in S, 28 in the pocket, 23 in VW. Each of
their nets reaches CS_H's pins in S and CS_V's in the pocket, and only the
pocket's mouth in VW reaches both without going round a store.

Runs
----

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the write port's 86 registers in a placement region over the mouth
     - the placer diverged (GPL-0305); it counted the region's fixed area
       as larger than the region (utilization -5.3%)
   * - instead, the registers placed in the mouth's rows before global
       placement and held until legalization; every cell that repair
       leaves on a macro moved to VW or VE at the same height
       (``move_off_macros``); Metal2 to Metal5 for detailed routing
     - first global route 8 overflows and 4.73 m of wire, and the stage
       stopped (GRT-0116); the first route now allows overflow, since the
       repair's second route follows. The tree's latest sink rose to
       3.54 ns (estimated): a ``g_matrix`` clock gate, left by the placer
       in VW beside its enable, drove 0.11 pF to its branch in S (0.71 ns
       of slew)
   * - the branch's first buffer moved beside its clock gate after the
       tree
     - latest sink 3.06 ns. The leaf of TB_0's and TB_1's clock pins got
       its balancing buffer amid its sinks, between the two macros, and
       hold at TB_0's address reached -0.98 ns in a trial route and
       -1.32 ns in the stage (1,207 endpoints); that run was stopped
   * - clock gates moved among their registers before the tree, balancing
       buffers beside the leaf's driver, one clock leaf for each SRAM
       (``-macro_clustering_max_diameter 50``), the pocket kept for cells
       wired to CS_V, tie cells split by macro (none was shared)
     - latest sink 3.33 and 3.38 ns in two runs; leaf balancing did not
       converge (945, 933 and 920 leaves delayed in three rounds)
   * - debugging the gate: the tree builder itself moves clock gates, here
       ``g_matrix_gate[0]`` from (1515, 136) to (1532, 168) on TB_0;
       ``move_off_macros`` then took the gate to VW and its first buffer
       to VE
     - ``move_off_macros`` now also offers the rows just below or above
       the macro where all the cell's other pins lie on that side or in a
       channel, runs right after the tree, and the first buffer moves onto
       the gate's own spot; leaf-balancing buffers stand amid the sinks
       unless those lie more than 100 um apart
   * - the same, with a ``buf_16`` beside the ``clk`` pin and the pocket
       rule counting pins inside and outside the pocket (so that the
       captures' clock leaf stays)
     - latest sink 2.90 ns, balancing to 97 leaves in the third round.
       First route: no overflow, 4.48 m. Repair: 96 buffers for 71 slew
       and 39 capacitance misses, setup -0.858 to +0.023 ns, 145 hold
       buffers for 556 endpoints. Second route: 4 overflows, 4.66 m.
       Detoured nets 194: 38 in VW alone, 31 between VW and S's middle,
       18 of the north pins, 17 between VW and C2's middle, 9 between C2
       and S west of VW, and only 3 touching the pocket. Channel report:
       Metal2 peaks 77.8% in VW and 74.4% in VE (it fails above 70%)
   * - five leaf-balancing rounds (the committed flow, commit
       ``71f20cb``)
     - balancing converged (858, 518, 97, 9, 0 leaves delayed), latest
       sink 2.90 ns; second route 5 overflows, 4.67 m; setup and hold met
       at the global route

What is left
------------

The overflows now lie at TB_0's pin edge (x 1332 to 1584 um), where three
clock nets and one signal net use a covered gcell just above the pins. The
detours that remain are in VW and at its mouths into S and C2, which the
write port's registers and the hold buffers of CS_H and CS_V now share:
VW's Metal2 is the layer nearest its limit.
