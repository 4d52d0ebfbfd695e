Forty-sixth run: the current RTL by a logic ECO on release 1.2's route
======================================================================

The forty-third run built the RTL of ``b38280b`` from its own synthesis
and left 50 routing shorts at row E's pin edge
(``runs/forty_third_run.rst``). The forty-sixth run keeps instead the
placement and route of release 1.2's layout, whose RTL (``9c6c793``)
differs from the current one in three places, and makes only the
netlist changes of the current RTL on that route: a logic ECO. All of it
ran through ``make`` with 8 threads in the main checkout, from commit
``9443382`` (base, logic ECO, ECO rounds, antenna) and ``73aadc6``
(touch-up, final, revision B, sign-off).

How it is built
---------------

* The base: ``eco/base_9c6c793.patch`` turns the current ``rtl/`` and
  ``constraints/mirbat_scl.sdc`` into ``9c6c793``'s in
  ``build/base_src``, and the flow's stages up to detailed routing run on
  them in ``build/base``. The flow scripts are those of release 1.2 but
  for the SDC's path, which the stages now take from the make variable
  ``SDC``. The base stages were first run in a checkout of release 1.2
  (``91bba47``) and their databases copied into ``build/base`` with
  their content hashes written by ``make``; a fresh clone of ``9443382``
  with ``build/`` empty then built ``build/base/droute/mirbat_scl.odb``
  byte for byte the same (below).
* The logic ECO (``eco/logic_eco.py``, ``eco/logic_eco.tcl``): of the
  18,316 sinks that both netlists have (data and reset pins of
  registers, inputs of clock gates and SRAMs, output ports), 6 simulate
  differently over 4,096 random patterns:

  .. code-block:: text

     logic ECO: 18316 sinks compared, 6 changed, 10 of 5 new registers
       sink u_deinterlace.lb_c_en_reg D
       sink u_deinterlace.lb_rd_en_reg D
       sink u_rst_sync_fifo_core.sync_meta_reg RESET_B
       sink u_rst_sync_fifo_core.sync_out_reg RESET_B
       sink u_rst_sync_fifo_video.sync_meta_reg RESET_B
       sink u_rst_sync_fifo_video.sync_out_reg RESET_B
     logic ECO: 5 registers and 5 gates added, 16 pins connected, 5 tie cells
     logic ECO: removed _50738_ (sg13g2_a21o_1) on _00067_
     logic ECO: removed _50737_ (sg13g2_nor2_1) on _00066_

  The first two are the line-buffer read request gated by
  ``seq_abort``; the other four are the FIFO pointers' joint reset, now
  from ``fifo_joint_q_n_reg`` behind the two-flop ``u_joint_sync`` and
  ``core_held_n_reg`` and ``video_held_n_reg``. The removed checker
  assertion and the fetch checker's change leave no gate. The gates
  copied are an ``or2``, an ``inv`` and an ``o21ai`` for the joint reset
  and a ``nor2b`` and an ``a21o`` for the read requests; every other
  input comes from a net of the base that simulates alike
  (``u_deinterlace.c_write``, ``_25159_``, ``_24021_``,
  ``u_rst_sync_video.rst_out_n``, ``_23866_``). The five registers went
  onto two ``clk`` leaves with room (``clk_balance_3_11_net14223`` and
  ``clk_balance_2_235_net14084``), each synchronizer's two stages on one
  leaf, and legalization moved a new cell 36.6 um at most. 29 nets were
  routed again, and the detailed router ended at the base's 2 markers.
  Run with the base's netlist in place of the current one, the script
  finds 0 changed sinks.
* ``signoff run`` of ``equiv``, ``structure`` and ``crossings`` on the
  logic ECO's database, with a scratch configuration that named it as the
  layout, passed: ``PASS equiv 6 of 6``, ``PASS structure 7 of 7``,
  ``PASS crossings 8 of 8``.

