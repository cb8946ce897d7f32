Runs
====

Each row is one flow run that decided something. Timing is at the slow
corner with 5% derates for setup and at the fast corner for hold, with
ideal clocks until a clock tree exists. Records give the cause and the fix.

============ ========= ======== ========== ========= ========= ======== ====== ============== ================================
Run          Commit    Stage    WNS ns     TNS ns    Hold ns   Overflow DRC    Area um2       Record
============ ========= ======== ========== ========= ========= ======== ====== ============== ================================
synth16      4897e8e   synth    n/a        n/a       n/a       n/a      n/a    1,127,375      synth_taps.rst (TAPS = 16)
synth12      5464e42   synth    n/a        n/a       n/a       n/a      n/a    1,069,301      synth_taps.rst (TAPS = 12)
place0       4897e8e   place    -0.66      -9.47     n/a       n/a      n/a    n/a            place_first.rst
place1       8e68d50   place    +0.01      0.00      -0.70     n/a      n/a    2,160,562      place_first.rst
cts1         8e68d50   cts      -0.19      -2.58     +0.05     n/a      n/a    2,287,124      cts_first.rst
cts2         8e68d50   cts      0.00       0.00      +0.05     n/a      n/a    2,281,131      cts_second.rst
grt1         f17314b   grt      -0.15      -1.28     -0.05     0        n/a    n/a            grt_first.rst
drt0         f17314b   route    n/a        n/a       n/a       0        0      2,299,451      drt_first.rst
cts3a        5e7adb6   cts      0.00       0.00      0.00      n/a      n/a    n/a            cts_third.rst (3.01 ns latency)
cts3         7922b82   cts      0.00       0.00      0.00      n/a      n/a    2,297,208      cts_third.rst
grt2         7922b82   grt      +0.01      0.00      +0.01     0        n/a    2,308,588      cts_third.rst
eco0         7922b82   route    -1.91      -61.84    0.00      0        0      n/a            eco_first.rst (flow SDC)
signoff1     66df4eb   signoff  -0.100     -0.150    -0.027    0        0      2,335,579      signoff_first.rst
signoff2     5f9b562   signoff  +0.093     0.000     +0.008    0        0      1,504,040      signoff_second.rst (cell area)
signoff3     03e34cf   signoff  n/a        n/a       -0.099    0        0      n/a            signoff_second.rst (not kept)
rtl-a        278d067   synth    n/a        n/a       n/a       n/a      n/a    1,052,245      rtl_names.rst (rtl fails)
rtl-b        278d067   synth    n/a        n/a       n/a       n/a      n/a    1,032,588      rtl_names.rst (rtl passes, kept)
rtl-c        278d067   synth    n/a        n/a       n/a       n/a      n/a    1,047,353      rtl_names.rst (rtl passes)
grt-t1       39d4e78   grt      n/a        n/a       n/a       n/a      n/a    n/a            signoff3_causes.rst (EST-0104)
grt-t2       bbdc3e5   grt      -0.71      n/a       0.00      0        n/a    n/a            signoff3_causes.rst
grt-t3       4349b16   grt      0.00       0.00      0.00      0        n/a    n/a            signoff3_causes.rst
signoff4     4349b16   signoff  -0.280     -0.560    +0.049    0        0      2,350,730      signoff_fourth.rst
eco-s4       61b6025   route    +0.399     0.000     +0.044    0        0      2,350,980      signoff_fourth.rst (copy of signoff4)
signoff5     5284beb   signoff  +0.228     0.000     +0.074    0        0      2,347,300      signoff_fifth.rst (skew 0.702 ns)
eco-s5       ea1d1f3   route    0.00       0.00      0.00      0        0      n/a            signoff_fifth.rst (copy of signoff5, skew 0.611 ns)
grt-t6       ef13f40   grt      0.00       0.00      0.00      0        n/a    n/a            signoff_sixth.rst (estimated skew 0.512 ns)
grt-t6b      ef13f40+  grt      0.00       0.00      0.00      0        n/a    n/a            signoff_sixth.rst (branch copy, not committed)
signoff6     ef13f40   signoff  +0.358     0.000     +0.083    0        0      2,346,823      signoff_sixth.rst (skew 0.566 ns)
release1     54bff13   signoff  +0.358     0.000     +0.083    0        0      2,346,823      release_runs.rst (release 1.0)
kitlib       54bff13   signoff  +0.156     0.000     +0.055    n/a      n/a    n/a            release_runs.rst (timing groups, kit Liberty)
release2     3fa8b6a   signoff  +0.156     0.000     +0.055    0        0      2,346,823      release_runs.rst (release 1.1)
synth20      2bd283a   synth    n/a        n/a       n/a       n/a      n/a    869,912        release2_freeze.rst
place20      2bd283a   place    -0.065     -0.084    n/a       n/a      n/a    1,963,655      release2_freeze.rst
place20-col  2bd283a   place    n/a        n/a       n/a       n/a      n/a    n/a            release2_freeze.rst (GPL-0305)
clock_b      ef13f40+  grt      0.00       0.00      0.00      0        n/a    n/a            cts_fourth.rst (1.1 placement, skew 0.399 ns)
clock_eco    ea1d1f3+  route    n/a        n/a       n/a       0        0      n/a            cts_fourth.rst (round on signoff5, skew 0.593 ns)
cts20-base   f43673c   grt      0.00       0.00      0.00      0        n/a    n/a            cts_fourth.rst (skew 0.510 ns)
cts20-new    240e812   grt      0.00       0.00      0.00      0        n/a    n/a            cts_fourth.rst (skew 0.433 ns)
route20-base f43673c   signoff  -0.010     -0.010    -0.023    0        0      2,139,405      route_release2_first.rst (no repair round)
route20a     2e7643f   grt      +0.092     0.00      +0.112    0        n/a    2,132,758      route_release2_second.rst (8 threads to the tree, stopped)
route20      ef6a9c6   signoff  +0.153     0.000     +0.026    0        0      2,133,270      route_release2_second.rst (views bec40ea)
release20    bec40ea   signoff  +0.153     0.000     +0.026    0        0      2,133,270      route_release2_second.rst (release 2.0)
drcx20       ef6a9c6   drc      n/a        n/a       n/a       n/a      n/a    n/a            drc_extra_rules.rst (extra rules, no marker)
============ ========= ======== ========== ========= ========= ======== ====== ============== ================================

Area is the logic cell area for synthesis (buffers and ties aside) and
the design area with the SRAMs from placement on. The DRC column counts the
detailed router's own markers.
