Thirty-third run: the coefficient stores' inputs buffered at placement, leaf buffers amid their sinks (not adopted)
===================================================================================================================

Of the thirty-first and thirty-second runs' 24 slew misses at sign-off's
slow corner, 15 were SRAM pins and 9 of those coefficient-store data
pins, worst CS_H's ``A_DIN[6]`` at 2.847 ns against 0.595 ns. Read on the thirty-first run's final
database (``openroad`` with the database's own wires):

* The write port at the pocket's mouth (x 791 to 916 um, between CS_H's
  east end and the middle column) drives each data bit to CS_H's pin,
  facing S at y 162.7 um, and to CS_V's pin at the same x, facing into
  the pocket at y 287.0 um; ``net11686`` (``A_DIN[33]`` of both) runs from
  ``place11686`` at x 843 um to x 449 um twice.
* Six SRAM inputs had their driver across the store from the pin, four
  of them repair buffers in the pocket driving CS_H's pins in S:
  ``place11656``, the driver of CS_H's ``A_DIN[6]`` alone, stands at
  (74.4, 274.1) um, 111 um above its pin, and its net is routed east round
  CS_H to x 871 um and back along S.
* The capacitance misses beside them are long nets of weak drivers
  round the macros (``place9188``, a ``sg13g2_buf_1`` at
  (608.7, 553.9) um with four loads 400 um south, 449.1 fF).

The clock slew miss (204 ps at typical against 150 ps, six pins) is one
leaf: leaf balancing put ``clk_balance_2_613855``, a ``sg13g2_buf_4``,
beside the leaf's driver at (864.0, 540.5) um, since its sinks lay over
100 um apart; five of them stand at the pocket's mouth 270 um south and
one 360 um west, and the buffer drives 0.204 pF at 0.335 ns at the slow
corner.

The trial
---------

The run took the thirty-second run's flow (``flow/antenna.tcl`` as
committed in ``8cc0b47``) from the placement on, with two changes:

* ``flow/place.tcl``: every signal input of CS_H and CS_V (146 pins,
  ties left out) got two buffers before global placement: a
  ``sg13g2_buf_4`` for that store in the rows at its pin edge by the
  mouth, and a ``sg13g2_buf_2`` at the pin, both held in place until
  legalization (292 cells). This is the fix that
  ``runs/fourteenth_signoff.rst`` proposed after pin buffers alone.
* ``flow/cts.tcl``: a register leaf whose sinks lie over 100 um apart
  gets one balancing buffer amid each group of sinks within 100 um,
  instead of one beside the driver; leaves with a macro clock pin keep the
  buffer beside the driver.

It ran every stage by hand with 8 threads and the commands of the
``Makefile``, then the GDS, our clock check and sign-off.

.. list-table::
   :header-rows: 1

   * - stage
     - thirty-third run
     - thirty-second run (ninth run's placement and tree)
   * - placement: SRAM inputs with the driver across the store; slew
       and capacitance violators (estimates)
     - 0; 0
     - 7; 31 violator lines
   * - clock tree: latest clk sink after leaf balancing
     - 2.858 ns
     - 2.977 ns
   * - global route: setup, hold; overflow
     - -0.28 ns, met; 1
     - -0.74 ns, -0.26 ns; 0
   * - detailed routing: markers after 16 rounds
     - 3
     - 2
   * - before the ECO (extracted): setup, hold
     - -3.03 ns (TNS -19.78 ns), -0.08 ns
     - -0.95 ns
   * - antenna stage: rounds; markers left
     - 3; 8 (two shorts, kept through the three rounds)
     - 2; 0
   * - final stage: setup, hold
     - met, -0.09 ns (TNS -0.93 ns)
     - met, met
   * - own clock check: clk insertion, skew
     - 2.747 ns, 0.528 ns; passed
     - 2.739 ns, 0.385 ns; passed

The detailed route started with the one overflow of the global route
left, against this flow's rule of none; the run is not adopted for other
reasons below.

Sign-off (``signoff/pending`` of commit ``711e6ca``):

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 24 passed; failed: slack,
   clocks; open: routing, lvs, electrical; not applicable: lock, frozen,
   rebuilt, levels, record

Setup +0.124 ns, hold -0.086 ns, cell area 8.387e5 um2, wire 3.6524e6 um
(sign-off's figures); DRC clean, no antenna net.

* Clocks: nothing failed under the clock slew row: the leaf that missed
  in every run since the ninth is split into its groups, each buffer
  amid its sinks.
* Electrical: no coefficient-store pin over its limit any more. What is
  left at the slow corner is 16 slew and 20 capacitance misses, led by ``u_config.g_matrix_gate[1].u_gate.enable``:
  an ``sg13g2_o21ai_1`` at (877.7, 387.4) um drives ``wire14683``, a
  ``sg13g2_buf_8`` 520 um away at (1159.8, 149.1) um, at 6.63 ns; repair
  put its wire repeater at the far end of the long wire instead of near
  the weak driver. The same kind of net,
  ``u_config.g_matrix_gate[0].u_gate.u_cell/GATE``, led the fifteenth
  run's misses.
* Hold: 22 endpoints at the fast corner, worst -0.086 ns, all into ACC_2e
  (``u_vscale.acc_addr[8]_reg`` to ``A_ADDR[8]``), whose clock pin has
  0.73 ns of slew at the slow corner in this tree.
* Routing and LVS: two Metal4 shorts to VSS from pin edges up over the
  stores (``u_cs_v_side_A_DIN_6__net`` at (61.4, 290.1) um over CS_V, and
  ``net8251`` at (620.2, 165.3) um over CS_H); the antenna stage routed
  both nets again in each of its three rounds and the router remade the
  same wires from their guides. The side buffer of CS_V's ``A_DIN[6]``
  was legalized to (797.8, 319.4) um, east of CS_V rather than in the
  pocket, so its net enters the pocket from the mouth.

Reading
-------

The store buffers did what they were for (no store pin over its limit,
no wrong-side driver at placement), but they add 146 long nets along S
and the pocket, where the routing was already at its limit, and the
layout that the placer built round them has longer nets elsewhere: setup
before the ECO fell from -0.95 ns to -3.03 ns, on nets such as
``place9002``, a ``sg13g2_buf_1`` driving 525 fF into the write port's
``cs_wdata[51]_reg``. The leaf split took the clock slew miss away. The
next trials take the leaf split alone on the adopted placement
(``runs/thirty_fourth_run.rst``) and, on the adopted route, buffers by
ECO for the nets still over their limits (``runs/thirty_fifth_run.rst``).
The flow of this run is trial commit ``1ba8423``, reverted by
``bf5ee6a``; it is not in the flow at the head.
