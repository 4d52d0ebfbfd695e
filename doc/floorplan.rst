Mirbat-SCL floorplan and clocking
=================================

Mirbat-SCL is placed flat. Its 16 SRAMs stand in three columns of 784.48 um,
flush with the core's west and east edges, and in five rows. Each pair of
macro rows turns its pin edges towards one logic channel, and the pinless
edges abut. The logic sits in three horizontal channels (S, C2, C1), in the
two vertical channels between the columns (VW, VE), and in the pocket
between the two coefficient stores. Everything here is built by
``flow/floorplan.tcl``, ``flow/scan.tcl`` and ``flow/pdn.tcl`` and held to
its targets by ``scripts/check_floorplan.tcl``.

Figures marked P1 come from one run of the full design: the RTL of commit
``ded77e5``, ``H_TAPS`` = 4, the flow as it stands in this tree, ``make
ci-flow`` followed by ``make channel-routing``. Earlier runs on the way to
this flow are mentioned where they decided something. The stages after
placement (scan chains, clock tree, routing) were first run at ``H_TAPS`` =
2 and are recorded in ``runs/``.

.. code-block:: text

   north  pins over the middle: scan_in, test_mode, scan_en, rst_n, clk,
          vid_clk, vid_rst_n, stat_*, scan_out                    18.86 um
   row A  [ LB_T0  ][VW][ LB_T1 ][VE][ LB_T2  ]  R0, pins south   336.46 um
   C1     line-buffer ports, fetch write side, deinterlacer       107.24 um
   row B  [ LB_P0  ][VW][ LB_C  ][VE][ LB_P1  ]  MX, pins north   336.46 um
   row C  [ ACC_0E ][VW][ ACC_1E][VE][ ACC_2E ]  R0, pins south   191.34 um
   C2     vertical decimator                                      112.50 um
   row D  [ ACC_0O ][VW][ ACC_1O][VE][ ACC_2O ]  MX, pins north   191.34 um
   row E  [ CS_V   ][VW][ TB_0  ][VE][ TB_1   ]  R0, pins south   191.34 um
          [ pocket ]
          [ CS_H   ]
   S      video in, FIFO, fetch, config, hscale, csc, tile out    139.86 um
   band   revision B's band, no cells                              18.90 um
   south  pins: [reserve for revision B][vid_data][axi_*][ ... ][tile_*]


Outline and core
----------------

The width is fixed by the macros: three columns and two channels. The area
is fixed by the cells. The plan asks that the cells after scan replacement
take 52% of the core area that the macros leave, which we call the
utilization, and that the outline be 1.6:1 with the long side south.

The synthesis of the full design gives 35,720 cells and 633,352 um2, of
which 6,994 flip-flops make up 54% (P1). Scan replacement adds 14.5 um2 to
each flip-flop, and tie cells come in for the flip-flops without a reset
and for the scan inputs, so after scan replacement the cells take
745,845 um2 (P1). That is far more than the 0.58 mm2 that the plan assumed,
so the core was derived again:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after scan replacement (P1)
     - 745,845 um2
   * - macros, 6 x 263,946 + 8 x 150,103 + 2 x 50,489
     - 2,885,474 um2
   * - core for 52%, cells / 0.52 + macros
     - 4,319,791 um2
   * - core height, rounded up to 435 rows of 3.78 um
     - 1644.30 um
   * - core width, 1.6 x height on the 0.48 um site grid
     - 2630.88 um
   * - VW and VE, (width - 3 x 784.48) / 2
     - 138.72 um each
   * - die, with a margin of 4.80 um (x) and 3.78 um (y)
     - 2640.48 x 1651.86 um

With that core the utilization after scan replacement was 51.8% (P1).
``H_TAPS`` = 2 (commit ``7a4a79d``) took synthesis down to 33,090 cells,
and the core was derived again in the same way. The core in
``flow/floorplan.tcl`` is now 2613.12 x 1632.96 um (432 rows), which
leaves VW and VE 129.84 um each, in a die of 2622.72 x 1640.52 um; it gave
51.3% after placement. The channel figures marked P1 below are from the
earlier, larger core. The
``make utilization`` target prints it for the database after scan
replacement, together with the core that would give 52%. It must be rerun
whenever synthesis moves the cell area by more than a few percent, and the
check fails outside 50% to 54%.

