Integration notes
=================

Mirbat-SCL is delivered as a hard block for one lane of the multiviewer's
downscaler row, in two revisions. Revision A is the block as routed by the
flow. Revision B is an ECO on A's routed database for the top's next
floorplan, which takes the tile stream from the other end of the south
edge. It moves the tile pins from the east end of the south edge to its west end
and tightens the budgets of the AXI4 R inputs and the tile outputs. Both
revisions are delivered, and the top uses one of them.

This page lists what the chip team needs to place the block, feed it and
time it, first for revision A and then for what revision B changes. Port
behaviour is in :doc:`interface`, the arithmetic and field timing in
:doc:`specification`, and the floorplan in :doc:`floorplan`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 100 MHz, from the top's core clock tree. The block's own tree starts at
       the north pin, over the middle column, whose wire runs to a
       ``sg13g2_buf_16`` at the top of VE. Its insertion delay is to be at
       most 3.0 ns at the slow corner; the forty-seventh run measured
       2.707 ns with extracted parasitics (``runs/forty_seventh_run.rst``).
   * - ``vid_clk``
     - 74.25 MHz from the lane's video receiver, asynchronous to ``clk``.
   * - ``rst_n``
     - Shared with the lane's AXI4 port; the fabric must be reset with it.
       Asserted asynchronously, held low for at least 32 ``clk`` cycles and 16
       ``vid_clk`` cycles, with both clocks running.
   * - ``vid_rst_n``
     - The receiver's reset. Same minimum length.
   * - ``test_mode``, ``scan_en``
     - 0 in functional mode. In scan shift both are 1 and the resets are held
       high; clocks run at 20 MHz.

