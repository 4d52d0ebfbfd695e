Thirty-second run: the last route's marker nets routed again in the antenna rounds (adopted)
============================================================================================

The thirty-first run's one routing short, and the LVS short that it made,
came from the detailed-routing stage and stayed through the ECO and both
antenna rounds: ``u_fetch.line_base[25]`` ran Metal4 at x 643.7 um from
147.0 um up to 168.0 um, across CS_H's VSS bar above its bottom edge at
162.54 um, then Metal5 east (the routed DEF). Its global-route guides run
Metal3 east along the channel row from its pin to x 676.8 to 684.0 um,
climb Metal4 there and take a Metal5 box from 153.6 to 175.2 um east of
x 676.8 um; the Metal4 at x 643.7 um lies outside every guide of the net.
The detailed router's log shows the marker count at 2 from the twelfth
of its sixteen search rounds to the last, so the router kept a wire that
it had made off the guides while it searched and did not find a way out
of it.

Trial on the thirty-first run's final database: the net's wire deleted,
its guides kept, and ``detailed_route`` run again (the script of this
trial was not committed; it is the same few steps as the stage below).
The router routed the net from its guides and ended at 0 markers after
its fourth round; ``check_antennas`` on the net found no violation.

The change (``flow/antenna.tcl``, commit ``8cc0b47``): the antenna
stage's rounds, up to three, now run while nets are over the ratio or the last route left
markers on signal nets, the first time the ECO's (``eco/drc.rpt``, now an
input of the stage in the ``Makefile``) and then the round's own. The
signal nets that a marker names lose their wires before the round's
detailed route, which routes them again from their guides. The stage ran
by hand with 8 threads on a copy of the thirty-first run's ECO database,
then the final stage, the GDS, our clock check and
``signoff run signoff/mirbat_scl.toml -j 8 --record``, in a checkout whose
``signoff/pending`` still held the thirty-first run's rows.

.. list-table::
   :header-rows: 1

   * - figure
     - thirty-second run
     - thirty-first run
   * - antenna round 1: nets over the ratio; marker nets routed again;
       router markers after the round
     - 138; 1 (``u_fetch.line_base[25]``); 0
     - 138; none; 4 (the short, reported twice)
   * - antenna round 2: nets over the ratio; markers after the round
     - 7; 0
     - 7; 4
   * - nets left over the ratio (OpenROAD)
     - 0
     - 0
   * - final stage: setup, hold
     - 0.00 ns, 0.00 ns (met)
     - 0.00 ns, 0.00 ns
   * - own clock check: clk insertion, skew
     - 2.739 ns, 0.385 ns; passed
     - 2.724 ns, 0.370 ns; passed

Sign-off:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 25 passed; failed: routing,
   lvs; open: clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, record

``routing`` and ``lvs`` failed only on their pending rows, under which
nothing fails any more:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 651 s
           fail pending/*: nothing fails under the pending row mirbat_scl:routing: remove the row
   FAIL  lvs          12 of 13 items passed, 819 s
           fail pending/*: nothing fails under the pending row mirbat_scl:lvs: remove the row

Both rows are removed with this run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - thirty-second run
     - thirty-first run
   * - setup; hold
     - +0.216 ns; +0.058 ns
     - +0.216 ns; +0.064 ns
   * - routing shorts; LVS; DRC
     - none; clean; clean
     - 1; 1 short; clean
   * - antenna nets
     - 0
     - 0
   * - slew and capacitance at the slow corner
     - 24 (worst ``u_config.u_cs_h.u_macro/A_DIN[6]`` 2.847 ns) and 9
       (worst ``place9188/X`` 449.1 fF)
     - 24 and 9
   * - clock slew at typical
     - 204.19 ps, 6 pins
     - 204.17 ps, 6 pins
   * - cells' area (sign-off's figure)
     - 8.3524e5 um2
     - 8.3524e5 um2

The run is adopted as revision A: its flow is the thirty-first run's with
this antenna stage, so ``make`` makes the same database from the same
ECO database. Electrical and clock slew stay open, with their causes
unchanged (``runs/thirty_third_run.rst`` takes them on).

Revision B on this run
----------------------

Revision B's three stages and GDS ran with the commands of
``eco/revb.mk`` on this run's final database. The ECO moved the 68 tile
pins and put in 256 repeaters on 64 nets, routed 71 nets again and ended
at 0 router markers (2 on the thirty-first run's database, A's short).
Its antenna stage gave a diode to each of B's 8 nets over the ratio
(``vid_data[1]`` and seven tile nets) and left none.

``signoff run signoff/mirbat_scl_b.toml -j 8 -D build=build --record``:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl_b (not signed off): 26 passed; failed:
   routing, lvs; open: clocks, electrical; not applicable: lock, rebuilt,
   levels, record

``routing`` and ``lvs`` failed only on their pending rows ("nothing fails
under the pending row mirbat_scl_b:routing: remove the row", and the
same for ``lvs``), which are removed. ``frozen`` passed all eight items.
B's figures: setup +0.216 ns and hold +0.058 ns as A's, cell area
8.3911e5 um2, wire 3.7118e6 um, power 58.21 mW; the tile outputs at
5.0 ns +2.05 ns setup (``tile_tdata[42]``) and +0.49 ns hold
(``tile_tlast``), and ``tile_tready`` +0.175 ns setup and +0.691 ns hold
(``build/revb/tile.rpt``), the same as on the thirty-first run; A's clock
slew and 24 slew and 9 capacitance misses.

The thirty-second run's flow from a clean checkout: release 1.1
----------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
``b93c0cc`` (the flow of ``8cc0b47``) with ``build/`` empty and an empty
``HOME``, from 20:06 to 21:33 UTC, beside the thirty-third to thirty-fifth
runs on the same 15 cores. It built revision A from the RTL to the GDS
(20:53), revision B by its ECO (21:00), ran ``signoff run --release`` on
both levels and our own checks of both. The global route's guides, the
ECO's database, the final DEF and netlist and revision B's final DEF are
byte for byte the thirty-second run's, so the run by hand above and
``make`` give the same layout.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF FAIL mirbat_scl_b (not signed off): 29 passed; failed: clocks, electrical; not applicable: lock, rebuilt, levels
   own checks of revision A: failed
   own checks of revision B: passed

The release bars fail every open item: the clock slew and electrical
items of ``signoff/pending``, with the figures above. The record check
passed all 16 items against ``runs/signoff.csv``. Of our own checks of A,
only the channel check failed (VW's Metal2 at 72.6%). This is release
1.1 (``doc/release_notes.rst``).