signoff's ``utilisation_pct`` counts the macros as used, and reads 83.9%
after scan replacement and 84.6% after placement (P1). By the plan's
reading the placed design, with port buffers and repair, is at 53.8%. We
keep the plan's reading because a core sized with the macros counted would
be half empty.

The margin between die and core keeps the rails and the SRAMs' Metal5
straps off the die edge, where pdngen would otherwise turn them into block
pins. It is a whole number of sites and rows, because ``initialize_floorplan``
snaps the core's corner to that grid.


Macros
------

Macros are found by the name of their wrapper (``*.u_lb_c.u_macro`` and so
on) and placed by ``place_macro`` at exact positions. The SRAMs have all
their signal pins on one long edge, the south edge in R0, so R0 faces the
channel below and MX the channel above. The two coefficient stores share row
E's west slot, both R0, CS_V 60 um above CS_H, so that CS_V's pins face the
pocket between them.

.. list-table::
   :header-rows: 1

   * - row
     - macros, west to east
     - y on the die (um)
     - orientation
     - pins face
   * - A
     - LB_T0, LB_T1, LB_T2
     - 1292.76
     - R0
     - C1
   * - B
     - LB_P0, LB_C, LB_P1
     - 849.06
     - MX
     - C1
   * - C
     - ACC_0E, ACC_1E, ACC_2E
     - 657.72
     - R0
     - C2
   * - D
     - ACC_0O, ACC_1O, ACC_2O
     - 353.88
     - MX
     - C2
   * - E
     - CS_H and CS_V, TB_0, TB_1
     - 162.54, CS_V at 286.90
     - R0
     - S, and the pocket for CS_V

Column x positions on the die are 4.80, 919.12 and 1833.44 um, and the core
starts at (4.80, 3.78). Rows are cut around each macro with a halo of 2 um
at its sides and 4 um at its top and bottom, so that pin access at the
macro's edge has room. The stack of rows A to E is
fixed by the macro heights. Only the channel heights are free, and they are
set in rows of 3.78 um in ``flow/floorplan.tcl``.


Channels
--------

The plan gave S 130 um with the band, C2 90 um and C1 100 um. The larger
core added 63 um of height, and most of it went to S and C2, whose units
hold 58% and 25% of the cell area. The units' sizes come from a synthesis
that keeps the hierarchy (``make synth-units``, P1), which gives 713,080
um2 in all against 633,352 um2 flat:

.. list-table::
   :header-rows: 1

   * - channel
     - units
     - cells
     - area (um2)
   * - S
     - ``u_video_in``, ``u_video_fifo``, ``u_fetch``, ``u_config``,
       ``u_hscale``, ``u_csc``, ``u_tile_out``
     - 24,778
     - 410,190
   * - C2
     - ``u_vscale``
     - 11,628
     - 176,899
   * - C1
     - ``u_line_buffers``, ``u_deinterlace``
     - 4,886
     - 125,120

An earlier placement put C2 at 66% of the row area inside it, so C2 took
one more row from the north gap, and the placer filled that row too. The
densities below are the cell area over each channel's rectangle, as R10
counts them, after placement and repair and before the clock tree (R10 asks
for 65% at most). In that earlier placement the densities over the rows
alone, which leave out halos and partial rows, read 2 to 14 points higher
than over the rectangles.

.. list-table::
   :header-rows: 1

   * - channel
     - size (um)
     - area (um2)
     - density (P1)
   * - S, above the band
     - 2630.88 x 139.86
     - 367,955
     - 58.4%
   * - C2
     - 2630.88 x 112.50
     - 295,974
     - 59.8%
   * - C1
     - 2630.88 x 107.24
     - 282,136
     - 58.0%
   * - VW, beside rows A to E, less C1 and C2
     - 138.72 wide
     - 172,976
     - 58.0%
   * - VE, likewise
     - 138.72 wide
     - 172,976
     - 51.4%
   * - pocket between CS_H and CS_V
     - 784.48 x 60.00
     - 47,069
     - 50.3%

