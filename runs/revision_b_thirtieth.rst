Revision B on the thirtieth run's database
==========================================

Revision B was built by its three stages (``eco/revb_eco.tcl``,
``revb_antenna.tcl``, ``revb_final.tcl``, run with the commands of
``eco/revb.mk`` and 8 threads) and its GDS from the final database of the
thirtieth run (``runs/thirtieth_run.rst``), in that run's trial checkout.
The ``[frozen]`` exceptions of ``signoff/mirbat_scl_b.toml`` name four tie
cells and a port buffer as A's database names them; the thirtieth run's
database names them as the ninth run's did (``tie_low_339`` to
``tie_low_342`` drive ``tile_tdata[63:60]``, ``input51`` is
``tile_tready``'s port buffer behind ``hold14915``), read from the
database before the build, so the list stands unchanged.

The ECO did what it did on the ninth run's database: the 68 tile pins
moved to 55.20 to 216.00 um on Metal2 in their order, four repeater
stations opened in the band (x = 135.6, 921.4, 1707.6 and 2493.8 um),
256 repeaters on 64 nets, 71 nets routed again, and the detailed router
ended at 2 markers, both revision A's short. The antenna stage found 13
nets over the ratio, 6 of them B's (``vid_data[1]`` and five tile nets),
gave those 6 diodes, routed again, and left 8, of which one is B's
(``tile_wire_tdata_51_1``, over the ratio after that route).

Sign-off (``signoff run signoff/mirbat_scl_b.toml -j 8 -D build=build
--record``):

.. code-block:: text

   SIGNOFF OPEN mirbat_scl_b (not signed off): 25 passed; open: routing,
   antenna, lvs, clocks, electrical; not applicable: lock, rebuilt,
   levels, record

``frozen`` passed all eight items: ports, logic, clock tree, placement,
pins, pin order and outline unchanged outside the exceptions, and no
exception that matches no change.

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (thirtieth run)
     - revision B (ninth run, ``runs/revision_b_first.rst``)
   * - instances added and resized, moved (own check)
     - 262 and 2 of 42,159 (0.63%), 5 (0.01%)
     - 262 and 2 (0.63%), 5
   * - sign-off setup, hold
     - +0.225 ns, +0.044 ns
     - +0.108 ns, +0.020 ns
   * - tile outputs at 5.0 ns: slow setup, fast hold (final stage)
     - +2.04 ns (``tile_tdata[42]``), +0.48 ns (``tile_tlast``)
     - +2.04 ns, +0.51 ns
   * - ``tile_tready`` at 4.5 ns: slow setup, fast hold (final stage)
     - +0.101 ns (to ``u_tile_out.skid[0][16]_reg``), +0.730 ns
     - +0.275 ns, +0.647 ns
   * - R inputs at 5.2 ns (own check, extracted)
     - +0.489 ns (``u_fetch.skid_addr[11]_reg/D``)
     - +0.456 ns
   * - clk insertion and skew (own check)
     - 2.726 ns and 0.370 ns, equal to A's
     - 2.989 ns and 0.698 ns, equal to A's
   * - routing shorts, LVS shorts, antenna nets
     - 1, 1, 8 (A's 1, 1 and 7)
     - 4, 2, 2
   * - slew and capacitance at the slow corner
     - 28 and 8, A's
     - 54 and 26
   * - cell area; wire; power (sign-off)
     - 839,053 um2; 3,711,624 um; 58.21 mW
     - 837,220 um2; 3,681,670 um; 58.16 mW

B's own checks passed: pins (180 other pins unchanged, the tile pins in
order on the south edge at 2.4 um pitch), R inputs, instances and clock
(both clocks' insertion and skew equal to A's within 5 ps). The views of
both revisions were built with the commands of ``flow/views.mk`` on the
two final databases, and the pin tables they write equal
``doc/pins_a.inc`` and ``doc/pins_b.inc``.

``tile_tready``'s setup margin is 0.17 ns less than on the ninth run's
database (+0.101 ns): the repeater chain is the same, and the rest of the
path to ``u_tile_out.skid[0][16]_reg`` is A's, which this run placed and
routed anew. Not traced further.

Not run: ``make signoff`` from a clean checkout with this flow.
