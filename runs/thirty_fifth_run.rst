Thirty-fifth run: buffers by ECO for the nets over their limits, and the slow clock leaves resized (not adopted)
================================================================================================================

The ECO stage's ``repair_design`` works on its own wire estimates, whose
Steiner trees cross the macros: in the thirty-second run's ECO it found
35 slew and 31 capacitance violations on the extracted wires, resized 21
cells and put in 1 buffer, and sign-off still found 24 and 9. This run
tried two additions to ``flow/eco.tcl``, after ``repair_design``, on the
thirty-second run's routed database (its detailed-routing stage, which
is the thirtieth run's), with the stages from the ECO on run by hand with
8 threads:

* Electrical: the pins that ``report_check_types`` still names over a
  slew or capacitance limit on the extracted wires. An SRAM input pin
  gets a ``sg13g2_buf_4`` of its own just off the macro's pin edge; any
  other net gets a ``sg13g2_buf_8`` beside its driver for all its loads.
  It put 9 buffers at SRAM pins and 11 at drivers.
* Clock: the driver of each clock leaf with a register sink over
  0.22 ns, or an SRAM clock pin over 0.45 ns, at the slow corner on the
  extracted wires becomes a ``sg13g2_buf_8``. On the thirty-second run's
  final database, with its own extraction, a trial resize of the three
  worst leaf buffers took the u_config leaf from 0.342 ns to 0.188 ns
  and LB_T0's clock pin from 0.694 ns to 0.413 ns, and their clocks about
  0.2 ns earlier, with setup and hold still met. The rule resized 6
  leaf buffers, all ``clk_balance_*`` cells of leaf balancing.

Two false starts, both stopped: the first read the clock leaves before
the report of the nets, and that report then named no SRAM data pin
(why was not read; the order was changed so that the report comes
first); the second used the name ``before`` for a master's name in the
clock step, which overwrote the ECO's table of the cells as they were
before repair, so that every cell counted as changed and the ECO routed
all 42,975 nets again. Neither reached the final stage.

.. list-table::
   :header-rows: 1

   * - figure
     - thirty-fifth run
     - thirty-second run
   * - ECO: cells added or resized; nets routed again; routes over
       150 um longer, given back their old guides
     - 68; 154; 19, 4
     - 85; 192; 15, 4
   * - final stage: setup, hold
     - -0.62 ns (TNS -1.27 ns), met
     - met, met
   * - own clock check: clk insertion, skew
     - 2.706 ns, 0.553 ns; passed
     - 2.739 ns, 0.385 ns; passed

Sign-off, in a checkout whose build held only the stages from detailed
routing on, so that the checks that read the synthesized netlist (size,
equivalence, gate-level simulation) failed on the missing files and say
nothing of this run:

.. code-block:: text

   SIGNOFF FAIL mirbat_scl (not signed off): 23 passed; failed: gatesim,
   size, equiv, slack, clocks; open: electrical; not applicable: lock,
   frozen, rebuilt, levels, record

* Clocks: nothing failed under the clock slew row, which the adopted
  layout misses at 204.19 ps.
* Setup: -0.540 ns on 2 endpoints (``u_vscale.stage_odd_read_reg`` to
  ``u_config.g_matrix[2].value[13]_reg``); hold +0.053 ns.
* Electrical at the slow corner: 18 slew and 7 capacitance misses. Only
  two SRAM pins are left (CS_H's and CS_V's ``A_DIN[2]``, whose net the
  report after ``repair_design`` did not name), against 9 store pins and
  6 line-buffer pins (2 data, 4 clock) in the thirty-second run; but ``place9172`` now drives 814.6 fF and
  ``place9188`` 637.5 fF (449.1 fF before). Their nets were routed again
  by the ECO, since cells on them changed, and the incremental route
  made their guides far longer (``net9188`` 2,296.8 um to 3,823.2 um,
  ``net9172`` 1,195.2 um to 5,731.2 um), with pins too far from the old
  guides to give those back.

Reading: buffers at the SRAM pins, and the clock leaf resize, do what
they are for; the buffers beside the drivers make the worst nets worse,
because every net that the ECO touches is routed again by the
incremental route, which goes round what the full route left. The next
run (``runs/thirty_sixth_run.rst``) takes the clock resize alone. The
flow of this run is trial commit ``ea91c86`` (the last of the three
starts), reverted by ``9cc1fbb``.