The placer sees 63.4% utilization once halos, blockages and pin area count
as used (P1), so it gets a target density of 0.65 and spreads the cells
evenly. The units are not fenced into their channels. Soft blockages, 15.12
um deep and as wide as the channel, close the twelve mouths where VW and VE
open into S, C2 and C1, so that the routes that turn there find room.

The pocket holds only CS_V's port. It opens only to the east, into VW, so a
cell deep inside it reaches S or C2 by a detour of up to 1.6 mm, and the
first global route overflowed over both coefficient stores. A hard
placement blockage therefore covers the pocket's rows except the two under
CS_V, which take that store's capture flip-flops, tie cells and hold
buffers. At ``H_TAPS`` = 2 the pocket then reads 10.7% and S 60.2%.


Pins
----

Every signal pin is on Metal2, 0.2 x 1.0 um, on the 0.48 um track grid, at a
pitch of 2.4 um. Buses run with bit 0 at the west end.

.. list-table::
   :header-rows: 1

   * - edge
     - group, in order from west to east
     - x of the first and last pin's centre on the die (um)
   * - south
     - free, for revision B's tile pins
     - 0 to 639
   * - south
     - ``vid_data[19:0]``
     - 639.36 to 684.96
   * - south
     - ``axi_arid`` to ``axi_arready``, then ``axi_rid`` to ``axi_rready``,
       centred on VW
     - 696.96 to 1008.96
   * - south
     - ``tile_tdata[63:0]``, ``tile_tvalid``, ``tile_tlast``, ``tile_tuser``,
       ``tile_tready``, ending 55 um from the east corner
     - 2406.72 to 2567.52
   * - north
     - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
       ``vid_clk``, ``vid_rst_n``, ``stat_*``, ``scan_out``, centred
     - 1278.72 to 1341.12

The positions are those of the committed pin table (``doc/pins_a.inc``,
written from the ninth sign-off run's database; the thirtieth run's
gives the same table). The AXI4 group sits under VW because the R data climbs VW to C1. Revision B
needs 68 tile pins, 163 um at this pitch, and the west end has 639 um free.
Revision B puts them at 55.20 to 216.00 um (``doc/pins_b.inc``).


Revision B's band
-----------------

Revision B moves the tile pins to the west end and routes the tile bus along
the south edge. Revision A keeps a band 18.90 um high (five rows) above the
south edge for that route and its repeaters.

* A hard placement blockage covers the band, so it holds no cells. Its rows
  and rails stay, for revision B's repeaters.
* Routing blockages on Metal3 and Metal5 cover it, from the die's south
  edge up, so that revision A's router leaves both layers free there.
* Routing blockages on Metal2 and Metal4 cover it too, except in two
  corridors that reach 20 um beyond each group of south pins (619 to 1029
  um and 2387 to 2588 um). Every south pin's net crosses the band in its
  corridor, and no other net, clock nets above all, can enter it.
* No Metal5 strap enters it. The only Metal5 shapes there are the landing
  pads of the rails' via stacks up to TopMetal1.

``make band-wires`` measures the Metal3 and Metal5 wire in the band and
every clock-net shape in it on the routed database, and fails on any.


Power grid
----------

The grid has three layers, and TopMetal2 is left to the top.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - connects to
   * - Metal1
     - rails on every row, 0.44 um
     - TopMetal1 through via stacks at every crossing
   * - Metal5
     - straps east-west over every SRAM, 1.60 um, VDD and VSS 7.56 um apart,
       15.12 um pitch
     - the SRAMs' Metal4 supply bars below, TopMetal1 above
   * - TopMetal1
     - straps north-south over the whole core, 2.20 um, VSS at 12.6 um and VDD
       at 37.8 um from the core's west edge, 50.4 um pitch (52 of each)
     - the block's supply pins, which are these straps

