First detailed route
====================

Detailed routing (drt0) ran on grt1's database (commit f17314b, the
global route of grt_first.rst), 8 threads, with the flow's antenna repair
after routing and fill cells without decap. It took 64 min, peak memory
5.9 GB.

The router's first passes left many violations, nearly all on Metal2::

  [INFO DRT-0199]   Number of violations = 14678.
  Viol/Layer      Metal2 Metal3 Metal4 Metal5
  Metal Spacing     5946     93      9      0
  Short             8122    488     10      5

The next passes cleared them (304, 3, then 0), so the first route took
28 min. Each round of antenna repair then rerouted in 4 to 8 min, and the
five rounds took the other 36 min. The last net needed a diode in each
of the last four rounds before ``check_antennas`` came out clean::

  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

================== ===================================
Item               drt0
================== ===================================
router violations  0
antenna violations 0 after five repair rounds
wire length        4,895,094 um after the first passes
vias               619,453
design area        2,299,451 um2, 60% of the core
================== ===================================

The database holds the old tracker reset (-0.15 ns at global route) and
the old clock tree, so its timing is not recorded here. It served to
learn the router's time and convergence and to try the later stages.
Global-route adjustments were left at 0.3 for the next runs, since the
Metal2 violations cleared by themselves.
