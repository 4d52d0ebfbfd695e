Detailed routing
================

The first detailed route stopped right after pin access:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   [ERROR DRT-0352] Input route guides are congested.

The first was a flag of an older release; the layers now come from
``set_routing_layers -signal Metal1-Metal5``. The second is the detailed
router refusing guides that the global router marked as congested, which
it does for every guide of a net that crosses an overflowed edge: 4,353 of
405,739 guides after the second global route's 53 overflows.
``flow/droute.tcl`` makes those guides again without the mark, and the
detailed router then works the overflows out itself.

The first round of the search ended with 75,797 violations, most of them
shorts on the horizontal layers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75797.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      141      0   5451      0    584      0   2530      0   1170
   Short              129    115   8256    176  21851    103   2840    318  19270
   [INFO DRT-0199]   Number of violations = 16639.

Unbounded, the search then lost about a tenth of its violations a round,
at up to 5 minutes a round:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14216.
   [INFO DRT-0199]   Number of violations = 2862.
   [INFO DRT-0199]   Number of violations = 1873.
   [INFO DRT-0199]   Number of violations = 1548.
   [INFO DRT-0199]   Number of violations = 1333.
   [INFO DRT-0199]   Number of violations = 1124.
   [INFO DRT-0199]   Number of violations = 1070.
   [INFO DRT-0199]   Number of violations = 956.

At that rate it would have run to its limit of 64 rounds, some hours, so
it was stopped after an hour, and ``flow/droute.tcl`` now ends the search
after six rounds. The violations left are listed in
``build/droute/drc.rpt``; antenna diodes were not placed, since each
repair round routes the design in detail again.
