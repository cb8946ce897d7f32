Clock tree on Metal4
====================

Two tree runs on the database of commit 5e7adb6 (tracker reset through a
register per unit, SRAM read captures moved to the pin row), 8 threads,
timing with placement parasitics. ``make check-clock`` measured both.

Cause
-----

The first of them (cts3a) used the settings of cts2 and missed both caps
at the slow corner::

  slow latency longest: 2.825 ns at u_ring_ctrl.corr_queue[3][52]$_DFFE_PP_/CLK
  slow latency shortest: 2.086 ns at u_corr.sample_i[3][5]$_DFFE_PP_/CLK
  FAIL slow latency: 3.010 ns late arrival at u_ring_ctrl.corr_queue[3][52]$_DFFE_PP_/CLK, limit 2.7 ns
  FAIL slow skew: 0.739 ns, limit 0.6 ns

Most of the latency is wire. The clk port's own net, from the west edge
to the tree root near the centre, takes 0.63 ns, and single hops of the
register tree take up to 0.73 ns. The platform estimates clock wires at
2.49 ohm/um, an average over the routing layers that is close to Metal2,
while Metal4 has 0.63 ohm/um and was 7% used after global routing. The
tree builder balances against that estimate, so the long hops also set
the skew. Two buf_16 repeaters on the port net gained only 0.05 ns, so
they were dropped.

Fix
---

- ``flow/global_route.tcl`` (before global routing) routes clock nets on
  Metal4 and Metal5.
- ``flow/pre_cts.tcl`` builds the tree with ``set_wire_rc -clock -layer
  Metal4``, and ``flow/check_clock.tcl`` estimates with the same setting
  before routing.

Result
------

The same placement with the same tree settings (cts3)::

  slow latency longest: 2.089 ns at u_rls.a_q[14]$_DFFE_PP_/CLK
  slow latency shortest: 1.724 ns at u_traj.g_slot[8].slot_i[39]$_DFF_P_/CLK
  slow SRAM latency: u_cir 1.839, u_hist 1.859, u_ring0 1.942, u_ring1 1.878, u_ring2 1.891, u_ring3 1.880
  PASS slow latency: 2.221 ns late arrival at u_rls.a_q[14]$_DFFE_PP_/CLK, limit 2.7 ns
  PASS slow skew: 0.365 ns, limit 0.6 ns
  fast SRAM input hold slack (ns): u_cir 0.053, u_hist 0.050, u_ring0 0.058, u_ring1 0.097, u_ring2 0.075, u_ring3 0.079
  PASS fast latency: 1.136 ns late arrival at u_ring3.dout[55]$_DFF_P_/CLK, limit 2.7 ns
  PASS fast skew: 0.257 ns, limit 0.6 ns

=========================== ===================== =====================
Item                        cts3a                 cts3
=========================== ===================== =====================
late latency, slow          3.010 ns              2.221 ns
skew, slow / fast           0.739 ns / n/a        0.365 / 0.257 ns
setup WNS, slow             0.00 ns               0.00 ns
hold WNS, fast              0.00 ns               0.00 ns
=========================== ===================== =====================

These figures hold only if the router keeps the clock on Metal4 and
Metal5, so the routed block is measured again from the sign-off run's
extraction.

Global route of cts3 (grt2)
---------------------------

Global routing of cts3 (commit 7922b82, 8 threads, 26 min 30 s) kept the
clock on the upper layers and had no overflow::

  Metal2          567840        210124           37.00%             0 /  0 /  0
  Metal3          673565        334663           49.69%             0 /  0 /  0
  Metal4          569445         48655            8.54%             0 /  0 /  0
  Metal5          662615        124916           18.85%             0 /  0 /  0

Setup at the slow corner read -0.585 ns before the flow's repair
(``u_traj.step_i[0][222]``) and +0.011 ns after it, and hold +0.014 ns
after a repair that started at -0.433 ns on ``u_ring2.u_macro/A_ADDR[4]``.
The tracker reset no longer appears among the worst paths.
