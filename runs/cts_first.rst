First clock tree
================

``make cts`` ran on place1's database (commit 8e68d50 for the RTL and
placement; clock tree settings and ``flow/post_cts.tcl`` as committed with
this record), 8 threads, 5 min 31 s. Timing uses placement parasitics, so
every figure here is an estimate until the block is routed.

Settings: ``CTS_CLUSTER_SIZE`` 8 and ``CTS_CLUSTER_DIAMETER`` 60 for
Liberty's fanout limit of 8, ``CTS_BUF_DISTANCE`` 200, the flow's own repair
after the tree skipped, and the post-tree hook reading the SDC again with
the tree built, then repairing setup and hold at both corners with a hold
margin of 0.05 ns.

========================== ========================= ==========================================
Item                       Result                    Note
========================== ========================= ==========================================
setup WNS / TNS, slow      -0.19 / -2.58 ns          SRAM read paths ``u_ring2.dout[0]``, ``u_ring3.dout[59]``
hold WNS / TNS, fast       +0.05 / 0 ns              1,660 hold buffers
clock buffers              2,439 (buf_16)            plus 1,005 load cells from the tree builder
clk latency, slow          2.613 to 3.108 ns mean    latest late arrival 3.289 ns at ``u_hist.u_macro/A_CLK``
clk skew, slow             0.495 ns
clk latency, fast          1.283 to 1.699 ns mean    latest late arrival 1.818 ns
clk skew, fast             0.415 ns
design area                2,287,124 um2             59% utilization
========================== ========================= ==========================================

``flow/check_clock.tcl`` measured the latency over 8,958 sinks, every
clk register and the six SRAM clock pins, one corner a session. It takes
the midpoint of each pin's early and late arrival, so the 5% derates on the
shared trunk do not count as skew, and holds the late arrival to 2.7 ns::

  slow latency longest: 3.108 ns at u_hist.u_macro/A_CLK
  slow latency shortest: 2.613 ns at u_corr.state[0]$_DFF_P_/CLK
  slow SRAM latency: u_cir 2.905, u_hist 3.108, u_ring0 2.879, u_ring1 2.950, u_ring2 2.986, u_ring3 2.945
  FAIL slow latency: 3.289 ns late arrival at u_hist.u_macro/A_CLK, limit 2.7 ns
  PASS slow skew: 0.495 ns, limit 0.6 ns

The latency is over the cap because the SRAMs and the 15 clock gates hang
on one macro tree. Behind the gates sit large subtrees (``u_rls`` alone has
1,882 sinks), so the builder put about 0.87 ns of delay buffers at the
register tree's root and about 1.4 ns on the SRAM branch, on top of a trunk
of about 12 levels of ``buf_16``. The SRAM clocks therefore arrive late in
the window rather than early, and the SRAM read paths miss setup.

============== ==================== ============ ====================
Buffer dist.   Late latency, slow   Skew, slow   Setup WNS / TNS
============== ==================== ============ ====================
100 um         3.77 ns              0.514 ns     -0.28 / -17.8 ns
200 um (kept)  3.29 ns              0.495 ns     -0.19 / -2.58 ns
300 um         3.13 ns              0.505 ns     -0.27 / -1.45 ns
============== ==================== ============ ====================

The buffer distance alone cannot bring the latency under 2.7 ns. The next
run needs a planned trunk from the die centre with the gated branches and
the SRAM branch as listed tap nets (``clock_tree_synthesis -clk_nets``), so
that the gated subtrees are not balanced by padding the root, and the SRAM
pins can be hung early on the register tree.

The check was seen to fail on a bad input: with ``u_cir.u_macro/A_CLK``
disconnected it printed ``FAIL slow arrivals: 8957 of 8958 clock pins
reached by clk`` and exited with status 1.

The ``scan_en`` to ``u_cfg_sync.status`` paths at -0.10 ns come from the
flow's SDC leaving ``scan_en`` free under the 8.33 ns crossing bound. They
do not exist in either sign-off mode, where ``scan_en`` is held by case
analysis.
