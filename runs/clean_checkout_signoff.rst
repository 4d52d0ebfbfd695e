make signoff from a clean checkout
==================================

``make signoff`` ran in a fresh clone at commit ``dd7ce0b`` (whose flow
files are those of the head), with ``build/`` empty and an empty
``HOME``, on 8 threads, beside trial runs of 8 threads on the same
15 cores. It rebuilt revision A from the RTL, then revision B by its ECO
on A's final database, and ran ``signoff run`` on both levels and our own
checks of both.

Revision A came out identical to the ninth sign-off run's: the final DEF
and netlist are byte for byte the same, the detailed-routing and antenna
stages' router reports too, and the GDS differs only in its header's
date. Sign-off of A gave the ninth run's figures:

.. code-block:: text

   figures: bench_line_cycles=1920 synth_cells=33108 die_area_um2=4.3026e+06
   core_area_um2=4.2671e+06 cell_area_um2=8.3335e+05 wire_length_um=3.5274e+06
   power_mw=58.014 period_ns=10 setup_slack_ns=0.11432 hold_slack_ns=0.019743
   timed_endpoints=30761 exceptions=19 excepted_endpoints=162 max_delays_ns=73.468
   SIGNOFF OPEN mirbat_scl (not signed off): 25 passed; open: routing, antenna,
   lvs, clocks, electrical; not applicable: lock, frozen, rebuilt, levels

Synthesis to the GDS of A took 1 hour 17 minutes (03:59 to 05:16 UTC),
B's stages to its GDS 17 minutes, and sign-off of A 45 minutes, which
its DRC check (2,680 s, run beside the others) sets.

Revision B, built by its ECO on that A, and the own checks:

.. code-block:: text

   SIGNOFF OPEN mirbat_scl_b (not signed off): 26 passed; open: routing,
   antenna, lvs, clocks, electrical; not applicable: lock, rebuilt, levels
   own checks failed: channel-routing clock-tree
   revision B's own checks failed: none
   own checks of revision A: failed
   own checks of revision B: passed

The figures and verdicts are those of the ninth sign-off run and of
``runs/revision_b_first.rst``: A misses our channel check (VW Metal2) and
clock check (clk skew 0.698 ns), and ``make signoff`` ends with an error,
as it must while either level is not signed off. The whole target took
3 hours 13 minutes (03:59 to 07:12 UTC); B's sign-off, 54 minutes, ran
alone after A's.
