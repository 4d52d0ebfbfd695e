Integration notes
=================

Mirbat-SCL is delivered as a hard block for one lane of the multiviewer's
downscaler row. This page lists what the chip team needs to place it, feed it
and time it. Port behaviour is in :doc:`interface`, the arithmetic and field
timing in :doc:`specification`, and the floorplan in :doc:`floorplan`.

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
       most 3.0 ns at the slow corner; the ninth sign-off run measured
       2.989 ns with extracted parasitics (``runs/ninth_signoff.rst``).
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
enough that both tile buffers are full when the next line finishes, the rest
of that field's tile is dropped and ``stat_tile_drop`` is set. At ratio 1/2 a
line needs 480 beats every 2,963 cycles.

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

Hand-off views
--------------

``make views`` writes the views into ``build/views/``, all of them from the
final database (``build/final/mirbat_scl.odb``) of the run that
``runs/README.rst`` names for the hand-off.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mirbat_scl.gds``
     - the layout, a copy of ``build/final/mirbat_scl.gds`` with the kit's
       cell and SRAM layouts in place
   * - ``mirbat_scl.lef``
     - the abstract: outline, signal pins on Metal2 at the north and south
       edges, ``VDD`` and ``VSS`` as pins on their TopMetal1 straps, and
       Metal1 to TopMetal1 obstructed over the whole block, which leaves
       TopMetal2 to the top
   * - ``mirbat_scl.v``
     - the netlist
   * - ``mirbat_scl.pg.v``
     - the netlist with the supply connections of every cell and SRAM, for
       LVS at the top
   * - ``mirbat_scl.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing models, one for each corner
   * - ``mirbat_scl.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - extracted parasitics, one for each corner
   * - ``mirbat_scl.sdc``
     - the constraints of mode ``func``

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

The signal pins lie on the block's Metal2 tracks, which start at its origin
with a pitch of 0.48 um. The block must therefore be placed with the x of its
origin on a Metal2 track of the top.

The timing models describe mode ``func``, with ``test_mode`` and ``scan_en``
at 0. Each holds the clock-to-output delay of the outputs, the setup and hold
of the inputs against ``clk`` or ``vid_clk``, and the earliest and latest
insertion delay of both clocks. Tied outputs (``axi_araddr[8:0]``, for
example), unused inputs, ``test_mode`` and ``scan_en`` have no arcs, and
``VDD`` and ``VSS`` appear as plain input pins. The pin capacitances include
the block's wire to the first cell. The SDC's driving cell is left out while
the models are written, since the top times its own drivers into those
capacitances, and the arcs carry no clock uncertainty or derate either. Each
arc holds one delay, the latest at its corner, so hold at the top from the
fast model is slightly optimistic. Where a hold margin at these ports is
small, it should be checked with the netlist and the fast SPEF.

``mirbat_scl.sdc`` is ``constraints/mirbat_scl.sdc`` in mode ``func``, read on
the final database with its slow and fast SPEF and written out again by
OpenROAD. The budgets above count from the register nearest each clock's
mean arrival, which the written file names (``-reference_pin``), so it no
longer needs the sign-off helper that the committed SDC sources. Mode
``scan_shift`` has no timing model and is read from the committed SDC with
``SIGNOFF_MODE=scan_shift``.
