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

The block is **signed off** at release 1.0 (tag `v1.0`, commit 54bff13).
The release run, `make signoff` on a clean checkout of 54bff13 on 12
threads, ended SIGNOFF PASS, and every own check passed: clock insertion
delay and skew at both corners, the views, scan shift through all eight
chains, the four-state reset and the floorplan of the final database.
`signoff run signoff/hamal_cht.toml --release` on that build ended
SIGNOFF PASS. The release run rebuilt the committed views exactly, and its
figures equal those of signoff6 below (doc/release_notes.rst).

The DRC runs the kit's main rules. Its extra rules ran flat on one thread,
and two of their parts had not finished after 3.5 h in signoff5, so the
sign-off configuration leaves them out (`decks.extra_rules = false`), as
the sign-off does at a release of over 10,000 cells, and every run prints
that they were not run. The extra rules are not checked on this block.

RTL freeze is declared at commit aee4480, the last change to `rtl/`. The
outline is fixed at the freeze values in flow/die_size.tcl: die
2449.92 x 1644.30 um (4.028 mm2), core 2429.76 x 1621.62 um.

## Targets and results

Figures from signoff6 (`make signoff` on a clean checkout of ef13f40,
runs/signoff_sixth.rst) unless another run is named.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| clk, slow corner setup | 8.33 ns, 5% OCV, 0.25 ns uncertainty | +0.358 ns (func; shift and capture +7.82 ns) | signoff6, ef13f40 |
| divider loop | meets 120 MHz, no exception | +1.75 ns on `u_rls.u_divider.remainder`, OpenSTA on the sign-off run's slow extraction | signoff1, 66df4eb |
| hold, slow and fast | 50 ps uncertainty | +0.333 ns slow, +0.083 ns fast (every mode) | signoff6, ef13f40 |
| SRAM input hold (R7) | reported at both corners | worst per macro: +0.314 ns slow (u_ring3), +0.093 ns fast (u_ring0), own check on the sign-off extraction | signoff6, ef13f40 |
| sustained workload, one set per beat count | `set_cycles - set_beats` = 0 | 7 - 7 = 0 | signoff6, ef13f40 |
| beats a set | 7 to 13 | 7 (TAPS = 12) | signoff6, ef13f40 |
| input stall | 0 cycles | 0 | signoff6, ef13f40 |
| ring deadline, PN945 | 1,400 symbol periods | 897 | signoff6, ef13f40 |
| clk insertion delay | 2.7 ns, both corners | 2.285 ns slow, 1.122 ns fast (late arrival with the port buffer) | signoff6, ef13f40 |
| clk skew | 0.6 ns, both corners | 0.566 ns slow, 0.342 ns fast, over every flop and SRAM clock pin | signoff6, ef13f40 |
| clock to balance at the top | measured, in the Liberty models | mean clk latency 1.670 ns slow, 0.754 ns fast; pclk 0.676 and 0.291 ns (views/clock_latency.txt) | signoff6, ef13f40 |
| outline | 1.5:1, 54% starting utilization | 2449.92 x 1644.30 um die, core 1.498:1, 53.0% with scan at the floorplan (utilization of this netlist in the fixed outline) | signoff6, ef13f40 |
| scan | 8 chains within 10%, shift correct | 8 chains of 1,160 to 1,161 flops, each ending on a clk flop; shift simulation passes on all 8 | signoff6, ef13f40 |
| static IR drop | 3% per rail | 0.10% on VDD (1.23 mV), 0.10% on VSS (1.24 mV) at the workload's power, fed at the block's TopMetal1 pins | signoff6, ef13f40 |
| DRC, LVS | clean, no waiver | LVS clean; DRC clean on the kit's main rules (590 rules), extra rules not run | signoff6, ef13f40 |
| routing | no overflow, no router violation | 0 router violations, 0 antenna violations after the repair round | signoff6, ef13f40 |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | all within (electrical passes) | signoff6, ef13f40 |
| power | workload, typical corner | 52.25 mW | signoff6, ef13f40 |
| RTL against the final netlist | proved | rtl passes | signoff6, ef13f40 |
| size (estimate) | about 31,000 cells | 72,560 logic cells and 9,285 flops in the synthesized netlist, buffers and ties aside; the specification's size section gives each unit | make unit-cells, 39d4e78 |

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
