Sixth sign-off
==============

signoff6 is ``make signoff`` on a clean checkout of ef13f40, 12 threads.
Two changes from signoff5 go into it: the clock tree step moves branch
buffers that the tree builder left across the SRAM stacks, and the SRAM
clock taps are aimed 0.3 ns ahead of the latest register instead of
0.45 ns. The DRC runs the kit's main rules. Its extra rules ran flat on one
thread and two of their parts had not finished after 3.5 h in signoff5,
which was stopped with the machine before its end, so signoff5 has no DRC,
record file or own checks after the sign-off command. The flow took
2 h 22 min to the GDS on 12 threads (detailed routing 58 min, the repair
round 27 min), and the whole target 3 h 32 min.

Tree trials
-----------

Before the whole run, the tree step was tried on signoff5's placement, in a
copy of its flow through global routing (3 to 6 threads). The figures are
the own clock check on the global-route estimate (slow) and the arrival at
the output of every leaf buffer. The ring band is the two strips between
the stacked SRAMs, west (x < 800 um) and east (x > 1650 um).

The tree builder places branch buffers at the points of an H-tree and
pushes any that fall on an SRAM to its nearer edge. Each stack's band was
fed from level-7 buffers south of the stack::

  7_42_0(85,854): clkload37(93,852) leaf_148(134,1419) leaf_147(91,1416) leaf_146(46,1419) ...
  7_124_0(2079,934): leaf_326(2248,1306) leaf_324(2333,1302) leaf_322(2399,1313) ...

The first trial (3f10df8) also moved buffers with a single load and gave
two leaf buffers to a level-1 buffer, and was stopped at the tree step.
The second (ef13f40, the code of signoff6) moved 12 branch buffers to their
loads and gave 5 leaf buffers of mixed branches to moved buffers of the
same level. A third, not committed, also gave a branch buffer with two
groups of loads more than 300 um apart a copy at the far group's centre
(only ``clkbuf_4_5_0_clk_regs`` qualified, with 5 loads in the west band).

============================== ========= ============ ================
Figure, slow, global route     signoff5  ef13f40      with the copy
============================== ========= ============ ================
skew, every clock pin          0.451 ns  0.512 ns     0.459 ns
earliest pin                   u_cir     u_cir        u_hist
                               1.465 ns  1.475 ns     1.487 ns
west band leaves, mean / max   1.912 /   2.026 /      1.940 /
                               1.996 ns  2.111 ns     1.993 ns
east band leaves, mean / max   1.948 /   1.916 /      1.907 /
                               2.035 ns  1.954 ns     1.970 ns
other leaves, max              1.951 ns  1.910 ns     1.902 ns
slew at band leaf inputs, mean 0.20 ns   0.09 ns      0.08 ns
============================== ========= ============ ================

At signoff5's sign-off extraction the band leaves had come out 0.14 ns
(west) and 0.28 ns (east) later than this estimate, against 0.09 ns for the
rest, and their input edges were 0.24 ns. The moves take the edges down to
the rest's, which is what the estimate misses most. In the west the moved
buffers all hang on ``clkbuf_4_5_0_clk_regs`` south of the stack, so that
one buffer drove five wires across it, and the band came out 0.11 ns later
at global route. The copy fixes that. signoff6 was started with the second
version before the third was tried, and is judged on the sign-off
extraction.

Sign-off
--------

Every group passed but ``rebuilt``, which compared signoff5's committed
views with signoff6's and was bound to fail. The views were then committed
from this run (54bff13)::

  FAIL  rebuilt      1 of 7 items passed
  PASS  lock         2 of 2 items passed
  PASS  slack        45 of 45 items passed
        setup/func/slow_1p08V_125C: 0.35833 ns, u_bist.bist_active$_SDFF_PP0_/Q to u_ring1.data_reg[27]$_DFF_P_/D
        hold/func/slow_1p08V_125C: 0.33257 ns, u_ring3.data_reg[33]$_DFF_P_/Q to u_ring3.u_macro/A_DIN[33]
        hold/func/fast_1p32V_m40C: 0.083119 ns, u_bist.mem_ren[0]$_SDFF_PP0_/Q to u_ring0.read_reg$_SDFF_PP0_/D
  PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          11 of 11 items passed
  PASS  ir           2 of 2 items passed   (VDD 0.102 %, VSS 0.103 %)
  PASS  power        4 of 4 items passed   (52.25 mW, workload, typ)
  SIGNOFF FAIL hamal_cht (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

The own checks after the command all passed: views, scan shift through the
8 chains (1,160 and 1,161 flops), the four-state reset, and the floorplan
on the final database.

Own clock check
---------------

The repair round slowed three SRAM clocks into the register window::

  u_cir clock 1.918 ns behind sg13g2_buf_4, earliest register 1.690 ns
  u_hist clock 1.907 ns behind sg13g2_buf_2, earliest register 1.690 ns
  u_ring2 clock 1.797 ns behind sg13g2_buf_8, earliest register 1.690 ns

On the sign-off extraction::

  slow latency longest: 2.151 ns at u_ring2.dout[14]$_DFF_P_/CLK
  slow latency shortest: 1.585 ns at u_traj.g_slot[4].slot_i[41]$_DFF_P_/CLK
  slow SRAM latency: u_cir 1.679, u_hist 1.705, u_ring0 1.960, u_ring1 1.721, u_ring2 1.767, u_ring3 2.130
  PASS slow skew: 0.566 ns, limit 0.6 ns
  PASS fast skew: 0.342 ns, limit 0.6 ns

================================ ============= =============
Figure                           signoff5      signoff6
================================ ============= =============
skew, slow, every clock pin      0.702 ns      0.566 ns
registers alone, slow            0.597 ns      0.566 ns
skew, fast                       0.364 ns      0.342 ns
insertion delay, slow            2.309 ns      2.285 ns
setup, func slow                 +0.228 ns     +0.358 ns
hold, fast                       +0.074 ns     +0.083 ns
SRAM input hold, fast, worst     +0.065 ns     +0.093 ns
================================ ============= =============

The skew passes with 0.034 ns to spare. The latest register is now in the
west band (``u_ring2.dout[14]``), behind the five wires that
``clkbuf_4_5_0_clk_regs`` drives across the stack, which the copy of the
third trial removes at global route. The earliest are the u_traj slot
registers behind their clock gates. Neither is changed in this release,
since the release run must rebuild these views.
