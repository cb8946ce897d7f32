Hamal-CHT release notes
=======================

Release 2.0
-----------

Release 2.0 is the ``hamal_cht`` block at commit bec40ea, tagged
``v2.0``. Its figures come from the release run, ``make signoff`` on a
clean checkout of that commit on 12 threads, which routed a database
identical to route20's (run record "Second 2.0 route: route20").

What changed from release 1.1:

- The RLS engine shares one 24x24 multiplier and one accumulator, 83
  cycles a continuing slot against 54, and the rounded result is
  registered once. The flat netlist has 56,480 logic cells against 72,560
  (``make unit-cells`` on 2bd283a), and the outline was derived again at
  54% and 1.5:1: die 2310.72 x 1549.80 um (3,581,154 um2, against
  4,028,403 um2).
- After a tracker reset or a memory test with ``pclk`` stopped, the APB
  side sends the configuration copy once ``pclk`` runs again.
- Every header is matched and updated through an output stall, and a
  waiting body is released only by the header that follows it.
- The PN generators, start state and every case follow GB 20600-2006, so
  a header of the standard gives its paths at their delays.
- ``scan_en`` is timed in capture, and the timing views carry the
  sign-off's derates on their input checks.
- Registers on the clock tree's trunk nets get a leaf buffer.

The release run ended ``SIGNOFF PASS hamal_cht: 31 passed; not
applicable: frozen, levels, record``, and every own check passed (clock,
divider loop, views, scan shift, four-state reset, floorplan, proofs).
``signoff run signoff/hamal_cht.toml --release`` on the same build ended
``SIGNOFF PASS hamal_cht: 32 passed; not applicable: frozen, levels``.

============================== ==================== ====================
Figure                         Release 1.1          Release 2.0
============================== ==================== ====================
die area                       4,028,403 um2        3,581,154 um2
logic cells (unit-cells)       72,560               56,480
setup, func slow               +0.156 ns            +0.153 ns
hold, slow                     +0.314 ns            +0.031 ns
hold, fast                     +0.055 ns            +0.026 ns
clock skew, slow / fast        0.566 / 0.342 ns     0.393 / 0.274 ns
clk insertion, slow            2.285 ns             2.175 ns
body latency, PN945            897 symbols          905 symbols
static IR drop, VDD / VSS      0.10% / 0.10%        0.15% / 0.13%
power, workload, typical       52.81 mW             51.96 mW
============================== ==================== ====================

The 2.0 hand-off set is the one that ``make views`` builds. The small views
are committed under ``views/``, and the GDS, netlist and SPEF of the release
run have these checksums:

========================== ===================================== ================================================================
File                       Contents                              SHA-256
========================== ===================================== ================================================================
hamal_cht.gds              GDS, SRAMs merged                     0cca0a0de9216f70c6a43b7a1fe9e4ac0cacc5ee3a2d9a7ee13dcf22bffe9ee1
hamal_cht.v                final netlist with scan               a3cf5d49df8e8212eadf9e2ed8eeabc01509769ad299400227520500e7efaa72
hamal_cht_slow.spef        sign-off SPEF                         2c4995cb6e63ca7f1c49c7442306fae19cb66a3dd1ad1f66922372c6dda22c0b
hamal_cht_fast.spef        sign-off SPEF                         9b76e86ad1b2ac4090a61e6138a2011f034cb7a5d5ec7020c615ae731af266cc
========================== ===================================== ================================================================

Known limits of 2.0:

- The sign-off DRC covers the kit's main rules only, as at 1.1. After the
  release, a run of the extra rules on route20's GDS, which equals the
  release GDS apart from its dates, ended with no marker (run record
  "Extra DRC rules on route20").
- LVS treats the SRAMs as the kit's black boxes.
- The Liberty models cover func only. Their clock-to-output arcs carry no
  on-chip variation, so the top must derate the block's cell delays by 5%
  (integration notes, Views).
- The fast model uses SRAM views characterized at -55 C, since the kit has
  none at -40 C.
- The abstract's pins carry antenna gate and diffusion areas but no
  partial metal areas.
- The north strip between ``u_ring0`` and ``u_ring1`` holds no cells.
- Mutant survivors of the three draws (default, ``--seed 1``, ``--seed 2``)
  are proved to change no output by ``make proofs``, with the models and
  assumption that the record names.