The SRAM supplies are upright Metal4 bars: ``VDD!`` over the 38.8 um at the
pin edge, ``VDDARRAY!`` over the rest less 45.5 um, and ``VSS!`` over the
whole height. The shortest is ``VDDARRAY!`` on the 64x64 stores at 18.9 um,
so a VDD strap every 15.12 um crosses every one of them in either
orientation. The check confirms that each of the 48 supply pins has a
Metal4 to Metal5 via of its net.

The plan drew the Metal5 straps over the whole core. They stand over the
macros only, because Metal5 runs parallel to the rails and can't connect to
them, and pdngen, which takes a core grid's layers as a stack, then reports
every channel as unconnected and stops. Over the channels Metal5 stays free
for signals, and the channels need it: after the clock tree, global routing
uses 60% of Metal3 and most of the channels' Metal5. Over the macros the
straps take about a quarter of the tracks, which leaves Metal5 there to the
east-west nets that cross a macro column. Strap widths and pitches are a
first choice. The static IR drop has not been analysed.


Clocking and crossings
----------------------

``clk`` (10.0 ns) and ``vid_clk`` (13.468 ns) enter at the north edge,
over the middle column. No upright wire can cross a macro, so a tree built
over the whole core joins buffers in one channel to leaves in another
round the columns' mouths; in the third sign-off run such nets reached
several times their length and the insertion delay 4.9 ns
(``runs/channel_trees.rst``). ``clk`` is therefore built as three band
trees. Its sinks are split by height: N, row B's middle and above (C1,
rows A and B and VW and VE beside them); M, down to row E's top (C2, rows
C and D); S, the rest (S, the pocket, and VW and VE beside row E). A
``sg13g2_buf_16`` at the top of VE takes ``clk`` from the pin, and a trunk
of three more runs down VE, one at each channel's centre line, each
driving the root of its band. The tree builder builds each band's tree
from its root and each clock gate's tree from the gate; leaves take at
most 8 sinks, the library's fanout limit, and trunks have a buffer every
300 um. ``vid_clk``'s tree roots at its pin. Each clock gate stands among
its registers with its branch's first buffer beside it (see Routing).

After the trees, ``flow/cts.tcl`` balances in three steps: a band whose
registers' mean clock arrival is more than 0.08 ns before the latest
band's gets a ``sg13g2_buf_8`` in front of its root, round by round; then
likewise a clock gate whose registers' mean is more than 0.08 ns before
their band's; then each leaf whose sinks are more than 0.40 ns (``clk``)
or 0.15 ns (``vid_clk``) ahead of the clock's latest sink gets one buffer,
amid the sinks or, where they lie more than 100 um apart, beside the
leaf's driver, in up to five rounds for ``clk`` and two for ``vid_clk``.
``scripts/clock_tree.tcl`` measures insertion delay and skew at the slow
corner with extracted parasitics and fails above 3.0 ns and 0.6 ns; the
sign-off records in ``runs/`` have the figures.

The two clocks are asynchronous, and only the video FIFO crosses between
them. ``constraints/mirbat_scl.sdc`` bounds each crossing by its source
clock's period, ignoring clock latency, with no hold check:

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - to
   * - Gray write pointer into ``clk``
     - ``vid_clk``
     - ``u_video_fifo.u_wr_gray_sync.sync_meta``
   * - Gray read pointer into ``vid_clk``
     - ``clk``
     - ``u_video_fifo.u_rd_gray_sync.sync_meta``
   * - data words
     - ``u_video_fifo.mem``
     - ``u_video_fifo.rd_word``
   * - core reset level
     - ``u_rst_sync_core.sync_out``
     - ``u_video_fifo.u_core_running_sync.sync_meta``
   * - video reset level
     - ``u_rst_sync_video.sync_out``
     - ``u_video_fifo.u_video_running_sync.sync_meta``
   * - overflow flag
     - ``u_video_fifo.overflow_flag``
     - ``u_video_fifo.u_overflow_sync.sync_meta``

