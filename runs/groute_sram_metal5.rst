Global routing: Metal5 closed over the SRAMs
============================================

The first global route of the placed design (``H_TAPS`` = 4, ``flow/groute.tcl``
as it stood, a third of every layer kept back) ended with 6,860 overflows,
6,131 of them over the macros:

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   Layer     Direction    Original      Derated
   Metal5     Horizontal     447187       292973
   [INFO GRT-0096] Final congestion report:
   Metal2          248946        114092           45.83%             1 /  3 / 2166
   Metal3          295514        197404           66.80%             3 /  1 / 1737
   Metal4          255121         54056           21.19%             1 /  3 / 2668
   Metal5          292973        120955           41.29%             3 /  0 / 289
   Total          1092554        486507           44.53%             8 /  7 / 6860

Most of the report's entries over the macros read ``capacity:0``
on horizontal edges, which means that neither Metal3 nor Metal5 was open
there, although the SRAMs obstruct Metal1 to Metal4 only.

Cause
-----

We routed 40 east-west and 40 north-south two-pin nets across one
512x64 SRAM on a small die, each time with a changed copy of the SRAM's
LEF under ``build/``, and compared the total wire length with that of a
straight crossing. Layers were restricted so that each crossing had one
layer to use.

.. list-table::
   :header-rows: 1

   * - obstructions in the LEF
     - crossing on Metal2
     - Metal3
     - Metal4
     - Metal5
   * - the kit's (Metal1 to Metal4)
     - detour
     - detour
     - detour
     - detour
   * - Metal2 only, whole macro
     - detour
     - detour
     - straight
     - straight
   * - Metal3 only, whole macro
     - detour
     - detour
     - detour
     - straight
   * - Metal4 only, whole macro
     - straight
     - straight
     - detour
     - detour
   * - one upright Metal4 strip, 2.3 um wide
     -
     -
     -
     - detour round the strip
   * - the kit's, master read as CORE
     - detour
     - detour
     - detour
     - straight

So FastRoute closes the layer above each obstruction of a BLOCK master
(and, for Metal3, the one below), wherever the obstruction lies. The
SRAMs' Metal4 obstructions are upright strips every 5.6 um over the whole
macro, so Metal5 was closed over all sixteen. A master of type CORE has
its obstructions applied to their own layer only. The strap grid was not
the cause: Metal5 straps of 1.6 um every 7.56 um leave about 75% of the
tracks over a macro.

Fix
---

``flow/groute.tcl`` sets the SRAM masters to CORE while the session
routes and back to BLOCK before the database is saved. As CORE, the
router no longer sees the Metal4 supply bars that fill the gaps between
the Metal4 obstructions, so it is given Metal4 routing obstructions of
its own over each macro, removed again before the save. The cover leaves
out the gcell that holds the pins, which reaches a few microns into the
macro, since the router otherwise closes every way out of that gcell.

.. list-table::
   :header-rows: 1

   * - run, on the stitched placement at ``H_TAPS`` = 2
     - Metal5 resources
     - overflow
     - of which over the macros
     - runtime
   * - CORE masters, no cover
     - 1,172,980
     - 533
     - 508
     - 2 min 28 s
   * - CORE masters, Metal4 cover over the whole macro
     - 1,172,980
     - 985
     - 808 (366 over CS_H, 313 over CS_V)
     - 2 min 44 s

The first run used Metal4 over the macros through the gaps that the
supply bars fill, so its figure was too good. The second one showed the
rest of the problem: the pocket between the coefficient stores, described
in ``groute_pocket.rst``.

Not checked: whether another release of OpenROAD still closes the layer
above; the flow depends on it only through this workaround, and a router
that stops doing it would give the same routes with the covers in place.
