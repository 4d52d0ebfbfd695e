What uses VW's south end (a probe of the fortieth run's global route)
=====================================================================

To say what a fourth attempt on the channel check would have to move, we
read the global route that the thirtieth to fortieth runs share
(``build/groute/mirbat_scl.odb`` and its guides, from the fortieth run's
build) with two short OpenROAD scripts that were not committed. For each
gcell row of VW, a net counts on a layer when it has a guide box of that
layer in the channel, as in the channel check. It counts as vertical when
that box spans more than one gcell row, and as local when every box of
that layer in the row is one gcell tall.

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - Metal2 vertical
     - Metal2 local
     - Metal2 total
     - Metal4 total
   * - 160.8
     - 175
     - 15
     - 190
     - 210
   * - 175.2
     - 169
     - 23
     - 192
     - 206
   * - 204.0
     - 171
     - 18
     - 189
     - 201
   * - 218.4
     - 169
     - 27
     - 196
     - 207
   * - 225.6
     - 170
     - 23
     - 193
     - 203
   * - 240.0
     - 171
     - 15
     - 186
     - 169
   * - 254.4
     - 155
     - 7
     - 162
     - 139

The channel check's capacity is 189 nets on Metal2 and 243 on Metal4
(270 tracks less 30% and 10%). From y 160.8 to 232.8 um both layers
together carry 373 to 403 nets a row, against 432, and Metal4 is at 77
to 86% of its capacity, so the router has little room to move Metal2's
vertical runs up. In each row over Metal2's capacity, the overflow (1 to
7 nets) is smaller than the number of nets whose Metal2 guide stays in
that row (15 to 27), which the global router does not count against the
row's vertical capacity.

The 361 nets with a Metal2 or Metal4 guide in the peak row (y 218.4 um)
are driven by:

.. list-table::
   :header-rows: 1

   * - driver
     - nets
   * - placement repeaters (``place*``)
     - 84
   * - synthesized gates
     - 54
   * - hold buffers
     - 47
   * - ``u_hscale`` registers (33 of them ``delay_word``)
     - 37
   * - ``u_config`` registers (19 of them ``cs_wdata``)
     - 34
   * - repair buffers (``wire*``, ``fanout*``, ``load_slew*``)
     - 44
   * - clock tree
     - 23
   * - ``u_fetch`` registers
     - 15
   * - input buffers
     - 13
   * - tie cells
     - 7
   * - ports (``axi_rdata``)
     - 3

Buffers of one kind or another drive 188 of the 361 nets. A fourth
attempt would have to take north-south traffic out of VW's south end
(for example the coefficient stores' write data and the horizontal
decimator's delay line, whose registers the placer spreads into the
channel) or widen VW. VE's Metal2 peaks at 182 of its 189, so moving
the middle column east would leave at most 7 tracks' margin on either
side. No attempt was run in this session.
