Thirty-sixth run: the slow clock leaves resized by the ECO (adopted), with the thirty-seventh and thirty-eighth runs
====================================================================================================================

The thirty-sixth run took the thirty-second run's routed database (its
detailed-routing stage, which the thirtieth run made) and ran the stages
from the ECO on by hand with 8 threads and the commands of the
``Makefile``, with the thirty-fifth run's clock step added to
``flow/eco.tcl`` alone (``runs/thirty_fifth_run.rst``): after
``repair_design``, the driver of each clock leaf with a register sink
over 0.22 ns, or an SRAM clock pin over 0.45 ns, at the slow corner on the
extracted wires becomes a ``sg13g2_buf_8``. It resized 6 leaf-balancing
buffers: ``clk_balance_2_613855`` (the u_config leaf that missed sign-off's
clock slew bar since the ninth run), ``clk_balance_2_313852`` (the other
u_config leaf, 0.223 ns), and ``clk_balance_5_214257``,
``clk_balance_5_314258``, ``clk_balance_5_614261`` and
``clk_balance_5_714262``, which drive the line buffers' and accumulators'
clock pins. The flow is commit ``3dc5d3e``, whose ``flow/eco.tcl``
differs from the run's only in a comment.

Its checkout held the whole build (synthesis included) for sign-off:
``signoff run signoff/mirbat_scl.toml -j 8 --record``.

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 27 passed; failed: clocks;
   open: electrical; not applicable: lock, frozen, rebuilt, levels, record

