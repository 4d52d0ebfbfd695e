Release notes
=============

After release 1.2
-----------------

Not a release: no release run (``make signoff SIGNOFF_ARGS=--release``
from an empty ``build/``) was made after these changes.

* RTL ``b38280b`` mends three defects of release 1.2 found on legal
  input: a pass that starts before its lines are filled no longer stops
  simulation on the line buffers' ``fill_read_apart`` assertion (a fill
  and a read may meet on one macro in such a pass; the fill wins), the
  deinterlacer's paced request is gated by ``seq_abort``, so that
  ``vid_rst_n`` during the paced last pass gives no read after the abort,
  and the FIFO pointers' joint reset is registered in ``clk`` from both
  domains' synchronized reset levels (``fifo_joint_q_n``), so that it is
  whole clock cycles long and reaches both pointer synchronizers or
  neither. ``doc/specification.rst``, ``doc/interface.rst`` and
  ``doc/integration.rst`` say what is seen.
* RTL ``fe6d745`` mends a fourth: a burst launched before a field's fetch
  start and returned after it was counted as one of the new field's
  lines, so a pass that started with its T line unfilled was not flagged
  in ``stat_late_fetch``. A line now counts only for bursts issued since
  the field's fetch started. The addresses at the AR port are unchanged,
  and ``doc/specification.rst`` (Fetch) now says which of them can appear
  after the first blanking line's SAV, a field start or a video reset.
* Revision A's layout is the logic ECO of that RTL on release 1.2's route
  (the forty-seventh run, ``runs/forty_seventh_run.rst``), with revision
  B built on it by its ECO. ``signoff run`` of each level passed:
  ``SIGNOFF PASS mirbat_scl: 30 passed`` and
  ``SIGNOFF PASS mirbat_scl_b: 31 passed``, setup +0.259 ns and hold
  +0.068 ns in both. Our channel check still fails, as in release 1.2.
* The eleven registers that the logic ECO added are not scan flops; the
  chains are release 1.2's.

Release 1.2
-----------

