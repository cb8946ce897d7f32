Release runs
============

A release run is ``make signoff`` on a clean checkout of the release
commit on 12 threads, followed by ``signoff run signoff/hamal_cht.toml
--release`` on the same build. The flow is deterministic at a fixed thread
count, so both release runs routed the same database as signoff6
(``5_2_route.odb`` of release 1.0 and of signoff6 are identical files).

Release 1.0
-----------

The release run of 54bff13 took 3 h 40 min for ``make signoff`` and 55 min
for the ``--release`` run. Both ended in SIGNOFF PASS::

  SIGNOFF PASS hamal_cht: 31 passed; not applicable: frozen, levels, record
  SIGNOFF PASS hamal_cht: 32 passed; not applicable: frozen, levels

Its ``rebuilt`` check passed 7 of 7 items, and every own check passed.
Every figure equals signoff6's (runs/signoff_sixth.rst): setup +0.358 ns
at func slow, hold +0.333 ns slow and +0.083 ns fast, skew 0.566 ns slow,
52.25 mW.

Liberty revision
----------------

The sign-off reads each corner's standard-cell Liberty from the flow
platform unless the configuration names other files. That copy is revision
0.1.3 of the kit's library. The flow, the views and the own checks read the
kit's own files in the PDK, revision 0.1.4. Timed on the release 1.0
database and extraction, the two differ little in the clock buffers and by
about 3% in the logic cells. The divider loop is one example::

  0.1.3  u_rls.u_divider.remainder[1] to remainder[25]  arrival 8.095 ns  slack +1.480 ns
  0.1.4  u_rls.u_divider.remainder[1] to remainder[25]  arrival 8.337 ns  slack +1.253 ns

Release 1.0 was therefore signed off on a library that the hand-off models
were not written with. The sign-off groups that read the library were run
again on the release 1.0 build with the kit's files as the corners' Liberty
(``--only corners,parasitics,slack,clocks,electrical``), and all passed:

=================================== ============================ ============================
Figure, release 1.0 database        0.1.3, as signed off at 1.0  0.1.4, the kit's
=================================== ============================ ============================
setup, func slow                    +0.358 ns                    +0.156 ns
worst setup path                    ``u_bist.bist_active`` to    ``u_rls.sum_b[11]`` to
                                    ``u_ring1.data_reg[27]``     ``u_rls.w2_im[21]``
hold, func slow                     +0.333 ns                    +0.314 ns
hold, func fast                     +0.083 ns                    +0.055 ns
clock skew (sign-off)               0.566 ns                     0.566 ns
own clock check, latest pin, slow   2.260 ns                     2.285 ns
own SRAM input hold, fast, worst    +0.109 ns                    +0.093 ns
=================================== ============================ ============================

The sign-off configuration now names the kit's files for all three corners
(3fa8b6a), so the flow, the sign-off, the own checks and the hand-off models
read one library. The views do not change, since they were already written
with the kit's files.

Release 1.1
-----------

The release run of 3fa8b6a started at 15:14 and ``make signoff`` ended
at 19:27 (4 h 13 min, with bench and mutant runs and a second DRC run sharing the
machine). Its floorplan, placement, tree, global route, route and final
databases equal those of release 1.0 file for file, and every check passed::

  PASS  slack        45 of 45 items passed
        setup/func/slow_1p08V_125C: 0.15605 ns, u_rls.sum_b[11]$_DFF_P_/Q to u_rls.w2_im[21]$_DFFE_PP_/D
        hold/func/slow_1p08V_125C: 0.31378 ns, u_ring3.data_reg[33]$_DFF_P_/Q to u_ring3.u_macro/A_DIN[33]
        hold/func/fast_1p32V_m40C: 0.054685 ns, u_bist.mem_ren[0]$_SDFF_PP0_/Q to u_ring0.read_reg$_SDFF_PP0_/D
  PASS  rebuilt      7 of 7 items passed
  PASS  faults       6 of 6 items passed
  PASS  ir           2 of 2 items passed   (VDD 0.103 %, VSS 0.105 %)
  PASS  power        4 of 4 items passed   (52.81 mW, workload, typ)
  SIGNOFF PASS hamal_cht: 31 passed; not applicable: frozen, levels, record

  PASS divider loop: slack 1.253 ns, u_rls.u_divider.remainder[1]$_SDFFE_PP0P_/Q to u_rls.u_divider.remainder[25]$_SDFFE_PP0P_/D, 26 remainder bits
  PASS slow skew: 0.566 ns, limit 0.6 ns
  PASS fast skew: 0.342 ns, limit 0.6 ns
  scan_shift: 8 of 8 chains pass
  reset_xprop: PASS, 600 clk and 250 pclk cycles after reset with no unknown control output
  PASS check_floorplan: 0 failed

``signoff run signoff/hamal_cht.toml --release`` on the same build took
57 min and ended ``SIGNOFF PASS hamal_cht: 32 passed; not applicable:
frozen, levels``, with ``record`` passing 20 of 20 against the figures
that the release run wrote to runs/signoff.csv.

A separate DRC run with the kit's extra rules (``--only drc`` with
``decks.extra_rules = true``) was started on the release 1.0 GDS at 15:36
on two threads. Its maximal deck was still running on one thread at 20:25,
after 4 h 49 min, and it was stopped then, so the extra rules
stay unchecked.

The power rose from 52.25 to 52.81 mW and the IR drop by 0.002 points,
since the typical corner now reads the kit's Liberty too. The own checks
and the views read the same files as before and gave the same figures.
The layout picture is that of signoff6 (route_sixth.png), since the
database is the same.
