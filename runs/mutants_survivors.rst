Surviving mutants
=================

Three mutants of the sign-off check ``mutants`` outlived the bench in
earlier runs. Each was planted by hand in a scratch copy of the RTL and
the bench run on it, with the results below. None of them could be given
a killing test, because none changes what the block's ports do. The RTL
and the draw are unchanged.

=========================================== ============================= =====================================
Mutant                                      Bench on the planted copy     Why no test sees it
=========================================== ============================= =====================================
91: ``u_egress.active`` stuck at 1 in       11 of 11 runs pass            ``egress_word_valid`` is only high
``active & need_word``                                                    while the egress is active
(rtl/axis_egress.sv:88)
108: ``u_rls.u_divider.rst`` stuck at 0     11 of 11 runs pass, and a     the read registers are reloaded
as the reset of ``u_rls.read_valid``        scratch case with a reset     before any use after a reset
(rtl/rls_engine.sv:596)                     during a history read
trajectory slot clock gate, clock pin       11 of 11 runs pass (slots     a slot is never read within half a
inverted (seed 1 draw, number 16)           0, 3 and 11)                  clk cycle of its update
trajectory slot clock gate, enable pin      7 to 11 runs fail on every    caught
inverted                                    slot 0 to 11
=========================================== ============================= =====================================

For mutant 91 the egress queue of the ring controller fills only at the
start of a body and empties at its stop, on the same edges on which the
egress sets and clears ``active``, and both units leave the same reset
together. A k-induction proof (SymbiYosys, smtbmc, depth 4) on a scratch
copy of ``ring_ctrl`` and ``axis_egress`` with two probe outputs added
showed that the queue, its read tags, the reserved count and the words
left are all zero whenever the egress is idle, and that no word is valid
then. The same proof fails when the ring controller is changed not to
empty its queue at a stop, so the proof can fail. It is not part of the
repository's tests.

For mutant 108 the mutant captures history words 2 to 5 during a reset
that the real design ignores, but every slot is empty after a reset, so
the first slot is new and initialised, and a continuing slot reads all six
words before it uses any. The only other difference is on the history
SRAM's data pins while no write is made, which the mutants rules set
aside.

Draws 1 and 2
-------------

Two other draws of the check (``--seed 1`` and ``--seed 2``) first caught 20
and 24 of 30 all-module mutants, under the 85% bar. We answered them with
new checks and one new run, and left the RTL and the draws as they were.

=========================== ==================================================
Bench change                What it checks
=========================== ==================================================
STATUS after the drain      every run reads STATUS 16 times once the input
                            has ended, and bit 30 (a configuration copy is
                            open) must be clear
capture mode (config)       with pclk stopped and ``test_mode`` high, APB
                            reads of ID, FORGET and THRESH are driven on clk
                            and must be answered on clk
memory test patterns        the top byte is inverted at odd addresses, so bit
                            63 is written high in every macro
ring contents (bist)        before its own writes the memory test reads the
                            four banks at eight addresses, places the bank 0
                            word in the input and checks that the other
                            three words hold the next nine input symbols
``+test=limits``            a new case: RLS sums on rounding ties, tap
                            saturation in slots 2 and 3, and a ranked list
                            whose twelfth lag is not its weakest
=========================== ==================================================

The limits case comes from ``model/gen_cases.py``, which can now switch a
path on and off per frame (``levels``). Its header values were picked with
the model so that the first RLS update of slots 2 and 3 lands on the
rounding ties that the draws' accumulator mutants move.

======= ==== ========================================================== ===========================================
Draw    No.  Mutant                                                     Outcome
======= ==== ========================================================== ===========================================
1       4    ``carry_b`` counts ``negate[2]`` as one                    caught by limits
1       12   ``u_hist.data_reg[63]`` stuck at 0                         caught by bist
1       13   ``copy_pending`` inverted                                  caught by the STATUS check (mixed)
1       17   ``u_clock_mux`` select stuck at 0                          caught by config (capture mode)
1       20   upper tap limit of ``following_word[1]`` reads -1          caught by limits
1       22   BIST address bit 7 inverted into ``u_ring1``               caught by bist (ring contents)
1       6    ``u_ring2`` read request high in every BIST cycle          survives, see below
1       16   slot 3 clock gate on the inverted clock                    survives, see above
1       21   ``select_y[2]`` shows ``pi2_re`` for an idle issue slot    survives, see below
1       28   lane gate enable without the reset                         survives, see below
1       104  ``emit_load`` in every step of a continuing slot           survives (control draw), see below
2       2    ``sum_b[16]`` stuck at 1                                   caught by limits
2       17   clock mux ``clk`` input stuck at 0                         caught by config (capture mode)
2       25   ``list_valid[11]`` not shifted when the list fills         caught by limits
2       21   bit 1 of the negated lane 3 product inverted               survives, no stimulus found yet
2       26   header clear of ``list_energy[5]`` lands on entry 4        survives, see below
2       29   status request restarted before its acknowledge falls      survives, see below
2       93   egress return taken in the cycle of ``egress_stop``        survives (control draw), see below
======= ==== ========================================================== ===========================================

Why the others change no port, from reading the RTL (no proof was run on
them):

- 6: a BIST read is taken into ``bist_dout`` only in the cycle that its own
  request returns, and a write with the read enable also high writes the
  same word (the macro only passes the data through). Functional accesses
  do not use this path.
- 21: ``select_y[2]`` changes only while no operation is issued, when
  ``select_x[2]`` is zero, so the product is zero and nothing is written.
- 28: every lane loads its accumulator with the first chip of each pass,
  and a pass is read out only after it has ended, so the reset value of an
  accumulator is never read.
- 104: the extra loads all go to the slot in progress, the loads of steps
  51 to 53 carry the same, final values, and the last one still lands
  three cycles before ``body_go``.
- 26: ``list_energy`` is read only behind ``list_valid``, and an entry
  becomes valid only together with a new energy.
- 29: the status holding register can change while pclk captures it. In a
  zero-delay simulation the capture still takes one whole value, so no run
  can see it. The clock-domain crossing check is the place for it.
- 93: the egress queue pointers and fill count clear in the same cycle
  and have priority, so the stray word is overwritten before it is read.

Mutant 21 of draw 2 needs an RLS sum with lane 3 negated (the error, the
weight update, ``T22`` or the imaginary prediction) to sit within two counts
of a rounding boundary. The limits case does not reach one, and a longer
search was not run.

======================= ================ ================
Draw (all modules)      Before           After
======================= ================ ================
default                 30 of 30         30 of 30
``--seed 1``            20 of 30         26 of 30
``--seed 2``            24 of 30         27 of 30
======================= ================ ================

The control draws stayed at 19 of 20 for both seeds and at 18 of 20 for the
default draw, whose coverage still passes (lines 99.3%, branches 97.9%).
