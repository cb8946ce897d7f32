First placement of the whole block
==================================

The first placement ran ``make place`` on the RTL of commit 5464e42
(``TAPS`` = 12, single-cycle RLS multiplies) with the flow scripts
as committed in 8e68d50, 8 threads. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates, 0.25 ns setup uncertainty, ideal clocks and placement parasitics.

Floorplan
---------

The die is 2423.04 x 1625.40 um (core 2402.88 x 1602.72 um) at 54.2%
utilization after the floorplan, with 74,234 logic cells and 9,101 flops
(8,820 scan flops plus the wrappers' and synchronizers'). The six SRAMs sit
as the specification places them, and the eight chains hold 1,137 or 1,138
flops each.

Timing
------

Before setup repair the worst path was the RLS engine's single-cycle
multiply::

  Startpoint: u_rls.operand_x[0][21]$_SDFF_PN0_
  Endpoint: u_rls.product[0][47]$_DFF_P_
                                  -0.66   slack (VIOLATED)
  tns max -9.47

The 24x24 multiply was split over two pipeline stages in the RTL (commit
after 5464e42, 54 cycles a slot instead of 49), since the flow's repair
would otherwise have had to carry it through every later stage. The flow's
own setup repair before detailed placement brought this run to:

========================== ============== =====================================
Item                       Result         Worst endpoint
========================== ============== =====================================
setup WNS, slow            +0.01 ns       ``u_ring3.dout[59]`` (SRAM read)
setup TNS, slow            0
next paths                 +0.04..+0.07   ``u_traj.pair_data[35..41]``, ring ``dout``
divider loop               +1.67 ns       ``u_rls.u_divider``
hold WNS, fast             -0.70 ns       SRAM inputs, no hold repair before the tree
========================== ============== =====================================

The SRAM read path is the open risk. The macro's clock-to-output is 6.86 ns
at the slow corner, and the capture flops were placed three buffers away
from the pins, in the ring controller column, while the 160 um wrapper
bands stayed at about 5% density (column 40%, compute band 51%). Exclusive
fences around each wrapper stopped global placement (GPL-0302, then
GPL-0304/0305), so they were taken out again. The clock tree can win some
margin by clocking the SRAMs early inside the skew cap, and the capture
flops still need a way to stay at the pin row.

``u_traj.pair`` fans out to about 1,000 multiplexer pins, which earlier
runs buffered through 12 levels. Duplicating that register is the RTL fix
if repair after the tree does not hold it.

Not run: clock tree, routing, hold repair, IR drop, scan shift simulation.
