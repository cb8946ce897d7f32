Hamal-CHT release 1.0
=====================

Release 1.0 is the ``hamal_cht`` block at commit 54bff13, tagged
``v1.0``. Its figures come from the release run, ``make signoff`` on a clean
checkout of that commit on 12 threads (run record "Release run"). The
release commit holds the views that signoff6 built from the same flow
inputs, and the release run's ``rebuilt`` check holds them equal to its own.

The release run ended ``SIGNOFF PASS hamal_cht: 31 passed; not applicable:
frozen, levels, record``, and every own check passed (clock, views, scan
shift, four-state reset, floorplan). ``signoff run signoff/hamal_cht.toml
--release`` on the same build ended ``SIGNOFF PASS hamal_cht: 32 passed;
not applicable: frozen, levels``.

Hand-off set
------------

The small views are committed under ``views/``. The GDS, the netlist and
the SPEF are build products of ``make views`` in ``build/views``, and their
checksums below are those of the release run.

========================== ===================================== ================================================================
File                       Contents                              SHA-256
========================== ===================================== ================================================================
hamal_cht.gds              GDS, SRAMs merged                     f106b9e76d03df67bb0fcfd91ed9fa4456ce5e13a1c090e110ac09c56d76c182
hamal_cht.v                final netlist with scan               29e562a7b9db51900afba5733b83eacb7e3423ae79ce1256adc22a73596c3500
hamal_cht_slow.spef        sign-off SPEF                         dcb701e0d3160dad67466d6f56c1cdb89fa2df96c893719d16cebfc4232634a4
hamal_cht_fast.spef        sign-off SPEF                         b035e940ccedd71a8d6609ccf8a358bef8fea95d91c0f03bee132f7b93b278e9
========================== ===================================== ================================================================

The integration notes describe the pins, clocks, resets, memory test, scan,
supply and keep-outs.

Known limits
------------

- The DRC covers the kit's main rules only. Its extra rules (fill, latch-up
  and others) run flat on one thread and had not finished after 3.5 h on
  this block, so they were not run, as at any release of over 10,000 cells.
  The chip's own DRC should run them on the merged GDS.
- LVS treats the SRAMs as the kit's black boxes.
- The Liberty models cover func only. Shift and capture must be timed on
  the netlist with the parasitics and the mode's constraints.
- The fast model uses SRAM views characterized at -55 C, since the kit has
  none at -40 C.
- The abstract carries no antenna data for the pins.
- The RTL comparison rests on 20,000 random cycles for 30 of its 30,458
  compare points (divider operands and two trajectory registers).
- Two mutants of the sign-off draw survive the bench (the egress
  ``active & need_word`` term and the divider reset as seen from
  ``u_rls.read_valid``). Neither changes what the ports do, as the runs
  record "Surviving mutants" shows. Two other draws run outside the
  sign-off caught fewer than 85% of their mutants, and those survivors were
  not analysed.
- Clock skew at slow is 0.566 ns against 0.6 ns. The latest registers sit
  in the west band between the stacked SRAMs.

Open rows of the design review
------------------------------

Only C10 of the closure table is open: the kit's extra DRC rules are not
run on this block. Every other row is fixed and covered by a run.
