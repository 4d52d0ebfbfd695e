Own checks
==========

Sign-off runs the testbench on the RTL and the netlists, coverage, mutants,
equivalence and the physical checks. Two properties are left to scripts of
our own: no control output may be unknown after reset in a four-state
simulator, and every scan chain must shift. Both scripts are in
``scripts/sim/`` and write under ``build/sim/``. Each ends with a line
``N passed, N failed`` and exits non-zero on any failure, including a tool
that does not run, a missing input or a run that ends without a verdict.

The deliberate faults that sign-off plants from its ``[[fault]]`` table are
kept in ``tests/faults/`` and described at the end of this page.


Four-state reset check
----------------------

``scripts/sim/reset_xcheck.sh`` builds the RTL in Icarus
(``-g2012 -gno-assertions``) with the kit's behavioural SRAM models
(``FUNCTIONAL``). Icarus can't read the kit's standard-cell Verilog, so
``sg13g2_slgcp_1`` comes from ``scripts/sim/sg13g2_slgcp_1.v``, a latch that is
open while ``CLK`` is low followed by an AND.

The bench, ``scripts/sim/reset_xcheck_tb.sv``, runs both clocks at their
functional periods from time 0, holds both resets low for 32 ``clk`` cycles
(which also covers the 16 ``vid_clk`` cycles), releases them together and runs
400 more ``clk`` cycles. The video input stays at blanking (``0x10200``), no R
beat is offered and the test inputs are 0. It is built twice: once with both
resets low from time 0 and no falling edge, and once with resets that start
high and fall at 1 ns. Each build runs with ``axi_arready`` and
``tile_tready`` held at 0 and at 1.

At every falling edge of ``clk`` after the release the bench fails if any of
these outputs is X or Z: ``axi_arvalid``, ``axi_rready``, ``tile_tvalid``,
``tile_tlast``, ``tile_tuser``, the five ``stat_*`` flags and ``scan_out``.
The other outputs are treated as data. ``axi_arid``, ``axi_araddr``,
``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache`` and
``axi_arprot`` may be unknown while ``axi_arvalid`` is 0, and ``tile_tdata``
while ``tile_tvalid`` is 0. At the end, the configuration registers, which
load only through clock gates, must hold the reset values that the
specification gives.

.. code-block:: sh

   scripts/sim/reset_xcheck.sh          # rtl/
   scripts/sim/reset_xcheck.sh DIR      # the .sv files in DIR instead

Last result, on the RTL of commit ``b855978``:

.. list-table::
   :header-rows: 1

   * - resets
     - ready inputs
     - result
   * - low from time 0
     - 0
     - pass
   * - low from time 0
     - 1
     - pass
   * - falling at 1 ns
     - 0
     - pass
   * - falling at 1 ns
     - 1
     - pass

We saw it fail on three copies of ``rtl/`` under ``build/sim/``, each with one
reset removed. Without the reset of ``stat_tile_drop``, ``stat_*`` was unknown
at the first sample after the release in all four runs. Without that of
``tile_tvalid``, ``tile_tvalid`` was unknown there. Without that of
``cfg_enable``, the register was not at its reset value at the end.

Reset at time 0
~~~~~~~~~~~~~~~

The configuration registers in ``scl_config`` are clocked through
``scl_clock_gate`` and reset asynchronously. An asynchronous reset acts in
simulation only on its falling edge, and a synchronizer that starts at 0 in
a two-state simulator never falls. With the gates closed during reset, a
Verilator run of this bench from random values (``+verilator+rand+reset+2``,
seeds 1 to 8) found every clock-gated configuration register off its reset
value after the release in four of the seven seeds that reached the end.
Silicon is not affected, since the reset is a level there, but gate-level
simulation from a random start is. Each gate's enable is therefore also
high while the synchronized reset is low (``| ~rst_n`` in ``scl_config``),
so the registers see clock edges during reset and take their reset values
in every simulator. Sign-off's gate-level runs from three random starts
and from all ones pass on both netlists (``runs/first_signoff.rst``).


Scan flush
----------

``scripts/sim/scan_flush.sh`` writes the stitched netlist from
``build/scan_stitch/mirbat_scl.odb`` with OpenROAD's ``write_verilog``
(``FLUSH_ODB`` names another database), and reads the chain list from
``build/scan_stitch/chains.txt`` (``FLUSH_CHAINS`` names another), one line per flop with the chain index and
the instance name in shift order. A netlist and chain list can also be given
as arguments. The cell models come from the kit's typical Liberty through
Yosys ``read_liberty -ignore_miss_func``. That leaves out the clock gates, so
``sg13g2_slgcp_1`` uses the model in ``scripts/sim/``. The SRAM macros use the
kit's models.

``scripts/sim/scan_flush_prepare.tcl`` first compares the list with the
netlist. Every listed instance must be a scan flop, and every scan flop must
be listed exactly once. Following each flop's ``SCD`` back through buffers,
inverters, delay cells and latches must reach the flop listed before it, or
``scan_in[i]`` for the first, and ``scan_out[i]`` must lead back to the last.
Following each flop's ``CLK`` back through buffers and clock gates must reach
the same clock port for every flop of a chain.
Verilator refuses an instance named like a net, as the flow's tie cells are,
so those instances are renamed in the simulated copy.

