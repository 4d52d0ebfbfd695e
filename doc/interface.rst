Mirbat-SCL interface
====================

This is what the block shows at its ports, cycle by cycle. The arithmetic and
the field timing behind it are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - function
   * - ``clk``
     - in
     -
     - north
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - async
     - north
     - core and AXI reset, active low
   * - ``vid_clk``
     - in
     -
     - north
     - video clock, 74.25 MHz
   * - ``vid_rst_n``
     - in
     - async
     - north
     - video reset, active low
   * - ``vid_data[19:0]``
     - in
     - ``vid_clk``
     - south
     - BT.1120 samples: luma 19:10, chroma 9:0
   * - ``axi_ar*``
     - out
     - ``clk``
     - south
     - AXI4 read address channel
   * - ``axi_arready``
     - in
     - ``clk``
     - south
     -
   * - ``axi_r*``
     - in
     - ``clk``
     - south
     - AXI4 read data channel
   * - ``axi_rready``
     - out
     - ``clk``
     - south
     -
   * - ``tile_tdata[63:0]``, ``tile_tvalid``, ``tile_tlast``, ``tile_tuser``
     - out
     - ``clk``
     - south
     - AXI4-Stream tile master
   * - ``tile_tready``
     - in
     - ``clk``
     - south
     -
   * - ``stat_*``
     - out
     - ``clk``
     - north
     - sticky status flags
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     -
     - north
     - test controls
   * - ``scan_out[7:0]``
     - out
     -
     - north
     - scan chain outputs

Every output comes from a flip-flop and every input goes straight into one,
except ``axi_arready`` and ``tile_tready``, which drive the load enables of a
two-entry skid register beside their port flip-flops.

Video input
-----------

