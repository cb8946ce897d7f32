# Hamal-CHT

Hamal-CHT is the time-domain channel tracker of a DTMB vehicular TV
demodulator, hardened as one flat IHP SG13G2 block (`hamal_cht`) at 120 MHz.
It takes received symbols at 7.56 Msym/s, estimates the channel impulse
response from every PN420 or PN945 header in a 16-lane correlator, tracks the
strongest taps from header to header with a two-coefficient complex RLS
predictor, and sends every body symbol on with a quadratic tap trajectory to
the equalizer. It holds six single-port SRAMs (four ring banks, the CIR
memory and the RLS history).

![Routed block](runs/route_second.png)

The block is **not signed off**. `make signoff` has run end to end on a
clean checkout of 5f9b562 (run signoff2, runs/signoff_second.rst): setup,
hold, DRC, LVS, IR drop, power, equivalence and every other group pass
except three: two SRAM address pins 0.02 ns over their transition limit and
11 scan ports without a buffer (electrical), one scan chain ending on a
pclk register (crossings), and the RTL comparison, which cannot pair the
flops of merged array words (runs/rtl_names.rst). Each miss stands in
`signoff/pending` with its figure and cause.
Of the own checks, scan shift, the four-state reset check and the clock
latency check passed in signoff2; `make check-floorplan` stopped with a
script error on the routed database (flow/check_floorplan.tcl, line 252: a
via shape has no layer method), so its final-database result is missing
and counts as a failure. It passes on the placed database in CI.

RTL freeze is declared at commit aee4480, the last change to `rtl/`. The die
is 2449.92 x 1644.30 um (4.028 mm2). After the freeze an RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures from `make signoff` on a clean checkout of 66df4eb (run signoff1,
runs/signoff_first.rst) unless another run is named; signoff2 (5f9b562,
runs/signoff_second.rst) is the latest whole run.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| clk, slow corner setup | 8.33 ns, 5% OCV, 0.25 ns uncertainty | +0.093 ns, extracted | signoff2, 5f9b562 |
| divider loop | meets 120 MHz, no exception | +1.75 ns on `u_rls.u_divider.remainder`, OpenSTA on the sign-off run's slow extraction | signoff1, 66df4eb |
| hold, slow and fast | 50 ps uncertainty | +0.163 ns slow, +0.008 ns fast | signoff2, 5f9b562 |
| SRAM input hold (R7) | reported at both corners | worst per macro in `clock_latency.txt`: +0.147 ns slow, +0.054 ns fast (u_hist), own estimate on the sign-off extraction | signoff2, 5f9b562 |
| sustained workload, one set per beat count | `set_cycles - set_beats` = 0 | 7 - 7 = 0 | signoff1, 66df4eb |
| beats a set | 7 to 13 | 7 (TAPS = 12) | signoff1, 66df4eb |
| input stall | 0 cycles | 0 | signoff1, 66df4eb |
| ring deadline, PN945 | 1,400 symbol periods | 897 | signoff1, 66df4eb |
| clk insertion delay | 2.7 ns, both corners | 2.221 ns slow, 1.073 ns fast (late arrival) | signoff2, 5f9b562 |
| clk skew | 0.6 ns, both corners | 0.542 ns slow, 0.315 ns fast | signoff2, 5f9b562 |
| outline | 1.5:1, 54% starting utilization | 2449.92 x 1644.30 um die, core 1.498:1, 54.1% | signoff1, 66df4eb |
| scan | 8 chains within 10%, shift correct | 8 chains of 1,170 to 1,171 flops, all shift (make scan-shift on the final database) | signoff1, 66df4eb |
| static IR drop | 3% per rail | 0.11% on VDD, 0.13% on VSS at the workload's power, fed at the block's TopMetal1 pins | signoff1, 66df4eb |
| DRC, LVS | clean, no waiver | DRC clean in every part of the deck, LVS clean | signoff2, 5f9b562 |
| routing | no overflow, no router violation | 0 overflow, 0 violations, 0 antenna violations | signoff1, 66df4eb |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | 2 SRAM address pins at 0.614 and 0.598 ns (limit 0.595); 11 scan ports without a buffer | signoff2, 5f9b562 |
| size (estimate) | about 31,000 cells | 74,258 logic cells and 9,365 flops in the synthesized netlist, buffers and ties aside (size check passes) | signoff1, 66df4eb |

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
| `make check-floorplan` | outline, macros, pins, layers, supply and scan chains of the final database |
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
