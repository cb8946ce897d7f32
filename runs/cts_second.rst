Clock tree with the SRAMs off the macro tree
============================================

The second tree ran ``make cts`` on place1's database with the settings
committed with this record, 8 threads, 4 min 11 s. Timing uses placement
parasitics, so the figures are estimates until the block is routed.

Cause
-----

The first tree (cts_first.rst) had one macro tree of 21 sinks: the six
SRAMs, 14 clock gates and the APB clock mux, clustered in groups of up to
four over 1,569 um, so leaf nets crossed the die. The ``u_rls`` gate's
branch (1,882 sinks behind the gate) set the latency at 3.02 ns with no
delay buffer on it, and the builder padded everything else to it with 50
delay buffers (CTS-0033/0036), 7 on the register tree's root and 15 to 16
on the SRAM branch. Its estimate overshot, which left ``u_hist`` at 3.29 ns.

Fix
---

- ``flow/pre_cts.tcl`` takes the six SRAM clock pins off the clock net,
  so the macro tree holds only the gates and the builder adds 9 delay
  buffers instead of 50.
- ``CTS_ARGS`` limits macro clusters to 4 sinks within 200 um, so each
  gate gets a leaf buffer near it, and sets the buffer distance to 300 um.
- ``flow/post_cts.tcl`` feeds each SRAM from its own ``buf_16`` placed at
  a register-tree net, the earliest one within 0.8 mm whose estimated SRAM
  arrival is not more than 0.45 ns before the latest register, so the SRAM
  clocks arrive at the early edge of the window.

Result
------

``make check-clock``::

  slow latency longest: 2.425 ns at u_ring3.dout[31]$_DFF_P_/CLK
  slow latency shortest: 1.991 ns at u_egress.m_axis_tdata[15]$_DFFE_PP_/CLK
  slow SRAM latency: u_cir 2.007, u_hist 2.048, u_ring0 2.121, u_ring1 2.312, u_ring2 2.040, u_ring3 2.315
  PASS slow latency: 2.581 ns late arrival at u_ring3.dout[31]$_DFF_P_/CLK, limit 2.7 ns
  PASS slow skew: 0.434 ns, limit 0.6 ns
  fast SRAM latency: u_cir 1.087, u_hist 1.136, u_ring0 1.195, u_ring1 1.308, u_ring2 1.124, u_ring3 1.298
  PASS fast latency: 1.520 ns late arrival at u_ring1.dout[38]$_DFF_P_/CLK, limit 2.7 ns
  PASS fast skew: 0.347 ns, limit 0.6 ns

=========================== ===================== =====================
Item                        cts1                  cts2
=========================== ===================== =====================
late latency, slow          3.289 ns              2.581 ns
skew, slow / fast           0.495 / 0.415 ns      0.434 / 0.347 ns
setup WNS / TNS, slow       -0.19 / -2.58 ns      0.00 / 0.00 ns
hold WNS / TNS, fast        +0.05 / 0 ns          +0.05 / 0 ns
hold buffers                1,660                 837
clock buffers (buf_16)      2,439                 2,306
delay buffers from CTS      50                    9
design area                 2,287,124 um2         2,281,131 um2
=========================== ===================== =====================

Setup is met with nothing to spare: repair stops at zero, and the worst
slow endpoints are still the SRAM read captures (``u_ring1.dout[55]``,
``u_ring3.dout[29]``). ``u_ring1`` and ``u_ring3`` get their clock at
2.31 ns, later than the others, because no earlier register-tree net lies
within 0.8 mm of them. The capture flops still sit away from the pin row.

Tried and dropped (slow corner, before repair): ``-delay_buffer_derate 0``
(still 50 delay buffers); ``-no_insertion_delay`` (3.77 ns, 1.50 ns skew);
a buffer distance of 200 um (2.73 ns) or 400 um (2.52 ns, 0.52 ns skew);
SRAMs on the nearest existing leaf nets (no free leaf near ``u_ring0`` and
``u_ring2``, and leaves arrive at 2.3 to 2.6 ns); SRAM buffers at the pins
fed from upper-level nets 0.6 to 0.9 mm away (3.05 ns, 0.885 ns skew).

The post-tree script finds its tap nets by the tree builder's
``clkbuf_*_clk_regs`` names and stops the flow with an error if no net
qualifies. Nothing here was checked after global routing.
