Mirbat-SCL specification
========================

Mirbat-SCL is one input lane of the multiviewer's downscaler. It takes a live
1080i 4:2:2 10-bit stream, reads the two previous fields from the field store
over AXI4, deinterlaces with motion adaptation, decimates vertically and
horizontally, converts to 10-bit RGB and sends each field's tile to the
compositor over AXI4-Stream. A tile spans between a half and an eighth of the
source on each axis. The block is implemented flat in IHP SG13G2 and closes at
100 MHz at the slow corner (1.08 V, 125 C).

This document is the plan made precise. The arithmetic here is what the
reference model in ``model/`` computes bit for bit, and what the RTL must
match. What is seen at the ports, cycle by cycle, is in :doc:`interface`.

.. contents::
   :local:
   :depth: 1


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (``func``)
     - period (``scan_shift``)
     - domain
   * - ``clk``
     - 10.0 ns
     - 50 ns
     - core, AXI4 master, AXI4-Stream master
   * - ``vid_clk``
     - 13.468 ns (74.25 MHz)
     - 50 ns
     - video input and the write side of the video FIFO

The two clocks are asynchronous. The modes are ``func`` and ``scan_shift``.
In ``scan_shift`` both ``test_mode`` and ``scan_en`` are 1 and both resets are
held inactive.

``rst_n`` resets the core and the AXI4 interface (the fabric is reset with
it). ``vid_rst_n`` resets the video side. Both are active low, assert
asynchronously and are released through a two-flop reset synchronizer in
their own domain (``scl_reset_sync``). With ``test_mode`` at 1 each
synchronizer passes its pin straight through.

Each reset must be held low for at least 32 cycles of ``clk`` and at least 16
cycles of ``vid_clk``, whichever is longer (320 ns at the nominal clocks),
with both clocks running. The FIFO pointers' joint reset needs both resets
low together for at least one ``clk`` cycle; a shorter overlap resets the
pointers of both domains or of neither. The derivation is in `Reset of one
domain`_.
After ``rst_n`` the core waits for a field start and for a committed
configuration before it fetches or sends anything. After ``vid_rst_n`` the
video side forwards nothing until the next field start.


Video input
-----------

``vid_data[19:0]`` carries one BT.1120 sample pair per ``vid_clk``: luma in
bits 19:10, chroma in bits 9:0. A line has 2,200 sample periods, of which
1,920 are active. The chroma of an even active pixel is Cb, of an odd one Cr,
so active pixels ``2w`` and ``2w+1`` form the pixel pair ``w``.

Timing reference codes are detected on the luma channel: ``3FF 000 000 XYZ``
on four consecutive samples. In XYZ, bit 8 is F, bit 7 is V and bit 6 is H (1
for EAV, 0 for SAV). Protection bits are not checked. The active samples of a
line are the 1,920 samples that follow its SAV; a line with V = 0 is an active
line.

Line index
  ``b`` counts SAV codes from the field start. The field start is the first
  SAV whose F differs from the F of the SAV before it; that line has
  ``b = 0``. After ``vid_rst_n`` the field start is found from SAVs sampled
  after the release; an SAV sampled before it does not count as the previous
  one. ``b`` saturates at 1,023. In 1080i the F bit changes at lines 1
  and 564, and active video starts 20 lines later in both fields, at
  ``b = 20``, so field line ``i`` (``i`` = 0 to 539) is the active line
  ``b = 20 + i``. The design takes the number of active lines from V and does
  not depend on 540. A field without active lines is allowed. It may issue a
  few fills, sends nothing, and the next field is processed normally; the testbench uses shorter fields to save time (see
  `Test streams`_).

Frame lines
  In the field with F = 0, field line ``i`` is frame line ``2i``. In the field
  with F = 1, field line ``i`` is frame line ``2i+1``.

The video side does not count samples per line and accepts blanking lines of
any length. Active lines must have exactly 1,920 active samples and keep the
horizontal blanking of 1080i, 272 samples between EAV and the next SAV. With
three or fewer, a pass would start before the previous one has left the
deinterlacer's pipeline.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Configuration arrives as ancillary data packets (SMPTE ST 291 type 2) on the
luma channel, in the active part of vertical blanking lines (V = 1), so after
the SAV of such a line:

.. list-table::
   :header-rows: 1

   * - word
     - value
   * - ADF
     - ``000 3FF 3FF``
   * - DID
     - ``0x51`` in bits 7:0; any other DID is ignored whole
   * - SDID
     - packet type, bits 7:0
   * - DC
     - number of user data words, bits 7:0
   * - UDW
     - DC words, payload in bits 7:0
   * - CS
     - bits 8:0 are the sum modulo 512 of bits 8:0 of DID, SDID, DC and every
       UDW; a CS whose bit 9 is not the inverse of bit 8 is a bad checksum

Bits 9:8 of DID, SDID, DC and UDW are the parity bits of ST 291 and are not
checked, but they count in the checksum. A packet ends in the line in which it
starts; one that is cut by a SAV or EAV code is dropped as bad. A packet cut
by a video reset is dropped without setting ``stat_bad_packet``.

Packet window
  A packet is taken only if its ADF lies in a line with V = 1 and
  ``b`` = 0 to 15 of the current field. The configuration is committed at the
  start of line ``b = 16`` (the commit line). Fetching for the field starts
  once the commit has finished, in line 16 or 17 as the core sees the lines
  (see the video input's latency in :doc:`interface`), so that the first
  previous-field lines are always fetched under the new settings. A packet
  outside the window, with a bad checksum, an unknown SDID, or a DC that is
  wrong for its type is dropped whole and sets ``stat_bad_packet``.

The packet types and their payloads (all multi-byte values little-endian):

.. list-table::
   :header-rows: 1

   * - SDID
     - name
     - DC
     - payload
   * - ``0x01``
     - field index
     - 1
     - index (0 to 2) of the field-store buffer that the receiver is writing
       with the current field
   * - ``0x10``
     - control
     - 16
     - bytes 0-1 ``v_ratio``, 2-3 ``v_phase``, 4-5 ``h_step``, 6-7
       ``h_phase``, 8-11 ``fs_base``, byte 12 bits 1:0 ``v_bank``, bits 3:2
       ``h_bank``, bit 7 ``enable``; bytes 13-15 zero
   * - ``0x11``
     - curve
     - 48
     - 16 segments of three bytes: ``c0`` in bits 9:0 and ``c1`` in bits
       20:10 of the 24-bit little-endian value
   * - ``0x12``
     - matrix
     - 30
     - fifteen 16-bit values: ``m_rY m_rCb m_rCr m_gY m_gCb m_gCr m_bY m_bCb
       m_bCr``, then ``off_y off_cb off_cr`` and ``off_r off_g off_b`` (10
       bits each, upper bits zero)
   * - ``0x20`` + n
     - vertical coefficients, bank n (0 to 3)
     - 64
     - 16 phases of four bytes: ``c_a`` (bytes 0-1), ``c_b`` (bytes 2-3)
   * - ``0x30`` + n
     - horizontal coefficients, bank n (0 to 3)
     - 128
     - 16 phases of eight bytes: the 64-bit coefficient word of that phase

The field index is not configuration: it is kept apart, does not wait for the
other types and is used for exactly one field. Every field uses one index,
whether it is processed or not. If no good field-index packet
arrives in a field's window, the index used is the last one used plus one,
modulo 3. After ``rst_n`` no field is processed until a good field-index
packet has arrived.


Field store
-----------

The receiver writes each field into one of three buffers and rotates through
them. Buffer ``n`` starts at ``fs_base + n * 0x80_0000``. Field line ``i``
starts ``i * 0x2000`` bytes after that, and holds 960 64-bit words, one pixel
pair each: Y0 in bits 9:0, Cb in 19:10, Y1 in 29:20, Cr in 39:30, bits 63:40
zero. ``fs_base`` must be a multiple of 0x2000; its low 13 bits are ignored.

If the current field is being written to buffer ``idx``, the previous field is
in buffer ``(idx + 2) mod 3`` and the field before that, which has the current
field's parity, in ``(idx + 1) mod 3``.

A line is fetched as 15 INCR bursts of 64 beats of 8 bytes (512 bytes), each
aligned to 512 bytes, so no burst crosses a 4 KB boundary.


Configuration and commit
------------------------

Packets are staged in accumulator bank 0 (``ACC_0E`` and ``ACC_0O``), which is
idle from the end of the last pass of a field until the first pass of the
next. Each type has a staging area in both macros. A packet is written into
the macro that does not hold that type's last good copy; when its checksum
passes, that macro becomes the good copy. A bad packet therefore never
destroys a good one.

At the start of the commit line the configuration unit waits until no output
line is between the vertical decimator's drain and the tile-buffer write
(normally it is already empty), and then copies every type that has a good
copy in this window:

* control, curve and matrix into their registers;
* vertical coefficients bank n into ``CS_V`` words ``16n`` to ``16n+15``;
* horizontal coefficients bank n into ``CS_H`` words ``16n`` to ``16n+15``.

The field index is updated at the same time. A type with no good copy keeps
its old value. The whole copy takes under 300 cycles. The field is then
processed if ``enable`` is 1 and a field index is known; otherwise the lane
fetches nothing, runs no pass and sends nothing for that field.

The registers come out of reset at zero except ``v_ratio`` = 0x8000 and
``h_step`` = 0x2000. The coefficient stores are SRAM and are not cleared; a
sender must load every bank that it selects before enabling the lane.


Deinterlacer
------------

Each field is processed as passes. Pass ``m`` emits frame lines ``2m`` and
``2m+1`` at the same pixel ``x``, one pixel of each per cycle: one is a real
line of the current field and the other is interpolated.

.. list-table::
   :header-rows: 1

   * - field
     - pass m runs
     - line above A
     - line below B
     - real line
     - interpolated line
   * - F = 0
     - with field line ``m+1`` (m = 0 to 538); pass 539 in the first line
       with V = 1, paced by the block itself
     - field line ``m`` (from ``LB_C``)
     - field line ``m+1`` (live); none in the last pass
     - ``2m`` = A
     - ``2m+1``
   * - F = 1
     - with field line ``m`` (m = 0 to 539)
     - field line ``m-1`` (from ``LB_C``); none in pass 0
     - field line ``m`` (live)
     - ``2m+1`` = B
     - ``2m``

In both fields the interpolated line is field line ``m`` of the previous field
(``P``, from ``LB_P0`` or ``LB_P1``). The lines two fields back, ``TA`` and
``TB``, are the same field lines as A and B, from ``LB_T0`` to ``LB_T2``. A
field with N active lines gives N passes; for F = 0 the last one runs in the
first blanking line.

For each pixel, with Y and C the luma and chroma of a pixel:

#. Motion ``d`` (10 bits): ``max(|Y_A - Y_TA|, |Y_B - Y_TB|)``, or only the
   term of the line that is present.
#. Curve (the piecewise-affine approximator of "Designing arithmetic units for
   adaptive computing with PAM-Blox", chapter 6, with ``m`` = 4 segment bits,
   ``p`` = 10 input bits, ``k`` = 10 coefficient fraction bits and ``l`` = 8
   output bits): segment ``i = d[9:6]``, offset ``y = d[5:0]``,
   ``s = c0[i] * 64 + y * c1[i]`` with ``c0`` unsigned 10-bit and ``c1``
   two's complement 11-bit, then ``alpha = clamp((s + 128) >>> 8, 0, 255)``.
   The product of the unsigned ``y`` and the signed ``c1`` is 17 bits wide,
   as in that document's section 4.3 (Handling signed numbers).