From there the ECO stage's two rounds, the antenna stage and the final
stage ran unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - forty-sixth run
     - fortieth run
   * - base: detailed-routing markers
     - 2 (the base is the fortieth run's route)
     - 2
   * - logic ECO: cells added, removed; nets routed again; markers
     - 15 (5 registers, 5 gates, 5 ties), 2; 29; 2
     -
   * - before ECO round 1 (extracted): setup (TNS), hold
     - -0.95 ns (-2.37 ns), -0.07 ns
     - -0.95 ns (-2.37 ns), -0.07 ns
   * - ECO round 1: SRAM pin buffers, driver buffers, drivers resized,
       clock leaves resized; cells; nets; routes over 150 um longer, given
       back their old guides
     - 11, 15, 14, 6; 80; 167; 50, 44
     - 11, 15, 15, 6; 81; 169; 49, 44
   * - before ECO round 2: setup, hold
     - -0.03 ns, -0.10 ns
     - -0.12 ns, -0.10 ns
   * - ECO round 2: driver buffers, drivers resized; cells added or
       resized; nets routed again
     - 0, 2; 7; 14
     - 2, 2; 11; 26
   * - antenna stage: rounds; markers; nets over the ratio
     - 2; 0; none
     - 2; 0; none

First sign-off (``9443382``)
----------------------------

``make signoff SIGNOFF_ARGS=--record`` then built revision B on the final
database and ran sign-off. Revision A:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 154 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_deinterlace.u_curve.u_curve_gate.u_cell/GATE 2.526 ns (at most 2.507), _34662_/Y 2.524 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _30436_/X 306.8 fF (at most 300)
   FAIL  routing      6 of 7 items passed, 966 s
           fail pending/*: nothing fails under the pending row mirbat_scl:routing: remove the row
   FAIL  clocks       16 of 17 items passed, 273 s
           fail pending/*: nothing fails under the pending row mirbat_scl:clocks: remove the row
   PASS  drc          3 of 3 items passed, 2123 s
   SIGNOFF FAIL mirbat_scl (not signed off): 27 passed; failed: routing, clocks; open: electrical; not applicable: frozen, rebuilt, levels, record

with setup +0.248 ns, hold +0.068 ns, cell area 8.3579e5 um2, wire
3.5684e6 um and 58.12 mW. Every other check passed, LVS, gate-level
simulation, equivalence, mutants and faults among them. Revision B
passed ``frozen`` (8 of 8) and failed ``antenna``:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 131 s
           fail nets: 1 nets break an antenna rule: tile_wire_tdata_48_1 on Metal3 at tile_repeater_tdata_48_0/A (ratio 457.08, at most 200.00)

B's sign-off was stopped after its frozen check.

Diagnosis and fixes (``73aadc6``)
---------------------------------

* ``u_deinterlace.curve_load`` is an 830 um net from a
  ``sg13g2_nor2b_1`` to the curve unit's clock gate, and ``stg_rdata[13]``
  a 0.30 pF net behind a ``sg13g2_mux2_1``. Neither was among the ECO
  rounds' violators or routed again by them, and the flow's own final
  extraction reads both over their limits too (2.53 ns, 0.31 pF): their
  neighbours' routes changed after the second round read its
  extraction. In the fortieth run the nearest pins were at 299.8 fF and
  0.5743 ns. The new ``touchup`` stage (``flow/touchup.tcl``) reads the
  antenna stage's extraction and mends each violator by the ECO stage's
  rules; here it put a ``sg13g2_buf_8`` beside each driver, routed 4 nets
  again, and ended at 0 markers and no antenna net.
* B's antenna stage gave diodes to the 6 nets over the ratio and its
  route put ``tile_wire_tdata_48_1`` over it, with no second round. Its
  rounds now repeat, up to three, while B's nets stay over the ratio: in
  a trial on this A, the second round gave that net its diode and left
  none.

Sign-off (``73aadc6``)
----------------------

``make revb`` ran the touch-up, final and revision B stages. B's antenna
stage gave 3 diodes in its first round and 1 in its second, and left no
net over the ratio. The two levels were then judged side by side, with
the commands that ``make signoff`` runs one after the other:
``signoff run signoff/mirbat_scl.toml -j 7 --out build/signoff/mirbat_scl
--record`` and ``signoff run signoff/mirbat_scl_b.toml -j 8 --out
build/signoff/mirbat_scl_b -D build=build --record``. A's first attempt
read the GDS of the first sign-off, which ``make revb`` does not stream
again, and its LVS check failed on the touch-up's two buffers (114
shapes missing); it was stopped, ``make gds`` streamed A's GDS from the
final DEF, and A's sign-off ran again whole.

.. code-block:: text

   SIGNOFF PASS mirbat_scl: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS mirbat_scl_b: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup, hold (both modes, all corners)
     - +0.248 ns, +0.068 ns
     - +0.246 ns, +0.068 ns
   * - cell area, wire, power
     - 8.3584e5 um2, 3.5683e6 um, 58.12 mW
     - 8.3970e5 um2, 3.7230e6 um, 58.26 mW
   * - static IR drop, worse rail
     - 1.55 mV (0.13%)
     - 1.55 mV (0.13%)
   * - DRC; LVS; routing; antenna; electrical
     - 3 of 3; 12 of 12; 6 of 6; 1 of 1; 19 of 19
     - the same
   * - frozen (B against A's final database)
     -
     - 8 of 8

Both levels' figures are in ``runs/signoff.csv``.

``make views`` and ``make views-b`` then built both revisions' hand-off
views: ``doc/pins_a.inc`` and ``doc/pins_b.inc`` match the final
databases, and each revision's three timing models hold 210 delay tables
ordered slow > typical > fast (fast at most 0.456 of slow).

Our checks (``make own-checks``, ``make revb-own-checks``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset X-check; scan flush
     - 4 of 4; 16 of 16 (eight chains, two seeds), with the base's chain
       list (``db32aa2``: the first flush read the current RTL's own
       chain list and failed on ``u_joint_sync.sync_meta[0]_reg``, which
       is no scan flop)
   * - floorplan, on the base
     - 0 of 48 items failed (utilization 51.4%, S at 59.9%)
   * - clock tree, A and B
     - clk 2.711 ns and 0.522 ns, ``vid_clk`` 1.541 ns and 0.170 ns;
       passed
   * - R inputs
     - A 1.162 ns at 4.5 ns, B 0.461 ns at 5.2 ns, both at
       ``u_fetch.skid_addr[11]_reg/D``; passed
   * - band wires; B's pins; B's instances
     - passed; passed; 260 added and 2 resized (0.62%), 5 moved (0.01%)
   * - channel routing, on the base's global route
     - failed: VW Metal2 196 of 189 usable tracks (72.6%) in its peak
       row, as in the fortieth run; open in ``signoff/pending``

B's own timing report (``build/revb/tile.rpt``, from ``eco/revb_final.tcl``)
reads +0.029 ns of setup at the slow corner on ``tile_tready``'s path to
``u_tile_out.skid[0][16]_reg``, which runs through ``hold14915``, a hold
buffer of A's ECO round, between the last repeater and the port buffer
``input51``; the fortieth run's B read +0.312 ns there. Sign-off times the
same path at +0.246 ns, B's worst setup slack: its launch reference pin
(``u_vscale.u_acc_2e.rdata[23]_reg/CLK``) is at 2.458 ns against the
flow report's 2.500 ns, and its cell delays along the path are a few
percent shorter (``_49482_`` 0.458 ns against 0.476 ns). Where the rest
of the 0.2 ns comes from was not looked into. The tile outputs
keep +2.05 ns of setup (``tile_tdata[17]``) and +0.45 ns of hold
(``tile_tlast``) in the same report.

Reproduction
------------

``make signoff`` in a fresh clone of ``9443382`` with ``build/`` empty (8
threads) gave ``build/base/droute``, ``build/logic_eco``, ``build/eco``
and ``build/antenna`` databases byte for byte those of the main
checkout; it was stopped in revision B's antenna stage, whose script
``73aadc6`` then changed.

``make revb`` in a fresh clone of ``73aadc6`` with ``build/`` empty (8
threads, beside other work, at low priority) then rebuilt every stage
from synthesis: its ``antenna``, ``touchup`` and ``final`` databases, A's
final DEF and netlist, and B's final database, DEF and netlist are byte
for byte those that sign-off judged; B's GDS differs only in the dates
that each structure record carries. That clone did not run sign-off.
