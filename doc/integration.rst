Hamal-CHT integration notes
===========================

``hamal_cht`` is the time-domain channel tracker of the DTMB demodulator,
delivered as one flat hard macro for IHP SG13G2. It sits between the
synchronizer and the ICI-aware equalizer, takes symbols on a 32-bit
AXI4-Stream on the west edge and sends one tap set per body symbol on a
64-bit AXI4-Stream on the east edge. It runs on ``clk`` at 120 MHz, with an
APB port on its own asynchronous ``pclk`` and the memory test and scan ports
on the south edge. The outline is 2310.72 x 1549.80 um and holds six
single-port SRAMs. Ports and registers are specified in the interface
description, and the algorithm, clocking and floorplan in the specification.

The block is signed off at release 2.0 (tag ``v2.0``, commit bec40ea).
Unless another run is named, figures on this page come from its release
run, ``make signoff`` on a clean checkout of bec40ea on 12 threads (run
record "Second 2.0 route: route20"), which routed a database identical to
route20's and rebuilt the committed views exactly. The sign-off, the flow,
the views and the own checks all read the kit's standard-cell Liberty.

Views
-----

``make views`` writes every view into ``build/views`` from the routed
database. It runs the flow to the end if needed, and it has the sign-off
command extract the parasitics first when they are missing or older than
the database. The GDS, the netlist and the SPEF are build products and are
never committed. The small text views are kept in ``views/``, where
``make views-commit`` copies them from a build, and the sign-off holds
the committed files equal to the next build. The abstract, the models, the
constraints and the latency report each begin with a line that names the
command that wrote them.

========================= ============================================================== ==========
File                      Contents                                                       Kept
========================= ============================================================== ==========
``hamal_cht.gds``         layout, with the kit's SRAM layouts merged in                  build
``hamal_cht.v``           netlist of the routed block with the scan chains, without fill build
``hamal_cht_slow.spef``   sign-off extraction at 1.08 V, 125 C                           build
``hamal_cht_fast.spef``   sign-off extraction at 1.32 V, -40 C                           build
``hamal_cht.lef``         abstract with pins, supply straps and obstructions             ``views/``
``hamal_cht_slow.lib``    timing model at 1.08 V, 125 C                                  ``views/``
``hamal_cht_fast.lib``    timing model at 1.32 V, -40 C (SRAMs at -55 C)                 ``views/``
``hamal_cht_func.sdc``    func constraints, ``test_mode`` and ``scan_en`` at 0           ``views/``
``hamal_cht_shift.sdc``   shift constraints, ``test_mode`` and ``scan_en`` at 1          ``views/``
``hamal_cht_capture.sdc`` capture constraints, ``test_mode`` at 1, ``scan_en`` timed      ``views/``
``clock_latency.txt``     clock latency report, both corners                             ``views/``
========================= ============================================================== ==========

The GDS and the netlist are the flow's final outputs, and the SPEF files
are the sign-off run's own extraction of each corner. The abstract comes
from ``write_abstract_lef``, and ``flow/abstract_antenna.tcl`` then gives
each signal pin the antenna data of what its port net reaches inside the
block: ``ANTENNAGATEAREA`` as the sum of the gate areas of every cell input
on that net, and ``ANTENNADIFFAREA`` as the diffusion area of its drivers
and diodes, both from the kit's cell views. ``make check-views`` recomputes
them from the routed database. A pin whose net reaches no cell (14 unused
input bits) carries neither. The metal and vias behind a pin are not
described (no ``ANTENNAPARTIAL*`` statements). The clock latency report is written by
``make check-clock-final`` over every flop and SRAM clock pin, counted from
the clock pins without the port buffer that the block constraints assume.

Each Liberty model is written by OpenROAD's ``write_timing_model`` in a
session with only its corner loaded, so the fast model carries fast
clock-to-output delays. It reads that corner's sign-off extraction, the
clocks with ``test_mode`` at 0, and the sign-off's 5% derates and reset
exceptions (``constraints/variation.sdc``, which every sign-off mode reads
too), without port drivers or loads, so the chip's own drivers are not
counted twice. ``scan_en`` is left free, so it has setup and hold arcs at
``clk``, and ``rst_n`` and ``preset_n`` have no hold arc.

``write_timing_model`` sets the derates aside while it times the block, so
``flow/views.tcl`` then moves each input's setup and hold arcs by the
difference between its worst slack without and with the derates.
``make check-views`` holds every input check of both models within 2 ps of
the margin timed with the derates. The clock-to-output arcs carry no
derate, because one table serves both the early and the late delay. The top
must therefore derate the block's cell delays as the sign-off does::

  set_timing_derate -early -cell_delay 0.95 [get_cells <hamal_cht instance>]
  set_timing_derate -late -cell_delay 1.05 [get_cells <hamal_cht instance>]

Without that, the outputs are up to 0.18 ns too lenient for setup and
0.16 ns for hold at slow (``s_axis_tready``, route20). The clock pins take the slew of
the latency report, and their clock tree path is set to the report's
``balance`` figure. The area is that of the whole outline, and ``VDD`` and
``VSS`` are supply pins. The models read the kit's standard-cell Liberty, as
the sign-off does, and the kit's SRAM Liberty, whose tables equal those of
the copy that the sign-off reads, so their arcs follow the signed-off
timing.

