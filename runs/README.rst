Runs
====

Each row is a run that decided something; its record is the file named.
Figures are at the slow corner with placement estimates unless the row says
otherwise. The picture ``placement.png`` shows the placement after the clock
tree (standard-cell outlines in magenta, made by ``flow/placement_picture.py``
from the DEF of ``build/cts/mirbat_scl.odb``): rows A to E of SRAMs, with
the channels C1, C2 and S between them and VW and VE between the columns.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``H_TAPS`` = 4, commit ``ded77e5``
     - global route
     - +0.13
     - 0
     - -0.74 (no tree)
     - 6,860
     - not routed
     - 745,845 after scan
     - ``synthesis_h_taps.rst``, ``groute_sram_metal5.rst``
   * - ``H_TAPS`` = 2, commit ``7a4a79d``
     - placement
     - 0.00 (met)
     - 0
     - -0.73 (no tree)
     - not run
     - not routed
     - 709,390 after scan
     - ``synthesis_h_taps.rst``
   * - stitched placement, Metal5 opened over the SRAMs
     - global route
     - met
     -
     -
     - 985, then 0
     - not routed
     -
     - ``groute_sram_metal5.rst``, ``groute_pocket.rst``
   * - clock tree and repair
     - clock tree
     - 0.00 (met)
     - 0
     - -0.01
     -
     - not routed
     -
     - ``cts_tree.rst``
   * - global route after the tree
     - global route
     -
     -
     -
     - 0
     - not routed
     -
     - ``groute_after_cts.rst``

The clock tree check (``scripts/clock_tree.tcl``) on the tree's database
reads clk insertion 2.704 ns and skew 0.468 ns over 6,291 flip-flops and 16
macros, vid_clk 1.302 ns and 0.093 ns (targets 3.0 and 0.6 ns). Detailed
routing has not been run to the end, so no figure here comes from extracted
parasitics.
