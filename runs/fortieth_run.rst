Thirty-ninth and fortieth runs: electrical repair on the extracted wires, in two ECO rounds
===========================================================================================

Both runs took the thirty-sixth run's detailed-routing database (the
thirtieth run's route, which the thirty-second and thirty-sixth runs
share) and ran the stages from the ECO on by hand, with 8 threads and
the commands of the ``Makefile``, in a trial checkout of their own.

Diagnosis
---------

The thirty-sixth run's ECO log and the thirty-seventh run's databases
were read:

* ``repair_design`` in the ECO found 35 slew and 31 capacitance
  violations on the extracted wires and resized 21 cells, yet sign-off
  still found 20 and 10. The ECO's timer has no wires for a net that a
  repair changes (``EST-0027: no estimated parasitics. Using wire load
  models.``), so its view of the repaired nets is not the extraction's.
  ``place9188``, a ``sg13g2_buf_1`` driving four loads over about
  2.3 mm, was left at 491.4 fF (limit 300 fF).
* In the thirty-seventh run, 14 of the 19 nets that the incremental
  route made over 150 um longer kept their new route because a pin lay
  more than one gcell from the old guides. Each such pin belonged to a
  cell that repair had resized (``sg13g2_nor2_1`` to ``_2`` and the like)
  and that detailed placement, with every unchanged cell locked, had
  moved 11 to 34 um (``_36757_`` 33.5 um, ``_36758_`` 11.7 um); the
  clock leaf buffer ``clk_balance_2_313852``, made a ``sg13g2_buf_8``,
  had moved 12 um. ``net9188`` went from 2,297 um of guides to 4,615 um.
* Of the thirty-sixth run's misses: 11 SRAM input pins, long nets behind
  weak drivers (``place9188``, ``_35639_``, ``_30477_``), the scan-out
  port buffers (``sg13g2_buf_1``, up to 316.9 fF) and two SRAM outputs
  (``A_DOUT[43]`` of TB_0 and ACC_0E, 66.4 and 65.5 fF against 64 fF),
  whose read paths had 2.1 to 2.5 ns of setup slack.

Changes (``flow/eco.tcl``, ``flow/sram_routing.tcl``, ``Makefile``)
-------------------------------------------------------------------

* The ECO reads the slew and capacitance violators on the extracted
  wires before it changes anything, and mends each net once: an SRAM
  input pin gets a ``sg13g2_buf_4`` of its own beside the pin; an SRAM
  output over its load a ``sg13g2_buf_4`` at the pin for all loads, when
  the pin's setup slack is at least 0.5 ns; a ``sg13g2_buf_N`` or
  ``sg13g2_inv_N`` driver becomes size 8; any other driver gets a
  ``sg13g2_buf_8`` beside it for all its loads. The net of each such
  buffer takes the old net's guides. ``repair_design`` runs after these,
  and after the clock step, on what is left.
* A net that the incremental route makes over 150 um longer gets its
  old guides back when each pin lies within eight gcells of them; a pin
  more than one gcell off gets a bridge of guides, Metal3 along its gcell
  row and Metal2 along the column of the nearest old guide, with via
  guides at the corner and up to that guide's layer.
* The ECO stage runs twice: the first round from the detailed route into
  ``eco1/``, the second on the first round's extracted wires into
  ``eco/``.

The thirty-ninth run had the first two changes in one round. Its load
pins were named from the database, whose names escape the brackets of
bus registers, so ``get_pins`` found none for six nets
(``STA-0363``, ``RSZ-3015``) and their buffers were not put in; its final
stage read setup -0.04 ns and hold -0.11 ns (at CS_V ``A_DIN[54]``, at
the slow corner, behind a driver buffer) and 12 slew misses. It was
stopped in sign-off. Its script was not committed: it was edited into
the fortieth run's in the same checkout. The fortieth run names drivers
and loads from the timer and fails the stage on a net without them, and
runs two rounds.

Fortieth run
------------

