Sixteenth run: the ECO gives detoured nets their old routes back
================================================================

The sixteenth run took the fifteenth run's detailed-routing database
(flow of ``d6e7b2c`` without the trunks' rule) and ran the ECO, antenna
and final stages again with one change to ``flow/eco.tcl``: each net that
the ECO routes again keeps its guides from the full route, and a net whose
new guides come out over 150 um longer gets the old ones back when every
pin of it lies in or next to them (a pin one gcell off gets guides on
Metal1 to Metal3 over the three by three gcells round it). The cause
behind it: in the fifteenth run's ECO 19 nets grew by over 150 um, among
them ``net8990`` (the four loads of a ``sg13g2_buf_1`` in the pocket
round the coefficient stores) from 816 um to 4.19 mm, which alone took
setup from -2.01 ns to -2.76 ns at the final stage.

.. list-table::
   :header-rows: 1

   * - figure
     - sixteenth run
     - fifteenth run
   * - ECO: nets routed again; over 150 um longer in guides; given their
       old guides
     - 345; 42; 16
     - 345; not counted; none
   * - nets over 150 um longer after the ECO than after detailed routing
     - 13
     - 19
   * - router markers after the ECO; after the antenna stage
     - 22; 24
     - 33; 28
   * - antenna nets left
     - 2
     - 4
   * - final stage (OpenROAD, extracted): setup, hold
     - -2.74 ns, -0.03 ns
     - -2.76 ns, 0.00 ns

The other 26 nets had a pin far from their old guides. Comparing the
placements before and after the ECO (``odb`` locations of every cell)
showed why: of the 49 cells that the ECO moved, 15 went over 15 um, all of
them cells that repair had only resized, which legalizing then took to
the nearest free sites of a dense row: ``u_fetch.port_data[29]_reg``
(``sg13g2_sdfrbpq_1`` to ``_2``) went 250 um, ``port_data[31]_reg``
140 um, and ``_36750_`` (``sg13g2_nor2_1`` to ``_2``, a load of
``net8990``) 71 um, from y = 147 um to 79 um. ``net8990`` therefore kept
its 4.16 mm detour, and the worst path of the run is the fifteenth's (``u_vscale.stage_odd_read_reg`` through ``place8990`` to ``u_config.g_matrix[11].value[4]_reg``).

The next runs keep the restore and add two rules to the ECO: registers
and clock gates are not resized (their cells are set_dont_use during
repair), so that no register and no clock net moves, and a resized cell
that legalizing takes over 10 um away goes back to its old master and
place (a test on this database put ``_36750_`` back at its old site with
its old master). set_dont_touch on the registers, tried first, stopped
repair_design at once (RSZ-3006: no buffer can go in front of a
dont_touch register's input).