Each SDC is the mode's constraints read on the routed block with both
corners loaded and written back as plain SDC, so it needs none of the
project's files. ``make check-views`` compares the views with the routed
database, the pin plan and the latency report.

Pins
----

The pin plan is fixed and will not change. Pins are grouped by interface
along three edges, and the north edge has none.

===== =============================================================== ==== ======
Edge  Interface                                                       Pins Layer
===== =============================================================== ==== ======
west  ``clk``, ``rst_n``, symbol input ``s_axis_*``                   38   Metal3
south APB with ``pclk`` and ``preset_n``, memory test ``bist_*``,     240  Metal2
      ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
east  tap output ``m_axis_*``                                         67   Metal3
===== =============================================================== ==== ======

The west and east pins sit below the SRAM stacks, between y = 262 and
766 um, so that they meet the ingress and the egress. Every pin with its
coordinates and layer is listed at the end of this page (Pin list), and
every port is timed with ``sg13g2_buf_4`` as its driver and 20 fF as its
load.

Clocks
------

``clk`` enters on the west edge and drives one tree, rooted near the middle
of the die, to 8,524 flops and the six SRAM clock pins. The top must
balance it against the synchronizer and the equalizer. The figure to
balance to is the ``balance`` line of each corner in the clock latency
report, the mean latency of the ``clk`` flops from the ``clk`` pin, and the
port budgets below count from that same mean. The latest clock pin is
given as its late arrival, counted with the port buffer.

====== ===================== ========= ========= ========= ===========
Corner Conditions            Balance   Latest    Skew      Run
====== ===================== ========= ========= ========= ===========
slow   1.08 V, 125 C         1.503 ns  1.915 ns  0.393 ns  release 2.0
fast   1.32 V, -40 C         0.666 ns  0.942 ns  0.274 ns  release 2.0
====== ===================== ========= ========= ========= ===========

The limits are 2.7 ns of insertion delay and 0.6 ns of skew at both
corners, and both are met. The top should allow for the full spread of
1.418 to 1.811 ns at slow when it balances paths into the block's registers
and SRAMs.

``pclk`` runs at 50 MHz and is asynchronous to ``clk``. It enters on the
south edge and reaches only the APB registers and the APB half of the
configuration crossing, through a clock mux and a few buffers. The two
clocks need no phase relation, since every crossing between them is
synchronized inside the block. In the scan modes the mux puts
``clk`` on the APB registers, so ``pclk`` is not used there.

Port budgets
------------

A budget is the part of the period that the top may use outside the pin.
An input budget of 3.3 ns means that the data may reach the pin up to
3.3 ns after the clock edge at the block's registers, and an output budget
of 3.8 ns means that the top needs 3.8 ns after the pin. Every minimum
delay is 0 ns, which means that an input must not change before that clock
edge and that the top asks no hold time of an output. The budgets count
from the register whose clock arrives nearest the mean, which is why the
top balances the block to the mean latency.

===================================================== ================== ========== ==========
Ports                                                 func               shift      capture
===================================================== ================== ========== ==========
``s_axis_tdata``, ``s_axis_tvalid``                   in 3.3 ns          in 16 ns   in 16 ns
``s_axis_tuser``                                      in 4.2 ns          in 16 ns   in 16 ns
``s_axis_tready``                                     out 3.8 ns         out 16 ns  out 16 ns
``m_axis_tready``                                     in 3.3 ns          in 16 ns   in 16 ns
``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid`` out 3.8 ns         out 16 ns  out 16 ns
``apb_*`` inputs                                      in 9 ns, ``pclk``  in 16 ns   in 16 ns
``apb_prdata``, ``apb_pready``, ``apb_pslverr``       out 9 ns, ``pclk`` out 16 ns  out 16 ns
``bist_*`` inputs                                     in 4 ns            in 16 ns   in 16 ns
``bist_dout``                                         out 4 ns           out 16 ns  out 16 ns
``scan_in``                                           in 3.3 ns          in 16 ns   in 16 ns
``scan_out``                                          out 3.3 ns         out 16 ns  out 16 ns
``test_mode``                                         constant 0         constant 1 constant 1
``scan_en``                                           constant 0         constant 1 in 16 ns
``rst_n``, ``preset_n``                               8.33 ns            8.33 ns    8.33 ns
===================================================== ================== ========== ==========

``clk`` is 8.33 ns in func and 40 ns (25 MHz) in shift and capture, and
``pclk`` is 20 ns in func. Every budget is on ``clk`` unless the table
says otherwise. The scan ports keep their share of the shift period in
func, since they are live there once the chains are stitched. ``rst_n``
and ``preset_n`` are asynchronous, so only the wire to the first flop of
their synchronizers is bounded (8.33 ns, no hold check).

Resets
------

``rst_n`` resets the tracker on ``clk`` and ``preset_n`` the APB registers
on ``pclk``. Both are active low and may be asserted and released at any
time, since each enters a two-flop synchronizer. Every flop behind them is
reset synchronously, so the clock must run while a reset is held.

============ ============================ ==========================================
Reset        Minimum length               Clock that must run
============ ============================ ==========================================
``rst_n``    8 ``clk`` cycles (66.6 ns)   ``clk``
``preset_n`` 4 ``pclk`` cycles (80 ns)    ``pclk`` (``clk`` when ``test_mode`` is 1)
============ ============================ ==========================================

After power-up we expect this order:

1. Hold both resets for at least their minimum lengths with both clocks
   running.
