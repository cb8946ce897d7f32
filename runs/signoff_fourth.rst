Fourth sign-off and the repair round
====================================

signoff4 is ``make signoff`` on a clean checkout of 4349b16, 8 threads:
the flow with the closure changes of 39d4e78 to 4349b16 (register names
kept through synthesis, chains ending on clk flops with buffered scan
ports, SRAM clock pin buffers, leaf buffers for trunk-hung registers, a
second electrical and timing repair at global routing, hold margin
0.15 ns, slew margin 35%). The flow took about 1 h 35 min to the GDS, with 0
router violations and 0 antenna violations.

Sign-off
--------

Every group ran. All that had finished when this record was written passed except ``slack``. The DRC group was still running then, and its result, the record file and the own checks that follow the sign-off command (scan shift, four-state reset, views) were lost with the build machine before they were read, so signoff4 has no DRC, scan shift or reset figure::

  FAIL  slack        44 of 45 items passed, 507 s
        fail setup/func/slow_1p08V_125C: -0.28004 ns (at least 0),
        u_bist.bist_active$_SDFF_PP0_/Q to u_ring0.data_reg[11]$_DFF_P_/D;
        5 of 19102 endpoints miss, by 0.5597 ns in all

``rtl`` passed for the first time (30 of 30,458 compare points rest on
20,000 random cycles, as the check notes), and ``electrical`` and
``crossings``, the misses of signoff2, passed. The path runs from the BIST
enable through five fanout and placement buffers to the data registers of
all five 512-word wrappers::

     2   99.0440    0.6306    0.7553    2.6497 ^ u_bist.bist_active$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
     8  163.8546    1.0354    1.0023    3.6521 ^ fanout36583/X (sg13g2_buf_1)
     7  146.6226    0.9257    0.8260    6.1590 ^ place34498/X (sg13g2_buf_1)
     2  132.9245    0.8407    0.7049    9.6795 ^ place31769/X (sg13g2_buf_1)

Single-strength buffers drive 130 to 160 fF with edges near 1 ns. The
flow's global-route estimate had this path inside its 0.15 ns margin, and
the sign-off extraction, whose slow corner takes 1.12 times the nominal
capacitance, found it 0.28 ns short.

Own checks in the same run: ``make check-floorplan`` on the final database
passed every item (8 chains of 1,160 to 1,161 flops, each ending on a clk
flop, order ratios 1.36 to 1.63 against a limit of 2.0). The clock check
passed insertion delay (2.337 ns slow, 1.080 ns fast, limit 2.7) and fast
skew (0.312 ns), and missed slow skew: 0.625 ns against 0.6, between
``u_ring3.u_macro/A_CLK`` at 2.205 ns and a trajectory slot flop at
1.580 ns. SRAM input hold, worst per macro: +0.107 ns slow, +0.034 ns fast
(both u_ring3).

Repair round
------------

flow/eco.tcl was made a stage of the flow (the fill step's hook) and run
on a copy of signoff4's routed database (4 threads, 44 min, most of it two
detailed routes). It extracts the routed block for both corners with the
sign-off scaling of the capacitance, resizes cells on the failing setup
paths, moves each tap-side SRAM clock buffer to the middle of its wires,
repairs hold, and routes the changed nets again::

  wns max -0.38
  [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 7 hold buffers.
  ECO: 132 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  wns max 0.00
  wns min 0.00

The finish step then wrote the database and GDS, and ``signoff run --only``
the layout and timing groups (equiv, structure, crossings, placement,
routing, antenna, parasitics, corners, slack, clocks, electrical, sdc,
constrained, exceptions) passed all 14 on it (build/signoff/eco_s4).

================================ ============= ==============
Figure                           signoff4      repair round
================================ ============= ==============
setup, func slow                 -0.280 ns     +0.399 ns
hold, func fast                  +0.049 ns     +0.044 ns
hold, func slow                  +0.126 ns     +0.130 ns
own skew, slow                   0.625 ns      0.615 ns
SRAM input hold, fast (u_ring3)  +0.034 ns     +0.027 ns
================================ ============= ==============

The SRAM clock buffer move gained 0.010 ns of skew only, so the slow skew
still misses the 0.6 ns limit. ``drc``, ``lvs``, ``power``, ``ir``,
``gatesim``, ``rtl`` and the bench groups were not run on the repaired
database, and no whole run has included the round yet.

Open
----

- Slow skew. The latest sink is the u_ring3 SRAM clock: its tap on the
  register tree arrives at 1.80 ns, and its two buffers and 0.8 mm of wire
  add 0.51 ns, where post_cts.tcl estimates 0.36 ns. The next change is to
  choose the SRAM tap with the measured wire delay, or to feed the SRAM
  clocks from an earlier tree level.
- The whole run with the repair round in the flow.
