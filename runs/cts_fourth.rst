Fourth clock tree: branch copy, gate buffers and held SRAM clocks
=================================================================

Release 1.1 passed the skew by 34 ps (0.566 ns of 0.6 at slow). Three
groups set it: the west band registers behind ``clkbuf_4_5_0_clk_regs``,
u_ring3's clock 0.02 ns ahead of the latest register, and the registers
behind the even u_traj slot gates at the early end. This record covers the
tree step and the repair round that answer them. Everything was run from
the 1.1-era placement of the third tree trial (signoff_sixth.rst), so the
figures compare with that trial (grt-t6b, here "trial") directly.

Runs
----

============ ================================================================ =========
Folder       What                                                             Threads
============ ================================================================ =========
clock_base   tree step of the 1.1 code (ef13f40), clock check                 3
clock_a      tree and global route with the copy and shared SRAM taps, but    3
             with a first rule for the gate buffers that put none in
clock_b      tree and global route with the committed scripts, clock check    6
             at both corners after each
clock_eco    repair round of the new ``flow/eco.tcl`` on a copy of            3
             signoff5's ``6_final.odb`` (64 min 42 s)
============ ================================================================ =========

The folders are under ``build/``. clock_a and clock_b made the same
copy and the same SRAM taps, so the thread count changed nothing there.

Cause
-----

West band. As found in signoff6, ``clkbuf_4_5_0_clk_regs`` stayed south of
u_cir and drove five wires across u_cir and u_ring2 to the band.

u_ring3. Its lead was gone before the repair round ever ran. The tree step
of the 1.1 code on this placement gave::

  u_ring1.u_macro clock from clknet_3_7_0_clk_regs, 1.968 ns estimated
  u_ring3.u_macro clock from clknet_7_123_0_clk_regs, 2.185 ns estimated
  slow SRAM clock u_ring3.u_macro/A_CLK: 2.046 ns (early 1.923, late 2.169), 0.001 ns ahead of the latest register

The tap search gave each register-tree net to one SRAM. The only net in
reach that brings u_ring3 ahead of the registers is ``clknet_3_7_0_clk_regs``,
and u_ring1 had already taken it. The round then made things worse. We
extracted eco_s5's ``5_2_route.odb`` (signoff5's flow rebuilt, before its
round), and compared it with signoff5's final database. Only the five
moved SRAM tap buffers and one leaf buffer next to them differ among the
clock cells. The round had moved ``clkbuf_sram_u_ring1`` 480 um from its tap
to the middle of its wires, so half of that wire now hung on the trunk net
above it::

  net                      before the round   after (sign-off extraction)
  clknet_3_7_0_clk_regs    0.060 pF           0.242 pF
  clknet_sram_u_ring1      0.256 pF           0.029 pF
  clkbuf_4_15_0_clk_regs/A late 1.387 ns, slew 0.072   late 1.441 ns, slew 0.166
  u_ring3.u_macro/A_CLK    late 2.190 ns               late 2.294 ns

Everything below that net came about 0.1 ns later, u_ring3 and the east
band registers alike. The round timed its SRAM step on the old extraction,
so it never saw the change. In signoff5 the latest register was in the east
band too, so u_ring3's lead stayed small (0.014 ns). In signoff6 the latest
register was in the west band, which did not move, and u_ring3 ended 0.02 ns
ahead of it. In that round, hold buffers and setup resizing left the clock
cells alone.

Gated slot registers. The tree builder hung the even slot gates on
macro-tree leaves about 0.1 ns before the odd ones (1.02 against 1.13 to
1.25 ns at the gate), gave their trees one level more, and left a branch
one buffer short in each. Slot 9's tree has an early branch too. These
registers lead the
register tree by a gap that grows as the parasitics improve. For slot 4
(late, slow) the gap is 0.045 ns after the tree step, 0.087 ns after
global routing, and 0.119 ns on signoff5's extraction. The gates' long
macro-tree wires gain most from routing on Metal4 and Metal5.

Fix
---

- ``flow/post_cts.tcl``, branches across an SRAM: the loads of an unmoved
  branch buffer are split at their widest gap. When an SRAM from the
  database lies wholly inside that gap, level with the loads, the far group
  gets a copy of the buffer. This replaces the fixed 300 um. On this
  placement it picks exactly the trial's one case::

    clkbuf_4_5_0_clk_regs: 5 of its loads across an SRAM, 457 um away, given a copy at (366, 1362)