2. Release them in either order.
3. The APB side then sends a full copy of its registers (the defaults) to
   the tracker, and ``s_axis_tready`` rises once the copy has arrived,
   at most 5 ``clk`` and 3 ``pclk`` cycles after the later release.
   STATUS bit 31 reads 1 until then.
4. Write MODE, THRESH and FORGET before the synchronizer sends the first
   frame start, so that frame 0 runs with them. A written value takes
   effect at the next frame start after its copy has crossed.

The tracker cannot start without the APB side. While ``preset_n`` is held
or ``pclk`` is stopped no new copy starts, so after a ``rst_n`` or a memory
test in that time ``s_axis_tready`` can stay low until the APB side runs
again. The copy then follows by itself, with no register write.

From the first ``clk`` edge that samples ``rst_n`` low, ``s_axis_tready``
and ``m_axis_tvalid`` are low within four edges, counting that one. A reset of one domain
alone affects the other as follows.

- ``rst_n`` alone clears the tracker (frame lock, tracked taps, pending
  bodies and counters) and the memory test port. The APB registers keep
  their values, and STATUS bit 31 reads 1 until the tracker is back. A
  write to MODE, THRESH or FORGET stalls with ``apb_pready`` low until the
  tracker is out of reset and has taken its copy, so the APB master must
  not write configuration while ``rst_n`` is held, or its bus waits for as
  long. Reads are answered at once. After the release the tracker takes a
  full copy of the programmed values before it raises ``s_axis_tready``.
- ``preset_n`` alone sets the APB registers to their defaults. The tracker
  keeps running on its current configuration, and ``s_axis_tready`` stays
  high. After the release the APB side sends the defaults, which the
  tracker applies at the next frame start, so software must program the
  block again after every ``preset_n``.
- ``bist_en`` acts on the tracker and on the APB side as ``rst_n`` does.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ``VSS``. Its pins
are the TopMetal1 straps of its grid, running north to south over the
whole core. Each net has a strap 2.2 um wide every 75.6 um, and the ``VDD``
straps lie 37.8 um east of the ``VSS`` straps, so the two alternate every
37.8 um. The first ``VSS`` strap is centred 13.6 um east of the core edge.
The exact positions from the final database are in the Supply straps table
of the pin list.

The chip's TopMetal2 grid runs east to west and lands on these straps with
TopVia2 at every crossing. A TopMetal2 strap anywhere between the bottom
and the top of the straps crosses all 31 ``VSS`` and 30 ``VDD`` straps, so
the chip can choose its own TopMetal2 pitch. More straps lower the drop in
the chip grid, which adds to the block's own.

=============================== ======================== ===========
Figure                          Value                    Run
=============================== ======================== ===========
power, sustained PN945 workload 52.0 mW (typical, 1.2 V) release 2.0
static IR drop, ``VDD``         0.15% (1.84 mV)          release 2.0
static IR drop, ``VSS``         0.13% (1.58 mV)          release 2.0
=============================== ======================== ===========

The power is that of the bench's sustained PN945 workload at the typical
corner (1.20 V, 25 C). Its activity comes from a simulation without cell
delays, so glitch power is left out, and the SRAMs count with the power
tables of the kit's Liberty views. The figure is therefore an estimate. The
IR drop was computed with every TopMetal1 strap as an ideal feed. The limit
of 3% per rail covers the chip's grid and the block together, so the chip's
drop from its supply to these straps must stay within 2.84% at the block's
current of about 43 mA.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, and the
chip must place no cell and route no wire inside it on those layers.
TopMetal2 carries nothing of the block and is free for the chip's grid and
its routing over the block. The signal pins sit on the outline on Metal2
(south) and Metal3 (west and east), and the chip connects them from
outside. The block needs no halo of its own, because its rows start
10.08 um inside the west and east edges and 11.34 um inside the south and
north edges. In the release abstract the obstructions end at y = 1539.09
um, the top of the block's grid, so the 10.71 um strip along the north edge
is open in the abstract although it lies inside the outline. The chip
should treat it as part of the block.

Memory test
-----------

The six SRAMs are tested through the block's own BIST port on ``clk``, with
``test_mode`` and ``scan_en`` low and ``rst_n`` released, since ``rst_n``
also resets the port. Raising ``bist_en`` holds the tracker in reset and
gives the port all six macros. ``bist_en`` must be high for one cycle
before the first request. A request is a cycle with ``bist_wen`` or
``bist_ren`` high together with ``bist_sel``, ``bist_addr`` and, for a
write, ``bist_din``, and one can be made in every cycle. A write presented
in cycle t is in the macro after edge t+3, and the data of a read presented
in cycle t is on ``bist_dout`` in cycle t+5, where it stays until the next
read returns. With ``bist_wen`` and ``bist_ren`` both high the macro does a
write-through, and the whole word as it stands after the write comes back
in cycle t+5.

======== ========================== ===== ====================================
bist_sel Macro                      Words Writes
======== ========================== ===== ====================================
0 to 3   ``u_ring0`` to ``u_ring3`` 512   whole word
4        ``u_cir``                  512   whole word
5        ``u_hist``                 256   whole word, ``bist_addr[8]`` ignored
6        ``u_cir``                  512   bits 31:0 only
7        ``u_cir``                  512   bits 63:32 only
======== ========================== ===== ====================================

A pass test that covers every cell and the CIR write mask runs as follows.

