# Hamal-CHT

Hamal-CHT is the time-domain channel tracker of a DTMB vehicular TV
demodulator, hardened as one flat IHP SG13G2 block (`hamal_cht`) at 120 MHz.
It takes received symbols at 7.56 Msym/s, estimates the channel impulse
response from every PN420 or PN945 header in a 16-lane correlator, tracks the
strongest taps from header to header with a two-coefficient complex RLS
predictor, and sends every body symbol on with a quadratic tap trajectory to
the equalizer. It holds six single-port SRAMs (four ring banks, the CIR
memory and the RLS history).

![Routed block](runs/route_sixth.png)

The block is **signed off** at release 1.1 (tag `v1.1`, commit 3fa8b6a).
The release run, `make signoff` on a clean checkout of 3fa8b6a on 12
threads, ended SIGNOFF PASS, and every own check passed: clock insertion
delay and skew at both corners, the divider loop, the views, scan shift
through all eight chains, the four-state reset and the floorplan of the
final database. `signoff run signoff/hamal_cht.toml --release` on that
build ended SIGNOFF PASS (32 passed). The run rebuilt the committed views exactly
(doc/release_notes.rst, runs/release_runs.rst).

Release 1.1 signs off the layout of release 1.0 against the kit's
standard-cell Liberty, which the flow, the own checks and the hand-off
models read. Release 1.0 had been signed off on the flow platform's older
copy of that library, whose logic cells are about 3% faster, so its
setup slack of +0.358 ns was 0.2 ns better than that of the models.

RTL freeze is declared at commit aee4480, the last change to `rtl/`. The
outline is fixed at the freeze values in flow/die_size.tcl: die
2449.92 x 1644.30 um (4.028 mm2), core 2429.76 x 1621.62 um.

## Closed and open

Every target of the requirements is met in the release run, and
`signoff/pending` is empty. These items stay open:

- The DRC runs the kit's main rules. Its extra rules ran flat on one
  thread, and two of their parts had not finished after 3.5 h in signoff5,
  so the sign-off configuration leaves them out (`decks.extra_rules =
  false`), as the sign-off does at a release of over 10,000 cells, and
  every run prints that they were not run. The extra rules are not checked
  on this block.
- Clock skew at slow is 0.566 ns against the 0.6 ns limit. The latest
  registers sit between the stacked SRAMs in the west, behind one branch
  buffer that drives five wires across the stack (runs/signoff_sixth.rst).
- Two draws of the mutant check other than the sign-off's (seeds 1 and
  2), run by hand, caught 20 and 24 of 30 mutants with the bench of the
  release. The bench of 5a2fa81, which follows the release, catches 26 and
  27 of 30, and the sign-off's draw still 30 of 30. Of the survivors left,
  seven are argued from the RTL to change no port, without a proof, and
  two (draw 2, mutants 21 and 29) have no killing test
  (runs/mutants_survivors.rst).

## Targets and results