#. Line average, per component: ``L = (A + B + 1) >> 1``, or the line that is
   present.
#. Interpolated pixel, per component:
   ``I = (alpha * P + (256 - alpha) * L + 128) >> 8``.

``alpha`` near 255 means no motion and takes the previous field (weave); 0
takes the line average. After reset the curve is zero, which gives the line
average alone. The approximation error of the curve against the function it
was sampled from is bounded as in section 6.2 of the same document; the
model's test checks that bound.


Vertical decimator
------------------

The vertical decimator accumulates each frame line into the one or two output
lines that it touches and sends an output line on when its last contribution
arrives.

``v_ratio`` is the number of output lines per frame line, unsigned with 16
fraction bits (0x2000 = 1/8 to 0x8000 = 1/2). ``v_phase`` is the position of
frame line 0, also with 16 fraction bits (below 1.0). Frame line ``j`` lies at

``pos_j = v_phase + j * v_ratio``, ``k_j = pos_j >> 16``,
``phi_j = pos_j[15:12]``.

Frame line ``j`` adds ``c_a[phi_j]`` times itself to output line ``k_j`` and
``c_b[phi_j]`` times itself to output line ``k_j + 1``. The coefficients come
from ``CS_V`` word ``{v_bank, phi_j}``: ``c_a`` in bits 15:0 and ``c_b`` in
bits 31:16, both two's complement with 14 fraction bits.