The pointers are named by their source clock because synthesis merges the
Gray pointer's top bit with the binary count's. The raw resets reach only
the reset synchronizers and are bounded by 10 ns from the pins. ``test_mode``
and ``scan_en`` are held by case analysis in both modes and need no bound.


Scan chains
-----------

There are eight chains, stitched by location after placement
(``flow/scan_stitch.tcl``). Chains 0 to 6 share the clk flip-flops in
equal runs of one tour from ``scan_in[0]``, and chain 7 holds every
vid_clk flip-flop, so that no chain crosses between the asynchronous
clocks. Test time follows the longest chain, so the target is that the
seven clk chains lie within 10% of each other. The vid_clk chain is as
long as that domain is (498 flip-flops against 898 or 899 on each clk
chain in the ninth sign-off run) and is not held to it. The floorplan
check traces each chain from its ``scan_in`` port to its ``scan_out``
port on the stitched database and holds both rules.


Timing after placement
----------------------

Each SRAM's read data is registered in its wrapper, and the read leaves
about 1.7 ns of the period for wire and skew. So before global placement
``flow/place.tcl`` puts every capture flip-flop at its SRAM's pins: in the
order of the pins along the macro, in the nearest free rows in front of the
pin edge, held in place and at its size until detailed placement. In a first
run without this, the placer pulled LB_P1's capture flip-flops 1.4 mm west
towards their loads and left that read 0.43 ns of slack.

At the slow corner, with wire estimates, ideal clocks, 5% derates and the
SDC's uncertainty, before any timing repair (P1):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, worst slack on ``clk``
     - +0.13 ns (``u_csc.g_channel[2].u_channel.total[28]``)
   * - setup, worst slack on ``vid_clk``
     - +5.46 ns
   * - setup, total negative slack
     - 0
   * - hold, worst slack (fast corner, before the tree)
     - -0.74 ns, total -215.6 ns
   * - slew, capacitance and fanout violations
     - none

Every SRAM read, from the macro's clock to its capture flip-flop:

.. list-table::
   :header-rows: 1

   * - macros
     - slack (ns, P1)
   * - LB_C, LB_P0, LB_P1, LB_T0, LB_T1, LB_T2
     - 1.63, 1.63, 1.62, 1.70, 1.69, 1.69
   * - ACC_0E, ACC_0O, ACC_1E, ACC_1O, ACC_2E, ACC_2O
     - 2.51 each
   * - TB_0, TB_1
     - 2.51, 2.50
   * - CS_V, CS_H
     - 3.86, 3.84


Routing
-------

Signals use Metal2 to Metal5 in global and detailed routing. Over the macros only Metal5 is free, and it runs east to
west, so every north-south net uses VW or VE, and an east-west net may
cross a macro column on Metal5.

FastRoute closes the layer above each obstruction of a macro (a master of
class BLOCK), so the SRAMs' Metal4 obstructions closed Metal5 over all of
them, and the first global route of P1 ended with 6,860 overflows, 6,131 of
them over the macros. ``flow/groute.tcl`` therefore lets the router read
the SRAM masters as CORE, whose obstructions close only their own layer,
covers each macro's Metal4 with a routing obstruction of its own (the
router does not count the supply bars between the Metal4 obstructions),
and undoes both before the database is saved. The cover leaves out the
gcell that holds the macro's pins. The gcell grid starts 2.4 um up, so
that the strip between row A and the north pins is a gcell row of its
own. ``runs/groute_sram_metal5.rst`` and ``runs/groute_pocket.rst`` record
how this was found.

With that grid an R0 macro's pin edge falls in a gcell row that lies
mostly over the macro (5.46 to 7.08 of its 7.2 um), while an MX macro's
lies mostly over the channel. The Metal5 tracks of that row are free for
global routing, but their via stacks land in the first 38.8 um of the
macro, where half of Metal4 is supply bars, and in the fourth sign-off
run most of detailed routing's violations lay there. Metal5 in each R0
pin-edge row therefore keeps only the part over the channel and half of
the part over the macro (``runs/fourth_signoff.rst``,
``runs/fifth_signoff.rst``).