Figures from the release run of release 1.1 (`make signoff` on a clean
checkout of 3fa8b6a, runs/release_runs.rst) unless another run is named.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| clk, slow corner setup | 8.33 ns, 5% OCV, 0.25 ns uncertainty | +0.156 ns (func; shift and capture +7.81 ns) | release 1.1, 3fa8b6a |
| divider loop | meets 120 MHz, no exception | +1.253 ns on `u_rls.u_divider.remainder`, every remainder bit timed as one cycle (`make divider-loop` on the sign-off run's slow extraction) | release 1.1, 3fa8b6a |
| hold, slow and fast | 50 ps uncertainty | +0.314 ns slow, +0.055 ns fast (every mode) | release 1.1, 3fa8b6a |
| SRAM input hold (R7) | reported at both corners | worst per macro: +0.314 ns slow (u_ring3), +0.093 ns fast (u_ring0), own check on the sign-off extraction | release 1.1, 3fa8b6a |
| sustained workload, one set per beat count | `set_cycles - set_beats` = 0 | 7 - 7 = 0 | release 1.1, 3fa8b6a |
| beats a set | 7 to 13 | 7 (TAPS = 12) | release 1.1, 3fa8b6a |
| input stall | 0 cycles | 0 | release 1.1, 3fa8b6a |
| ring deadline, PN945 | 1,400 symbol periods | 897 | release 1.1, 3fa8b6a |
| clk insertion delay | 2.7 ns, both corners | 2.285 ns slow, 1.122 ns fast (late arrival with the port buffer) | release 1.1, 3fa8b6a |
| clk skew | 0.6 ns, both corners | 0.566 ns slow, 0.342 ns fast, over every flop and SRAM clock pin | release 1.1, 3fa8b6a |
| clock to balance at the top | measured, in the Liberty models | mean clk latency 1.670 ns slow, 0.754 ns fast; pclk 0.676 and 0.291 ns (views/clock_latency.txt) | release 1.1, 3fa8b6a |
| outline | 1.5:1, 54% starting utilization | 2449.92 x 1644.30 um die, core 1.498:1, 53.0% with scan at the floorplan (utilization of this netlist in the fixed outline) | release 1.1, 3fa8b6a |
| scan | 8 chains within 10%, shift correct | 8 chains of 1,160 to 1,161 flops, each ending on a clk flop; shift simulation passes on all 8 | release 1.1, 3fa8b6a |
| static IR drop | 3% per rail | 0.10% (1.24 mV) on VDD, 0.10% (1.26 mV) on VSS at the workload's power, fed at the block's TopMetal1 pins | release 1.1, 3fa8b6a |
| DRC, LVS | clean, no waiver | LVS clean; DRC clean on the kit's main rules (590 rules), extra rules not run | release 1.1, 3fa8b6a |
| routing | no overflow, no router violation | 0 router violations, 0 antenna violations after the repair round | release 1.1, 3fa8b6a |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | all within (electrical passes) | release 1.1, 3fa8b6a |
| power | workload, typical corner | 52.81 mW | release 1.1, 3fa8b6a |
| RTL against the final netlist | proved | rtl passes | release 1.1, 3fa8b6a |
| size (estimate) | about 31,000 cells | 72,560 logic cells and 9,285 flops in the synthesized netlist, buffers and ties aside; the specification's size section gives each unit | release 1.1 (`make unit-cells` on its checkout), 3fa8b6a |

## Using it

Tools that the project needs, all installed on the build machine:
`signoff` (the sign-off command), OpenROAD-flow-scripts at `$FLOW_HOME`
with OpenROAD and Yosys, KLayout, Magic and Netgen (used by `signoff`),
Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 kit at
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing check: model self-check, bench, coverage and mutants, flow through global placement with its setup and floorplan checks, early sign-off (the test command) |
| `make test` | the bench alone on the RTL |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow in `build/flow`, up to the GDS |
| `make views` | hand-off views in `build/views` (doc/integration.rst) |
| `make signoff` | the whole sign-off: the flow to GDS, the views, `signoff run` with every group, then the own checks below |
| `make check-clock` | clk insertion delay and skew over every flop and SRAM clock pin after the tree, slow and fast |
| `make check-clock-final` | the same on the routed block from the sign-off run's extraction, written to `build/views/clock_latency.txt` |
| `make divider-loop` | the divider's remainder loop on the sign-off run's slow extraction, failing on negative slack or any exception on it |
| `make check-floorplan` | outline, macros, pins, layers, supply and scan chains (ends, order, balance) of the final database |
| `make check-views` | the hand-off views against the final database, the pin plan and the latency report |
| `make unit-cells` | cells, flops and area of each unit from a hierarchical synthesis |
| `make pin-table` | rewrites the pin and strap tables of the integration notes from the final database |
| `make reset-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make scan-shift` | shift simulation through all eight chains of a database (`SCAN_ODB`) |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench |
| `model/` | bit-exact reference model, case generator, model self-check |
| `tests/` | generated cases, the four-state reset check and the scan shift check |
| `constraints/` | SDC for the flow, the func, shift and capture modes, and the views |
| `flow/` | ORFS configuration, hooks, the repair round on the routed block, own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