1. For each select 0 to 5, write 0x5555555555555555 to even and
   0xAAAAAAAAAAAAAAAA to odd addresses over the whole depth, read every
   word back and compare, then repeat with the two patterns swapped.
2. With select 4, write 0 to one word, write all ones with select 6 and
   read with select 4. The block passes with 0x00000000FFFFFFFF. Repeat
   from a zero word with select 7, expecting 0xFFFFFFFF00000000.

When ``bist_en`` falls, the tracker leaves reset as it does after
``rst_n``. It waits for a configuration copy and then hunts for the next
frame start.

Scan
----

Full scan uses eight chains on ``clk``, from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched in placement order after global
placement. Each takes one column of the die, chain 0 the westernmost, and
starts and ends near the south edge where its pins are. In the release
run they held 1,084 or 1,085 flops each (8,673 in all), and the shift simulation on
the final database passed all eight. The order of every chain is written to
``build/flow/reports/ihp-sg13g2/hamal_cht/base/scan_chains.txt``, and the
netlist view contains the stitched chains.

=========== ============= =========== ==========================================
Mode        ``test_mode`` ``scan_en`` Clock
=========== ============= =========== ==========================================
shift       1             1           ``clk`` at 25 MHz, every flop
capture     1             0, timed    ``clk`` at 25 MHz, the APB registers too
=========== ============= =========== ==========================================

In both modes the clock mux puts ``clk`` on the APB registers, so every
chain shifts on one clock and needs no lockup latch. The clock gates are
transparent while ``scan_en`` is high. Every reset is synchronous and comes
from a synchronizer flop that is itself in a chain, so ``rst_n`` and
``preset_n`` can stay high through the whole test. A synchronizer's first
flop is always followed by its own second flop in the chain and never ends
one. Capture timing is signed off at both corners as its own mode, with
``scan_en`` timed from the port (16 ns) to every scan flop and clock gate.

In func, ``test_mode`` and ``scan_en`` must be tied low. ``scan_out``
follows the last flop of each chain and toggles in function, so the chip
must not use it then.

Open items and limits
---------------------

The open sign-off items stand in ``signoff/pending``, which is empty. The
release run of bec40ea passed every sign-off group, and every own check
passed with it (clock latency and skew, divider loop, views, scan shift,
four-state reset, floorplan). Its ``rebuilt`` check held the committed
views equal to the ones it built.

The views and the sign-off have these limits as well.

- The Liberty models cover func only. Shift and capture must be timed on
  the netlist with the parasitics and the mode's constraints.
- The fast model uses SRAM views characterized at -55 C, since the kit has
  none at -40 C.
- The abstract gives each pin the gate and diffusion area behind it, but
  not the block's own metal on the port net, so a chip-level antenna check
  counts only the chip's wires against that gate area.
- LVS treats the SRAMs as the kit's black boxes.
- The sign-off DRC covers the kit's main rules. The extra rules (latch-up
  and others) ran apart on the release layout (``make drc-extra``, 862
  rules in all) with no marker. The density rules were not run, since the
  block carries no fill of its own, so the chip's fill and density check
  must cover it.
- The models' clock-to-output arcs carry no on-chip variation, so the top
  must derate the block's cell delays (Views).
- The models and the sign-off read the kit's standard-cell Liberty
  (revision 0.1.4). The flow platform carries an older copy (0.1.3) whose
  logic cells are about 3% faster. A top that is timed with the older copy
  sees the block's internal setup slack about 0.2 ns better than signed
  off, so the top should read the kit's files too.

Pin list
--------

The tables below were written by ``make pin-table`` from the final
database of the release run. The target rewrites them from the final
database in ``build/flow``.

.. pin table begin

.. Generated by make pin-table from 6_final.odb. Edit the script, not the tables.

The outline is 2310.720 x 1549.800 um with the core at (10.080, 11.340) to (2300.640, 1538.460). Coordinates are pin centres in um from the lower left corner of the outline, and every pin sits on the outline.
A pin on Metal2 is 0.200 x 0.720 um.
A pin on Metal3 is 0.720 x 0.200 um.

West edge, 38 pins
^^^^^^^^^^^^^^^^^^

