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

Open: two other draws of the check (seeds 1 and 2, run by hand, not by
the sign-off configuration) caught 20 and 24 of 30 all-module mutants,
under the 85% bar, while the control draws caught 19 of 20. Those
survivors were not analysed. Some are rounding bits or test-mode logic
that the functional bench does not reach; others (``copy_pending``
inverted in ``cfg_sync``, the lane-gate reset in the correlator) may be
real gaps in the bench. The default draw that sign-off runs caught 30 of
30 and 18 of 20.
