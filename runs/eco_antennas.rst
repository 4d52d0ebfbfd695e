Antenna diodes on the routed layout
===================================

The first sign-off run found 175 nets over the antenna ratio (worst 335
against 200, on Metal4), since the flow placed no diodes. A scratch session
took that run's ECO database, removed the fill, and ran rounds of
``repair_antennas sg13g2_antennanp -ratio_margin 20`` with a detailed route
of four search rounds after each, then fill again:

.. list-table::
   :header-rows: 1

   * - round
     - antenna nets before
     - diodes
     - router markers after
   * - 1
     - 175
     - 310
     - 1,520 (8,337 after the first search round)
   * - 2
     - 6
     - 20
     - 2,984

Sign-off's antenna and routing checks on the result (``--only
antenna,routing``, a configuration of the scratch session's own that named
this database):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 30 s
           fail nets: 1 nets break an antenna rule: net9714 on Metal3 at
           u_config.g_matrix[8].value[3]_reg/D (ratio 363.80, at most 200.00)
   OPEN  routing      4 of 14 items passed, 170 s
           fail shorts: 443 shorts: ...

against 175 antenna nets and 522 shorts before. The second round mended
five nets and cost the router almost twice its markers.

The same round was then tried at the end of ``flow/eco.tcl``, with six
search rounds, on the same run's routed database. There the router first
stopped on guides marked congested (DRT-0352), which the incremental global
route of the ECO's own repairs had left, and once those marks were cleared
the round ended with 25 antenna nets and 3,222 markers, against 6 and
1,520 in a session of its own. The round is therefore a stage of its own,
``flow/antenna.tcl``, between the ECO and the final stage, with six search
rounds. Run on the same database, the stage inserted 310 diodes and ended
with 6 nets over the ratio and 1,450 router markers, in 10 minutes. It has
not yet run inside ``make signoff``.
