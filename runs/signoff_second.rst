Second and third sign-off
=========================

signoff2: ``make signoff`` on a clean checkout of 5f9b562 (flow margins
setup 0.15 ns, hold 0.1 ns, capacitance 30%, slew 20%; two-strength SRAM
capture flops; chains stitched after the capture flops reach the pin row).
Flow 1 h 12 min on 8 threads (detailed routing 50 min, 0 violations, 0
antenna), whole target 253 min, of which the DRC deck's extra0 group took
most of 2 h 38 min on one thread. ``runs/signoff.csv`` is this run's
record, written by ``signoff run --record``.

=============== ======== ===============================================================
Check           Result   Figure
=============== ======== ===============================================================
slack           pass     setup +0.093 ns func slow; hold +0.008 ns fast, +0.163 ns slow
drc             pass     no marker in any part of the deck
lvs, ir, power  pass     52.8 mW on the workload
electrical      miss     2 SRAM address pins 0.614 / 0.598 ns (limit 0.595); 11 scan
                         ports without a buffer
crossings       miss     chain 1 ends on pclk register u_apb.apb_prdata[13] into
                         scan_out[1]
rtl             miss     844 registers, 62 SRAM mask inputs (runs/rtl_names.rst)
all others      pass     design, bench, coverage, mutants, gatesim, size, equiv,
                         structure, placement, macros, grid, routing, antenna, corners,
                         parasitics, clocks, sdc, constrained, exceptions, goals
=============== ======== ===============================================================

The verdict line read FAIL because the pending rows slack, drc and record
still held signoff1's misses, which passed here; they are removed.
Own checks: scan shift 8 of 8 chains, reset_xprop pass; check-floorplan
stopped with a script error on the routed database (README).

signoff3: the flow of 03e34cf (scan ports buffered and chains ended on a
clk flop at stitching, a second electrical repair after the hold repair at
global routing, slew margin 35%) on a clean checkout, then ``signoff run``
with every group but drc and record, 6 threads. It passed crossings and
electrical, but missed hold by 0.099 ns at func slow on
``u_ring3.data_reg[43]`` to ``u_ring3.u_macro/A_DIN[43]`` (2 endpoints, all
corners), clock slew 182 ps at the typical corner on one flop
(``u_ring1.data_reg[60]``), and the own skew limit (0.697 ns slow,
limit 0.6). The cause was not found in this session, so the repository
keeps the flow of signoff2; the stitcher changes of 03e34cf are the
next step, tried alone.