- ``flow/post_cts.tcl``, clock gates with early registers: a gate whose
  registers start ahead of the register tree's first gets a buffer in
  front of its clock pin. Each size from buf_1 to buf_16 and
  ``dlygate4sd1_1`` is put in and timed. The gate keeps the smallest delay
  that brings its first register level with the tree's first, as long as
  its last stays within the latest register. The stray-sink leaf buffers
  now come before this step, so that it measures the final sinks. The first
  version (clock_a) also held the last register within the register tree's
  own last (2.095 ns), left out the gated slot 5 at 2.176 ns, and so put no
  buffer in. The committed rule gave::

    u_traj.g_slot\[4\].u_gate.u_cell: registers 1.870 to 2.050 ns, register tree from 1.915 ns, latest register 2.176 ns, sg13g2_buf_8 in front, now 1.979 to 2.159 ns

  The same went for slots 0, 2, 6, 8, 9 and 10. At this step the buffer
  overshoots the gap on purpose, because the gap grows later.

- ``flow/post_cts.tcl``, SRAM taps: a net can feed a second SRAM within
  the fanout limit of 8. The copy's net is a candidate too. u_ring3 now
  shares ``clknet_3_7_0_clk_regs`` with u_ring1, and u_ring0 takes
  ``clknet_4_5_0_clk_regs_far``. Each line gives the planned lead::

    u_ring0.u_macro clock from clknet_4_5_0_clk_regs_far, 1.971 ns estimated, 0.205 ns ahead of the latest register
    u_ring3.u_macro clock from clknet_3_7_0_clk_regs, 1.904 ns estimated, 0.272 ns ahead of the latest register

- ``flow/eco.tcl``: the step that moved the tap-side SRAM buffer to the
  middle of its wires is gone. The SRAM clock buffers and nets are
  ``dont_touch`` after the window step. Every clock cell is LOCKED while the
  hold buffers are legalized. The round reports each SRAM's arrival and
  lead before and after.

- ``flow/check_clock.tcl``: the output now gives the earliest and latest
  register clock pins and, for each SRAM clock pin, its arrival and lead
  over the latest register. The limits and pass/fail are unchanged. On a
  copy of clock_b's ``4_cts.odb`` with a ``dlygate4sd3_1`` at every clock
  root load, it still exits 1 with ``FAIL slow latency: 3.720 ns``.

Result at the tree step and global route
----------------------------------------

From the clock check (mean latency unless marked, slow / fast). Insertion
is the late arrival at the latest pin with the port buffer::

  slow register earliest: 1.626 ns at u_rls.operand_y[3][7]$_SDFF_PN0_/CLK (early 1.518, late 1.733)
  slow register latest: 1.886 ns at u_ring2.dout[19]$_DFF_P_/CLK (early 1.769, late 2.004)
  slow SRAM clock u_ring3.u_macro/A_CLK: 1.573 ns (early 1.480, late 1.666), 0.313 ns ahead of the latest register
  PASS slow skew: 0.399 ns, limit 0.6 ns

================================= ===================== =====================
Figure                            trial                 clock_b
================================= ===================== =====================
tree step, skew every pin         0.369 / 0.174 ns      0.369 / 0.191 ns
tree step, skew registers alone   0.284 / 0.127 ns      0.241 / 0.145 ns
tree step, insertion              2.177 / 1.008 ns      2.177 / 1.030 ns
tree step, earliest register      1.763 ns,             1.806 ns,
                                  u_traj slot 4         u_rls.pi2_im[14]
tree step, latest register        2.047 ns, slot 5      2.047 ns, slot 5
tree step, lead u_ring0 / u_ring3 0.003 / 0.001 ns      0.171 / 0.333 ns
global route, skew every pin      0.459 / 0.258 ns      0.399 / 0.234 ns
global route, registers alone     0.311 / 0.198 ns      0.260 / 0.186 ns
global route, insertion           2.065 / 1.017 ns      2.004 / 0.992 ns
global route, earliest register   1.567 ns,             1.626 ns,
                                  u_traj slot 4         u_rls.operand_y[3][7]
global route, latest register     1.878 ns,             1.886 ns,
                                  u_ring2.dout[19]      u_ring2.dout[19]
global route, SRAMs, slow         u_cir 1.633           u_cir 1.633
                                  u_hist 1.487          u_hist 1.487
                                  u_ring0 1.946         u_ring0 1.786
                                  u_ring1 1.588         u_ring1 1.599
                                  u_ring2 1.494         u_ring2 1.497
                                  u_ring3 1.878         u_ring3 1.573
global route, WNS setup / hold    0.00 / 0.00 ns        0.00 / 0.00 ns
================================= ===================== =====================

At global route no u_traj register is at the early end any more. The first
register of each buffered gate now comes 0.02 to 0.05 ns after the
register tree's first (1.758 ns late), and its last stays within 2.004 ns.
u_ring0 no longer lands behind the latest register, and u_ring3 leads it
by 0.31 ns. Over every pin the skew is still set from below by u_hist and
u_ring2, 0.13 to 0.14 ns ahead of the first register, as in the trial. The window step of the repair round puts
those into the register window on the routed block. At fast after the tree
step, slot 2 became the latest register (0.964 ns), which raised the fast
figure by 0.02 ns there. After global routing the latest register at fast
is the west band again.

