First route of release 2.0
==========================

We routed the 2.0 block once with the 1.1 clock scripts (run route20-base,
commit f43673c's flow from the cts20-base tree and global route, 6
threads) to find what the smaller outline does at detailed routing and at
sign-off before the new tree is routed. The repair round on the extracted
block (``flow/eco.tcl``) was left out of this run
(``POST_FILLCELL_TCL`` empty) to reach the sign-off sooner, so its misses
are those that the round is there to mend. ``signoff run`` ran on the
result with every group (``-D results=`` the run's folder, ``--out
build/signoff/base20``).

=========================== ==================================================
Step                        Result
=========================== ==================================================
global route                0 overflow, 5,238,583 um of wire
detailed route              2 h 01 min, 0 violations after four passes, 42
                            antenna nets repaired and routed again to 0
design area after routing   2,139,405 um2 (61%)
final report                worst setup slack +0.37 ns, TNS 0 (flow estimate)
=========================== ==================================================

Sign-off::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.009569 ns, u_traj.pair[0] to u_traj.pair_data[34]; 1 of 17879 endpoints
               hold/func/slow_1p08V_125C: -0.022601 ns, u_hist.data_reg[39] to u_hist.u_macro/A_DIN[39]; 3 endpoints
  FAIL  clocks slew/func/typ_1p20V_25C: 170.36 ps (at most 150), u_hist.dout[38]$_DFF_P_/CLK; 1 of 8674 pins over
  PASS  design bench size structure coverage crossings equiv antenna parasitics electrical corners grid
        placement constrained exceptions sdc power macros ir lvs routing gatesim mutants rtl drc goals
  ERROR rebuilt  (no views were built in this run)

The goals include the die area (3,581,154 um2 against the ceiling of
3,850,000 um2). The static drop is 0.12% on VDD (1.39 mV) and 0.11% on VSS
(1.36 mV). The DRC ran the kit's main rules; the extra rules were not run.
The workload's power is 53.40 mW (release 1.1: 52.81 mW). The run ended::

  SIGNOFF FAIL hamal_cht (not signed off): 26 passed; failed: slack, clocks, rebuilt, faults, record

Besides slack and clocks, ``rebuilt`` and the ``view_pin_moved`` fault
failed because this run built no views, and ``record`` failed because the
recorded figures are still release 1.1's (die 4,028,403 um2, 150,868
synthesized cells), which the 2.0 release run must record again.

The setup and hold misses are of the size that the repair round mends on
the extracted block (0.01 and 0.02 ns). The slew miss is a fault of the
tree on this outline. The capture flops of ``u_hist``'s read data sit
along the SRAM's pin row, and one leaf buffer at the row's west end
drives seven pins spread over 800 um::

  u_hist.dout[38]$_DFF_P_: net clknet_7_116__leaf_clk_regs, 7 pins, driver clkbuf_7_116__f_clk_regs sg13g2_buf_16,
    x 1498.557..2299.49 y 829.505..927.948

The same net makes ``u_hist.dout[54]`` the latest register of the tree at
every stage (1.986 ns at slow at global route), so it also sets the late
end of the skew. The flow asks the tree builder for clusters of at most
60 um, so this net either was built that way or was joined later by the
post-tree scripts. Which of the two it was has not been traced yet. The
tree step must keep a leaf net's pins within a few hundred microns, as
the branch copy does for branch buffers, and the clock check should name
such a net.

The layout is route_base20.png. The block is not signed off by this run.