Each contribution is rounded on its own:
``q = (pixel * c + 512) >>> 10``, a 16-bit two's complement value with 4
fraction bits (it never overflows). An output line's sum is the 16-bit
two's complement sum of its contributions, wrapping on overflow. When the line
leaves, each component is ``clamp((sum + 8) >>> 4, 0, 1023)``, computed in 17
bits.

Output line ``k`` is complete after the last frame line with ``k_j = k``. A
field with N active lines has 2N frame lines and gives
``H = k_(2N)`` output lines, numbered 0 to ``H - 1``. Contributions to line
``H`` are made but never sent. Because ``v_ratio`` is at most 1/2, at most one
output line completes per pass, and a pass touches at most three output lines
(``k_(2m)``, ``k_(2m)+1`` and, when ``k_(2m+1) = k_(2m)+1``, ``k_(2m)+2``).
With ``k_(2m+2)`` computed as if frame line ``2m+2`` existed (also in the
last pass), the completing line is found as follows:

* if ``k_(2m+1) > k_(2m)``, line ``k_(2m)`` completes in pass ``m``;
* else if ``k_(2m+2) > k_(2m+1)``, line ``k_(2m+1)`` (equal to ``k_(2m)``)
  completes in pass ``m``;
* otherwise no line completes in pass ``m``.

Bank schedule
~~~~~~~~~~~~~

Output line ``k`` lives in bank ``k mod 3``. A bank is two macros: word ``w``
of a line (pixel pair ``w``) is in the even macro ``ACC_nE`` at address
``w >> 1`` if ``w`` is even and in ``ACC_nO`` otherwise. An accumulator word
holds four 16-bit sums: Y0 in bits 15:0, Cb in 31:16, Y1 in 47:32 and Cr in
63:48.

* The first contribution to a line is a plain write, so no bank is cleared.
* The last contribution is not written back: the sum goes on to the horizontal
  decimator.
* Every other contribution is a read-modify-write. Each accumulator macro
  reads on one cycle parity and writes on the other, three cycles after the
  read, so a macro never has two accesses in one cycle.
* A word is read again only in a later pass, so it has always been written
  back by then.

Horizontal decimator
--------------------

The horizontal decimator takes the completed output line, one input pixel per
cycle at most, and computes ``H_TAPS``-tap polyphase sums for luma and chroma
with separate phase accumulators. ``H_TAPS`` is a parameter of the top, 2 to 6.
It sets the size of the block more than anything else, and it is 2, the value
whose first synthesis came nearest the planned 31,000 cells (the counts are in
``runs/``).

``h_step`` is the number of source pixels per output pixel, unsigned with 12
fraction bits (0x2000 = 2.0 to 0x8000 = 8.0). ``h_phase`` is the position of
output pixel 0 in source pixels, also with 12 fraction bits. Output luma pixel
``n`` lies at

``s_n = h_phase + n * h_step``, ``i = s_n >> 12``, ``phi = s_n[11:8]``.

Output pixels are produced while ``i <= 1919``; if their count is odd, the last
is dropped, so the line width ``W`` is even and at most 960.

A coefficient word (``CS_H`` word ``{h_bank, phi}``) holds ``H_TAPS`` two's
complement fields of ``wc = min(16, floor(64 / H_TAPS))`` bits, tap ``t`` in
bits ``t*wc`` upward, each with ``fc = wc - 2`` fraction bits. Tap ``t`` reads
the source pixel at ``i - floor((H_TAPS - 1) / 2) + t``, clamped to 0 to 1,919.
The output is ``clamp((sum_t h_t * Y_t + 2^(fc-1)) >>> fc, 0, 1023)``.

