First whole sign-off
====================

``make signoff`` ran on a clean checkout of commit 66df4eb (run
signoff1): the flow from synthesis to GDS, the hand-off views, ``signoff
run`` with every group, then the clock check on the sign-off extraction,
the scan shift simulation on the final database, the four-state reset
simulation and the floorplan check. The flow took 1 h 53 min on 8 threads
(detailed routing with five antenna rounds 58 min 41 s, global routing
7 min 44 s). The first attempt of the sign-off step was stopped by the
kernel's out-of-memory killer, since two trial sign-off runs were using
the same memory; ``make signoff`` was started again on the same build
with nothing else running, and its figures are the ones below. A clean
checkout has no lock folder beside it, so ``lock`` reads N/A there.

Results
-------

=============== ======== ===============================================================
Check           Result   Figure
=============== ======== ===============================================================
design, bench   pass     set_cycles 7, set_beats 7, input stall 0, body latency 897
coverage        pass
mutants         pass
gatesim         pass     synthesized and final netlists, random start states
size            pass
equiv           pass     compared with scan_en = 0, test_mode = 0
rtl             miss     845 registers and 62 SRAM inputs not proved (signoff/pending)
structure       pass     14 unread inputs listed
crossings       pass
placement       pass
macros          pass
grid            pass
routing         pass     no router violation
antenna         pass
power           pass
ir              pass     block pins on TopMetal1 as feed points
drc             open     no marker in 7 of 9 deck parts; extra0 and extra4 still running
lvs             pass     SRAMs as the kit's black boxes
corners         pass
parasitics      pass
slack           miss     setup -0.100 ns (6 endpoints), hold -0.027 ns fast, -0.003 ns slow
clocks          pass
electrical      miss     27 slew and 42 capacitance misses on SRAM read capture flops
sdc             pass
constrained     pass
exceptions      pass
=============== ======== ===============================================================

Own checks, all passing::

  PASS slow latency: 2.077 ns late arrival at u_ring0.data_reg[28]$_DFF_P_/CLK, limit 2.7 ns
  PASS slow skew: 0.408 ns, limit 0.6 ns
  PASS fast latency: 1.000 ns late arrival at u_ring0.data_reg[28]$_DFF_P_/CLK, limit 2.7 ns
  PASS fast skew: 0.258 ns, limit 0.6 ns
  slow SRAM input hold slack (ns): u_cir 0.155, u_hist -0.013, u_ring0 0.269, u_ring1 0.071, u_ring2 0.308, u_ring3 0.187
  fast SRAM input hold slack (ns): u_cir 0.007, u_hist 0.004, u_ring0 0.087, u_ring1 -0.045, u_ring2 0.101, u_ring3 0.049
  scan_shift: 8 of 8 chains pass, simulation 131 s, total 145 s
  reset_xprop: PASS, 600 clk and 250 pclk cycles after reset with no unknown control output

The clock check found every one of the 9,222 clock pins on the tree. Its
SRAM input hold figures are OpenSTA's on the sign-off extraction with the
functional constraints alone, so they differ by a few picoseconds from the
sign-off run's, which reads each corner's own parasitics and derates.

Misses
------

The worst setup path starts at ``u_rls.running``, whose Q drives six loads
and 136 fF through an ``sg13g2_sdfrbpq_1``, then a chain of ``inv_1`` and
``nor2_1`` gates with 0.5 to 0.8 ns slews, to the RLS operand register::

     6  135.9526    0.8593    0.9205    2.7620 ^ u_rls.running$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
     4   72.7154    0.5373    0.7722    3.5342 v _193811_/Y (sg13g2_inv_1)
     ...
                    0.1464    0.0045    9.5678 ^ u_rls.operand_x[0][9]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)

Global routing ended with +0.003 ns setup and +0.051 ns hold after the
flow's repair, on global-route parasitics. The extracted wires are longer
on these few nets, and no repair runs after detailed routing. The same
holds for the capture flops' capacitance: they were placed at the SRAM pin
row after global placement, and their long output nets exceed the
``sdfrbpq_1`` output's 300 fF only once routed. The first trial of a repair
round on extracted parasitics (eco_first.rst) mended hold but broke setup,
so it is not in the flow yet.

The deck's main rules, its back-end and well rules and four of its six
extra rule groups had finished with no marker when this record was
written; the other two extra groups were still running after 67 minutes,
so the verdict, the recorded figures (runs/signoff.csv) and the goals
check of this run are not in the repository yet.

The divider loop has +1.75 ns at the slow corner (OpenSTA on the sign-off
run's slow extraction, ``u_rls.u_divider.remainder[21]`` to
``remainder[8]``), with no exception on it.
