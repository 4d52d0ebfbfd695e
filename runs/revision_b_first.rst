Revision B, first build by the ECO
==================================

Revision B was built by ``eco/revb.mk`` (commit ``b802a5e``) from the
final database of the ninth sign-off run, in a build folder of its own
holding a copy of that run's ``final/`` and ``synth/``, with OpenROAD on
two threads. Sign-off ran once over every check with ``-j 4``.

What the ECO did
----------------

The 68 tile pins moved to x = 55.20 to 216.00 um on Metal2, in the same
order and at the same 2.4 um pitch; the nearest other south pin is
``vid_data[0]`` at 639.26 um. The band's eight routing blockages (Metal2
to Metal5) were lifted, and its placement blockage opened at four repeater
stations 75.4 um wide (x = 135.6, 921.4, 1707.6 and 2493.8 um). 256
repeaters went in: ``sg13g2_buf_4`` on the 63 switching outputs and
``sg13g2_buf_16`` on ``tile_tready``. ``tile_tdata[63:60]`` are tied low, so
their four tie cells moved to the new pins instead. With ``sg13g2_buf_8``
repeaters the ``tile_tready`` path missed by 0.10 ns; the ``sg13g2_buf_16``
chain and two resized cells on the path (a hold delay cell and the port
buffer, which moved 47 um) met it.

71 nets were routed again. The incremental global route took seconds and
the detailed router ended at 10 markers, all of them revision A's Metal4
shorts to the SRAM supply bars. Eight nets were over the antenna ratio, six
of them B's (five tile nets and ``vid_data[2]``, which the router had
rerouted); six diodes cleared those, and A's own two remain.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision B
     - revision A (ninth run)
   * - cells added, resized, moved (sign-off's count)
     - 256, 2, 5 of 42,107 (0.61% added or resized, 0.01% moved)
     -
   * - tile outputs at 5.0 ns: slow setup, fast hold
     - +2.04 ns (``tile_tdata[22]``), +0.51 ns (``tile_tlast``)
     - met at 4.0 ns
   * - ``tile_tready`` at 4.5 ns: slow setup, fast hold
     - +0.275 ns, +0.647 ns
     - met
   * - R inputs at 5.2 ns: slow setup, fast hold
     - +0.456 ns (``axi_arready`` to ``u_fetch.skid_addr[11]``), +0.08 ns
     - 1.495 ns at 4.5 ns
   * - sign-off setup and hold
     - +0.108 ns, +0.020 ns
     - +0.114 ns, +0.020 ns
   * - ``clk`` insertion and skew (own check)
     - 2.989 ns, 0.698 ns, equal to A's
     - 2.989 ns, 0.698 ns
   * - routing shorts, LVS shorts, antenna nets
     - 4, 2, 2
     - 5, 2, 2
   * - electrical at the slow corner (slew, capacitance)
     - 54, 26
     - 54, 27

The sign-off run's verdict was FAIL: 25 checks passed (DRC clean, slack,
equivalence, gate-level simulation, placement, grid, IR drop and the
rest), and routing, antenna, LVS, clocks and electrical failed with
revision A's own items, which now stand in ``signoff/pending`` under
``mirbat_scl_b``. ``frozen`` failed on an exception list that named four
patterns matching nothing and left out ``vid_data[0]``, which now follows
``tile_tready`` on the south edge; with the list corrected, ``signoff run
--only frozen`` passed 8 of 8. ``record`` stopped because
``runs/signoff.csv`` had no row for B yet.

A second full run on the same database, with ``--record`` and the
pending rows for B in place, gave ``SIGNOFF OPEN mirbat_scl_b (not signed
off): 26 passed; open: routing, antenna, lvs, clocks, electrical``, with
frozen 8 of 8 (five placement changes and 68 pin changes allowed by its
exceptions), and wrote B's figures to ``runs/signoff.csv`` (cell area
837,220 um2, wire 3,681,670 um, power 58.16 mW).

The own checks passed: pins (180 other pins unchanged, the tile pins in
order on the south edge), R inputs (+0.456 ns at 5.2 ns), instances
(262 added with the diodes and 2 resized, 0.63%; 5 moved) and clock (both
clocks' insertion and skew equal to A's). Each failed on its bad input
(``make revb-check-faults``, ``flow/README.rst``).

Weaknesses
----------

About 8% of the bus's Metal3 and Metal5 length runs just above the band:
14 nets at y = 23.1 to 24.4 um (the band ends at 22.68 um) and three at
about 37 um in S. No check covers that. The ``[frozen]`` exceptions name
four tie cells and a port buffer as revision A's database names them, so
a rebuilt A with other names needs the list again. Not run: the fragment
from a clean checkout with A built first in the same make.