Chroma is computed once per output pixel pair ``p`` (pixels ``2p`` and
``2p+1``), at the position of pixel ``2p`` in chroma samples:
``sc = s_(2p)``, ``ic = sc >> 13``, ``phic = sc[12:9]``. Tap ``t`` reads
chroma sample ``ic - floor((H_TAPS - 1) / 2) + t``, clamped to 0 to 959, where
chroma sample ``c`` of Cb is the chroma of source pixel ``2c`` and of Cr that of
pixel ``2c+1``. Cb and Cr use the same coefficient word, read at ``phic``, and
the same rounding and clamp.

``CS_H`` is therefore read once per output pixel and once per output pair,
at most 0.75 times a cycle.


Color conversion
----------------

For output pair ``p`` the chroma of pixel ``2p`` is ``(Cb_p, Cr_p)``. For pixel
``2p+1`` it is the rounded average ``(Cb_p + Cb_(p+1) + 1) >> 1`` (likewise
Cr), or ``Cb_p`` for the last pair of the line. Then, for each output channel
``c`` in R, G, B:

``out_c = clamp(((m_cY * (Y - off_y) + m_cCb * (Cb - off_cb) + m_cCr * (Cr - off_cr) + 2048) >>> 12) + off_c, 0, 1023)``

with the matrix entries two's complement with 12 fraction bits and the offsets
unsigned 10-bit. A pixel is 30 bits, R in 29:20, G in 19:10 and B in 9:0.


Tile output
-----------

A tile line of ``W`` pixels is ``W / 2`` beats of ``tile_tdata``: the left
pixel in bits 29:0, the right pixel in bits 59:30 and bits 63:60 zero.
``tile_tlast`` marks the last beat of every line, and ``tile_tuser`` the first
beat of output line 0 of each field. A tile has ``H`` lines.

The color converter writes each line into the free tile buffer (``TB_0`` or
``TB_1``), together with its number of beats and whether it is line 0. The
stream master reads a full buffer and sends the line with those stored values,
so a line already in a tile buffer leaves with the length it was made with,
whatever is committed in the meantime.

Tile drop
  The live video can't be stopped, so the compositor never stalls the
  datapath. When an output line starts to leave the vertical decimator and
  neither tile buffer is free, that line and every later line of the field are
  dropped, and ``stat_tile_drop`` is set. Lines already in the buffers are
  still sent. The next field starts again with ``tile_tuser``.


Fetch
-----

The fetch fills the two previous fields' lines into the line buffers, one line
ahead of use, with INCR bursts on ARID 0, so data returns in request order.
Previous-field line ``i`` goes to ``LB_P(i mod 2)``, and two-fields-back line
``i`` to ``LB_T(i mod 3)``. The fills of a field are issued in this order,
starting once the commit has finished:

* F = 0: P0, T0, T1, P1, T2, P2, T3, and so on;
* F = 1: P0, T0, P1, T1, P2, T2, and so on;

up to field line 539 of each kind. No fill starts once the first blanking
line's SAV has reached the core. A fill that has started goes on issuing
bursts until the next field start or a video reset, and an address already
presented stays until taken, and the one address that the fetch holds
behind it follows it. The first address of a fill can therefore appear
after that SAV, and one address of the old field after the next field
start or a video reset, even once the next field's fetch has started. A
fill waits until its buffer is free, which is when the last pass that reads
the line it held has finished. Up to four bursts are outstanding.
``axi_rready`` is 1 whenever the core is out of reset, and every beat is
written as it arrives.

``stat_late_fetch`` is set when a pass starts before all lines that it reads
have been filled; the pass still runs on what is in the buffers. Only the
bursts of the field's own fills count as filling its lines. Bursts left
from before its fetch start, the addresses still held at the AR port among
them, are still written, ahead of the field's own beats.
``stat_axi_error`` is set by any beat with ``axi_rresp`` other than OKAY, or
with ``axi_rid`` other than 0; the data is still written.