Repair round on signoff5's database
-----------------------------------

The round ran as the fill step's hook on a copy of signoff5's
``6_final.odb``. The clock check before it read signoff5's sign-off
extraction, and the one after it read the round's own extraction. The
round resized one cell for setup, inserted 3 hold buffers, moved no cell
in legalization (0.0 um), routed 14 nets again with 0 violations, and found
0 antenna violations. Its own lines (late arrival at slow)::

  u_cir clock 1.865 ns, 0.441 ns ahead of the latest register (1.562 and 0.747 before the round)
  u_hist clock 1.804 ns, 0.502 ns ahead of the latest register (1.625 and 0.684 before the round)
  u_ring0 clock 2.073 ns, 0.233 ns ahead of the latest register (2.080 and 0.229 before the round)
  u_ring1 clock 1.794 ns, 0.511 ns ahead of the latest register (1.798 and 0.511 before the round)
  u_ring2 clock 1.790 ns, 0.516 ns ahead of the latest register (1.661 and 0.648 before the round)
  u_ring3 clock 2.290 ns, 0.015 ns ahead of the latest register (2.294 and 0.015 before the round)

=============================== ===================== =====================
Figure, clock check, slow       before the round      after the round
=============================== ===================== =====================
skew every pin, slow / fast     0.702 / 0.364 ns      0.593 / 0.318 ns
earliest register               1.579 ns, slot 4      1.579 ns, slot 4
latest register                 2.176 ns,             2.173 ns,
                                u_ring1.dout[31]      u_ring1.dout[31]
u_ring0 / u_ring1 / u_ring3     1.959 / 1.698 /       1.953 / 1.695 /
                                2.162 ns              2.158 ns
u_cir / u_hist / u_ring2        1.474 / 1.534 /       1.757 / 1.702 /
                                1.568 ns              1.690 ns
SRAM input hold, fast, worst    +0.065 ns (u_ring0)   +0.065 ns (u_ring0)
=============================== ===================== =====================

The three SRAMs that the round does not mean to change stayed within 6 ps,
and so did the latest register. The window step moved the other three into
the register window, as it is meant to. u_ring3's lead stays at signoff5's
0.014 ns, because this database still has signoff5's tree. That is the
tree step's part, which this database cannot show. u_cir's input hold at
fast fell from +0.173 to +0.069 ns behind its slower clock, which is still
above the round's hold margin.

Not run
-------

- No detailed route, extraction or sign-off of the new tree. The skew,
  the gate buffers' overshoot and the SRAM leads on the routed block are
  still estimates from global route. The figures at the sign-off
  extraction should come from the next whole run.
- The new round ran only on signoff5's database, whose tree and moved SRAM
  buffers come from the old scripts. It has not run on a block built with
  the new tree step.
- Setup and hold after routing with the gate buffers in place were not
  checked. The flow's repairs after the tree and after global route ended
  at 0.00 ns for both.
- Nothing here ran on the 2.0 outline. The scripts take the SRAM boxes,
  the register tree and the gates from the database, but only this
  placement has exercised them.

On the release 2.0 placement
----------------------------

We then ran the tree step and global route on the 2.0 placement (place20)
twice: with the 1.1 scripts of commit f43673c (cts20-base) and with these
scripts of commit 240e812 (cts20-new). Both used the flow's repairs, 4 and
6 threads, and the clock check at both corners.

=============================== ===================== =====================
Figure, slow / fast             cts20-base            cts20-new
=============================== ===================== =====================
skew after the tree step        0.546 / 0.372 ns      0.441 / 0.342 ns
skew at global route            0.510 / 0.349 ns      0.433 / 0.320 ns
insertion at global route       1.986 / 1.029 ns      1.964 / 1.022 ns
earliest register, slow, GRT    1.476 ns (u_traj      1.531 ns (u_select
                                slot 8)               list_energy)
latest register, slow, GRT      1.986 ns (u_hist      1.964 ns (u_hist
                                dout[54])             dout[54])
least SRAM lead, slow, GRT      0.219 ns (u_ring0)    0.187 ns (u_ring0)
global route overflow           0                     0
=============================== ===================== =====================

The gated trajectory slots no longer set the early end. On this outline
the latest registers are the history memory's capture flops, which the
capture placement puts at the SRAM's pin row in the east. Every SRAM
leads the latest register by at least 0.19 ns at slow. The routed and
extracted figures of cts20-new were not ready when this record was
written.
