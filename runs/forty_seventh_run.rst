Forty-seventh run: the fetch's stale-burst repair by the logic ECO
=================================================================

RTL ``fe6d745`` mends a defect of the fetch. A burst launched before a
field's fetch start, and still outstanding then, was counted as one of the
new field's lines when its last beat was written, so a pass that started
with its T line unfilled was not flagged late. Each queue entry now carries
a stale flag, and a line counts only if its burst was launched since the
current fetch start. The fetch unit bench's ``held``, ``held_abort`` and
``held_edge`` runs fail before the change and pass after it
(``tb/README.rst``).

The layout is the forty-sixth run's recipe on this RTL: the base (release
1.2's RTL to detailed routing in ``build/base``, unchanged and not run
again), the logic ECO of the current RTL on it, the two ECO rounds, the
antenna, touch-up and final stages, and revision B by its ECO. All of it
ran through ``make`` with 8 threads in the main checkout at ``9a28faf``
(the flow's inputs are the same at ``0670b78``).

Logic ECO
---------

``eco/logic_eco.py`` first stopped on this RTL: the twenty bits of
``u_fetch.p_filled`` and ``t_filled`` read the new ``fill_stale``
register through a compare of ``fill_addr`` with word 959, which is true
in about two of the 4,096 random patterns, and most of them simulated
equal to the base. ``9a28faf`` makes every sink whose gates read a new
register an ECO sink, and never matches a net that reads a new register
to a base net.

.. code-block:: text

   logic ECO: 18316 sinks compared, 8 changed, 18 read a new register but simulate equal, 22 of 11 new registers
   logic ECO: 80 gates copied, written to build/logic_eco/edit.tcl
   logic ECO: 11 registers and 80 gates added, 48 pins connected, 7 tie cells
   logic ECO: 65 cells removed
   logic ECO: 98 cells placed, 157 nets routed again

The changed sinks are the six of the forty-sixth run and
``u_fetch.t_filled[0]`` and ``[1]``; the other eighteen counter bits read
the new register but simulate equal. The six new fetch registers
(``queue_stale[0]`` to ``[3]``, ``channel_stale``, ``fill_stale``) and the
five of the joint reset went onto three ``clk`` leaves with room, moved
92 to 204 um to each leaf's nearest sink, and legalization moved a new
cell 36.6 um at most. The detailed router ended at the base's 2 markers.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - forty-seventh run
     - forty-sixth run
   * - logic ECO: registers, gates, ties added; base gates removed; nets
       routed again; markers
     - 11, 80, 7; 65; 157; 2
     - 5, 5, 5; 2; 29; 2
   * - before ECO round 1 (extracted): setup (TNS), hold (TNS)
     - -0.95 ns (-2.37 ns), -0.08 ns (-0.47 ns)
     - -0.95 ns (-2.37 ns), -0.07 ns
   * - ECO round 1: SRAM pin buffers, driver buffers, drivers resized,
       clock leaves resized; cells; nets; routes over 150 um longer, given
       back their old guides
     - 11, 15, 14, 6; 86; 177; 50, 45
     - 11, 15, 15, 6; 81; 169; 49, 44
   * - before ECO round 2: setup, hold
     - -0.03 ns, -0.13 ns
     - -0.12 ns, -0.10 ns
   * - ECO round 2: driver buffers, drivers resized; cells; nets
     - 1, 3; 11; 22
     - 2, 2; 11; 26
   * - antenna stage: rounds; markers; nets over the ratio
     - 2; 0; none
     - 2; 0; none
   * - touch-up: pins over a slew or capacitance limit
     - 0 (no change)
     - 2 (a ``sg13g2_buf_8`` beside each driver)
   * - revision B: repeaters; nets routed again; markers; antenna rounds
       and diodes
     - 256; 71; 0; 1 round, 6 diodes
     - 256; not recorded; not recorded; 2 rounds, 3 and 1 diodes

Sign-off
--------

``make gds revb`` built both revisions, then the two levels were judged
side by side with the commands that ``make signoff`` runs one after the
other: ``signoff run signoff/mirbat_scl.toml -j 7 --out
build/signoff/mirbat_scl --record`` and ``signoff run
signoff/mirbat_scl_b.toml -j 8 --out build/signoff/mirbat_scl_b -D
build=build --record``.

.. code-block:: text

   SIGNOFF PASS mirbat_scl: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mirbat_scl_b: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - A, forty-seventh run
     - B, forty-seventh run
     - A and B, forty-sixth run
   * - setup, hold (both modes, all corners)
     - +0.259 ns, +0.068 ns
     - +0.259 ns, +0.068 ns
     - A +0.248 ns, B +0.246 ns; +0.068 ns
   * - worst setup path
     - ``u_vscale.word[0][0]_reg`` to ``u_vscale.acc_wdata[0][15]_reg``
     - the same
     - A internal, B ``tile_tready`` to ``u_tile_out.skid[0][16]_reg``
   * - cells at synthesis (sign-off's count)
     - 33,104
     - 33,104
     - 33,069
   * - cell area, wire, power
     - 8.3635e5 um2, 3.5742e6 um, 58.16 mW
     - 8.4022e5 um2, 3.7287e6 um, 58.30 mW
     - A 8.3584e5 um2, 3.5683e6 um, 58.12 mW; B 8.3970e5 um2,
       3.7230e6 um, 58.26 mW
   * - static IR drop, worse rail
     - 1.55 mV (0.13%)
     - 1.55 mV (0.13%)
     - 1.55 mV (0.13%)
   * - DRC; LVS; routing; antenna; electrical
     - 3 of 3; 12 of 12; 6 of 6; 1 of 1; 19 of 19
     - the same
     - the same
   * - frozen (B against A's final database)
     -
     - 8 of 8: 256 cells added, 2 resized, 5 moved, 331 nets routed
       again
     - 8 of 8
   * - bench; mutant survivors
     - 16 of 16, 1,920 line cycles; 7
     - the same
     - 16 of 16, 1,920; 6

The seventh surviving mutant is in the new logic: ``launch`` stuck at 1
as the condition that clears a queue entry's stale flag. The twelve runs'
fabric never leaves a burst outstanding at a fetch start; the fetch unit
bench's ``held`` and ``held_abort`` runs fail on it (``tb/README.rst``).

B's own timing report (``build/revb/tile.rpt``) now reads +0.381 ns on
``tile_tready``'s path to ``u_tile_out.skid[0][16]_reg``, where the
forty-sixth run's read +0.029 ns. Sign-off's worst setup slack in B is
+0.259 ns on an internal path, so it times that path at +0.259 ns or
better; we did not time it alone in sign-off's setup.

Our checks (``make own-checks``, ``make revb-own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X-check; scan flush
     - 4 of 4; 16 of 16 (eight chains, two seeds, the base's chain list)
   * - floorplan, on the base
     - 0 of 48 items failed (utilization 51.4%, S at 59.9%)
   * - clock tree, A and B
     - clk 2.707 ns and 0.533 ns, ``vid_clk`` 1.534 ns and 0.170 ns;
       passed
   * - R inputs
     - A 1.177 ns at 4.5 ns, B 0.476 ns at 5.2 ns, both at
       ``u_fetch.skid_addr[11]_reg/D``; passed
   * - band wires; B's pins; B's instances
     - passed; passed; 262 added and 2 resized (0.63%), 5 moved (0.01%)
   * - channel routing, on the base's global route
     - failed: VW Metal2 196 of 189 usable tracks (72.6%) in its peak
       row, the base's as before; open in ``signoff/pending``

The eleven registers that the logic ECO added are plain flip-flops on no
scan chain, so the chains are the base's and a scan test does not reach
the fetch's stale flags.

Reproduction
------------

``make revb`` in a fresh clone of ``0670b78`` with ``build/`` empty (8
threads, at low priority beside this run's sign-off) rebuilt every stage
from synthesis in 1 hour 34 minutes. Its base detailed route, synthesized
netlists, logic ECO database and edit, ECO, antenna, touch-up and final
databases, A's final DEF and netlist, and B's final database, DEF and
netlist are byte for byte those that sign-off judged. B's GDS differs only
in the dates of its library and structure records; ``make revb`` does not
stream A's GDS. The clone ran no sign-off.

``.ci/run`` in a fresh clone of ``792cb5a`` with an empty ``HOME`` passed
(7 passed, 0 failed).