Line buffers
------------

.. list-table::
   :header-rows: 1

   * - macro
     - holds
     - access in a pass
   * - ``LB_C``
     - the current field's previous line
     - per pixel pair, the old word is read and the live pair written at the
       same address on another cycle
   * - ``LB_P0``, ``LB_P1``
     - previous-field line ``m`` (ping-pong)
     - one read per pixel pair; the other is filled from AXI, a beat a cycle at
       most
   * - ``LB_T0`` to ``LB_T2``
     - two-fields-back lines A and B, and one filling
     - two read per pixel pair; the third is filled from AXI

Every SRAM wrapper registers the read data in flip-flops at the macro's pins;
data read in cycle ``t`` is available in cycle ``t + 2``.


Video FIFO and crossings
------------------------

``scl_video_fifo`` is an asynchronous FIFO of 16 words of 22 bits, written on
``vid_clk`` and read on ``clk``. The core reads a word in every cycle that one
is there and never stalls it.

.. list-table::
   :header-rows: 1

   * - tag (21:20)
     - word
     - payload (19:0)
   * - ``00``
     - pixel
     - Y in 19:10, C in 9:0; the 1,920 active samples of an active line
   * - ``01``
     - line marker
     - F in 19, V in 18, ``b`` in 9:0; sent at every SAV, before any other word
       of that line
   * - ``10``
     - packet word
     - first word: bit 19 set, SDID in 7:0; then one word per UDW with the
       payload in 7:0; last word: bit 18 set, bit 17 set if the checksum and
       DC were good
   * - ``11``
     - not used
     -

If the FIFO is full when a word must be written, the word is lost and
``stat_fifo_overflow`` is set. This never happens in normal operation,
because the core reads faster than the video side writes.

The crossings between the clocks are exactly these, each with a two-flop
synchronizer (``scl_sync``) and a ``set_max_delay`` of the source clock's
period:

* the FIFO's Gray write pointer into ``clk`` and read pointer into ``vid_clk``;
* the FIFO's data words, read only once the write pointer that covers them has
  crossed;
* each domain's reset, as a level, into the other domain;
* the video side's sticky overflow flag into ``clk``;
* the pointers' joint reset (below).

Reset of one domain
~~~~~~~~~~~~~~~~~~~

One domain's reset never changes the other domain's logic except on that
logic's own clock edge, and never makes a pointer jump while the other side
reads it.

* The FIFO pointers are reset only when both resets are low together (at power
  up, for example). The two reset levels, as each domain's ``scl_reset_sync``
  gives them, are sampled in ``clk`` through a two-flop synchronizer, and the
  joint reset is registered there (``fifo_joint_q_n``). It is therefore whole
  ``clk`` cycles long, and it asserts both pointer synchronizers
  (``u_rst_sync_fifo_core`` and ``u_rst_sync_fifo_video``) together, or
  neither. Both domains are in reset whenever it asserts, so nothing that
  reads a pointer is running. When one reset is handed over to the other, the
  overlap may be too short to be seen, and the two resets then act as two
  resets of one domain, which leave the pointers consistent.
* ``vid_rst_n`` alone: the video side stops writing at once and the write
  pointer holds. The core sees the reset within three ``clk`` cycles, reads
  and discards what is left in the FIFO (at most 16 words), abandons a partial
  field or packet, and waits for the next field start. After its release the
  video side forwards nothing until a field start.
* ``rst_n`` alone: the video side sees the reset within three ``vid_clk``
  cycles, stops writing and waits for the core to leave reset and then for a
  field start. The core's read side keeps reading and discarding while the
  core is in reset, so the FIFO is empty when it leaves reset.

The minimum length follows from this: the far side needs up to three of its
own cycles to see the reset, the FIFO needs up to 16 ``clk`` cycles, plus
three for the pointer to cross, to drain, and ``rst_n`` must also be seen by
the video side. Thirty-two ``clk`` cycles and 16 ``vid_clk`` cycles cover
both cases with margin. Each domain's reset level stays low for at least one
of its own cycles after its pin rises, so two pins that are low together for
one ``clk`` cycle give levels that overlap for at least two ``clk`` cycles, and the joint
reset's synchronizer samples both low at least once.


