Extra DRC rules on route20
==========================

The sign-off leaves the kit's extra DRC rules out for a block of over
10,000 cells, as a release does. Two earlier attempts to run them apart
never ended: one on the release 1.0 GDS was stopped after 4 h 49 min, and
one on route20's GDS had not ended after five hours when the session
ended. Both ran the extra rules as one deck on one thread.

This run, drcx20, is ``signoff run --only drc`` with a copy of
``signoff/hamal_cht.toml`` in which ``decks.extra_rules`` is true, on the
GDS of route20 (flow inputs ef6a9c6, 12 threads). Route20's database
equals release 2.0's, and its GDS equals the release GDS record by record
apart from the dates in the library and cell headers. The command split
the extra rules into six parts that ran side by side with the main,
wells and front-end parts. The longest was the latch-up part (LU.c and
LU.c1), flat on one thread for about 2 h 10 min.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7809 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/signoff/drc_extra2/drc

=================================== ============= ================
Run                                 Rules         Markers
=================================== ============= ================
release 2.0 sign-off, main rules    590           0
drcx20, main and extra rules        862           0
=================================== ============= ================

Every part's report holds no marker. Not checked: the density rules
(``decks.density`` is false, and the block carries no fill of its own) and
the inside of the kit's SRAMs, which the deck treats as black boxes.

``make drc-extra`` now writes the same copy of the configuration and runs
it into ``build/signoff/drc_extra``. The copy that drcx20 read was made by
hand from the configuration of b22aeaa. It differs from the current one in
two ``[[fault]]`` entries (the files they need and one build command) and
in the comment above ``[decks]``, and ``--only drc`` reads neither.
``make drc-extra`` on 66cea94, on the same GDS, ended the same way:
``PASS drc 3 of 3 items passed, 7504 s``, 862 rules, no marker in any
part's report.
