Hamal-CHT design review
=======================

The plan was reviewed twice by engineers who had no part in it and worked
from the requirements and the plan alone. Each row below is a case that
breaks the plan as first written, with what we changed and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

==== ======== ============================================================= ============================================================== ===========================
ID   Severity Failing case                                                  Fix                                                            Covered by
==== ======== ============================================================= ============================================================== ===========================
R1   high     A toggle handshake loses configuration across a reset of one   Four-phase handshake that always carries the whole              reset_clk, reset_apb,
              side: after an even number of writes ``rst_n`` alone leaves    configuration. Either reset clears both halves, and the APB     reset_both
              the tracker on defaults while APB reads back the programmed    side sends a full copy after either reset ends. Configuration
              values, and a write during ``rst_n`` is lost.                  writes wait while the tracker is in reset or a copy is open.
R2   medium   A clock gate closed during reset keeps its flops at power-up   Every gate's enable is the functional enable or the reset.     gate-level simulation from
              state into the first frame.                                    The minimum reset length counts the gate's extra edge.          random and all-ones starts
R3   medium   A bound of 9 cycles a set is right only for 16 taps.           The bench reports the beats of a set and the limits bound      workload
                                                                             ``set_cycles - set_beats`` at 0.
R4   medium   Counting input stalls from the end of reset counts the         The count starts at the first cycle with ``s_axis_tready``     workload, reset_clk
              synchronizer's cycles.                                         high.
R5   medium   PN945, PN945, PN420, PN945: the last header reads lags 256     A lag-count register per CIR half. A lag at or above it reads  mixed
              to 511 from a header two frames back.                          as zero.
R6   medium   ``bist_en`` in mid-frame loses ring writes and feeds BIST      BIST goes through the wrapper's input mux, the macros' own      bist
              data to the correlator.                                        BIST pins are tied off, and the tracker is held in reset.
R7   medium   SRAM input hold (1.05 ns at the slow corner) fails on about    BIST shares the functional port, the SRAMs are clocked early   first routed timing run
              1,600 pins and is not in the area budget.                      inside the skew cap, one hold cell per input pin is budgeted.
R8   medium   A 110 um ring band is too full and too many nets leave it.     A 160 um band, a shared write bus and one read mux per pair.   first placed run
R9   (kept)   The cell ceiling is twice the planned size.                    Kept, since synthesis settings alone move the count by half.   first synthesis count
                                                                             ``TAPS`` is chosen to come nearest 31,000 cells.
R10  (kept)   No limit holds insertion delay to 2.7 ns or skew to 0.6 ns.    Our own script measures both over every flop and SRAM clock    routed runs
                                                                             pin at both corners.
==== ======== ============================================================= ============================================================== ===========================

Second review
-------------

==== ======== ============================================================= ============================================================== ===========================
ID   Severity Failing case                                                  Fix                                                            Covered by
==== ======== ============================================================= ============================================================== ===========================
S1   high     The last lag (511 for PN945, 255 for PN420) meets the          Lag N-1 is written as zero and never ranked.                    workload, pn420 (a strong
              m-sequence at the phase of lag 0, so a single path at delay                                                                   path at delay 0)
              0 shows a false echo one period later.
S2   high     ``preset_n`` alone while a copy is open can let the tracker    The APB holding register is never reset, so a capture always   reset_apb (``preset_n`` in
              capture a mix of old and reset bits, and the tracker keeps     sees stable data. The APB side sends the defaults after its     each cycle of a copy)
              old values while APB reads return defaults.                    own reset ends.
S3   medium   In scan capture (``test_mode`` 1, ``scan_en`` 0) the pclk      A capture timing mode (all flops on ``clk`` at 40 ns, no        sign-off mode ``capture``
              registers run on ``clk`` and their crossings become            asynchronous groups), timed for setup and hold at both         on the routed block
              same-clock paths whose hold no mode checks.                    corners.
S4   medium   After ``rst_n`` the first frame can start before the           ``s_axis_tready`` stays low until the first configuration      reset_clk, bist
              configuration copy has arrived, so it runs on defaults.        copy is in the tracker's shadow register.
S5   medium   BIST writes whole words, so a stuck CIR write-mask bit         ``bist_sel`` 6 and 7 write only the lower or upper half of     bist
              passes the memory test.                                        ``u_cir``.
==== ======== ============================================================= ============================================================== ===========================

Closure
-------

Each class of miss that the whole sign-off runs found, with its fix and the
run that covers it.

==== ======== ============================================================= ============================================================== ===========================
ID   Severity Failing case                                                  Fix                                                            Covered by
==== ======== ============================================================= ============================================================== ===========================
C1   high     Hold delay cells drive SRAM address pins past their            A second electrical repair after the hold repair at global     signoff4 (electrical)
              0.595 ns slew limit (signoff2).                                routing, then setup and hold repair again behind it.
C2   medium   Scan ports unbuffered, since the chains are stitched after     The stitcher buffers each scan port at its pin.                signoff4 (electrical)
              the flow buffers its ports (signoff2).
C3   high     A chain ends on a pclk register, so a pclk path reaches a      The stitcher ends every chain on a clk flop; the floorplan     signoff4 (crossings, own
              clk-timed scan output in func (signoff2).                      check tests chain ends, order and balance.                     floorplan check)
