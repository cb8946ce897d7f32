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

The flow keeps its synthesis (rtl-b is not adopted). A remedy that keeps
the RTL frozen is a rename of the merged-word flops to the RTL's word and
bit after synthesis; it is not written yet, and ``rtl`` stays open.
