Thirty-first run: antenna rounds repeated (adopted), and the thirtieth run from a clean checkout
================================================================================================

The thirtieth run's antenna stage ran its one round of diodes and left 7
nets over the ratio, up to 776.5 on Metal4 (``runs/thirtieth_run.rst``).
Second rounds had been tried twice: in the eleventh sign-off run a second
``repair_antennas`` cleared the last 3 nets but took the router from 23
markers to 46, and in the eighteenth run a diode of our own beside each
gate still over the ratio cleared the last 2 but took the router from 10
markers to 20, the Metal4 shorts at the R0 pin edges
(``runs/eleventh_signoff.rst``, ``runs/eighteenth_run.rst``). Since then
the flow runs the pin-edge via guide edit before each detailed route,
which keeps such via stacks off the macros' supply bars.

The thirty-first run took the thirtieth run's flow and repeated the
antenna stage's round, up to three times, while ``check_antennas`` found
nets over the ratio, each round with the guide edit before its routing
(``flow/antenna.tcl``). It ran the antenna and final stages by hand with
8 threads on a copy of the thirtieth run's ECO database, then the GDS,
our clock check and ``signoff run signoff/mirbat_scl.toml -j 7``, in a
trial checkout whose ``signoff/pending`` still held the ninth run's rows.

.. list-table::
   :header-rows: 1

   * - figure
     - thirty-first run
     - thirtieth run
   * - antenna rounds: nets over the ratio, diodes; router markers after
       the round
     - 138, 252; 2; then 7, 9; 4
     - 138, 252; 2
   * - nets left over the ratio (OpenROAD)
     - 0
     - 7
   * - final stage: setup, hold
     - 0.00 ns, 0.00 ns (met)
     - 0.00 ns, 0.00 ns
   * - own clock check: clk insertion, skew
     - 2.724 ns, 0.370 ns; passed
     - 2.726 ns, 0.370 ns; passed

Sign-off:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 25 passed; failed: antenna;
   open: routing, lvs, clocks, electrical; not applicable: lock, frozen,
   rebuilt, levels

``antenna`` failed only on its pending row, under which nothing fails any
more (0 nets break an antenna rule). The row is removed with this run.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - thirty-first run
     - thirtieth run
   * - setup; hold
     - +0.216 ns; +0.064 ns
     - +0.225 ns; +0.044 ns
   * - routing shorts; LVS; DRC
     - 1 (VSS and ``u_fetch.line_base[25]``, the same); 1 short; clean
     - 1; 1; clean
   * - antenna nets
     - 0
     - 7
   * - slew and capacitance at the slow corner
     - 24 (worst ``u_config.u_cs_h.u_macro/A_DIN[6]`` 2.847 ns) and 9
       (worst ``place9188/X`` 451.2 fF)
     - 28 and 8
   * - clock slew at typical
     - 204.17 ps, 6 pins
     - 204.17 ps
   * - cells' area
     - 835,235 um2
     - 835,186 um2

The router's two further markers after the second round did not reach
sign-off, whose routing check found the same one short as in the
thirtieth run. That short is the detailed-routing stage's own, kept
through the ECO and the antenna rounds (each stage's ``drc.rpt`` names
it): ``u_fetch.line_base[25]`` runs Metal4 from CS_H's bottom edge
(y 162.54 um) up to 168.1 um at x 643.6 to 644.3 um, over the macro and
across its VSS bar. The net's global-route guides (``groute/mirbat_scl.guide``)
give it Metal4 only at x 676.8 to 684.0 um below the macro and a Metal5
box from 153.6 to 175.2 um that takes in the two gcell rows over the
macro, so the router left its Metal4 guide to climb to that Metal5 box
32 um further west. Why the guide edit left the Metal5 box over the
macro for this net was not read. The run is adopted as revision A, and revision B is built
again on it (``runs/revision_b_thirtieth.rst`` keeps B on the thirtieth
run). A second sign-off run of A with ``--record``, on the same
database, gave the same figures and wrote them to ``runs/signoff.csv``.
Our own checks of A, with the commands of the ``Makefile``: reset, scan
flush, floorplan, clock tree, band and R inputs (2.145 ns of slack at
4.5 ns) passed; the channel check failed on VW's Metal2 at 72.6%, the
thirtieth run's global route.

Revision B on this run
----------------------

Revision B's three stages and GDS ran with the commands of
``eco/revb.mk`` on this run's final database, whose tie cells and
``tile_tready`` port buffer keep the names that the ``[frozen]``
exceptions give. The ECO moved the 68 tile pins and put in 256 repeaters
on 64 nets as before, routed 71 nets again and ended at 2 router
markers, A's short. Its antenna stage found 8 nets over the ratio, all
of them B's (``vid_data[1]`` and seven tile nets), gave each a diode,
and left none.

``signoff run signoff/mirbat_scl_b.toml -j 8 -D build=build --record``:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl_b (not signed off): 25 passed; failed: antenna;
   open: routing, lvs, clocks, electrical; not applicable: lock, rebuilt,
   levels, record

Here too ``antenna`` failed only on its pending row, which is removed.
``frozen`` passed all eight items. B's figures: setup +0.216 ns and hold
+0.064 ns as A's, tile outputs at 5.0 ns +2.05 ns setup
(``tile_tdata[42]``) and +0.49 ns hold (``tile_tlast``) and
``tile_tready`` +0.175 ns setup and +0.691 ns hold (final stage), cell
area 839,113 um2, wire 3,711,774 um, power 58.21 mW; A's short, LVS
short, clock slew and 24 slew and 9 capacitance misses. B's own checks
passed: pins, R inputs (+0.488 ns at 5.2 ns), instances (264 added and
2 resized of 42,168, 0.63%; 5 moved, 0.01%) and clock (equal to A's).
The views of both revisions were built with the commands of
``flow/views.mk`` on this run's final databases; the pin tables that
they write equal ``doc/pins_a.inc`` and ``doc/pins_b.inc``.

The thirtieth run from a clean checkout
---------------------------------------

While this run went on, ``make signoff`` ran in a fresh clone at
``0948462`` (the thirtieth run's flow) with ``build/`` empty and an empty
``HOME``, beside the trial runs on the same 15 cores. It rebuilt revision
A from the RTL to the GDS in 44 minutes (16:32 to 17:16 UTC): the
global route's guides, the ECO's database, the final DEF and the final
netlist are byte for byte the thirtieth run's, and the final stage's
timing report reads the same. It was stopped during revision B's
antenna stage, before sign-off, once the thirty-first run was adopted:
the stages before the antenna stage are the same in both flows, so the
clean checkout shows that ``make`` makes the ECO database from which the
thirty-first run's antenna stage started. The thirty-first run's
antenna and final stages themselves have not yet run under ``make``.
