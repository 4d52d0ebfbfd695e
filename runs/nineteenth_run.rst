Nineteenth run: the global router's guides miss a fifth of the pins
===================================================================

Reading the seventeenth run's shorted nets showed guides one gcell row
above the pins they serve (``runs/seventeenth_run.rst``). Two attempts
to mend the guides after global routing, in a trial checkout on the
fifteenth run's flow, were stopped, and a count over every pin then found
the cause in the global router's grid origin.

First attempt: each guide on Metal1 to Metal4 in the first gcell row
inside an R0 macro was moved one row down, into the pin-edge row, and a
guide reaching into that row from below was cut at its edge. On the
fifteenth run's global route this changed 5,907 guides and left 284
Metal2 and 209 Metal3 guides 4 um or more inside R0 macros (from 4,029
and 2,178). The detailed router stopped before its first round: the
moved guides had left Metal5 guides over the macros without a connection
(``[ERROR DRT-0218] Guide is not connected to design for net ...``,
``[ERROR DRT-0229] genGuides_split split_indices is empty on Metal5``).
Second attempt: the guides stay and each gets a copy one row down (4,407
copies). It was stopped during its global route once the count below had
been made.

The count: for every signal net with guides, each standard-cell pin was
tested against the net's guides on any layer, and the pins were split by
their centre's height above the last multiple of 7.2 um, below the grid
origin or not.

.. list-table::
   :header-rows: 1

   * - global route
     - grid origin
     - pins below the origin's height: outside their net's guides
     - other pins: outside their net's guides
   * - ninth sign-off run
     - 2.4 um
     - 26,682 of 43,056
     - 877 of 90,762
   * - fifteenth run
     - 4.42 um
     - 54,918 of 83,310
     - 744 of 51,289

So the router assigns each pin to the gcell row that holds it on a grid
from 0, whatever ``-grid_origin`` it is given, and writes its guides on
the grid from the origin: a pin that lies less than the origin's height
above a row boundary of the grid from 0 gets guides one row above it.
With the origin at 2.4 um, 20.6% of all standard-cell pins lay outside
their nets' guides (27,559 of 133,818) and the detailed router had to
reach them from outside; at 4.42 um, 41%. For the R0 macros' pins at
y = 657.72 to 657.98 um (row C), 657.85 lies in the row from 655.2 um on a
grid from 0, which the router wrote as 659.62 to 666.82 um with the
origin at 4.42 um: the first row inside the macro, where the shorts
began. With the origin at 2.4 um the same row is written as 657.6 to
664.8 um and happens to hold the pins.

This is the first time the runs checked guides against pins. Global
routing has used an origin of 2.4 um since it was first written (commit
``6e5cc5c``), and the ECO's incremental route since the ninth run. The next run
(``runs/twentieth_run.rst``) puts the origin at 0.
