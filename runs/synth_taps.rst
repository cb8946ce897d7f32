First synthesis and the choice of TAPS
======================================

The whole block was synthesized with the project flow (``make synth``,
ORFS with ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``, slow-corner Liberty) at
commit 4897e8e with ``TAPS`` = 16, and again with ``TAPS`` = 12 as flow
variant ``taps12``. Counts are from ``synth_stat.txt``. Logic cells leave
out buffers and ties, which ABC's buffering adds and the floorplan removes
(``REMOVE_ABC_BUFFERS``).

========= ============ ============ ======= ============== ==========
TAPS      all cells    logic cells  flops   logic area um2 buffers
========= ============ ============ ======= ============== ==========
16        162,926      78,434       9,810   1,127,375      84,486
12        157,830      75,892       8,820   1,069,301      81,932
========= ============ ============ ======= ============== ==========

Both are about 2.5 times the planned 31,000 cells. The unit-level
estimates made while the RTL was written show where the cells go: the RLS
engine with four 24x24 multipliers is 19,000 to 24,000 cells on its own,
the trajectory generator about 12,000 (208 bits of state a slot and an adder
pair per slot), the selector about 10,000, and the front end about 9,700.
``TAPS`` moves the total by only 3%, because the RLS engine does not scale
with it.

``TAPS`` is set to 12, the allowed value nearest the plan. The size check
of sign-off allows 1.5 times the locked ``cells`` of 62,000, so 75,892
logic cells pass it. The planned figure stays 31,000 in the requirements;
the difference is recorded here and in the specification, and nothing was
cut from the function to meet it.

Synthesis itself first ran for over 50 minutes inside Yosys's generic ABC
pass on the flat design. With ``SYNTH_ARGS = -noabc`` only the flow's final
ABC mapping runs, and synthesis takes 1 min 15 s.
