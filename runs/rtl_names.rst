Register names and the rtl check
================================

The sign-off check ``rtl`` pairs the final netlist's flops with the RTL's
registers by name. signoff1 left 596 RTL registers and 520 netlist flops
without a partner. Two trials looked for the cause, each a ``signoff run
... --only rtl`` on a netlist made from commit 5f9b562 (the synthesized
netlist as ``files.synth``, an early database of the same netlist in place
of the final one), 4 threads, about 15 minutes each.

============ ======================================== ============ ============ ===========
Run          Synthesis                                RTL unpaired netlist      not proved
                                                                   unpaired
============ ======================================== ============ ============ ===========
rtl-a        the flow's own (read_slang defaults)     596          520          2,074 points
rtl-b        read_slang ``--no-implicit-memories``    951          900          2,242 points
============ ======================================== ============ ============ ===========

Cause, from rtl-a's ``points.txt`` and a synthesis of ``tap_select``
alone: read_slang takes an unpacked array such as ``list_energy [TAPS]``
as a memory, and the flow's ``memory`` pass merges its twelve 32-bit words
into three 128-bit words before mapping them to flops. The flops are then
named ``u_select.list_energy[0][0]`` to ``[2][127]``, while the check's own
reading of the RTL maps the memory word by word and names them
``u_select.list_energy[j][b]``. The same holds for ``list_lag``,
``list_valid``, ``u_traj.step_q`` and ``step_i``, ``table_delay`` and the
RLS operand arrays; the 62 SRAM mask inputs ``u_cir.u_macro/A_BM`` are
reported different because their register, ``mem_cir_bm``, is among the
unpaired ones. With ``--no-implicit-memories`` (rtl-b) the arrays become
flat vectors (``list_energy[0]`` to ``[383]``) and fewer flops pair.

rtl-b is not adopted.

Second round
------------

The check reads the RTL more than one way. Its ``read_slang-written``
reading (``proc -norom``, ``flatten``, ``memory_collect``, ``memory_map``)
runs no memory sharing and no FSM pass, so every array word keeps its own
flops as ``u_select.list_energy[j][b]``. The flow's synthesis was brought
to that shape before mapping instead of renaming flops afterwards:
``flow/synth_names.tcl`` (the canonicalize hook) runs ``proc`` and
``memory -nowiden -nordff`` on the read design, so the arrays become flops
word by word with their read registers untouched. Three trials, each the
flow's synthesis and floorplan of commit 278d067 with the hook, then
``signoff run ... --only rtl`` (with equiv for the first) on the floorplan
database in place of the final one:

============ ========================================= ============ ============ ============ =====================
Run          Synthesis                                 RTL unpaired netlist      differ       verdict
                                                                    unpaired
============ ========================================= ============ ============ ============ =====================
rtl-a        hook, FSM pass on                         165          52           1,281 + 62   fail, equiv pass
rtl-b        hook, ``-nofsm``                          n/a          n/a          0            pass, 30 points on
                                                                                              random cycles
rtl-c        hook, ``-nofsm``, every flop kept         n/a          n/a          0            pass, full proof
============ ========================================= ============ ============ ============ =====================

In rtl-a the names paired but the FSM pass had recoded ``u_select.state``
one-hot, and everything that reads the state, the ranked list among them,
then differed. With the FSM pass off (rtl-b) the check passed: 30 of
30,458 compare points rest on 20,000 random cycles, which the check allows
and notes. rtl-c also set ``keep`` on every flop before synthesis and gave a
full proof in 60 s, at the cost of 120 flops that the flow otherwise merges
(equal sign-extension bits of ``u_traj.step_q`` and ``step_i``, among
others) and 14,765 um2 more cell area. The flow takes rtl-b: the
canonicalize hook and ``SYNTH_ARGS = -noabc -nofsm`` (commit 39d4e78).
Logic cell area at the floorplan, buffers aside: 1,032,588 um2 in rtl-b
against 1,052,245 um2 in rtl-a and 1,075,769 um2 in signoff2 (5f9b562).
