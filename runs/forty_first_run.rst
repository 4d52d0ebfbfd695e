Forty-first run: Metal2 kept back at VW's south end (stopped at the global route)
=================================================================================

Our channel check fails on VW's Metal2 in the global route that the
thirtieth to fortieth runs share: 196 nets in its busiest gcell row
against the check's 189 (70% of 270 tracks), 18 nets over in all. A
count of that route's guides (a script not committed, run on the
fortieth run's ``groute`` database and guide file) put the five rows
over 70%, and a sixth at it, at y 160.8 to 232.8 um, VW's south end
beside CS_V, CS_H and TB_0:

.. list-table::
   :header-rows: 1

   * - gcell row (y)
     - nets on Metal2
     - of them spanning three or more rows
     - with a pin in the row
     - nets on Metal4 in the same row
   * - 218.4 um
     - 196
     - 131
     - 59
     - 207 (of 243)
   * - 225.6 um
     - 193
     - 137
     - 65
     -
   * - 175.2 um
     - 192
     - 135
     - 87
     - 206
   * - 160.8 um
     - 190
     - 141
     - 70
     - 210

Most of the nets there pass through on Metal2, and Metal4 had 33 to 39
tracks a row left. The trial kept one more of each gcell's Metal2 tracks
back in those rows only, a region adjustment of 0.40 on Metal2 over
x 789.28 to 919.12 um and y 160.8 to 240.0 um (``flow/groute.tcl``, trial
commit ``4559184``, reverted by ``f93d306``), from the fortieth run's
tree, so that the router would move some vertical runs to Metal4.

.. code-block:: text

   Metal2          228216        101348           44.41%             0 /  1 /  5
   Metal3          351428        202781           57.70%             1 /  0 /  9
   Metal4          301795         54254           17.98%             0 /  2 / 497
   Metal5         1076305        177663           16.51%             1 /  1 / 41
   Total          1957744        536046           27.38%             2 /  4 / 552
   [INFO GRT-0018] Total wirelength: 4836204 um
   Error: groute.tcl, 245 global routing left 548 overflows

In the adopted route (the fortieth run's) the first route had no
overflow and 4,236,177 um of wire, and the route after the repair none,
with 4,404,225 um over 42,659 nets. In the trial the first route had 5
overflows and 4,482,842 um (5.8% more), the repair then added buffers
for 467 more nets, and the route after it left the 548 overflows above
with 4,836,204 um (9.8% more). The overflows lie along the south strip
of cells from x 0 to 1,700 um at y 100 to 200 um, mostly on Metal4, not
in VW alone: the nets pushed off VW's Metal2 went round through the
strip. The stage stopped on its own
overflow check, and the run went no further. Not adopted; our channel
check stays open, with this and the twelfth run's attempt recorded.