The bench, ``scripts/sim/scan_flush_tb.sv``, runs in ``scan_shift`` mode:
``test_mode`` and ``scan_en`` at 1, both resets held high and both clocks at
50 ns in phase. It is built with Verilator and started from random values
with two seeds. Every chain first gets zeros, for the length of the longest
chain plus 16 shifts. Then each chain gets a marker (``1110``, the chain index
in three bits and a 0) and ``0011`` repeated, for the length of the longest
chain plus 64 shifts more. Bits enter on the falling
edge and ``scan_out`` is read just before the rising edge. After every shift,
``scan_out[i]`` must equal the bit that entered exactly the chain's length
earlier. The shift at which the marker's first 1 appears is the chain's
observed length. A chain passes when nothing differs and its observed length
is its listed length, so a chain that is shorter or longer fails, and so does
a chain that leads to another chain's output.

.. code-block:: sh

   scripts/sim/scan_flush.sh                    # build/scan_stitch/
   scripts/sim/scan_flush.sh NETLIST CHAINS     # a given netlist and list

Last result, on the stitched database that the scan stitch stage wrote before
the clock tree existed (``mirbat_scl.odb`` with SHA-256 ``9549d834``), from
the RTL of commit ``b855978``. The whole script took 34 s.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
     - observed, seeds 1 and 2
     - result
   * - 0
     - ``clk``
     - 899
     - 899, 899
     - pass
   * - 1
     - ``clk``
     - 898
     - 898, 898
     - pass
   * - 2
     - ``clk``
     - 899
     - 899, 899
     - pass
   * - 3
     - ``clk``
     - 899
     - 899, 899
     - pass
   * - 4
     - ``clk``
     - 899
     - 899, 899
     - pass
   * - 5
     - ``clk``
     - 898
     - 898, 898
     - pass
   * - 6
     - ``clk``
     - 899
     - 899, 899
     - pass
   * - 7
     - ``vid_clk``
     - 498
     - 498, 498
     - pass

All 6,789 flops are scan flops and in the list, the netlist's order is the
listed one, and every chain has one clock.

``make scan-flush`` runs the script on revision A's final database with
the base's chain list (``build/base/scan_stitch/chains.txt``), since the
layout keeps the base's chains. On the forty-seventh run's final database
the eight chains passed at the same lengths with both seeds (16 of 16);
the eleven registers that the logic ECO added are plain flip-flops, not in
any chain (``runs/forty_seventh_run.rst``). Given the current RTL's own
chain list instead, the script stopped at
``u_joint_sync.sync_meta[0]_reg``, which is no scan flop there.

We developed the script on a hand-made netlist of 52 ``sg13g2_sdfrbpq_1`` in
eight chains of 3 to 10 flops, with a clock gate, two buffer levels on the
clock, a lockup latch at one chain's end and one chain on ``vid_clk``. It
passed there, and failed on each of these bad inputs:

.. list-table::
   :header-rows: 1

   * - bad input
     - order check
     - flush
   * - a chain that skips one flop
     - fails
     - fails, observed 6 for 7
   * - two chains' ``scan_out`` swapped
     - fails
     - fails, observed 4 for 3 and 3 for 4
   * - an inverter before one ``scan_out``
     - passes
     - fails on every shift
   * - a flop listed in the next chain
     - fails
     - fails, observed 5 for 4 and 6 for 7
   * - two flops swapped in the list
     - fails
     - passes, as the lengths are unchanged
   * - one flop of a ``clk`` chain on ``vid_clk``
     - fails
     - passes, as the clocks run in phase
   * - a flop missing from the list
     - fails, and the flush does not run
     -
   * - no chain list
     - fails, and the flush does not run
     -


Deliberate faults
-----------------

Each patch in ``tests/faults/`` applies with ``patch -p1`` and must fail the
sign-off item named below. We applied each to a clean copy of commit
``b855978`` and ran ``tb/run_bench.sh`` there, where ``capacity``,
``workload`` and ``ready_high`` pass without a patch. ``signoff run --only
faults`` with both entries passed.

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - item that must fail
     - runs with the patch
   * - ``vscale_word_stall.patch``
     - ``scl_vscale`` spends one cycle more on every accumulator word and
       loses the pixel that arrives in that cycle (review finding R3)
     - ``bench:run/test=capacity``
     - every run fails on a tile beat except ``lines``, whose luma encodes
       the frame line
   * - ``tile_ready_registered.patch``
     - the tile port reloads from a registered ``tile_tready``, so a beat is
       taken twice when ready rises and lost when it falls (R9)
     - ``bench:run/test=workload``
     - ``workload`` fails on the ``payload_held`` assertion, ``ready_high``
       passes

We also tried the stall behind a queue of 256 pixels, hoping to fail
``capacity`` alone. It failed ``workload`` as well (the first field lacked
one output line at the watchdog), so the patch keeps the simple form.


Limits
------

* The reset check runs the RTL only. The kit's cell models can't be read by
  Icarus, so no netlist is checked in four states.
* With the inputs idle, no valid rises, so the data outputs are never checked
  while their valid is 1.
* The flush runs both clocks in phase, so it would not show a chain that
  crosses between them. The clock check in the script covers that.
* The result above is from a database without a clock tree. It must be run
  again on the routed database (``FLUSH_ODB``).
* The flush does not read the scan flops' functional inputs, so capture is
  not tested.