================ ========= ====== ======= ======
Pin              Direction x (um) y (um)  Layer
================ ========= ====== ======= ======
s_axis_tdata[15] input     0.360  734.580 Metal3
s_axis_tdata[13] input     0.360  735.420 Metal3
s_axis_tdata[11] input     0.360  736.260 Metal3
clk              input     0.360  737.100 Metal3
s_axis_tuser[0]  input     0.360  737.940 Metal3
s_axis_tready    output    0.360  738.780 Metal3
s_axis_tdata[31] input     0.360  739.620 Metal3
s_axis_tdata[30] input     0.360  740.460 Metal3
s_axis_tdata[29] input     0.360  741.300 Metal3
s_axis_tdata[28] input     0.360  742.140 Metal3
s_axis_tdata[27] input     0.360  742.980 Metal3
s_axis_tdata[26] input     0.360  743.820 Metal3
s_axis_tdata[14] input     0.360  744.660 Metal3
s_axis_tdata[12] input     0.360  745.500 Metal3
s_axis_tdata[10] input     0.360  746.340 Metal3
rst_n            input     0.360  747.180 Metal3
s_axis_tdata[21] input     0.360  748.020 Metal3
s_axis_tdata[22] input     0.360  748.860 Metal3
s_axis_tdata[19] input     0.360  749.700 Metal3
s_axis_tdata[0]  input     0.360  750.540 Metal3
s_axis_tdata[8]  input     0.360  751.380 Metal3
s_axis_tdata[5]  input     0.360  752.220 Metal3
s_axis_tdata[2]  input     0.360  753.060 Metal3
s_axis_tdata[23] input     0.360  753.900 Metal3
s_axis_tdata[20] input     0.360  754.740 Metal3
s_axis_tdata[18] input     0.360  755.580 Metal3
s_axis_tdata[3]  input     0.360  756.420 Metal3
s_axis_tuser[1]  input     0.360  757.260 Metal3
s_axis_tdata[25] input     0.360  758.100 Metal3
s_axis_tdata[6]  input     0.360  758.940 Metal3
s_axis_tdata[4]  input     0.360  759.780 Metal3
s_axis_tvalid    input     0.360  760.620 Metal3
s_axis_tdata[24] input     0.360  761.460 Metal3
s_axis_tdata[1]  input     0.360  762.300 Metal3
s_axis_tdata[7]  input     0.360  763.140 Metal3
s_axis_tdata[9]  input     0.360  763.980 Metal3
s_axis_tdata[17] input     0.360  764.820 Metal3
s_axis_tdata[16] input     0.360  765.660 Metal3
================ ========= ====== ======= ======

South edge, 240 pins
^^^^^^^^^^^^^^^^^^^^