Global routing keeps back 30% of Metal2 for pin access and less of the
upper layers (15% of Metal3, 10% of Metal4, 5% of Metal5), routes the clock
nets with the rest, and orders nets without timing, since with timing each
congestion round took a minute. Its first route ends without overflow.
Timing is then repaired with the global routes' parasitics, and the
design is routed again; that second route leaves single overflows at the
pin edge of row E, where the SRAMs' hold buffers crowd the top of S.

R12 asks for Metal2 and Metal4 in VW and VE. ``make channel-routing``
counts, in each 7.2 um gcell row of the channel, the nets with a route guide
on the layer. The capacity is 202 of the channel's 289 tracks, and the
overflow is the use above it, summed over the rows (P1):

.. list-table::
   :header-rows: 1

   * - channel
     - layer
     - peak use
     - mean use
     - overflow
   * - VW
     - Metal2
     - 227 (78.5%)
     - 55.1%
     - 57
   * - VW
     - Metal4
     - 188 (65.1%)
     - 27.9%
     - 0
   * - VE
     - Metal2
     - 203 (70.2%)
     - 52.1%
     - 1
   * - VE
     - Metal4
     - 109 (37.7%)
     - 24.5%
     - 0

The channels' Metal2 carries the local wiring of the cells placed in them,
while Metal4 stays three quarters empty on average, so the overflow is one
of layer assignment rather than of width.

After the tree, at ``H_TAPS`` = 2 and with the layer shares above, the
report reads as below (it now takes each layer's capacity as the router
keeps it). Its count includes every net with a pin in the row, so it
fails on Metal2, while the router's own count of overflowed edges in VW
is 3 of the second route's 53, and none in VE. Only bits 39:0 of the R
data have nets at all, since bits 63:40 are unread.

.. code-block:: text

   channel  layer    tracks capacity    peak  peak %     mean %  overflow
   VW       Metal2      270      189     216   80.0%      50.8%       177
   VW       Metal4      270      243     244   90.4%      44.2%         1
   VE       Metal2      270      189     220   81.5%      47.8%       151
   VE       Metal4      270      243     227   84.1%      38.9%         0

The first routed layout showed what this floorplan costs. The west column
(CS_H, CS_V and the pocket, ACC_0o, ACC_0e) is a wall from the top of S to
C2, and VW is the only way past it. Logic on both sides of the wall, the
configuration registers above all, was placed by straight distance, and
301 nets were routed at more than twice their half-perimeter plus 200 um.
Those nets carry most of the first sign-off run's setup, slew, clock and
routing misses (``runs/first_signoff.rst``).

The floorplan stays, and the placement now keeps such nets short
(``runs/groute_columns.rst``):

- The coefficient stores' write-port registers (``cs_*``, ``csh_req_*``,
  ``csv_req_*`` of ``u_config``, 86 flip-flops) are placed before global
  placement in VW's rows beside the pocket's mouth, a cell's width apart,
  since only there can one net reach CS_H's pins in S and CS_V's in the
  pocket without going round a store. Hold buffers that drive both stores
  go there too.
- Every cell that repair or the tree builder leaves on a macro goes to VW
  or VE at the same height, or to the row just below or above the macro
  where all its nets' other pins lie on that side, whichever is nearest
  to those pins (``move_off_macros`` in ``flow/common.tcl``), before each
  detailed placement. Cells in the pocket that serve mainly cells outside
  it leave it the same way.
- Each clock gate moves among its registers before the tree is built, and
  its branch's first buffer onto the gate after it, since the tree
  builder moves gates too and a gate has only one size.

At the global route this took the nets that go round from 301 to 194,
most of them now inside VW or at its mouths, and the overflows from 15 to
5, at TB_0's pin edge. Detailed routing uses Metal2 to Metal5, with Metal1
only for pin access: routed on Metal1, wires shorted to the rails of the
row next to revision B's band.
