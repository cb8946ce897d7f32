Hamal-CHT integration notes
===========================

The block is delivered as one flat hard macro, ``hamal_cht``, for IHP
SG13G2. This page lists what the chip team receives, how each view is
made, and what the top level must provide.

Views
-----

``make views`` writes every view to ``build/views`` from the routed
database. It first runs the flow to the end if needed.

=================== ==================================================================
File                Contents
=================== ==================================================================
hamal_cht.gds       layout with the kit's SRAM layouts merged in
hamal_cht.lef       abstract, with obstructions over every layer that the block uses
hamal_cht_slow.lib  timing model at 1.08 V, 125 C (slow cells, slow SRAM views)
hamal_cht_fast.lib  timing model at 1.32 V, -40 C (fast cells, fast SRAM views at -55 C)
hamal_cht.v         netlist of the routed block, without the fill cells
hamal_cht.spef      parasitics of the routed block from the flow's extraction (nominal)
hamal_cht.sdc       functional constraints as read on the routed block, written as plain SDC
clock_latency.txt   measured clk insertion delay and skew at both corners
=================== ==================================================================

Each Liberty model is written in an OpenROAD session of its own with only
that corner loaded, so the fast model carries fast clock-to-output delays.
The models are written from the clocks and the functional case analysis
alone (``constraints/views.sdc``), without the port driver that the block
constraints assume, so the top's own drivers are not counted twice. Both
models use the nominal SPEF, while sign-off extracts its own maximum and
minimum parasitics.

Clock
-----

``clk`` enters on the west edge and is buffered into one tree from the
middle of the die. The insertion delay that the top must balance against
the synchronizer and the equalizer is the one in ``clock_latency.txt``
(``make check-clock-final``), measured over every flop and SRAM clock pin
from the sign-off run's extraction. The limits are 2.7 ns insertion delay
and 0.6 ns skew at both corners. The first whole sign-off run (signoff1,
runs/signoff_first.rst) measured a latest arrival of 2.077 ns at the slow
corner and 1.000 ns at the fast corner, with 0.408 ns and 0.258 ns of
skew. The SRAM clock pins are fed from the
early part of the register tree, so they lead the flops by a few hundred
picoseconds. ``pclk`` reaches only the APB registers, through the clock
mux, and has no tree of its own beyond a few buffers.

Port budgets in ``hamal_cht.sdc`` count from the mean clock arrival at
the block's registers, which is what the top sees at the pins when it
balances the block to that latency.

Power
-----

The supply pins are TopMetal1 straps running north to south (``VDD`` and
``VSS``). The chip connects them from TopMetal2, which the block leaves
free. The block's static IR drop is measured with every TopMetal1 pin as
a feed point, so the drop in the chip's own grid above it adds to it, and
the 3% budget per rail must be shared between the two levels.

Test
----

``test_mode`` and ``scan_en`` are static in function and both low. In
shift, ``test_mode`` and ``scan_en`` are high and ``clk`` runs at 25 MHz;
``scan_in[7:0]`` and ``scan_out[7:0]`` are eight chains of about 1,140
flops each. In capture ``scan_en`` is low and ``test_mode`` stays high,
so the APB registers also run on ``clk``. The SRAMs are tested through the
BIST port (doc/interface.rst, Memory test).

Resets
------

``rst_n`` must be low for at least 8 ``clk`` cycles and ``preset_n`` for
at least 4 ``pclk`` cycles. Both may be asserted and released at any time
with respect to their clocks, since each enters a two-flop synchronizer.
