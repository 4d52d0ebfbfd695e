First full pass
===============

``make signoff SIGNOFF_ARGS=--record`` was run from a clean checkout of
commit ``4e39cbd`` with an empty ``build/`` and an empty ``HOME``. It built
every stage through the final database in 93 minutes, with a second flow
running beside it, and stopped when the GDS was written:

.. code-block:: text

   ERROR: RuntimeError: Cannot determine format from filename in Layout.write
     flow/gds.py:41
   make: *** [Makefile:146: build/final/mirbat_scl.gds] Error 1

KLayout takes the format from the file name, and the stage writes to
``mirbat_scl.gds.partial`` before renaming it. ``flow/gds.py`` now sets the
format. Sign-off did not run in this pass. The stages before it gave:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global route
     - 3 overflows after the second route; WNS 0.00 ns, hold -0.14 ns
   * - detailed route, six rounds
     - 73,594, 15,284, 13,016, 2,325, 1,304, 916, then 742 violations
   * - final, ``ihp-sg13g2.max.magic.rules``
     - WNS -50.22 ns, TNS -11,651.86 ns, hold -4.06 ns, slews up to 31 ns
   * - same layout, ``IHP_rcx_patterns.rules`` (nominal)
     - WNS -8.36 ns, TNS -145.82 ns, hold -0.93 ns

Extraction rules
----------------

The final stage extracted with the kit's ``*.magic.rules`` sets. Over the
9,722 nets longer than 50 um they gave 0.62 fF/um at the median, where the
reference rules ``IHP_rcx_patterns.rules`` give about 0.18 fF/um, close to
the wire RC that the flow estimates with. Sign-off extracts with the
reference rules, 12% up for the slow corner and 12% down for the fast one.
``flow/final.tcl`` and the new ``flow/extract.tcl`` now do the same with
``adjust_rc``, and the typical view takes the reference rules unscaled.

Tie nets and detours
--------------------

Even with the reference rules the layout missed by 8.36 ns, at nets that
were routed far around. Net ``_06121_`` has three pins within 450 um
of each other beside VW, and its guides ran 3.9 mm, out to VE and back.
The longest nets of all were tie nets (``tie_high_178_net``, 4.5 mm). The
floorplan stage had given each tie cell eight flip-flop pins in name
order, before anything was placed, so that one tie cell at the west edge
of C1 held the reset pins of registers in the pocket and beside VW. There
were 1,186 such nets with 229.8 mm of half-perimeter, and they crowded the
channels that every other vertical net needs.

The stitching stage now groups the tie loads of cell pins by location (at
most eight pins within 40 um in one 20 um band) and places each tie among
its pins. On this pass's placement the tie nets' half-perimeter fell to
99.7 mm and the longest to 0.30 mm, a group of SRAM pins along a macro
edge.

Violations left by detailed routing
-----------------------------------

Of the 742 markers, 463 are Metal5 shorts and 218 Metal4 shorts. 243
involve ``VDD`` or ``VSS``, almost all Metal4 shorts inside the bottom
7 um of CS_V, where the global router may use Metal4 to reach the pins but
the macro's own supply bars lie. Most of the rest are shorts between the
pocket's nets on Metal5 in front of CS_V's pins
(``u_config.u_cs_v.rdata[*]`` among them). Per 200 um square, the markers
gather in the pocket and along S:

.. code-block:: text

      y\x    0  200  400  600  800 1000 1200 1400 1600 1800
     1200    0    2   11   16    8   19    4    0    0    3
      600    6    0    0    8    0    7    5    3    3    0
      400    0    0    0    0   15   17   21   26   11    0
      200   29   14   71   86   32   10   15    0   41    0
        0    4    0   25   12   47    8   31   57   50    2

Not checked in this pass: antennas after routing (the report was written
but not read), IR drop, DRC and LVS of a GDS, and every sign-off check.
