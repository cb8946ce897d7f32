Release 2.0 freeze and first placement
======================================

The RLS engine of commit 2bd283a issues its 56 products through one
multiplier. We synthesized it with the flow's settings, counted the units
with ``make unit-cells`` and placed the block in the outline derived from
that netlist (run place20, 4 threads). Timing is at the slow corner with
5% derates, 0.25 ns setup uncertainty, scan flops and clock gates in the
netlist, ideal clocks and placement parasitics (``flow/place_timing.tcl``).

Size
----

=============================== ============ ============
Netlist                         release 1.1  place20
=============================== ============ ============
``rls_engine`` without divider  28,730       12,624
``rls_engine`` flops            1,807        1,215
flat netlist, logic cells       72,560       56,480
flat netlist, flops             9,285        8,674
flat netlist, area (um2)        1,032,109    869,912
=============================== ============ ============

Both size targets of the area recovery are met (engine at most 18,000,
flat netlist at most 64,000). Every other unit is within a few cells of
its 1.1 count, so no other saving was taken.

Outline
-------

``flow/die_size.tcl`` reports for this netlist::

  Cell area 870348 um2 without buffers, tie cells 71567 um2, macro area 843693 um2
  Core 2290.56 x 1527.12 um, 54.0% with scan
  Die area 0 0 2310.72 1549.80, core area 10.08 11.34 2300.64 1538.46

The die is 3,581,154 um2, under the ceiling of 3,850,000 um2. After
detailed placement the design area is 1,963,655 um2 (56%).

Placement
---------

The global placement's repair left one trajectory path at -0.174 ns and
mended it with one resize. After detailed placement::

  worst slack max -0.065
  u_traj.step_i[1][110]$_DFFE_PP_/D        7.712    7.777   -0.065 (VIOLATED)
  u_traj.pair_data[11]$_SDFF_PP0_/D        7.692    7.704   -0.012 (VIOLATED)

=================== ========= =================================================================
Unit                Slack ns  Worst path
=================== ========= =================================================================
``u_ingress``       +1.810    ``s_axis_tuser[0]`` to ``in_start``
``u_ring_ctrl``     +0.248    ``u_egress.active`` to ``egress_queue[1][32]``
``u_corr``          +2.007    ``hdr_pn945`` to ``corr_start_word[3]``
``u_select``        +0.821    ``list_lag[0][3]`` to ``table_delay[10][3]``
``u_rls``           +0.800    ``operand_x[23]`` to ``partial_high[35]``
``u_rls.u_divider`` +1.823    ``remainder[3]`` to ``remainder[1]``
``u_traj``          -0.065    ``pair[0]`` to ``step_i[1][110]``
``u_egress``        +1.315    ``m_axis_tready`` to ``m_axis_tdata[11]``
=================== ========= =================================================================

The rounding path that set release 1.1's worst slack now ends in the one
result register, 22 cells deep, at +1.229 ns (``u_rls.sum[0]`` to
``u_rls.result[20]``), and the result registers load from that register.
The engine's worst path is the 24x12 partial product. The trajectory
paths are the same as in 1.1, where the tree step's repair closed them.

The strip between ``u_ring0`` and ``u_ring1`` is empty again
(place_release2.png). We tried a region over the column between the stacks,
up to the north edge, for the 2,933 named registers of the correlator and
the ring controller (run place20-col, from the same floorplan). Global
placement stopped at once::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The RTL is frozen at commit 2bd283a with these figures.