``clocks`` failed only on its pending row ("nothing fails under the
pending row mirbat_scl:clocks: remove the row"), which is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - thirty-sixth run
     - thirty-second run
   * - ECO: cells added or resized; nets routed again; routes over
       150 um longer, given back their old guides
     - 53; 129; 15, 3
     - 85; 192; 15, 4
   * - ECO: hold buffers
     - 24
     - 62
   * - antenna stage: rounds; router markers after the last
     - 3; 3 (see below)
     - 2; 0
   * - final stage: setup, hold
     - met, met
     - met, met
   * - own clock check: clk insertion, skew
     - 2.702 ns, 0.536 ns; passed
     - 2.739 ns, 0.385 ns; passed
   * - sign-off: setup; hold
     - +0.252 ns; +0.060 ns
     - +0.216 ns; +0.058 ns
   * - sign-off: routing; LVS; DRC; antenna
     - no short; clean; clean; no net
     - the same
   * - sign-off: clock slew at typical
     - met
     - 204.19 ps (6 pins)
   * - sign-off: slew and capacitance misses at the slow corner
     - 20 and 10 (worst CS_H ``A_DIN[6]`` 2.948 ns; ``place9188/X``
       491.4 fF)
     - 24 and 9 (2.847 ns; 449.1 fF)
   * - sign-off: cell area, wire, power
     - 8.3465e5 um2, 3.5586e6 um, 58.06 mW
     - 8.3524e5 um2, 3.5573e6 um, 58.07 mW
   * - static IR drop (sign-off)
     - VDD 0.79 mV, VSS 1.55 mV
     - VDD 0.82 mV, VSS 1.55 mV

The four slew misses that went are the line buffers' clock pins; the
coefficient stores' and the other data pins stay. ``place9188``'s net was
routed again by the ECO (a cell on it changed) with guides of 2,858 um
against 2,297 um, and drives 491.4 fF against 449.1 fF.

The antenna stage routed ``u_fetch.line_base[25]`` again in each of its
three rounds, and the router's report after the last still names a
Metal4 short of that net to VSS at (642.14 to 642.34, 164.9 to 168.1) um.
The final DEF has no wire of the net there: it runs Metal3 along y
150.36 um to x 677.28 um and climbs there, below CS_H. Sign-off's routing,
LVS and DRC checks all passed. Why the router's report and its database
disagree was not read.

The run is adopted as revision A, and revision B is built again on it
(below).

Revision B on this run
----------------------

Revision B's three stages and GDS ran with the commands of
``eco/revb.mk`` on this run's final database. The ECO moved the 68 tile
pins and put in 256 repeaters on 64 nets, routed 71 nets again and ended
at 0 router markers; its antenna stage gave a diode to each of B's 5 nets
over the ratio (five tile nets) and left none.

``signoff run signoff/mirbat_scl_b.toml -j 8 -D build=build --record``:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl_b (not signed off): 28 passed; failed: clocks;
   open: electrical; not applicable: lock, rebuilt, levels, record

``clocks`` failed only on its pending row, which is removed; ``frozen``
passed all eight items. B's figures: setup +0.252 ns and hold +0.060 ns
as A's, cell area 8.3851e5 um2, wire 3.7131e6 um, power 58.21 mW; the
tile outputs at 5.0 ns +1.98 ns setup (``tile_tdata[13]``) and +0.45 ns
hold (``tile_tlast``), and ``tile_tready`` +0.244 ns setup and +0.663 ns
hold (``build/revb/tile.rpt``); A's 20 slew and 10 capacitance misses.

Own checks, with the commands of the ``Makefile``: reset, scan flush, floorplan (0 of 48 items
failed), utilization, clock tree (above), band and R inputs (2.327 ns of
slack at 4.5 ns) passed, and the channel check failed on VW's Metal2 at
72.6%, the thirtieth run's global route, which this run keeps. B's pin,
R input (+0.480 ns at 5.2 ns), instance (261 added and 2 resized of
42,127, 0.62%; 5 moved, 0.01%) and clock checks passed. The views of both
revisions were built with the commands of ``flow/views.mk`` on the two
final databases, and the pin tables that they write equal
``doc/pins_a.inc`` and ``doc/pins_b.inc``.

The thirty-seventh run: buffers at the SRAM pins as well
--------------------------------------------------------

The thirty-seventh run was the thirty-sixth with the thirty-fifth run's
buffers at the SRAM pins over their limit kept (9 of them), without its
buffers beside drivers, from the same database.

.. list-table::
   :header-rows: 1

   * - figure
     - thirty-seventh run
     - thirty-sixth run
   * - ECO: cells added or resized; nets routed again; routes over
       150 um longer, given back their old guides
     - 62; 146; 19, 5
     - 53; 129; 15, 3
   * - final stage: setup
     - -0.11 ns (TNS -0.21 ns)
     - met
   * - sign-off: setup; hold
     - -0.017 ns (2 endpoints, ``u_vscale.stage_odd_read_reg`` to
       ``u_config.g_matrix[2].value[13]_reg``); +0.057 ns
     - +0.252 ns; +0.060 ns
   * - sign-off: clock slew at typical
     - 164.29 ps at ``u_config.cfg_fs_base[28]_reg`` (5 pins)
     - met
   * - sign-off: slew and capacitance misses at the slow corner
     - 11 and 7 (of the SRAM pins only CS_H's and CS_V's ``A_DIN[2]``;
       ``place9188/X`` 594.5 fF)
     - 20 and 10

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 26 passed; failed: slack;
   open: clocks, electrical; not applicable: lock, frozen, rebuilt,
   levels, record

The SRAM pin buffers take the SRAM misses from 15 to 2, but every net
that the ECO touches is routed again by the incremental route, which goes
round what the full route left: ``place9188``'s net came out longer
again, and the path through it missed setup. Its flow is trial commit
``4c1e208``, reverted by ``8cc8402``. The clock step's resized
buffers are routed again the same way: the other u_config leaf's net,
``clk_balance_2_3_net13852``, got guides of 1,735 to 1,822 um against
799 um in the thirty-fifth to thirty-seventh runs, and in the
thirty-seventh its registers came out at 164.29 ps, over the bar. Not
adopted.

The thirty-eighth run: the marker net's neighbours routed again
---------------------------------------------------------------

Before the thirty-sixth run's sign-off had read its layout, the router's
report of the short above looked like a short that sign-off would find.
The thirty-eighth run took the thirty-sixth run's ECO database and an
antenna stage that, when a net that a round had routed again stood in a
marker again, also routed again every signal net with a guide within
7.2 um of the marker. Its second and third rounds routed 36 nets again
(the marker net and 35 neighbours); the router's report after the third
round still named the same short, 3 markers. It was stopped after its
final stage, when the thirty-sixth run's sign-off passed routing and LVS;
the change is trial commit ``5513c18``, reverted by ``829953c``, and not
in the flow.

The head's flow from a clean checkout
-------------------------------------

``make signoff`` ran in a fresh clone of ``2760cd0`` (the flow of
``3dc5d3e``) with ``build/`` empty and an empty ``HOME``, from 23:02 UTC,
beside other work. It built revision A from the RTL to the GDS by 23:50
and revision B by its ECO by 00:02. The global route's guides, the
detailed route's, ECO's, antenna stage's and final databases, the final
DEF and netlist, and revision B's final DEF and netlist are byte for
byte the thirty-sixth run's. Its sign-off had reported 25 checks passed,
electrical open and no failure when it was stopped at 00:25 UTC to land
this record; it gave no verdict, and the head's flow has no release run
yet.
