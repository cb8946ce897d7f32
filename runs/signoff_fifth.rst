Fifth sign-off
==============

signoff5 is ``make signoff`` on a clean checkout of 5284beb, 8 threads:
the flow of signoff4 with the repair round on the routed block as the fill
step's hook, and the SRAM clock tap chosen with 0.4 ns per mm of wire
instead of 0.2 ns. The flow took 3 h 20 min to the GDS on this machine,
44 min of it the repair round. The detailed router ended with 0
violations, and the repair round's own route with 0 violations and one
antenna net, mended in its antenna loop.

Sign-off
--------

Every group that had finished when this record was written passed,
``slack`` among them. The repair round took setup from -0.57 ns on its own
extraction of the routed block to the margin, with 4 cells resized, 4 pin
swaps and 16 hold buffers::

  PASS  slack        45 of 45 items passed
        pass setup/func/slow_1p08V_125C: 0.22797 ns (at least 0),
        u_bist.bist_active$_SDFF_PP0_/Q to u_ring3.data_reg[27]$_DFF_P_/D
        pass hold/func/slow_1p08V_125C: 0.31436 ns (at least 0)
        pass hold/func/fast_1p32V_m40C: 0.073981 ns (at least 0),
        bist_din[13] to u_bist.mem_din[13]$_DFF_P_/D

The slack figures are from ``signoff run --only slack`` on signoff5's
results (build/signoff/s5_slack), which gives the same check as the whole
run.

Own clock check
---------------

The clock check missed the skew at slow::

  slow latency longest: 2.176 ns at u_ring1.dout[31]$_DFF_P_/CLK
  slow latency shortest: 1.474 ns at u_cir.u_macro/A_CLK
  slow SRAM latency: u_cir 1.474, u_hist 1.534, u_ring0 1.959, u_ring1 1.698, u_ring2 1.568, u_ring3 2.162
  FAIL slow skew: 0.702 ns, limit 0.6 ns
  PASS fast skew: 0.364 ns, limit 0.6 ns

The latency report (views/clock_latency.txt) splits it. The registers alone
span 0.597 ns (1.459 to 2.057 ns), and the SRAM clocks 1.355 to 2.042 ns.
Two causes add up:

- post_cts.tcl still aims each SRAM clock 0.45 ns ahead of the latest
  register. With the slower wire figure the u_cir, u_hist and u_ring2
  clocks now land where they were aimed, which for u_cir is 0.104 ns ahead
  of the earliest register. The lead was chosen for the SRAM read paths,
  and those keep over 1.3 ns of setup slack (u_ring1 A_DOUT to its capture
  register, +1.389 ns), so it is not needed.
- About 500 registers of the ring band between the two rows of SRAMs, on
  the u_ring1 and u_ring3 side, arrive 2.1 to 2.3 ns (with the port
  buffer), against 1.8 to 2.0 ns for 7,700 of the other 9,136. Their
  level-7 tree buffers sit south of the lower SRAM row
  (``clkbuf_7_126_0_clk_regs`` at y = 939 um) and drive leaf buffers in the
  band 370 to 480 um away, across the macro, with 0.35 ns edges at the leaf
  inputs. The global-route estimate had these registers 0.26 ns earlier
  than the sign-off extraction.

SRAM input hold, worst per macro: +0.293 ns slow (u_ring0, u_ring3) and
+0.065 ns fast (u_ring0). Insertion delay 2.309 ns slow and 1.095 ns fast
with the port buffer, both within 2.7 ns.

Repair trial
------------

The repair round got a step that holds every SRAM clock inside the
register window: the tap-side SRAM clock buffer, which drives the long
wire, is made smaller until the SRAM clock arrives no earlier than the
earliest register, and the buffer at the pin keeps the edge sharp. On a
copy of signoff5's routed database (eco-s5, 4 threads) it chose::

  u_cir clock 1.724 ns behind sg13g2_buf_4, earliest register 1.685 ns
  u_hist clock 1.787 ns behind sg13g2_buf_4, earliest register 1.685 ns
  u_ring2 clock 1.715 ns behind sg13g2_buf_8, earliest register 1.685 ns

These arrivals count the port buffer. The trial routed with 0 violations
and 0 antenna nets, and the round's own extraction gave 0.00 ns of setup
and hold violation. The clock check on it (``CHECK_SPEF`` set to the
round's slow and fast extraction)::

  slow SRAM latency: u_cir 1.565, u_hist 1.637, u_ring0 1.956, u_ring1 1.698, u_ring2 1.597, u_ring3 2.162
  FAIL slow skew: 0.611 ns, limit 0.6 ns
  PASS fast skew: 0.336 ns, limit 0.6 ns

The step moved u_cir by 0.091 ns and still left it the earliest sink,
because it compared late arrivals where the clock check takes the mean of
the early and late arrival. A second trial took the mean in the round
itself, but there the timer's early arrival is the fast corner's, and the
step changed nothing (u_cir 1.100 ns against 1.036 ns), so that trial was
stopped. The step now aims the late arrival at slow 0.1 ns past the
earliest register's, and a third trial on the same copy was started with
it. Even with every SRAM clock inside the register window,
the skew cannot fall below the registers' own 0.597 ns, so the ring band
must be fixed in the tree itself.

================================ ============= ==============
Figure, slow                     signoff5      trial eco-s5
================================ ============= ==============
skew, every clock pin            0.702 ns      0.611 ns
u_cir SRAM clock                 1.474 ns      1.565 ns
SRAM input hold, u_cir           +0.502 ns     +0.404 ns
SRAM input hold, fast, u_ring0   +0.065 ns     +0.065 ns
================================ ============= ==============


Open
----

- The register tree in the ring band. A tree buffer that drives leaves on
  the far side of an SRAM row is placed next to its leaves in the next
  change, and the register spread is the figure to watch.
- DRC: front, back, wells and the extra parts 1, 2, 3 and 5 of the deck
  finished with no marker. The extra parts 0 and 4 were still running after
  3 h when this record was written, so the DRC result, the record file and
  the own checks after the sign-off command (views, scan shift, four-state
  reset, floorplan) are not in it.

Afterwards
----------

The run and the third repair trial were stopped with the machine before
either finished, so signoff5 has no DRC result and no record file, and the
third trial has no figures. The ring band and the SRAM lead were taken up
in signoff6 (runs record "Sixth sign-off").
