First repair round on the routed block
======================================

A sign-off run (``--only``, without the bench groups) on the routed
database of run2 (commit 7922b82, before the wrapper registers were kept
apart and before the fanout limit entered the SDC) met setup in every mode
and corner, and missed:

- hold on 7 endpoints at the fast corner, worst -0.045 ns at
  ``u_cir.u_macro/A_BM[30]`` (R7), 5 at the typical corner;
- capacitance on 38 pins at the slow corner, worst 447 fF on
  ``u_ring3.dout[56]`` (limit 300 fF), and slew on 18 pins;
- fanout: ``clkbuf_0_apb_clock`` drove 32 flops (fixed in the flow since,
  flow/clock_fanout.tcl).

``flow/eco.tcl`` was tried as the fill step's hook on a copy of that
database (``make eco-trial``, 8 threads, 23 min 52 s). It reads an
extraction made in a separate session, repairs, places, destroys the wires
of the 757 nets whose cells were added, moved or resized, and routes them
again::

  wns max 0.00
  wns min -0.09
  [INFO RSZ-0036] Found 20 capacitance violations.
  [INFO RSZ-0038] Inserted 41 buffers in 39 nets.
  [INFO RSZ-0032] Inserted 106 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  wns max -1.91
  wns min 0.00

Hold was mended and the router came out clean, but setup broke. In the
functional mode alone, timed with the new extraction, the worst clk paths
end at ``u_egress.position[11]`` (-0.28 ns), ``u_rls.partial_high[1][23]``
and a group of ``u_ring_ctrl.egress_queue[1]`` bits. The buffers that
repair_design added for fanout and capacitance were sized with wire-load
models (``EST-0027 no estimated parasitics``), since the new nets had no
extracted parasitics, and the setup repair that ran before them had found
nothing to do.

The round is therefore not part of the flow. The next trial must run the
setup repair after the buffers are in, on estimates for the new nets, and
check setup on a fresh extraction before the database is kept. The
fanout limit is now in the SDC, so the earlier repairs handle fanout before
routing.
