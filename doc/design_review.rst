Design review
=============

The architecture was reviewed against the requirements before design work,
by working concrete cases through it: area and pin counts against the
floorplan, budgets across boundaries and corners, clock, reset and power
plans, and the design's own hazards. A second pass over the plan added R14 to
R17. Each finding below was fixed in the plan or the specification before
the RTL was written, and names the test or run that covers it. Run names are
the testbench runs in ``tb/README.rst``; unit tests live under
``tests/unit/``; ``make`` targets are in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At ratio 1/2 a pass carries two frame lines that touch three output
       lines while the line finished in the previous pass still waits to
       drain, so four lines compete for three accumulator banks. Tiles of 361
       to 539 lines fail at every phase.
     - serious
     - The last contribution goes straight to the horizontal decimator and is
       never written back; the first contribution is a plain write; line
       ``k`` uses bank ``k mod 3``; each macro reads on one cycle parity and
       writes three cycles later on the other.
     - Bank-schedule assertions in ``scl_vscale``; unit test
       ``tests/unit/vscale`` at 1/2 (both phases), 1/2.25, 1/2.5, 1/3, 1/8;
       runs ``ratios`` and ``lines``; long case ``tall_tiles`` (480, 400 and
       540-line tiles at an unaligned phase).
   * - R2
     - A pass paced by live line ``2y`` can only interpolate line ``2y-1``,
       so one field never produces frame line 1079, and the first pass of each
       field averages with the other field's last line left in ``LB_C``.
     - serious
     - Pass ``m`` emits frame lines ``2m`` and ``2m+1`` in both fields. The
       F = 0 field takes the real line from ``LB_C`` and runs its last pass in
       the first blanking line; the F = 1 field's pass 0 uses the live line
       alone.
     - Run ``lines`` (luma encodes the frame line, both parities); model test
       of the line count; long case ``full_height`` (1,080 lines in, 540 tile
       lines out per field).
   * - R3
     - The capacity run's figure was set by the stimulus and could never
       fail, and the workload run measured nothing.
     - serious
     - ``FIGURE line_cycles`` is measured in the workload run at both clocks'
       periods and 60% ready, from the R beats of each field line's two line
       fills. The capacity run stays as a stress run that fails on overflow.
     - Run ``workload`` prints the figure (goal ``bench_line_cycles`` at most
       1,950); a planted one-cycle stall per accumulator word must fail run
       ``capacity`` (a ``[[fault]]`` of the sign-off configuration).
   * - R4
     - At 1/2.25 the chroma of an output pair sits at a different phase from
       either luma pixel, so one ``CS_H`` read per output pixel fetches no
       chroma phase.
     - moderate
     - Separate luma and chroma phase accumulators; ``CS_H`` is read once per
       output pixel and once per output pair, at most 0.75 times a cycle.
     - Run ``ratios`` (1/2.25 and 1/2.5 with a sharp chroma edge); unit test
       ``tests/unit/hscale``; assertion of one ``CS_H`` access per cycle.
   * - R5
     - Weights of 1.2 and -0.1 on a one-line white stripe give 1,115, which
       wraps in an unsigned 10.6 sum and comes out dark.
     - moderate
     - Sums are 16-bit two's complement with 4 fraction bits, clamped to 0 to
       1,023 as they leave.
     - Run ``ratios`` (mixed-sign bank with white and black stripes); unit
       test ``tests/unit/vscale``; model test.
   * - R6
     - ``vid_rst_n`` alone clears the Gray write pointer mid-line, so the core
       can see an intermediate count and read stale words; ``rst_n`` alone
       makes the core replay words; the FIFO data and the video flags were not
       listed as crossings.
     - serious
     - The pointers are reset only by the joint reset, registered in
       ``clk`` from both domains' synchronized reset levels, so it reaches
       both sides or neither. A reset of one domain stops the writer or
       drains the reader on that side's own clock; the other side sees the
       reset as a synchronized level. Nothing is forwarded until the next
       field start, and every crossing is listed and bounded.
     - Runs ``reset_video``, ``reset_core``, ``reset_both`` at the minimum
       length; unit test ``tests/unit/video`` sweeps the reset over every
       cycle of one word's transfer; ``tests/unit/lane`` hands one reset
       over to the other and checks the pointers; sign-off's crossings
       check.
   * - R7
     - With ``tile_tready`` low for about 6,000 cycles both tile buffers fill,
       the vertical decimator stops and the 16-word FIFO overflows at an
       arbitrary word, losing configuration words.
     - serious
     - When no tile buffer is free for a finished output line, the rest of
       that field's tile is dropped with a sticky flag; the stream restarts
       with ``tile_tuser`` at the next field.
     - Runs ``tile_stall`` (1/2, including a stall across a field end with a
       packet) and ``tile_stall_eighth`` (1/8); unit test ``tests/unit/tile``.
   * - R8
     - A coefficient packet longer than the FIFO is written into the store
       before its checksum arrives, so a bad packet destroys the old bank, and
       writes in the first blanking line collide with the last line's reads.
     - serious
     - Packets are staged in accumulator bank 0 and copied into the stores
       only after the checksum passed and the datapath is idle, at the commit
       line.
     - Run ``packets`` (reload of the active bank, the same with a bad
       checksum); unit test ``tests/unit/config``.
   * - R9
     - With ``tile_tready`` or ``axi_arready`` only registered, a beat or
       burst is taken twice whenever ready stays high for two cycles.
     - moderate
     - These two inputs drive the load enables of a two-entry skid register
       beside the port flip-flops; the path is budgeted in both revisions.
     - Protocol assertions in every bench run under random and constant
       ready; unit tests ``tests/unit/fetch`` and ``tests/unit/tile``;
       revision B's path from ``tile_tready`` to the skid register, +0.275
       ns at the slow corner (``runs/revision_b_first.rst``).
   * - R10
     - Channel S was given about 17,000 cells in 0.28 mm2, 114% full, while C1
       and C2 sat near 55%.
     - serious
     - Each channel's cell area stays at or below 65% before the clock tree;
       logic moves to VW, VE and the coefficient-store pocket, and the
       horizontal decimator moves to C2 if S would pass 65%.
     - The floorplan check after global placement reports each channel's cell
       density and fails above 65%.
   * - R11
     - OpenROAD's utilization and sign-off's ``utilisation_pct`` count
       macros, so the same outline reads 87%, and a core sized that way would
       be half empty.
     - serious
     - Utilization is standard-cell area over core area less macro area, as
       the specification states, measured by the project's own script.
     - The floorplan check's figure on the first placed database.
   * - R12
     - Metal5 runs east-west and the macros block Metal1 to Metal4, so every
       north-south signal uses VW or VE; VW below C2 carried about 202
       signals against 183 tracks a layer.
     - moderate
     - Only bits 39:0 of the R data climb VW; the finished vertical sums come
       down VE.
     - The global-route report of Metal2 and Metal4 usage and overflow in VW
       and VE (``make channel-routing``). On the first sign-off run it fails
       on Metal2 in some gcell rows (peaks 77% in VW and 83% in VE) while
       Metal4 stays below 87% (``runs/first_signoff.rst``); on the second,
       Metal2 peaks 77.8% and 74.4%, Metal4 82.2% and 72.2%
       (``runs/second_signoff.rst``; the third run kept those routes).
       The global route that the thirtieth to fortieth, forty-sixth and
       forty-seventh runs share peaks at 72.6% on VW's Metal2 against the check's 70%, so the check
       still fails; the item is in ``signoff/pending``
       with the three attempts to mend it (``runs/twelfth_run.rst``,
       ``runs/forty_first_run.rst``, ``runs/forty_second_run.rst``).
   * - R13
     - The band kept for revision B had no cells or straps, but the router
       would still fill its Metal3 and Metal5 tracks.
     - moderate
     - Metal3 and Metal5 routing blockages over the band, and no clock nets in
       it; revision B lifts the blockages.
     - The floorplan check (band empty of cells and straps); the band check
       on the routed database (``make band-wires``: no cell, no Metal3 or
       Metal5 wire and no clock wire in the band), passed on the ninth
       sign-off run. Revision B's incremental global route on that run's
       database (``runs/revision_b_first.rst``): 71 nets routed again,
       the detailed router's 10 markers all revision A's, and B's clock
       check found both clocks' insertion and skew equal to A's.
   * - R14
     - A reset of one domain cleared the other domain's FIFO side
       asynchronously, so the running logic there sampled the empty flag and
       data while they changed.
     - serious
     - Each domain sees the other's reset only as a level through a two-flop
       synchronizer and acts on its own clock edge; the pointers never jump
       while the other side reads them (see R6).
     - Unit test ``tests/unit/video`` (every cycle offset); runs
       ``reset_video`` and ``reset_core``; sign-off's crossings check.
   * - R15
     - "Next field start" could mean the F change (line 564) or the first
       active line. Committing at the F change loads partial sums from a bank
       that the passes have overwritten; committing at the first active line
       comes after the fetch has already prefilled lines under the old
       settings.
     - serious
     - One commit line per field: line ``b = 16`` after the F change. Packets
       are taken only in lines 0 to 15, the commit waits for an idle
       datapath, and the fetch starts after the commit. Packets outside the
       window are dropped and flagged.
     - Run ``packets`` (packet in line 17, reload of the active bank); model
       test of the window rule.
   * - R16
     - Nothing told the fetch which of the three field-store buffers hold the
       previous fields. After ``rst_n`` alone the block's own rotation would
       restart at 0 and read the field being written.
     - serious
     - The receiver sends the index of the buffer it is writing in a
       field-index packet in every field; a missing or bad one advances the
       last used index, and after reset no field is processed until one has
       arrived.
     - Runs ``packets`` (missing index) and ``reset_core``.
   * - R17
     - A commit that changes the ratio while an old line waits in a tile
       buffer through a long ``tile_tready`` stall makes the stream send it
       with the new length.
     - moderate
     - Each tile buffer stores the line's beat count and line-0 flag when it
       is written, and the stream master uses only those.
     - Unit test ``tests/unit/tile`` (width change while a line waits); run
       ``tile_stall`` across a field end with a packet.

