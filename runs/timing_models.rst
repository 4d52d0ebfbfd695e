The timing model check on the fortieth run's views
==================================================

``write_timing_model`` gives every model the slow corner's delays when
several corners are loaded in one session, so a fast model written that
way carries slow clock-to-output delays and hides hold misses at the top.
``flow/timing_model.tcl`` has written each corner in a session of its own
since the views were first built, but nothing checked the result. The
check ``scripts/timing_models.py`` (``make check-models``,
``check-models-b``, run at the end of ``make views`` and ``views-b``)
was added at ``6ef6c8d`` and run on the fortieth run's views
(``runs/fortieth_run.rst``), which were built with the commands of
``flow/views.mk`` from that run's final databases. The views were not
built again.

.. list-table::
   :header-rows: 1

   * - models
     - result
   * - A: slow, typical, fast
     - passed: 210 delay tables ordered slow > typical > fast, 724 tables
       in each model; the highest fast/slow ratio of a first entry is
       0.456 (``vid_clk`` latest insertion, fall)
   * - B: slow, typical, fast
     - passed, with the same counts and ratio
   * - A, the slow model given as the fast one
     - failed on all 210 delay tables (exit 1)
   * - A, the fast model cut to its first 60,000 bytes
     - failed: 4 groups left open (exit 1)
   * - A, one ``timing_type`` line with its colon removed
     - failed on the unparsed line (exit 1)

For example, ``tile_tvalid``'s clock-to-output at the smallest load reads
2.820 ns in the slow model, 1.776 ns in the typical one and 1.151 ns in
the fast one. The check compares only output and clock tree delays:
setup and hold constraints need not order by corner.

``make views views-b`` was then run at ``6d51406`` in a fresh clone on a
copy of release 1.2's build (``make signoff`` from a clean checkout of
``d551630``, which builds no views). No OpenROAD stage ran again, but both GDS were
streamed again, since their rule then went by the date of the fresh
clone's ``flow/gds.py``; the next commit makes it go by content, and a
second ``make views views-b`` there, after touching ``flow/gds.py``,
ran nothing. It built both revisions' views in 2 minutes 37 seconds and ended with the
model check, which passed for A and B with the figures above. The
Liberty, LEF, netlists, SDC and pin tables equal the fortieth run's
byte for byte, and the SPEF differ only in their date line.
