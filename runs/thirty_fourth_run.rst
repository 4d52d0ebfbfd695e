Thirty-fourth run: leaf buffers amid their sinks on the adopted placement (stopped at the global route)
=======================================================================================================

The thirty-third run's leaf split (``runs/thirty_third_run.rst``: a
register leaf whose sinks lie over 100 um apart gets one balancing buffer
amid each group of sinks within 100 um) took the clock slew miss away,
but that run also changed the placement. This run took the split alone
(``flow/cts.tcl`` of the thirty-third run) on the thirty-second run's
placement, which is the ninth run's, from the clock tree stage on, with 8
threads.

.. list-table::
   :header-rows: 1

   * - stage
     - thirty-fourth run
     - thirty-second run (same placement)
   * - leaf balancing of clk, leaves delayed in rounds 1 to 5
     - 715, 464, 39, 8, 8
     - 715, 363, 35, 8, 8
   * - clock tree stage (estimates): setup, hold
     - met, -0.06 ns
     - met, -0.20 ns
   * - clock nets routed alone at the global route
     - 2,790
     - 2,510
   * - global route: rebuffer chains removed
     - 1, 34 cells
     - 1, 34 cells
   * - global route: setup, hold (fitted wire figures); overflow
     - -3.74 ns (TNS -14.58 ns), -1.27 ns (TNS -32.61 ns); 0
     - -0.74 ns (TNS -7.88 ns), -0.26 ns (TNS -2.95 ns); 0

The worst setup path at the global route runs from
``u_vscale.stage_odd_read_reg`` through ``_30345_``, a
``sg13g2_a21oi_1`` that drives 0.600 pF at 7.67 ns of slew, into
``u_config.g_matrix[7].value[15]_reg``: the stage removed a chain of 34
``rebuffer`` cells on that path and then repaired setup without
buffering (``-skip_buffering``), so the weak gate was left on the long
net. The thirty-second run's global route removed a chain of 34 there
too and ended at -0.74 ns; which gate the repair leaves on the net
depends on the tree. The worst hold paths end at CS_V's data pins
(``u_config.cs_wdata[23]_reg`` to ``A_DIN[23]``, -1.27 ns at the slow
corner), whose clock arrives at 3.393 ns there.

The run was stopped before detailed routing, since the global route was
far from met. Two findings:

* The split gave each group of a spread leaf a buffer in every round
  of balancing, 280 clock nets more than the adopted tree, and moved
  the hold misses to CS_V's pins. A fix for the one slow leaf needs no
  change to the whole tree: ``runs/thirty_fifth_run.rst`` resizes the
  leaf buffers that miss their slew bar on the routed layout instead.
* The global-route stage's chain removal can leave a weak gate on a long
  net, since setup is repaired again without buffering and nothing
  repairs slew after it. This is a weakness of the flow at the head,
  listed in ``flow/README.rst``; in the adopted run the same removal left
  -0.74 ns, which the ECO closed.

The flow of this run is the head's with ``flow/cts.tcl`` of trial commit
``1ba8423`` (reverted by ``bf5ee6a``); it is not in the flow at the
head.