Checked and found sound: the macro sizes and their 2.885 mm2; the outline and
row stack; the coefficient-store pocket (188.7 of 191.3 um); SRAM pins on one
Metal2 edge; the 1024-word read at 7.27 to 7.58 ns leaving about 1.7 ns of
the period; line timing (2,963 and 2,586 cycles); the fetch load; the
line-buffer port schedules; the tile rate against 60% ready; pin counts on
both edges; revision B's tile route within its instance budget. Clock
insertion delay was estimated at 2.2 to 3.3 ns against 3.0 ns and is left to
the first clock tree. The tree over the whole core reached 4.912 ns after
extraction (``runs/third_signoff.rst``); the band trees reached 2.924 ns with
0.568 ns of skew in the sixth sign-off run (``runs/sixth_signoff.rst``) and
2.989 ns with 0.698 ns in the ninth, whose global route sent one gated
clock's root net 1.79 mm round (``runs/ninth_signoff.rst``,
``scripts/clock_tree.tcl``), and 2.726 ns with 0.370 ns in the
thirtieth (2.724 ns in the thirty-first), whose clock nets are routed
alone first (``runs/thirtieth_run.rst``); 2.702 ns with 0.536 ns in the
thirty-sixth, whose ECO makes the slowest leaves' buffers stronger
(``runs/thirty_sixth_run.rst``), 2.698 ns with 0.531 ns in the
fortieth (``runs/fortieth_run.rst``), 2.711 ns with 0.522 ns in the
forty-sixth, a logic ECO on the fortieth run's route
(``runs/forty_sixth_run.rst``), and 2.707 ns with 0.533 ns in the
forty-seventh, the logic ECO of the current RTL on the same route
(``runs/forty_seventh_run.rst``).
