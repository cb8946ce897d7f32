First global route
==================

Global routing ran on cts2's database (commit f17314b), 8 threads, 24 min
32 s with the flow's repair after routing. Timing uses global-route
parasitics.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          554942        211209           38.06%             0 /  0 /  0
  Metal3          658647        326630           49.59%             0 /  0 /  0
  Metal4          558440         40571            7.27%             0 /  0 /  0
  Metal5          648931         89578           13.80%             0 /  0 /  0
  Total          2420960        667988           27.59%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 6388646 um

There is no overflow anywhere, the mouths of the ring bands included.
Metal4 carries little, because the SRAMs block it and the grid leaves
Metal4 free elsewhere. One antenna violation was repaired with a jumper.

========================== ============== ==================================================
Item                       grt1           Worst path
========================== ============== ==================================================
setup WNS / TNS, slow      -0.15 / -1.28  ``u_bist.bist_active`` to ``u_select.list_energy[0][68]``
hold WNS, fast             -0.05 ns       ``u_ring2.data_reg[27]`` to ``u_ring1.u_macro``
overflow                   0
========================== ============== ==================================================

The repair after routing started at -0.570 ns (``u_traj.step_i``) and
ended its hold pass at +0.012 ns, and the report after it still shows the
two misses above. The setup miss is the tracker reset: ``bist_active`` ORs
into the reset of every functional flop, about 8,000 loads, and its tree
crosses the die in one cycle. The reset should be registered again near
each unit (a small RTL change, since a synchronous reset may take a cycle
longer), instead of repairing the tree. The hold miss is an SRAM input
whose wrapper register sits away from its macro.

Not run: detailed routing, antennas after it, parasitic extraction.