C4   high     The final netlist does not pair with the RTL: array words      Synthesis maps arrays word by word without widening and       signoff4 (rtl)
              merged and the selector's state machine recoded (signoff2).    keeps the RTL's state encoding.
C5   high     An SRAM clock behind a long wire, 0.23 ns of slew at its pin,  A second buffer at each SRAM clock pin.                        signoff4 (hold)
              raises its hold time past the repaired margin (signoff3).
C6   medium   Registers hung on clock trunk nets see slow edges and arrive   Each gets a leaf buffer of its own after the tree.             signoff4 (clocks)
              early (182 ps slew, skew 0.70 ns, signoff3).
C7   high     Weak fanout buffers on BIST enable paths, 0.28 ns short at     The repair round on the extracted routed block resizes them.   signoff5 (slack)
              func slow on the sign-off extraction (signoff4).
C8   medium   Slow skew 0.625 ns: the u_ring3 SRAM clock is 0.15 ns later    The SRAM tap choice counts 0.4 ns per mm of wire, the delay    signoff5 (own clock check)
              than the post-tree estimate (signoff4).                        measured at sign-off.
C9   medium   Slow skew 0.702 ns: the u_cir SRAM clock lands ahead of every  Branch buffers across a stack move to their loads, the SRAM    signoff6 (own clock check)
              register, and the ring band between the stacked SRAMs hangs    lead is 0.3 ns, and the repair round holds each SRAM clock
              on buffers south of the stacks (signoff5).                     inside the register window.
C10  low      The kit's extra DRC rules run flat on one thread and two of    The sign-off runs the main rules only, as a release of over    drcx20 (extra rules, no
              their parts had not finished after 3.5 h (signoff5).           10,000 cells does. make drc-extra runs the extra rules apart.  marker)
C11  medium   The sign-off read the flow platform's older standard-cell      The sign-off corners name the kit's Liberty files, which the   release 1.1 run (slack,
              Liberty (0.1.3), the flow, views and own checks the kit's      flow, the views and the own checks read.                       rebuilt)
              (0.1.4): setup +0.358 ns signed off against +0.156 ns on
              the hand-off models' library (release 1.0 run).
A1   high     The die-area goal of 1.1 (4,028,000 to 4,029,000 um2) fails   The goal is a ceiling of 3,850,000 um2, and the outline is     place20 (floorplan check,
              a recovered netlist derived at 54%, and the 1.1 outline       derived again at the 2.0 freeze at 54% and 1.5:1               54.0%); goals of route20
              would leave the core at about 49%.                            (3,581,154 um2).                                               (die 3,581,154 um2)
A2   high     One rounder feeding all 21 result registers lengthens the     The rounded and saturated result is registered once, and the   place20 (sum to result
              1.1 worst path (accumulator through rounding into             result registers load from that register.                      +1.229 ns); setup +0.153 ns
              ``w2_im``, +0.156 ns).                                                                                                       on route20's sign-off
                                                                                                                                           extraction
A3   medium   The branch copy alone leaves slow skew near 0.51 ns: the      Branch copy, a repair round that keeps each SRAM's lead, and   own clock check on route20's
              ``u_ring3`` clock lost its lead in the repair round and the   a later tap for the ``u_traj`` slot gates.                     sign-off extraction (slow
              gated ``u_traj`` slot registers arrive first (1.585 ns).                                                                     skew 0.393 ns)
==== ======== ============================================================= ============================================================== ===========================

Faults found after the 2.0 freeze
---------------------------------

These were found in simulation of the frozen RTL and in the first 2.0
route, after the review above.

==== ======== ============================================================= ============================================================== ===========================
ID   Severity Failing case                                                  Fix                                                            Covered by
==== ======== ============================================================= ============================================================== ===========================
F1   high     ``pclk`` stopped, then ``rst_n`` or a memory test: the APB    The clk side holds a level from the reset until it has its     extra bench
              side never samples the reset pulse, starts no copy, and       copy, and the APB side starts a copy from it whenever no       ``pclk_stop_reset``,
              ``s_axis_tready`` stays low for good.                         request is open.                                               ``pclk_stop_bist``
F2   high     An output stall that drops a body: the next header's start    A header waits for the output only while its body can leave,   extra bench
              overwrites the waiting header's context, so one header is     then matches and updates with its loads masked, and only the   ``stall_early``,
              never matched, and the next body can leave early with no      header after a body releases it.                               ``stall_late``
              taps.
F3   high     The PN generators of the first plan are not the standard's,   Generators, start state and every case follow GB 20600-2006.   extra bench ``gb_header``,
              so real headers give no channel estimate.                                                                                    every case
F4   medium   ``scan_en`` held constant in every sign-off mode, so its net  Capture leaves it free with the scan ports' 16 ns.             sign-off slack, capture
              to every scan flop and clock gate is untimed.                                                                                mode
F5   medium   The timing views carry no derates and a hold arc at           Every mode and the views read one file of derates and reset    ``make check-views``
              ``rst_n``, about 0.1 ns more lenient than the sign-off.       exceptions.                                                    (variation, reset arcs)
F6   medium   A history capture flop on the last trunk level of the clock   Registers on any net but a leaf buffer's own get a leaf        sign-off clocks (route20)
              tree sees 170 ps of slew at typ (route20-base).               buffer.
==== ======== ============================================================= ============================================================== ===========================