``vid_data`` is sampled on every rising edge of ``vid_clk``. There is no
handshake. A sample reaches the core, as a marker, pixel or packet word at
the sequencer's outputs, at most four ``vid_clk`` cycles and five ``clk``
cycles after the edge that samples it. The core counts lines as it sees
them, so the times below that name a line or an SAV include this latency.
The video side sees the release of ``rst_n`` within two ``clk`` cycles and
three ``vid_clk`` cycles. While the video side is in reset, or while the core is in reset,
samples are ignored; afterwards nothing is used until the next field start
(the first SAV whose F differs from the previous SAV's). Packets and active
pixels are as in the specification.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``axi_arid``
     - 0 always
   * - ``axi_araddr``
     - ``fs_base + buffer * 0x80_0000 + line * 0x2000 + burst * 0x200``
   * - ``axi_arlen``
     - 63 (64 beats)
   * - ``axi_arsize``
     - 3 (8 bytes)
   * - ``axi_arburst``
     - 1 (INCR)
   * - ``axi_arcache``
     - 0011 (normal, non-cacheable, bufferable)
   * - ``axi_arprot``
     - 000

``axi_arvalid`` rises with a stable address and stays high, with the address
unchanged, until the cycle in which ``axi_arready`` is high. An address is
transferred exactly once for each cycle with both high. At most four bursts
are outstanding: a fifth address is not presented until the first burst's
last beat has been received. The addresses that can still appear after the
first blanking line's SAV, a field start or a video reset are given in the
specification (:doc:`specification`, Fetch).

``axi_rready`` is low in reset and high at all other times. It rises at
the third ``clk`` edge after ``rst_n`` rises, one cycle after the reset
synchronizer releases the core, which is fine because the fabric is reset
with ``rst_n``. Beats are written
to the line buffer in the order received; since every read uses ID 0 they
return in request order. Bits 63:40 of ``axi_rdata`` are not used (they are
zero in the field-store format). ``axi_rlast`` is not used for counting; the
fetch counts 64 beats per burst. A beat with ``axi_rresp`` other than 00 or
``axi_rid`` other than 0 sets ``stat_axi_error`` and is still written.

Tile stream
-----------

``tile_tvalid`` and the payload (``tile_tdata``, ``tile_tlast``,
``tile_tuser``) change only in a cycle after one in which ``tile_tvalid`` was
low or ``tile_tready`` was high, so a beat is held stable until taken and is
taken exactly once. ``tile_tvalid`` does not wait for ``tile_tready``.

Each output line is one packet of ``W / 2`` beats with ``tile_tlast`` on its
last beat. ``tile_tuser`` is high on the first beat of output line 0 of a field
and low on every other beat. The compositor may hold ``tile_tready`` low for
any time; the line in flight and the line in the other tile buffer are kept,
and later lines of that field are dropped as described below.

Status
------

``stat_fifo_overflow``, ``stat_tile_drop``, ``stat_late_fetch``,
``stat_axi_error`` and ``stat_bad_packet`` are sticky and cleared only by
``rst_n``. Each is set within eight ``clk`` cycles of its cause (three
``vid_clk`` and five ``clk`` cycles for the overflow). For
``stat_bad_packet`` the cause is the sample on ``vid_data`` that decides
it (the CS, or the code that cuts the packet), plus the latency of the
video input. ``stat_late_fetch`` is decided when a pass starts, one ``clk``
cycle after the SAV of the line it runs with reaches the core (for the last
pass of an F = 0 field, the SAV of the first blanking line).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - ``LB_C``, one address
     - read of the previous line's pair and write of the live pair
     - the read is issued first, in an earlier cycle, so it returns the old
       pair; the write follows in a later cycle
   * - ``LB_P``, ``LB_T``
     - fill from AXI and read by a pass
     - never on one macro, except in a pass that started before its lines
       were filled (``stat_late_fetch``): a fill waits until the last pass
       that reads the buffer has ended. A read that meets a fill of that
       macro in one cycle returns undefined data, and the fill is written
   * - accumulator word
     - read-modify-write of one output line by the two frame lines of a pass
     - both contributions are added before the single read-modify-write, so
       the word is read and written once per pass
   * - accumulator bank
     - reuse of bank ``k mod 3`` by output line ``k + 3``
     - line ``k`` has drained before line ``k + 3`` is first touched, because
       at most three lines are open and the first touch is a plain write
   * - accumulator bank 0
     - packet staging and passes
     - staging only between the field start and the commit, when no pass runs
   * - ``CS_H``
     - reads by the horizontal decimator and writes by the commit
     - the commit waits until no line is between the drain and the tile
       buffer, so no read meets a write
   * - ``CS_V``
     - reads at pass start and writes by the commit
     - the commit ends before the first pass of the field
   * - video FIFO
     - write when full
     - the word is lost and ``stat_fifo_overflow`` set
   * - video FIFO
     - read when empty
     - nothing is read; the core waits
   * - AXI read data
     - ordering
     - in request order, because all reads use ID 0
   * - tile buffers
     - an output line starts draining and neither buffer is free
     - that line and the rest of the field are dropped, ``stat_tile_drop`` is
       set, and the next field starts with ``tile_tuser``
   * - configuration
     - packets of one type twice in one window
     - the last good one is committed; a bad one leaves the earlier good copy
       in place
   * - configuration
     - packet received outside lines 0 to 15 of a field
     - dropped, ``stat_bad_packet`` set
   * - configuration
     - commit
     - at the start of line 16; takes effect for that field's passes and for
       every line the field produces

Resets
------

Both resets assert asynchronously and release through synchronizers. Each
must stay low for at least 32 ``clk`` cycles and 16 ``vid_clk`` cycles,
whichever is longer, with both clocks running. While ``rst_n`` is low:
``axi_arvalid``, ``axi_rready`` and ``tile_tvalid`` are low, status is clear.
While ``vid_rst_n`` alone is low, the core finishes nothing of the current
field: it drops what is in flight and waits for the next field start, and
sends no line of the interrupted field beyond those already complete in a
tile buffer, which still go out. This holds also when the reset comes after
the field's last pass, while its last lines are still on their way out. The first access that the
block accepts after a reset is legal in the first cycle after the reset
synchronizer has released (two clock edges after the pin rises).