Status
------

All status outputs are sticky, come from ``clk``-domain flip-flops and are
cleared only by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - output
     - set when
   * - ``stat_fifo_overflow``
     - the video FIFO was full when a word had to be written
   * - ``stat_tile_drop``
     - an output line found no free tile buffer
   * - ``stat_late_fetch``
     - a pass started before its lines were fetched
   * - ``stat_axi_error``
     - a read beat had RRESP not OKAY or RID not 0
   * - ``stat_bad_packet``
     - a packet was dropped (checksum, type, length or window)


Throughput
----------

A field line lasts 2,200 video clocks, 2,963 core cycles, and its 1,920 active
pixels arrive over 2,586 core cycles. Every unit behind the video FIFO takes
one pixel per cycle, so the live line paces the deinterlacer and nothing holds
it back. The fetch brings two line fills of 960 beats per field line, 1,920 of
the 2,963 cycles at one beat a cycle. At ratio 1/2 the tile path produces 480
beats per output line, one output line per pass, which needs 800 cycles at
60% ready.


Test streams
------------

The design takes field height from V and blanking length from the TRS codes,
so the testbench may send fields with fewer active lines and short blanking
lines. Lines ``b`` = 16 to 19 and the first blanking line after active video
are sent at full length (2,200 samples) so that the fetch and the last pass
have their normal time.


Units and internal interfaces
-----------------------------

Data runs in one direction: video FIFO, deinterlacer (reading the line
buffers that the fetch fills), vertical decimator, horizontal decimator, color
converter, tile output. Every interface below is registered at its source.
All of them except the video FIFO's write side are on ``clk``.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``scl_video_in``
     - TRS decode, line index, active pixels, packet parsing and checksum;
       writes FIFO words
   * - ``scl_video_fifo``
     - the asynchronous FIFO, its pointer crossings, the reset levels of each
       domain seen from the other, the overflow flag
   * - ``scl_config``
     - reads the FIFO, sequences fields and lines, stages packets in
       accumulator bank 0, commits, holds the configuration registers and the
       two coefficient stores ``CS_V`` and ``CS_H``
   * - ``scl_fetch``
     - AXI4 read master and line-fill schedule
   * - ``scl_line_buffers``
     - the six line-buffer macros and the routing of fills and reads to them
   * - ``scl_deinterlace``
     - pass control, motion, curve and blend
   * - ``scl_vscale``
     - the six accumulator macros, the bank schedule and the drain
   * - ``scl_hscale``
     - polyphase luma and chroma filters
   * - ``scl_csc``
     - chroma upsampling and the 3x3 matrix
   * - ``scl_tile_out``
     - the two tile buffers, tile drop and the AXI4-Stream master