Release 1.2 delivers both revisions as they stand at commit ``d551630``:
revision A from the fortieth run, made with the flow of commit
``55f984a`` (``runs/fortieth_run.rst``), and revision B built from that
run's final database by the I/O ECO of ``eco/``. The release run was
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of ``d551630``
with ``build/`` empty and an empty ``HOME``: it built both revisions from
the RTL (synthesis to GDS with two ECO rounds, then B's ECO), ran
``signoff run --release`` on both levels and our own checks of both, from
02:55 to 04:33 UTC (1 hour 38 minutes) on this machine's 15 cores beside
other runs. The layout that it built is the fortieth run's byte for
byte: the global route's guides, the ECO's database, the final DEF and
netlist and revision B's final DEF and netlist are identical to that
run's.

**Both revisions are signed off by the signoff command.** The release
run gave:

.. list-table::
   :header-rows: 1

   * - level
     - release result
   * - ``mirbat_scl`` (revision A)
     - SIGNOFF PASS: 30 checks passed; lock, frozen, rebuilt and levels
       not applicable
   * - ``mirbat_scl_b`` (revision B)
     - SIGNOFF PASS: 31 checks passed (frozen among them); lock, rebuilt
       and levels not applicable

``lock`` is not applicable in a clone of the repository alone, which
holds the locked limits in ``signoff/mirbat_scl.limits.toml`` but not the
specification's copy to compare them with. Sign-off's notes say what it
left out: the kit's extra DRC rules were not run, since this is a
release of over 10,000 cells, and density was not checked; the SRAMs are
black boxes to DRC and LVS; equivalence with the netlist and the RTL was
compared with ``scan_en`` at 0.

Since release 1.1, the clock slew and electrical checks pass at both
levels: no pin is over a slew, capacitance or fanout limit at any corner
in either mode (the nearest, ``place10686/X`` at 299.8 fF against
300 fF), and clock pin slew at typical is 126.25 ps against 150 ps. Setup
and hold are met at every corner in both modes (+0.212 ns and +0.067 ns
at both levels), routing, DRC and LVS are clean, no net breaks an
antenna rule, and our clock check passes (clk 2.698 ns of insertion and
0.531 ns of skew).

Our own checks of B all pass. Of A's, all pass but the channel check,
which is in ``signoff/pending`` with its figure, cause and the attempts
recorded,
so ``make signoff`` itself ended with a failure:

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - own channel check
     - Metal2 in VW needs 72.6% of its tracks in some gcell rows (70%);
       sign-off's routing, DRC and LVS checks pass on this route
     - not applicable


Release 1.1
-----------

Release 1.1 delivers both revisions as they stand at commit ``b93c0cc``:
revision A from the thirty-second run, made with the flow of commit
``8cc0b47`` (``runs/thirty_second_run.rst``), and revision B built from
that run's final database by the I/O ECO of ``eco/``. The release run was
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of ``b93c0cc``
with ``build/`` empty and an empty ``HOME``: it built both revisions from
the RTL (synthesis to GDS, then B's ECO), ran ``signoff run --release`` on
both levels and our own checks of both, in 1 hour 27 minutes on this
machine's 15 cores beside other runs. The layout that it built is the
thirty-second run's byte for byte: the global route's guides, the ECO's
database, the final DEF and netlist and revision B's final DEF are
identical to that run's.

**Neither revision is signed off.** The release run gave:

.. list-table::
   :header-rows: 1

   * - level
     - release result
   * - ``mirbat_scl`` (revision A)
     - SIGNOFF FAIL: 28 checks passed; clocks and electrical failed; lock,
       frozen, rebuilt and levels not applicable
   * - ``mirbat_scl_b`` (revision B)
     - SIGNOFF FAIL: 29 checks passed (frozen among them); clocks and
       electrical failed; lock, rebuilt and levels not applicable

``lock`` is not applicable in a clone of the repository alone, which
holds the locked limits in ``signoff/mirbat_scl.limits.toml`` but not the
specification's copy to compare them with.

Since release 1.0, routing, LVS and antennas pass at both levels: no
short, LVS clean, no net over an antenna ratio. Setup and hold are met at
every corner in both modes (+0.216 ns and +0.058 ns at both levels), DRC
is clean, and our clock check passes (clk 2.739 ns of insertion and
0.385 ns of skew, against 2.989 ns and 0.698 ns in release 1.0). Our own
checks of B all pass; of A, all but the channel check.

What does not pass, each in ``signoff/pending`` with its figure and
cause:

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - electrical at the slow corner
     - 24 slew and 9 capacitance violations; 15 of the slew misses at
       SRAM pins, 9 of them the coefficient stores' data pins (worst
       ``A_DIN[6]`` of CS_H, 2.847 ns against 0.595 ns)
     - A's
   * - clock slew at typical
     - 204.19 ps at six ``u_config`` registers (150 ps)
     - A's, tree frozen
   * - own channel check
     - Metal2 in VW needs 72.6% of its tracks in some gcell rows (70%)
     - not applicable


Release 1.0
-----------

Release 1.0 delivers both revisions of Mirbat-SCL as they stand: revision
A from the ninth sign-off run, made with the flow of commit ``0570169``
(``runs/ninth_signoff.rst``), and revision B built from that run's final
database by the I/O ECO of commit ``b802a5e``
(``runs/revision_b_first.rst``). The flow at the head of the branch
rebuilds both (``make signoff``), and ``make views`` and ``make views-b``
write the hand-off views described in ``doc/integration.rst``.

**Neither revision is signed off.** The release run of the signoff
command (``signoff run --release``, in which any open item fails), made
on the ninth run's build and on revision B's first build with the
configurations of this release, gave:

.. list-table::
   :header-rows: 1

   * - level
     - release result
   * - ``mirbat_scl`` (revision A)
     - SIGNOFF FAIL: 26 checks passed; routing, antenna, lvs, clocks and
       electrical failed; frozen, rebuilt and levels not applicable
   * - ``mirbat_scl_b`` (revision B)
     - SIGNOFF FAIL: 27 checks passed (frozen among them); routing,
       antenna, lvs, clocks and electrical failed; rebuilt and levels not
       applicable

What passes
~~~~~~~~~~~

At both levels every check of function, equivalence, crossings,
constraints, placement, the power grid, IR drop and DRC passes, and setup
and hold are met at every corner in both modes (A +0.114 ns and +0.020
ns, B +0.108 ns and +0.020 ns). Revision B changes 0.61% of the
instances and moves 0.01%, keeps the clock tree, macros, grid and every
other pin of A, and meets its 5.2 ns R input and 5.0 ns tile output
budgets. The own checks pass for reset, scan flush, floorplan and scan
chains, revision B's band and the R inputs in A, and for all four of B's
(pins, R inputs, instances, clock).

What does not
~~~~~~~~~~~~~

Each of these stands in ``signoff/pending`` with its figure and cause:

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - routing shorts
     - 5, Metal4 to the SRAM supply bars at R0 pin edges
     - 4, the same
   * - LVS
     - 2 shorts, the routing shorts in the GDS, none joining VDD and VSS
     - 2, the same
   * - antenna
     - 2 nets over the ratio on Metal4
     - the same 2
   * - electrical at the slow corner
     - 54 slew, 27 capacitance violations, 48 of the slew misses at SRAM
       inputs
     - 54 and 26
   * - clock slew at typical
     - 208.7 ps at six u_config registers (150 ps)
     - the same, tree frozen
   * - own clock check
     - clk skew 0.698 ns (0.6 ns)
     - equal to A's
   * - own channel check
     - Metal2 in VW needs 73.7% of its tracks in some gcell rows (70%)
     - not applicable

The runs after the ninth, which address the routing shorts, the SRAM input
slews and the clock routes, are recorded in ``runs/`` and were not
adopted; ``README.rst`` says what they showed.
