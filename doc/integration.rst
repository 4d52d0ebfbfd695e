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
       the north pin; its insertion delay is at most 3.0 ns at the slow corner.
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

``make views`` builds the GDS, LEF, Liberty (slow, typical, fast), Verilog
netlist, SPEF and SDC of the signed-off database. The status of each view is
in the README.
