Band clock trees: one tree for each band of channels
=====================================================

Cause
-----

In the third sign-off run (``third_signoff.rst``) the extracted insertion
delay of ``clk`` reached 4.912 ns, against 2.42 to 2.85 ns with placement
estimates at the tree stage, and the latest sinks were the write port's
registers at the pocket's mouth. The tree was built over the whole core
from one root, so that many of its nets joined buffers in one channel to
leaves in another, across a row of macros. The following was read from
that run's databases with OpenROAD queries that were not kept:

* 62 clock nets had sinks on both sides of a macro row, most of them
  level-7 nets from buffers in C2 to leaves in S.
* Global routing took such nets round VW's or VE's mouth, some through the
  strips at the die's edge: ``clknet_7_4__leaf_clk_regs`` had 653 um of
  half-perimeter and 3,791 um of route, 869 fF and 1.4 ns of wire delay
  after extraction; ``clknet_7_85__leaf_clk_regs`` ran over TB_1 to the
  east edge and back.
* VW's mouth was full: Metal4 and Metal3 held 13 to 21 nets in gcells
  that have room for about 14, and 45 of the 343 nets crossing VW at
  y = 150 um were clock nets.
* The routing shorts of that run lie over TB_0, CS_H and ACC_0E, next to
  those mouths.

Change
------

``flow/cts.tcl`` now splits the sinks of ``clk`` by height into three
bands, N (row B's middle and above), M (down to row E's top) and S (the
rest: S, the pocket, and VW and VE beside row E), and gives each band a
root of its own, driven from a trunk of ``sg13g2_buf_16`` that runs down
VE, one buffer at each channel's centre line. The tree builder builds
each band's tree from its root, and each clock gate's tree from the gate,
so that no tree net has to cross a macro row; only the trunk does, in VE.
The bands are then balanced against each other, and each gate's
registers against its band, by ``sg13g2_buf_8`` stages in front of the
band roots and the gates, before the leaf balancing that the flow had
already. ``vid_clk`` is built as before.

Runs
----

All runs below start from one placement, made from commit ``37babfb``'s
files (synthesis to scan stitching rebuilt here, 2 minutes), and stop at
global routing. Clock net figures are from ``scripts/analysis/clock_nets.tcl``
on each run's global-route database and guides; a guide's length is its
longer side, so these lengths overstate the wire, alike in every run.
Timing is at global route, with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - latest clk sink at the tree stage (ns)
     - setup WNS, TNS (ns)
     - hold WNS, TNS (ns)
     - wirelength (um)
     - clock nets; crossing a macro row
     - clock nets' HPWL; guide length (um)
   * - one tree, commit ``37babfb``
     - 2.902
     - +0.35, 0
     - +0.01, 0
     - 4,666,564
     - 2,931; 63
     - 204,990; 536,720
   * - three bands, first try
     - 3.014
     - -0.95, -1.83
     - -0.14, -0.96
     - 4,301,906
     - not measured
     - not measured
   * - three bands with gate balancing (adopted)
     - 3.014
     - -0.86, -1.65
     - -0.21, -7.33
     - 4,305,996
     - 1,769; 16
     - 187,355; 427,064
   * - four bands, the pocket and VW beside row E as band P
     - 3.309
     - -0.71, -2.15
     - -0.58, -20.88
     - 4,356,014
     - 2,053; 14
     - 193,768; 444,466

All four runs ended global routing with no overflow. The longest clock
net's guide was 4,997 um (``clknet_7_4__leaf_clk_regs``, 653 um HPWL) with
one tree and 2,297 um (``clknet_3_3_0_clk_band_S_regs``, 293 um) with
three bands.

Reading
-------

* The bands take 360,000 um off the total wirelength and a fifth off the
  clock guides, and leave 16 clock nets across a macro row instead of 63.
  The one tree's global-route timing looks better only because the
  global-route parasitics do not see its detours at their extracted
  length; the third run's extraction did.
* The first try's worst setup path, into
  ``u_csc.g_channel[1].u_channel.c_cur[13]_reg`` behind that channel's
  chroma gate, goes through a chain of 30 ``sg13g2_buf_1`` that global
  route's setup repair had put in. Its capture clock came 0.34 ns earlier
  than the launch clock of ``u_csc.g_channel[2].u_channel.product_kind[4]_reg``
  on the band's register tree (slow corner, global-route parasitics; with
  placement estimates 0.12 ns). Given explicit roots, the tree builder
  hangs each gate on its band's tree for macros and does not balance the
  gate's registers against the band's other registers: at the tree stage
  the gates' register groups lay from 0.35 ns after to 0.24 ns before
  their band's mean. Gate balancing put a buffer in front of eight gates
  in its first round and of two in its second, and moved the worst setup slack at global
  route from -0.95 to -0.86 ns, on the same endpoint; the hold misses
  grew from -0.14 to -0.21 ns. Both are left to the repair after
  detailed routing.
* The remaining crossings are S's nets into the pocket: from S the
  pocket can be reached only through VW's mouth, round CS_H. A fourth
  band for the pocket and VW beside row E took them out of S's tree, but
  its own feed then ran from S through VW's mouth (``clk_trunk_T3_net``,
  697 um HPWL, 2,714 um of guide), the latest sink came 0.30 ns later,
  and the hold misses grew to -0.58 ns. S's registers set the bands'
  common arrival: their mean at the tree stage was 3.016 ns with the
  lowest trunk buffer in VE driving both roots (a run stopped after the
  tree stage), and 2.911 ns with that buffer midway between VW and VE
  (the run in the table), against 2.648 ns for the three-band S, which
  held the pocket too. The four-band tree was not kept.
* The tree is deeper at the tree stage (3.014 against 2.902 ns) because
  N and M are delayed to S, which is three trunk buffers down.

The adopted flow goes on to detailed routing and sign-off below.