Sequencer (from ``scl_config``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``seq_line_valid``, ``seq_line_f``, ``seq_line_v``, ``seq_line_b``
     - one-cycle pulse for every line marker, with its F, V and ``b``; always
       before the first pixel of that line
   * - ``seq_pix_valid``, ``seq_pix_data[19:0]``
     - one active pixel (Y in 19:10, C in 9:0), at most one a cycle, in order
   * - ``seq_field_active``, ``seq_field_f``
     - high from the end of the commit until the next field start if the field
       is processed; F of that field
   * - ``seq_fetch_start``
     - one-cycle pulse at the end of the commit of a processed field, with
       ``seq_prev_buf`` and ``seq_back_buf``, the buffers of the previous field
       and of the field before it
   * - ``seq_abort``
     - one-cycle pulse when the video side was reset: every unit drops what it
       has in flight and waits for the next pass; lines already complete in a
       tile buffer are still sent

Markers and pixels are forwarded for every field. Units act on them only while
``seq_field_active`` is high.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

``cfg_*`` change only during the commit, while the datapath is idle. Packed
arrays put element ``e`` in the bits ``e*width`` upward: ``cfg_curve_c0``
(16 x 10), ``cfg_curve_c1`` (16 x 11), ``cfg_matrix`` (9 x 16 in the order of
the matrix packet), ``cfg_off_in`` (``off_y``, ``off_cb``, ``off_cr``) and
``cfg_off_out`` (``off_r``, ``off_g``, ``off_b``), each 10 bits.

Coefficient reads and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``csv_rd_en`` with ``csv_rd_addr`` in cycle ``t`` gives ``csv_rd_data`` (the
low 32 bits of the ``CS_V`` word) in cycle ``t + 3``; ``csh_rd_*`` the same
for ``CS_H`` (64 bits). The extra cycle over the macro's two is a register
stage in ``scl_config``, because the requesting units sit away from the
stores.

``stg_*`` is ``scl_config``'s port into accumulator bank 0: ``stg_en``,
``stg_we``, ``stg_odd`` (0 selects ``ACC_0E``, 1 ``ACC_0O``), ``stg_addr`` and
``stg_wdata`` in cycle ``t``; for a read, ``stg_rdata`` in cycle ``t + 3``.
It is used only between the field start and the end of the commit, when the
vertical decimator is idle.

``dp_idle`` is high when no output line is between the start of its drain in
``scl_vscale`` and the tile-buffer write in ``scl_tile_out`` (the AND of each
unit's ``*_idle``).

Fetch and line buffers
~~~~~~~~~~~~~~~~~~~~~~

``fill_valid``, ``fill_sel`` (0 ``LB_P0``, 1 ``LB_P1``, 2 to 4 ``LB_T0`` to
``LB_T2``), ``fill_addr`` and ``fill_data[39:0]`` write one word into a line
buffer, at most one a cycle.

``lb_rd_en`` with ``lb_rd_addr``, ``lb_rd_psel`` (``LB_P0`` or ``LB_P1``),
``lb_rd_tasel`` and ``lb_rd_tbsel`` (which ``LB_T`` holds TA and TB) in cycle
``t`` gives ``lb_rd_p``, ``lb_rd_ta`` and ``lb_rd_tb`` in cycle ``t + 3``.
``lb_c_*`` is ``LB_C``'s own port with the same latency. The deinterlacer
never reads a macro that the fetch is filling, except in a late pass, and
never reads and writes ``LB_C`` in one cycle.

Passes (from ``scl_deinterlace``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``di_pass_start``, ``di_pass_m``, ``di_pass_f``
     - pulse at the start of pass ``m`` of a field with F; at least 12 cycles
       before the pass's first ``di_valid``
   * - ``di_valid``, ``di_x[10:0]``, ``di_pix0``, ``di_pix1``
     - pixel ``x`` (0 to 1,919, in order) of frame lines ``2m`` and ``2m+1``,
       each Y in 19:10 and C in 9:0; at most one a cycle
   * - ``di_pass_end``
     - pulse after the pass's last ``di_valid``; the fetch frees buffers on it

Drained lines (from ``scl_vscale``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``vs_valid`` with ``vs_word[39:0]`` (a pixel pair laid out as in the field
store) carries words 0 to 959 of an output line in order, at most one every
two cycles. ``vs_sol`` marks word 0 and ``vs_eol`` word 959; ``vs_line0`` is
high on every word of output line 0.

Output pairs (from ``scl_hscale``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hs_valid`` with ``hs_y0``, ``hs_y1``, ``hs_cb`` and ``hs_cr`` carries output
pair ``p``, at most one every four cycles; ``hs_sol``, ``hs_eol`` and
``hs_line0`` as above.

Tile words (from ``scl_csc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cs_valid`` with ``cs_word[59:0]`` (left pixel in 29:0) carries one tile beat,
with ``cs_sol``, ``cs_eol`` and ``cs_line0``.

Status events
~~~~~~~~~~~~~

``bad_packet_event``, ``late_fetch_event``, ``axi_error_event`` and
``tile_drop_event`` are one-cycle pulses; ``core_overflow`` is a level. The
top holds the sticky ``stat_*`` flip-flops.


Clock gating
------------

Register banks that load rarely and are 32 bits or wider (the configuration
registers, the curve and matrix copies) are clocked through ``scl_clock_gate``
(``sg13g2_slgcp_1``). ``test_mode`` drives each gate's test enable, so in scan
every gate is open.