.. list-table::
   :header-rows: 1

   * - figure
     - fortieth run
     - thirty-sixth run
   * - ECO round 1: SRAM pin buffers, driver buffers, drivers resized,
       clock leaves resized
     - 11, 15 (3 at SRAM outputs), 15, 6
     - (repair_design alone: 21 resized), 6
   * - ECO round 1: cells added or resized; nets routed again; routes
       over 150 um longer, given back their old guides
     - 81; 169; 49, 44
     - 53; 129; 15, 3
   * - ECO round 2: before it, on round 1's extracted wires
     - setup -0.12 ns, hold -0.10 ns, 12 slew and 4 capacitance
       violators (``net9171``, kept on a 4,766 um route in round 1 since
       a pin lay further than eight gcells)
     -
   * - ECO round 2: driver buffers, drivers resized, hold buffers; cells
       added or resized; nets routed again
     - 2, 2, 4; 11; 26 (1 over 150 um longer, given back its old guides)
     -
   * - antenna stage: rounds; router markers after the last
     - 2; 0
     - 3; 3
   * - final stage: setup, hold; slew and capacitance violators
     - met, met; none
     - met, met; 31 pins
   * - own clock check: clk insertion, skew
     - 2.698 ns, 0.531 ns; passed
     - 2.702 ns, 0.536 ns; passed
   * - sign-off: setup; hold
     - +0.212 ns; +0.067 ns
     - +0.252 ns; +0.060 ns
   * - sign-off: slew, capacitance and fanout misses
     - none at any corner in either mode (nearest: CS_V ``A_DIN[34]``
       0.5743 ns against 0.5952 ns; ``place10686/X`` 299.8 fF against
       300 fF)
     - 20 and 10 at the slow corner
   * - sign-off: routing; LVS; DRC; antenna; clock slew at typical
     - no short; clean; clean; no net; 126.25 ps
     - the same; met
   * - sign-off: cell area, wire, power
     - 8.3547e5 um2, 3.5645e6 um, 58.08 mW
     - 8.3465e5 um2, 3.5586e6 um, 58.06 mW
   * - static IR drop (sign-off)
     - VDD 0.79 mV, VSS 1.55 mV
     - VDD 0.79 mV, VSS 1.55 mV

Sign-off, ``signoff run signoff/mirbat_scl.toml -j 8 --record`` in the
trial checkout, whose ``signoff/pending`` still held the electrical row:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 121 s
           fail pending/*: nothing fails under the pending row mirbat_scl:electrical: remove the row
   SIGNOFF FAIL mirbat_scl (not signed off): 28 passed; failed: electrical;
   not applicable: lock, frozen, rebuilt, levels, record

Every other check passed. The electrical rows of both levels are removed
from ``signoff/pending``, and the flow is commit ``55f984a``.

Weaknesses seen
---------------

* The nearest items pass by little: ``place10686/X`` at 299.8 fF against
  300 fF, and CS_V ``A_DIN[34]`` at 0.5743 ns against 0.5952 ns.
* Detailed placement in the ECO moved a cell up to 110 um (122 um in the
  second round), with every unchanged cell locked. A net with a pin
  further than eight gcells from its old guides keeps the incremental
  route's detour (``net9171``: 965 um to 4,766 um of guides in round 1);
  the second round repaired it on the extracted wires.
* The ECO's own timer still reads the nets that a round changes without
  wires; the second round is what sees them extracted. A third round was
  not run.

Revision B on the fortieth run
------------------------------

Revision B's three stages and GDS ran with the commands of
``eco/revb.mk`` on the fortieth run's final database. The ECO moved the
68 tile pins and put in 256 repeaters on 64 nets in four stations,
routed 71 nets again and ended at 0 router markers; its antenna stage
gave a diode to each of the 8 nets over the ratio (``vid_data[2]`` and
seven tile nets) and left none. From ``build/revb/tile.rpt``: the tile
outputs at 5.0 ns have +2.06 ns of setup (``tile_tdata[42]``) and
+0.50 ns of hold (``tile_tlast``), and ``tile_tready`` +0.312 ns of setup
and +0.630 ns of hold.

``signoff run signoff/mirbat_scl_b.toml -j 8 -D build=build --record``,
with ``signoff/pending`` as at commit ``55f984a`` (no electrical row):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 134 s
   PASS  frozen       8 of 8 items passed, 266 s
   SIGNOFF PASS mirbat_scl_b: 30 passed; not applicable: lock, rebuilt,
   levels, record

B's figures: setup +0.212 ns and hold +0.067 ns as A's, cell area
8.3935e5 um2, wire 3.719e6 um, power 58.22 mW. Both levels' figures are
in ``runs/signoff.csv`` (``--record``).

``make signoff`` from a clean checkout
--------------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
``55f984a`` with ``build/`` empty and an empty ``HOME``, from 01:47 UTC.
Its global route's guides, both ECO rounds' databases, the antenna
stage's database and the final DEF and netlist are byte for byte the
fortieth run's, and so are revision B's final DEF and netlist: the
helper procedure that ``55f984a`` added round the buffer insertion after
the run changed nothing. It was stopped at 02:55 UTC, early in A's
sign-off, since the committed
``runs/signoff.csv`` then held the thirty-sixth run's figures, which
sign-off's record check compares within 2%.

Release 1.2's run
-----------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of
``d551630`` (this record's first commit, with ``runs/signoff.csv`` from
this run) with ``build/`` empty and an empty ``HOME``, from 02:55 to
04:33 UTC beside other work. The global route's guides, the ECO's
database, the final DEF and netlist and revision B's final DEF and
netlist are again byte for byte this run's. Stage outputs were written
at: global route 03:02, detailed route 03:25, ECO rounds 03:36 and
03:40, antenna 03:51, revision B 04:00.

.. code-block:: text

   == verdicts
   SIGNOFF PASS mirbat_scl: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS mirbat_scl_b: 31 passed; not applicable: lock, rebuilt, levels
   own checks of revision A: failed
   own checks of revision B: passed

The one own check that failed is the channel check (``own checks failed:
channel-routing``), which ``signoff/pending`` lists.