Release 1.1
-----------

Release 1.1 is the ``hamal_cht`` block at commit 3fa8b6a, tagged
``v1.1``. Its figures come from the release run, ``make signoff`` on a
clean checkout of that commit on 12 threads (run record "Release runs").

The layout, the netlist and the views are those of release 1.0. The flow
is deterministic at a fixed thread count, and the release run routed a
database identical to release 1.0's and rebuilt the committed views
exactly. Two things changed:

- The sign-off now reads the kit's standard-cell Liberty (revision 0.1.4)
  at every corner, the library that the flow, the own checks and the
  hand-off models read. Release 1.0 was signed off on the flow platform's
  older copy (0.1.3), whose logic cells are about 3% faster, so its
  signed-off setup slack was 0.2 ns better than that of the models.
- ``make divider-loop`` times the divider's remainder loop on the sign-off
  extraction and fails on negative slack or on any exception on the loop.
  It runs inside ``make signoff``, and a planted two-cycle exception is a
  fault entry of the sign-off configuration.

The release run ended ``SIGNOFF PASS hamal_cht: 31 passed; not
applicable: frozen, levels, record``, and every own check passed (clock,
divider loop, views, scan shift, four-state reset, floorplan).
``signoff run signoff/hamal_cht.toml --release`` on the same build ended
``SIGNOFF PASS hamal_cht: 32 passed; not applicable: frozen, levels``.

============================== ==================== ====================
Figure                         Release 1.0          Release 1.1
============================== ==================== ====================
standard-cell Liberty          flow platform, 0.1.3 kit, 0.1.4
setup, func slow               +0.358 ns            +0.156 ns
hold, slow                     +0.333 ns            +0.314 ns
hold, fast                     +0.083 ns            +0.055 ns
clock skew, slow (own check)   0.566 ns             0.566 ns
power, workload, typical       52.25 mW             52.81 mW
============================== ==================== ====================

Hand-off set
------------

The small views are committed under ``views/``. The GDS, the netlist and
the SPEF are build products of ``make views`` in ``build/views``, and their
checksums below are those of the release 1.1 run. The netlist equals
release 1.0's byte for byte. The SPEF files differ from release 1.0's only
in their date line, and the GDS only in the time stamps of its library and
structure records.

========================== ===================================== ================================================================
File                       Contents                              SHA-256
========================== ===================================== ================================================================
hamal_cht.gds              GDS, SRAMs merged                     29ab428cd560bf04db6db0389475f2e2825975a5b5ed361d16ff34b74478ee8e
hamal_cht.v                final netlist with scan               29e562a7b9db51900afba5733b83eacb7e3423ae79ce1256adc22a73596c3500
hamal_cht_slow.spef        sign-off SPEF                         069f2ec4d263e677a07f1cad42b623dd8d76f17259d3f82ca11682c5672435ba
hamal_cht_fast.spef        sign-off SPEF                         0a16e792efdfb91632373b35589457129736c577239771f2f562f58f68e37596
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
  sign-off (seeds 1 and 2) caught 20 and 24 of 30 with the release's bench.
  The bench of 5a2fa81, committed after the release, catches 26 and 27 of
  30. Two of their survivors (draw 2, mutants 21 and 29) have no killing
  test, and seven are argued from the RTL to change no port, without a
  proof.
- Clock skew at slow is 0.566 ns against 0.6 ns. The latest registers sit
  in the west band between the stacked SRAMs.
- A top that is timed with the flow platform's older Liberty sees the
  block's internal setup slack about 0.2 ns better than signed off.

Open rows of the design review
------------------------------

Only C10 of the closure table is open: the kit's extra DRC rules are not
run on this block. Every other row is fixed and covered by a run.

Release 1.0
-----------

Release 1.0 is commit 54bff13, tagged ``v1.0``. Its release run ended
``SIGNOFF PASS hamal_cht: 31 passed; not applicable: frozen, levels,
record``, and its ``--release`` run ``SIGNOFF PASS hamal_cht: 32 passed;
not applicable: frozen, levels``, both on the flow platform's Liberty. Its
GDS, slow SPEF and fast SPEF had the SHA-256 checksums f106b9e7...,
dcb701e0... and b035e940... (in full in the release notes of commit
f04e4ad), and its netlist is the one listed above.
