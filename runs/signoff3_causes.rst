Causes of the signoff3 misses
=============================

signoff3 (clean checkout of 03e34cf) mended the electrical and crossings
misses of signoff2 but missed hold, clock slew and the own skew limit. Its
reports and databases were read for the cause of each before the stitcher
change was tried again.

Hold, -0.099 ns at func slow, ``u_ring3.data_reg[43]`` to ``u_ring3.u_macro/A_DIN[43]``::

     1  232.0918    0.1062    0.2033    1.9547 ^ clkbuf_sram_u_ring3/X (sg13g2_buf_16)
                    0.2346    0.0740    2.0287 ^ u_ring3.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                              1.0251    2.9589   library hold time

The SRAM clock buffer stood at its register-tree tap, 362 um from the
macro, and drove 232 fF of wire into ``A_CLK``. The 0.235 ns edge at the
clock pin raised the SRAM's hold time to 1.03 ns, more than the flow's
global-route estimate of that wire had allowed for. In signoff2 the same
buffer of ``u_hist`` drove 15 fF. The distance between tap and SRAM follows
from where the tree builder happens to leave a free tap, so it changes
from run to run (``u_ring0`` was 587 um from its buffer in signoff3).

Clock slew, 182 ps at typ on ``u_ring1.data_reg[60]``: the flop hung
directly on the trunk net ``clknet_7_125_0_clk_regs``, 780 um from its
driver ``clkbuf_7_125_0_clk_regs``, already in 4_cts.odb. A scan of the
signoff2 and signoff3 tree databases found about 20 such registers in each
on trunk nets of the ``clk`` register tree and of the gated trees, 20 to
460 um from their drivers. They see the trunk's slow edge and arrive a leaf
buffer (0.2 to 0.28 ns) before the registers around them, which also made
most of the own skew figure (0.697 ns against 0.6).

Neither cause comes from the stitcher change of 03e34cf; both depend on the
placement, which that change moved. The flow since 39d4e78 therefore:

- feeds each SRAM clock pin through a second buffer placed at the pin, so
  the long wire is driven by the tap buffer and the pin sees a sharp edge
  (flow/post_cts.tcl);
- gives every register that the tree builder left on a trunk net a leaf
  buffer of its own beside it; the trial run of 39d4e78 found 71 of them,
  most on the gated trajectory-slot trees.

The trial's clock tree stage reported no setup or hold miss after the
repair that follows. Its global routing stopped in the hook of the second
electrical repair with ``[ERROR EST-0104] inconsistent parasitics state``
after pin buffers had been made in the database, so those were dropped,
and a second trial with only the repair left setup at -0.71 ns: the repair
had fixed ten fanout misses with ``sg13g2_buf_1`` on SRAM read data. The
hook now runs the setup and hold repair once more after it, and the third
trial ended global routing with no setup, hold, slew, capacitance or
fanout violation on the flow's estimate (4349b16).
