First placements of the whole block
===================================

Two placements decided the RTL and the flow's repair step. Timing is at the
slow corner (1.08 V, 125 C) with 5% derates, 0.25 ns setup uncertainty,
ideal clocks and placement parasitics, 8 threads.

place0: RTL 4897e8e, TAPS = 16
------------------------------

The flow then ran only ``repair_design`` before detailed placement. The
worst path was the RLS engine's single-cycle 24x24 multiply::

  Startpoint: u_rls.operand_x[0][21]$_SDFF_PN0_
  Endpoint: u_rls.product[0][47]$_DFF_P_
                                 -0.66   slack (VIOLATED)
  tns max -9.47

Two fixes followed. The multiply was split into two registered 24x12
partial products and a combine stage (commit 8d68dd8, 54 cycles a slot
instead of 49), and the flow got a setup repair before detailed placement
(``flow/repair_timing.tcl``).

place1: commit 8e68d50, TAPS = 12
---------------------------------

The die is 2423.04 x 1625.40 um (core 2402.88 x 1602.72 um) at 54.2%
utilization after the floorplan, with 74,234 logic cells and 9,101 flops.
The eight chains hold 1,137 or 1,138 flops each. The multiply is gone from
the worst paths, and the setup repair ran from the trajectory generator's
pair select::

     Iter | ... |    WNS   |   StTNS    | Viol | Worst
       0* | ... |   -0.563 |      -58.2 |   43 | u_traj.pair_data\[40\]$_SDFF_PP0_/D
       9* | ... |   -0.052 |      -57.7 |   43 | u_traj.step_q\[0\]\[221\]$_DFFE_PP_/D

After detailed placement::

  u_ring3.dout[59]$_DFF_P_/D       7.72    7.71    0.01 (MET)
  u_traj.pair_data[35]$_SDFF_PP0_/D 7.72   7.68    0.04 (MET)
  u_ring0.dout[1]$_DFF_P_/D        7.72    7.68    0.04 (MET)
  u_rls.u_divider.remainder[25]$_SDFFE_PP0P_/D 7.72 5.99 1.73 (MET)

========================== ============== =====================================
Item                       place1         Worst endpoint
========================== ============== =====================================
setup WNS, slow            +0.01 ns       ``u_ring3.dout[59]`` (SRAM read)
setup TNS, slow            0
divider loop               +1.73 ns       ``u_rls.u_divider.remainder[25]``
hold WNS, fast             -0.70 ns       ``u_cir`` inputs, no hold repair before the tree
design area                2,160,562 um2  56% after placement
========================== ============== =====================================

The SRAM read path is the open risk. The macro's clock-to-output is 6.86 ns
at the slow corner, and the capture flops were placed three buffers away
from the pins, in the ring controller column, while the 160 um wrapper
bands stayed at about 5% density (column 40%, compute band 51%). Exclusive
fences around each wrapper stopped global placement (GPL-0302, then
GPL-0304/0305), so they were taken out again. The clock tree can win some
margin by clocking the SRAMs early inside the skew cap, and the capture
flops still need a way to stay at the pin row.

``u_traj.pair`` fans out to about 1,000 multiplexer pins. Duplicating that
register is the RTL fix if repair after the tree does not hold it.

Not run: clock tree, routing, hold repair, IR drop, scan shift simulation.
