# Hamal-CHT

Hamal-CHT is the time-domain channel tracker of a DTMB vehicular TV
demodulator, hardened as one flat IHP SG13G2 block (`hamal_cht`) at 120 MHz.
It takes received symbols at 7.56 Msym/s, estimates the channel impulse
response from every PN420 or PN945 header in a 16-lane correlator, tracks the
strongest taps from header to header with a two-coefficient complex RLS
predictor, and sends every body symbol on with a quadratic tap trajectory to
the equalizer. It holds six single-port SRAMs (four ring banks, the CIR
memory and the RLS history).

![Placed block](runs/place_small.png)

The block is **not signed off**. The flow reaches the clock tree, which
meets its latency and skew caps and setup with placement parasitics;
routing and GDS are the next work, and every check that needs them stands
open in `signoff/pending`.

## Targets and results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| clk, slow corner setup | 8.33 ns, 5% OCV, 0.25 ns uncertainty | WNS +0.01 ns at placement, ideal clocks | runs/place_first.rst (place1), 8e68d50 |
| divider loop | meets 120 MHz, no exception | +1.73 ns slack at placement | runs/place_first.rst (place1), 8e68d50 |
| hold, slow and fast | 50 ps uncertainty | +0.05 ns (fast) after the tree and hold repair, placement parasitics | runs/cts_second.rst (cts2), 8e68d50 |
| sustained workload, one set per beat count | `set_cycles - set_beats` = 0 | 7 - 7 = 0 | bench workload, 48dd425 |
| beats a set | 7 to 13 | 7 (TAPS = 12) | bench workload, 48dd425 |
| input stall | 0 cycles | 0 | bench workload, 48dd425 |
| ring deadline, PN945 | 1,400 symbol periods | 897 | bench workload, 48dd425 |
| clk insertion delay | 2.7 ns, both corners | 2.581 ns slow, 1.520 ns fast (late arrival), placement parasitics | runs/cts_second.rst (cts2), 8e68d50 |
| clk skew | 0.6 ns, both corners | 0.434 ns slow, 0.347 ns fast, placement parasitics | runs/cts_second.rst (cts2), 8e68d50 |
| clk setup after the tree | 8.33 ns | WNS 0.00 ns, TNS 0 (SRAM read paths at zero), placement parasitics | runs/cts_second.rst (cts2), 8e68d50 |
| outline | 1.5:1, 54% starting utilization | 2423.04 x 1625.40 um (1.49:1), 54.2% | runs/place_first.rst (place1), 8e68d50 |
| scan | 8 chains within 10% | 8 chains of 1,137 to 1,138 flops, all shift correctly (make scan-shift) | runs/place_first.rst (place1), 8e68d50 |
| static IR drop | 3% per rail | not measured | |
| size (estimate) | about 31,000 cells | 74,234 logic cells, 9,101 flops | runs/place_first.rst (place1), 8e68d50 |
| global route | no overflow | 0 overflow on Metal2 to Metal5; setup -0.15 ns on the tracker reset, hold -0.05 ns | runs/grt_first.rst (grt1), f17314b |
| SRAM macro area | at least 843,000 um2 | 843,692 um2 from the macros' LEFs, not yet read by sign-off | |

Closed: the specification, reference model and vectors, the whole RTL, the
self-checking bench (11 runs), coverage (99% of lines, 98% of branches),
mutants (30 of 30 over all modules, 18 of 20 in control logic), the
constraints by mode and the early sign-off of them on the placed database.
The bench, coverage and mutant figures are from `make ci` on a clean
checkout of 48dd425, which took 11.5 minutes.

Open: the tracker reset's fanout, which misses setup by 0.15 ns after
global routing; the SRAM read paths, which meet setup after the tree with
no margin; detailed routing, GDS, hand-off views, and every sign-off
check that needs them; the SRAM read path, whose capture flops are not yet held at
the pin row (runs/place_first.rst); the scan capture timing mode (doc/design_review.rst,
S3); the scan shift simulation on the final netlist (it passes on the
placed and clock-tree databases). Some mutants survive with no test found
that shows them at the ports, and are listed as weaknesses of the bench:
`active & need_word` in the egress (the egress queue is empty whenever the
egress is idle), a lost reset on the RLS history read-valid flag (it
empties itself within four cycles, before any use), and, in another draw,
an inverted clock pin on one trajectory slot's clock gate (it only moves
that slot's write by half a cycle in a zero-delay simulation).

## Using it

Tools that the project needs, all installed on the build machine:
`signoff` (the sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2
kit at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing check: model self-check, bench, coverage and mutants, flow through global placement with its setup and floorplan checks, early sign-off (the test command) |
| `make test` | the bench alone on the RTL |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow up to the clock tree, in `build/flow` |
| `make check-clock` | clk insertion delay and skew over every flop and SRAM clock pin, slow and fast |
| `make reset-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make scan-shift` | shift simulation through all eight chains of a database (`SCAN_ODB`) |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench |
| `model/` | bit-exact reference model, case generator, model self-check |
| `tests/cases/` | generated stimulus and expected bodies |
| `constraints/` | SDC for the flow and the func and shift modes |
| `flow/` | ORFS configuration, hooks, floorplan and setup checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