============== ========= ======== ====== ======
Pin            Direction x (um)   y (um) Layer
============== ========= ======== ====== ======
apb_paddr[0]   input     2.400    0.360  Metal2
apb_paddr[1]   input     3.360    0.360  Metal2
scan_in[0]     input     4.320    0.360  Metal2
scan_in[1]     input     5.280    0.360  Metal2
scan_in[2]     input     6.240    0.360  Metal2
scan_in[3]     input     7.200    0.360  Metal2
scan_in[4]     input     8.160    0.360  Metal2
scan_in[5]     input     9.120    0.360  Metal2
scan_in[6]     input     10.080   0.360  Metal2
scan_en        input     11.040   0.360  Metal2
scan_in[7]     input     12.000   0.360  Metal2
scan_out[0]    output    31.200   0.360  Metal2
scan_out[4]    output    32.160   0.360  Metal2
scan_out[3]    output    33.120   0.360  Metal2
scan_out[7]    output    34.080   0.360  Metal2
scan_out[1]    output    35.040   0.360  Metal2
scan_out[5]    output    36.000   0.360  Metal2
scan_out[2]    output    36.960   0.360  Metal2
scan_out[6]    output    37.920   0.360  Metal2
preset_n       input     516.960  0.360  Metal2
test_mode      input     526.560  0.360  Metal2
pclk           input     528.480  0.360  Metal2
apb_pwdata[10] input     550.560  0.360  Metal2
apb_pwdata[8]  input     551.520  0.360  Metal2
apb_prdata[10] output    555.360  0.360  Metal2
apb_prdata[8]  output    560.160  0.360  Metal2
apb_pwdata[9]  input     563.040  0.360  Metal2
apb_pwdata[13] input     564.000  0.360  Metal2
apb_prdata[25] output    569.760  0.360  Metal2
apb_prdata[9]  output    572.640  0.360  Metal2
apb_pwdata[12] input     575.520  0.360  Metal2
apb_prdata[24] output    585.120  0.360  Metal2
apb_prdata[13] output    588.000  0.360  Metal2
apb_pwdata[7]  input     599.520  0.360  Metal2
apb_pwdata[19] input     600.480  0.360  Metal2
apb_prdata[19] output    601.440  0.360  Metal2
apb_prdata[12] output    602.400  0.360  Metal2
bist_din[9]    input     605.280  0.360  Metal2
apb_pwdata[15] input     606.240  0.360  Metal2
apb_pwdata[11] input     615.840  0.360  Metal2
apb_pwdata[6]  input     625.440  0.360  Metal2
apb_prdata[7]  output    627.360  0.360  Metal2
apb_prdata[11] output    628.320  0.360  Metal2
apb_prdata[26] output    629.280  0.360  Metal2
apb_prdata[27] output    630.240  0.360  Metal2
apb_pwdata[26] input     633.120  0.360  Metal2
apb_pwdata[5]  input     634.080  0.360  Metal2
bist_din[8]    input     635.040  0.360  Metal2
apb_prdata[30] output    636.000  0.360  Metal2
apb_pwdata[27] input     636.960  0.360  Metal2
apb_prdata[15] output    637.920  0.360  Metal2
apb_pwdata[14] input     639.840  0.360  Metal2
apb_prdata[14] output    640.800  0.360  Metal2
apb_psel       input     642.720  0.360  Metal2
apb_penable    input     643.680  0.360  Metal2
apb_pwdata[4]  input     644.640  0.360  Metal2
apb_pready     output    645.600  0.360  Metal2
apb_pwdata[30] input     646.560  0.360  Metal2
apb_pwdata[29] input     648.480  0.360  Metal2
apb_prdata[6]  output    650.400  0.360  Metal2
apb_pwdata[16] input     651.360  0.360  Metal2
apb_pwrite     input     653.280  0.360  Metal2
apb_prdata[5]  output    659.040  0.360  Metal2
apb_paddr[6]   input     661.920  0.360  Metal2
apb_pslverr    output    662.880  0.360  Metal2
apb_paddr[7]   input     663.840  0.360  Metal2
apb_paddr[5]   input     664.800  0.360  Metal2
apb_prdata[29] output    665.760  0.360  Metal2
apb_prdata[16] output    666.720  0.360  Metal2
apb_paddr[4]   input     667.680  0.360  Metal2
apb_paddr[2]   input     669.600  0.360  Metal2
apb_paddr[3]   input     670.560  0.360  Metal2
apb_pwdata[18] input     674.400  0.360  Metal2
apb_prdata[18] output    675.360  0.360  Metal2
apb_prdata[4]  output    676.320  0.360  Metal2
apb_prdata[22] output    677.280  0.360  Metal2
apb_prdata[28] output    679.200  0.360  Metal2
apb_pwdata[24] input     681.120  0.360  Metal2
apb_pwdata[2]  input     684.000  0.360  Metal2
apb_pwdata[0]  input     684.960  0.360  Metal2
apb_pwdata[1]  input     687.840  0.360  Metal2
apb_pwdata[3]  input     688.800  0.360  Metal2
apb_prdata[2]  output    689.760  0.360  Metal2
apb_prdata[31] output    690.720  0.360  Metal2
apb_pwdata[31] input     691.680  0.360  Metal2
apb_pwdata[22] input     692.640  0.360  Metal2
apb_prdata[0]  output    696.480  0.360  Metal2
apb_pwdata[28] input     697.440  0.360  Metal2
apb_prdata[21] output    702.240  0.360  Metal2
apb_pwdata[21] input     704.160  0.360  Metal2
apb_prdata[3]  output    707.040  0.360  Metal2
apb_prdata[1]  output    715.680  0.360  Metal2
apb_prdata[20] output    719.520  0.360  Metal2
apb_prdata[23] output    720.480  0.360  Metal2
apb_prdata[17] output    722.400  0.360  Metal2
apb_pwdata[17] input     723.360  0.360  Metal2
bist_addr[7]   input     727.200  0.360  Metal2
apb_pwdata[25] input     729.120  0.360  Metal2
bist_addr[5]   input     734.880  0.360  Metal2
apb_pwdata[20] input     735.840  0.360  Metal2
bist_addr[6]   input     740.640  0.360  Metal2
bist_addr[2]   input     741.600  0.360  Metal2
bist_din[49]   input     750.240  0.360  Metal2
apb_pwdata[23] input     751.200  0.360  Metal2
bist_addr[4]   input     759.840  0.360  Metal2
bist_addr[3]   input     782.880  0.360  Metal2
bist_addr[1]   input     787.680  0.360  Metal2
bist_din[18]   input     805.920  0.360  Metal2
bist_din[63]   input     806.880  0.360  Metal2
bist_din[1]    input     807.840  0.360  Metal2
bist_din[61]   input     808.800  0.360  Metal2
bist_din[62]   input     809.760  0.360  Metal2
bist_din[52]   input     810.720  0.360  Metal2
bist_din[60]   input     822.240  0.360  Metal2
bist_addr[8]   input     823.200  0.360  Metal2
bist_din[51]   input     829.920  0.360  Metal2
bist_din[50]   input     833.760  0.360  Metal2
bist_din[56]   input     838.560  0.360  Metal2
bist_addr[0]   input     841.440  0.360  Metal2
bist_din[10]   input     842.400  0.360  Metal2
bist_din[17]   input     843.360  0.360  Metal2
bist_din[58]   input     845.280  0.360  Metal2
bist_din[57]   input     855.840  0.360  Metal2
bist_din[54]   input     859.680  0.360  Metal2
bist_din[48]   input     861.600  0.360  Metal2
bist_din[55]   input     872.160  0.360  Metal2
bist_din[53]   input     906.720  0.360  Metal2
bist_din[4]    input     914.400  0.360  Metal2
bist_din[59]   input     918.240  0.360  Metal2
bist_din[5]    input     930.720  0.360  Metal2
bist_sel[1]    input     953.760  0.360  Metal2
bist_sel[0]    input     954.720  0.360  Metal2
bist_sel[2]    input     955.680  0.360  Metal2
bist_din[3]    input     976.800  0.360  Metal2
bist_wen       input     988.320  0.360  Metal2
bist_ren       input     989.280  0.360  Metal2
bist_en        input     992.160  0.360  Metal2
bist_din[30]   input     1003.680 0.360  Metal2
bist_din[15]   input     1005.600 0.360  Metal2
bist_din[7]    input     1008.480 0.360  Metal2
bist_din[0]    input     1015.200 0.360  Metal2
bist_din[42]   input     1072.800 0.360  Metal2
bist_dout[27]  output    1077.600 0.360  Metal2
bist_dout[28]  output    1079.520 0.360  Metal2
bist_din[11]   input     1085.280 0.360  Metal2
bist_dout[7]   output    1087.200 0.360  Metal2
bist_dout[38]  output    1092.000 0.360  Metal2
bist_din[13]   input     1094.880 0.360  Metal2
bist_dout[39]  output    1098.720 0.360  Metal2
bist_dout[48]  output    1099.680 0.360  Metal2
bist_dout[59]  output    1100.640 0.360  Metal2
bist_dout[49]  output    1106.400 0.360  Metal2
bist_dout[5]   output    1113.120 0.360  Metal2
bist_din[6]    input     1115.040 0.360  Metal2
bist_din[2]    input     1116.960 0.360  Metal2
bist_dout[58]  output    1118.880 0.360  Metal2
bist_dout[17]  output    1129.440 0.360  Metal2
bist_din[22]   input     1135.200 0.360  Metal2
bist_dout[57]  output    1139.040 0.360  Metal2
bist_din[12]   input     1146.720 0.360  Metal2
bist_dout[37]  output    1150.560 0.360  Metal2
bist_din[16]   input     1153.440 0.360  Metal2
bist_dout[6]   output    1154.400 0.360  Metal2
bist_dout[47]  output    1161.120 0.360  Metal2
bist_dout[26]  output    1164.000 0.360  Metal2
bist_din[23]   input     1172.640 0.360  Metal2
bist_din[43]   input     1178.400 0.360  Metal2
bist_dout[25]  output    1179.360 0.360  Metal2
bist_dout[43]  output    1198.560 0.360  Metal2
bist_din[26]   input     1201.440 0.360  Metal2
bist_dout[15]  output    1204.320 0.360  Metal2
bist_dout[1]   output    1205.280 0.360  Metal2
bist_dout[45]  output    1214.880 0.360  Metal2
bist_din[21]   input     1220.640 0.360  Metal2
bist_dout[33]  output    1230.240 0.360  Metal2
bist_din[35]   input     1233.120 0.360  Metal2
bist_dout[46]  output    1239.840 0.360  Metal2
bist_dout[11]  output    1241.760 0.360  Metal2
bist_din[31]   input     1261.920 0.360  Metal2
bist_dout[29]  output    1262.880 0.360  Metal2
bist_dout[0]   output    1266.720 0.360  Metal2
bist_din[46]   input     1269.600 0.360  Metal2
bist_din[47]   input     1274.400 0.360  Metal2
bist_dout[32]  output    1283.040 0.360  Metal2
bist_dout[8]   output    1288.800 0.360  Metal2
bist_dout[13]  output    1294.560 0.360  Metal2
bist_dout[23]  output    1295.520 0.360  Metal2
bist_dout[24]  output    1298.400 0.360  Metal2
bist_dout[41]  output    1312.800 0.360  Metal2
bist_dout[56]  output    1313.760 0.360  Metal2
bist_dout[9]   output    1314.720 0.360  Metal2
bist_dout[40]  output    1328.160 0.360  Metal2
bist_dout[44]  output    1330.080 0.360  Metal2
bist_dout[55]  output    1341.600 0.360  Metal2
bist_din[41]   input     1350.240 0.360  Metal2
bist_dout[20]  output    1386.720 0.360  Metal2
bist_dout[12]  output    1388.640 0.360  Metal2
bist_dout[52]  output    1395.360 0.360  Metal2
bist_dout[60]  output    1401.120 0.360  Metal2
bist_din[40]   input     1405.920 0.360  Metal2
bist_dout[61]  output    1411.680 0.360  Metal2
bist_dout[19]  output    1413.600 0.360  Metal2
bist_dout[35]  output    1424.160 0.360  Metal2
bist_dout[51]  output    1427.040 0.360  Metal2
bist_dout[36]  output    1430.880 0.360  Metal2
bist_din[34]   input     1433.760 0.360  Metal2
bist_dout[31]  output    1438.560 0.360  Metal2
bist_dout[3]   output    1442.400 0.360  Metal2
bist_dout[4]   output    1443.360 0.360  Metal2
bist_dout[2]   output    1447.200 0.360  Metal2
bist_dout[18]  output    1450.080 0.360  Metal2
bist_din[20]   input     1454.880 0.360  Metal2
bist_dout[30]  output    1457.760 0.360  Metal2
bist_din[27]   input     1460.640 0.360  Metal2
bist_din[28]   input     1461.600 0.360  Metal2
bist_dout[50]  output    1462.560 0.360  Metal2
bist_dout[10]  output    1463.520 0.360  Metal2
bist_dout[16]  output    1464.480 0.360  Metal2
bist_dout[42]  output    1465.440 0.360  Metal2
bist_dout[53]  output    1466.400 0.360  Metal2
bist_dout[14]  output    1470.240 0.360  Metal2
bist_dout[62]  output    1471.200 0.360  Metal2
bist_din[19]   input     1474.080 0.360  Metal2
bist_dout[22]  output    1477.920 0.360  Metal2
bist_dout[54]  output    1478.880 0.360  Metal2
bist_dout[21]  output    1479.840 0.360  Metal2
bist_din[29]   input     1480.800 0.360  Metal2
bist_dout[34]  output    1481.760 0.360  Metal2
bist_dout[63]  output    1482.720 0.360  Metal2
bist_din[33]   input     1484.640 0.360  Metal2
bist_din[14]   input     1490.400 0.360  Metal2
bist_din[25]   input     1493.280 0.360  Metal2
bist_din[39]   input     1503.840 0.360  Metal2
bist_din[24]   input     1505.760 0.360  Metal2
bist_din[37]   input     1514.400 0.360  Metal2
bist_din[36]   input     1673.760 0.360  Metal2
bist_din[32]   input     1759.200 0.360  Metal2
bist_din[38]   input     1774.560 0.360  Metal2
bist_din[44]   input     1860.960 0.360  Metal2
bist_din[45]   input     1872.480 0.360  Metal2
============== ========= ======== ====== ======