Either reset may be pulsed alone while the other domain runs. The block then
drops the field in progress and restarts at the next field start; no word
crosses in a corrupted state (see :doc:`specification`, "Reset of one
domain").

Receiver and field store
------------------------

The receiver must:

* write each field into one of three buffers at ``fs_base + n * 0x80_0000``,
  960 words per line at a pitch of 0x2000 bytes, pixel pairs in bits 39:0 and
  zero above;
* send a field-index packet (DID 0x51, SDID 0x01) in lines 0 to 15 of every
  field, naming the buffer it is writing;
* send configuration packets in the same window, and every coefficient bank
  that the control selects before it sets ``enable``.

The block reads two previous fields, 1,920 beats per field line, one line
ahead of use. The fabric must return a burst's beats in order and accept four
outstanding bursts; with a 64-cycle latency and a beat every cycle after it,
the block meets its throughput (``FIGURE line_cycles`` in the workload run).

Compositor
----------

Each field produces one tile of ``W`` by ``H`` pixels (see the
specification's decimator sections), one AXI4-Stream packet per line.
``tile_tuser`` marks a tile's first beat. If ``tile_tready`` stays low long
enough that both tile buffers are still full when the next line starts to
leave the vertical decimator, at the start of the pass that completes it, the
rest of that field's tile is dropped and ``stat_tile_drop`` is set.

The compositor must be ready on at least 60% of the cycles of every field
line period, that is 1,778 of any 2,963 consecutive cycles. At ratio 1/2 a
line needs 480 beats every 2,963 cycles. It is complete in its tile buffer
about 2,600 cycles after its pass starts, and its buffer must be free again
when the pass two lines later starts, 5,926 cycles after that start. That
leaves about 3,300 cycles for 480 beats, which the rule always covers. With
ready on 60% of the other cycles the beats take 800 cycles, so a single low
stretch of up to about 2,500 cycles never drops a line at ratio 1/2. A
compositor that is ready on 60% of cycles only over longer blocks does drop
lines: low for 3,608 of every 9,020 cycles, for example, exceeds that
stretch.

The tile pins are at the east end of the south edge in revision A and at
its west end in revision B. The stream's behaviour is the same in both.

Placing the block
-----------------

The block is 2622.72 um wide and 1640.52 um high, with its long side to the
south, in both revisions. Inside it, signals are routed on Metal1 to Metal5
and the power grid uses Metal5 and TopMetal1. The abstract obstructs
Metal1 to TopMetal1 over the whole block, so only TopMetal2 is left to the
top. ``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, and the
top connects them from TopMetal2.

Each of the 246 signal pins is a Metal2 rectangle of 0.2 x 1.0 um at the
die edge, on the block's Metal2 tracks, which start at its origin with a
pitch of 0.48 um. The block must therefore be placed with the x of its
origin on a Metal2 track of the top. Pins are 2.4 um apart, and buses run
with bit 0 at the west end. The wide interfaces are on the south edge in
the video fabric's order, and clocks, resets, scan and status on the north
edge.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - revision A, x of the first and last pin's centre (um)
     - revision B
   * - south
     - ``vid_data[19:0]``
     - 639.36 to 684.96
     - unchanged
   * - south
     - ``axi_arid`` to ``axi_arready``, then ``axi_rid`` to ``axi_rready``
     - 696.96 to 1008.96
     - unchanged
   * - south
     - ``tile_tdata[63:0]``, ``tile_tvalid``, ``tile_tlast``, ``tile_tuser``,
       ``tile_tready``
     - 2406.72 to 2567.52, at the east end
     - 55.20 to 216.00, at the west end
   * - north
     - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
       ``vid_clk``, ``vid_rst_n``, ``stat_*``, ``scan_out``
     - 1278.72 to 1341.12
     - unchanged

Pin order
~~~~~~~~~

The tables below give every signal pin of each revision in order along its
edge, from west to east on the south and north edges. The position is the
centre of the pin's rectangle in um from the block's origin. Each table is
written from the revision's final database by ``flow/pin_table.tcl`` and
kept in ``doc/pins_a.inc`` and ``doc/pins_b.inc``. ``make pin-tables`` (for
revision B, ``make pin-tables-b``) writes it again, and ``make check-pins``
(``check-pins-b``), which ``make views`` (``views-b``) also runs, fails when
the committed table differs from the database's. The same rows are
delivered as ``mirbat_scl.pins.csv`` with the views.

Revision A's table was written from the final database of the ninth
sign-off run (``runs/ninth_signoff.rst``); the thirtieth, thirty-first,
thirty-second, thirty-sixth, fortieth, forty-sixth and forty-seventh
runs' final databases, the last revision A as it now stands, give the
same table (``runs/forty_seventh_run.rst``).

.. include:: pins_a.inc

Revision B's table was written from revision B built by the ECO on that
run's final database.

.. include:: pins_b.inc

Timing budgets
--------------

All budgets count from the mean clock arrival at the block's registers. Each
input is driven by an ``sg13g2_buf_4`` and each output sees 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - revision A
     - revision B
   * - ``vid_data``
     - ``vid_clk``
     - input 5.4 ns
     - unchanged
   * - ``axi_ar*``, ``axi_rready``
     - ``clk``
     - output 4.5 ns
     - unchanged
   * - ``axi_r*``, ``axi_arready``
     - ``clk``
     - input 4.5 ns
     - input 5.2 ns
   * - ``tile_t*`` outputs
     - ``clk``
     - output 4.0 ns
     - output 5.0 ns
   * - ``tile_tready``
     - ``clk``
     - input 4.5 ns
     - input 4.5 ns
   * - ``stat_*`` and other ports
     - ``clk``
     - 5.0 ns
     - unchanged
   * - every port in ``scan_shift``
     -
     - 20 ns
     - unchanged

Every output comes from a flip-flop and every input goes into one, except
``axi_arready`` and ``tile_tready``, which load a two-entry skid register
beside their port flip-flops.

Timing the block
----------------

The timing models describe mode ``func``, with ``test_mode`` and ``scan_en``
at 0. Each holds the clock-to-output delay of the outputs, the setup and
hold of the inputs against ``clk`` or ``vid_clk``, and the earliest and
latest insertion delay of both clocks. Tied outputs (``axi_araddr[8:0]``,
for example), unused inputs, ``test_mode`` and ``scan_en`` have no arcs,
and ``VDD`` and ``VSS`` appear as plain input pins. The pin capacitances
include the block's wire to the first cell. The SDC's driving cell is left
out while the models are written, since the top times its own drivers into
those capacitances, and the arcs carry no clock uncertainty or derate
either. Each arc holds one delay, the latest at its corner, so hold at the
top from the fast model is slightly optimistic. Where a hold margin at
these ports is small, it should be checked with the netlist and the fast
SPEF.

Each model is written in an OpenROAD session that has only its own corner
loaded. With several corners loaded, ``write_timing_model`` gives every
model the slow corner's clock-to-output delays, and the fast model would
then hide hold misses at the top. ``make views`` and ``make views-b`` end
with ``check-models``: ``scripts/timing_models.py`` reads the three models
and fails unless each holds the same tables and every output and clock
tree delay table is larger at slow than at typical, and at typical than at
fast, entry by entry (on the forty-seventh run's views, 210 tables each for
A and B, with fast at most 0.456 of slow).

The SDC of each mode is the revision's own constraints, read on its final
database with the slow and fast SPEF and written out again by OpenROAD. The
budgets above count from the register nearest each clock's mean arrival at
both corners, which the written file names (``-reference_pin``), so it no
longer needs the sign-off helper that the committed SDC sources. The timing
models are written from the ``func`` file.

Hand-off views
--------------

``make views`` writes revision A's views into ``build/views/a/``, all of
them from its final database, ``build/final/mirbat_scl.odb``, its slow and
fast SPEF and ``constraints/mirbat_scl.sdc``. ``make views-b`` writes
revision B's into ``build/views/b/`` by the same rules, from
``build/revb/final/`` and ``eco/mirbat_scl.revb.sdc``. Both folders hold
the same files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mirbat_scl.gds``
     - the layout, a copy of the final GDS with the kit's cell and SRAM
       layouts in place
   * - ``mirbat_scl.lef``
     - the abstract: outline, signal pins on Metal2 at the north and south
       edges, ``VDD`` and ``VSS`` as pins on their TopMetal1 straps, and
       Metal1 to TopMetal1 obstructed over the whole block
   * - ``mirbat_scl.v``
     - the netlist
   * - ``mirbat_scl.pg.v``
     - the netlist with the supply connections of every cell and SRAM, for
       LVS at the top
   * - ``mirbat_scl.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing models of mode ``func``, one for each corner
   * - ``mirbat_scl.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - extracted parasitics, one for each corner
   * - ``mirbat_scl.func.sdc``, ``.scan_shift.sdc``
     - the constraints of each mode
   * - ``mirbat_scl.pins.csv``
     - the pin order, as in the tables above

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - the kit's ``IHP_rcx_patterns.rules``, R and C times 1.12
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ``IHP_rcx_patterns.rules``
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ``IHP_rcx_patterns.rules``, R and C times 0.88

The kit characterizes the SRAMs at all three corners, so no view rests on a
typical-only SRAM model. Note that its fast SRAM library is at -55 C and the
cells' at -40 C.

Revision A's views were first built by these rules from the ninth sign-off
run's final database, in about two minutes on two threads, and both
revisions' views last from the forty-seventh run's final databases by
``make views`` and ``make views-b``, whose pin checks and timing-model
checks passed (``runs/forty_seventh_run.rst``).

Revision B
----------

Revision B is built by the ECO from revision A's routed database, and its
logic is equivalent to A's RTL. The clock tree, the macros, the power grid
and every pin other than the tile stream's are frozen. The ECO may add or
resize up to 2% of the instances and move up to 3%. The tile bus runs
along the south edge to its new pins through the band that revision A
keeps free of cells, Metal3, Metal5 and clock wire (:doc:`floorplan`,
"Revision B's band").

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - tile pins
     - east end of the south edge
     - west end of the south edge
   * - ``axi_r*`` and ``axi_arready`` input budget
     - 4.5 ns
     - 5.2 ns
   * - ``tile_t*`` output budget
     - 4.0 ns
     - 5.0 ns
   * - every other budget, pin, mode and corner
     - as above
     - unchanged
   * - views
     - ``make views``, ``build/views/a/``
     - ``make views-b``, ``build/views/b/``
   * - pin table
     - ``doc/pins_a.inc``
     - ``doc/pins_b.inc``
   * - instances added or resized, and moved
     -
     - 264 of 42,205 (0.63%) by our instance check, 5 moved (0.01%)
   * - worst setup and hold slack over both modes and all corners
     - +0.259 ns, +0.068 ns
     - +0.259 ns, +0.068 ns
   * - ``clk`` insertion delay and skew, slow corner
     - 2.707 ns, 0.533 ns
     - unchanged
   * - tile outputs at their budget, slow setup and fast hold
     - met
     - +2.06 ns (``tile_tdata[54]``), +0.45 ns (``tile_tlast``)
   * - ``tile_tready`` to its skid register
     - met
     - +0.381 ns at the slow corner in the flow's own report; sign-off's
       worst path in B is internal, at +0.259 ns

Revision A's figures are the forty-seventh run's
(``runs/forty_seventh_run.rst``), and revision B's come from B built by
the ECO on that run's final database and judged by
``signoff/mirbat_scl_b.toml`` (the same record). The ECO moves the 68
tile pins in their order to 55.20 to 216.00 um and drives the bus along
the band through 256 repeaters in four stations (``sg13g2_buf_4`` on the
outputs, ``sg13g2_buf_16`` on ``tile_tready``). The report of each tile
output register's path to its new pin is ``build/revb/tile_paths.rpt``.

The top places and feeds revision B as it does revision A. Only the tile
stream's wires at the top change side, and the R channel and tile stream
are timed against B's longer external delays. The R inputs keep 0.476 ns
of slack at B's 5.2 ns budget (to ``u_fetch.skid_addr[11]``, B's R input
check on the forty-seventh run's B).
