Twenty-third run: wire estimates fitted to the extraction (stopped at global routing)
=====================================================================================

Every run so far lost setup between the global route and the extracted
detailed route: the ninth from -0.37 ns to -2.08 ns, the twentieth from
0.00 ns to -6.46 ns (``runs/twentieth_run.rst``). The sign-off slew
misses away from the SRAMs show one reason. ``_27946_`` (a
``sg13g2_xnor2_1``) drives ``u_fetch.line_base[21]_reg/D`` through a net
of 580 um half perimeter that the global router already took 1,459 um
long; at global routing its slew read under the 2.51 ns limit, after
extraction 4.43 ns, and at sign-off 4.55 ns with 356 fF on the driver.

The wire parasitics that the flow uses before extraction
(``set_parasitics`` in ``flow/common.tcl``) were compared with the
extraction of the ninth run's final layout at the slow corner by a least
squares fit over its 40,141 routed signal nets, per net the routed length
on each layer and the via count from the database against the net's
total capacitance and resistance in the SPEF file
(``scripts/analysis/rc_fit.py``; output below, as printed).

.. code-block:: text

   40141 SIGNAL nets of at least 0.0 um, 3369423 um routed
   capacitance fF/um: {'Metal1': 0.0, 'Metal2': 0.1756, 'Metal3': 0.2272, 'Metal4': 0.1835, 'Metal5': 0.2197, 'per net, fF': 0.0456}
   resistance ohm/um: {'Metal1': 0.0, 'Metal2': 0.4871, 'Metal3': 0.4928, 'Metal4': 0.4903, 'Metal5': 0.4927, 'per via, ohm': 22.4062}
   share of length: {'Metal1': 0.0, 'Metal2': 0.22, 'Metal3': 0.379, 'Metal4': 0.112, 'Metal5': 0.289}
   R2: capacitance 0.967, resistance 1.000
   per um routed, vias included: 2.610 ohm, 0.2093 fF, 0.0946 vias
   old estimates against the extraction: capacitance 0.716, resistance 0.613

The flow's estimates read 0.72 of the extracted capacitance and 0.61 of
the resistance on the same routes. Metal5, which carries 29% of the
length, is estimated at 0.086 fF/um against 0.220, and vias at 2 ohm
against 22.4; Metal2 and Metal3 at 2.5 and 1.5 ohm/um against 0.49. The
fit on clock nets alone (1,512 nets over 20 um) gives the same values
within 8%.

The run
-------

The trial flow (commit ``a696f86``, reverted by ``33a1b44``) took the twenty-second run's flow and added: the fitted values as the
estimates at the slow corner and 0.88 / 1.12 of them at the fast corner;
SRAM input buffers at placement (as in ``runs/fourteenth_signoff.rst``);
leaf-balancing buffers beside their driver as strong as the driver; and
antenna rounds of our own (as in ``runs/eighteenth_run.rst``). It ran
from the floorplan and was stopped in detailed routing, since the global
route had already decided it.

.. list-table::
   :header-rows: 1

   * - figure
     - twenty-third run
     - ninth sign-off run
   * - SRAM input buffers at placement
     - 346
     - none
   * - clock tree stage (placement estimates): latest clk sink; setup,
       hold
     - 3.392 ns; 0.00 ns, 0.00 ns
     - 2.977 ns; 0.00 ns, -0.20 ns
   * - global-route repair: slew and capacitance violations found; buffers;
       hold buffers
     - 86 and 86; 142; 79
     - 34 and 14; 44; 33
   * - after the second global route: setup, hold; slew and capacitance
       violators (global-route parasitics)
     - -3.02 ns (TNS -38.26 ns), -0.31 ns; 139 and 72
     - -0.37 ns, -0.36 ns; 6 and 24
   * - wirelength of the second global route
     - 4,542,098 um
     - 4,343,428 um

Reading
-------

With estimates that match the extraction, the global route shows what the
earlier runs saw only after extraction: the worst path,
``u_vscale.stage_odd_read_reg`` to ``u_config.g_matrix[14].value[2]_reg/D``
at -3.02 ns, runs through ``place10879`` (a ``sg13g2_buf_1``) driving
634 fF and ``_30492_`` (a ``sg13g2_inv_1``) driving 584 fF, the
configuration registers' broadcast nets. The global-routing stage
repairs on its first route and then routes again from scratch, and these
violators are on the second route; whether the first route already took
these nets as long was not read. With the old estimates such misses stayed
hidden until the ECO. The tree, too, reads
0.4 ns later with these estimates, over the 3.0 ns insertion limit, and
would need building again to them.

The estimates are therefore not taken into the flow in this form: they
move the tree and the repairs of every stage, and the global-routing
stage would first need to repair on the route that it keeps. The leaf
buffer beside the driver had been tried before as a ``sg13g2_buf_16`` in
the eighth run's trials (``runs/eighth_signoff.rst``), where it made the
earliest clock pins earlier; this run did not get far enough to measure
it again.