East edge, 67 pins
^^^^^^^^^^^^^^^^^^

================ ========= ======== ======= ======
Pin              Direction x (um)   y (um)  Layer
================ ========= ======== ======= ======
m_axis_tdata[53] output    2310.360 262.500 Metal3
m_axis_tdata[63] output    2310.360 263.340 Metal3
m_axis_tdata[51] output    2310.360 269.220 Metal3
m_axis_tdata[49] output    2310.360 272.580 Metal3
m_axis_tdata[61] output    2310.360 277.620 Metal3
m_axis_tdata[50] output    2310.360 279.300 Metal3
m_axis_tdata[40] output    2310.360 283.500 Metal3
m_axis_tdata[33] output    2310.360 285.180 Metal3
m_axis_tdata[57] output    2310.360 286.020 Metal3
m_axis_tdata[48] output    2310.360 289.380 Metal3
m_axis_tdata[42] output    2310.360 290.220 Metal3
m_axis_tdata[39] output    2310.360 291.060 Metal3
m_axis_tdata[38] output    2310.360 299.460 Metal3
m_axis_tdata[41] output    2310.360 303.660 Metal3
m_axis_tdata[37] output    2310.360 304.500 Metal3
m_axis_tdata[32] output    2310.360 310.380 Metal3
m_axis_tdata[58] output    2310.360 320.460 Metal3
m_axis_tdata[35] output    2310.360 323.820 Metal3
m_axis_tdata[36] output    2310.360 330.540 Metal3
m_axis_tdata[60] output    2310.360 332.220 Metal3
m_axis_tdata[43] output    2310.360 333.060 Metal3
m_axis_tdata[55] output    2310.360 335.580 Metal3
m_axis_tdata[34] output    2310.360 338.940 Metal3
m_axis_tdata[25] output    2310.360 340.620 Metal3
m_axis_tdata[26] output    2310.360 341.460 Metal3
m_axis_tdata[31] output    2310.360 347.340 Metal3
m_axis_tdata[13] output    2310.360 348.180 Metal3
m_axis_tdata[12] output    2310.360 349.020 Metal3
m_axis_tdata[9]  output    2310.360 349.860 Metal3
m_axis_tdata[15] output    2310.360 354.060 Metal3
m_axis_tdata[56] output    2310.360 354.900 Metal3
m_axis_tdata[14] output    2310.360 359.100 Metal3
m_axis_tdata[10] output    2310.360 359.940 Metal3
m_axis_tdata[45] output    2310.360 360.780 Metal3
m_axis_tdata[52] output    2310.360 361.620 Metal3
m_axis_tdata[11] output    2310.360 364.140 Metal3
m_axis_tdata[46] output    2310.360 364.980 Metal3
m_axis_tdata[44] output    2310.360 368.340 Metal3
m_axis_tdata[29] output    2310.360 370.860 Metal3
m_axis_tdata[47] output    2310.360 375.900 Metal3
m_axis_tdata[27] output    2310.360 377.580 Metal3
m_axis_tdata[62] output    2310.360 384.300 Metal3
m_axis_tdata[54] output    2310.360 389.340 Metal3
m_axis_tdata[30] output    2310.360 391.020 Metal3
m_axis_tdata[59] output    2310.360 401.100 Metal3
m_axis_tdata[28] output    2310.360 406.980 Metal3
m_axis_tready    input     2310.360 595.140 Metal3
m_axis_tvalid    output    2310.360 595.980 Metal3
m_axis_tlast     output    2310.360 600.180 Metal3
m_axis_tdata[0]  output    2310.360 751.380 Metal3
m_axis_tdata[8]  output    2310.360 752.220 Metal3
m_axis_tdata[7]  output    2310.360 753.060 Metal3
m_axis_tdata[6]  output    2310.360 753.900 Metal3
m_axis_tdata[5]  output    2310.360 754.740 Metal3
m_axis_tdata[4]  output    2310.360 755.580 Metal3
m_axis_tdata[3]  output    2310.360 756.420 Metal3
m_axis_tdata[2]  output    2310.360 757.260 Metal3
m_axis_tdata[24] output    2310.360 758.100 Metal3
m_axis_tdata[23] output    2310.360 758.940 Metal3
m_axis_tdata[22] output    2310.360 759.780 Metal3
m_axis_tdata[21] output    2310.360 760.620 Metal3
m_axis_tdata[20] output    2310.360 761.460 Metal3
m_axis_tdata[1]  output    2310.360 762.300 Metal3
m_axis_tdata[19] output    2310.360 763.140 Metal3
m_axis_tdata[18] output    2310.360 763.980 Metal3
m_axis_tdata[17] output    2310.360 764.820 Metal3
m_axis_tdata[16] output    2310.360 765.660 Metal3
================ ========= ======== ======= ======

Supply straps
^^^^^^^^^^^^^

=== ========= ====== ========== ========== ============ =========== ==================
Net Layer     Straps Width (um) Pitch (um) First x (um) Last x (um) y (um)
=== ========= ====== ========== ========== ============ =========== ==================
VSS TopMetal1 31     2.200      75.600     23.680       2291.680    10.710 to 1539.090
VDD TopMetal1 30     2.200      75.600     61.480       2253.880    11.120 to 1538.680
=== ========= ====== ========== ========== ============ =========== ==================

.. pin table end
