# Hamal-CHT

Hamal-CHT is the time-domain channel tracker of a DTMB vehicular TV
demodulator, hardened as one flat IHP SG13G2 block (`hamal_cht`) at 120 MHz.
It takes received symbols at 7.56 Msym/s, estimates the channel impulse
response from every PN420 or PN945 header in a 16-lane correlator, tracks the
strongest taps from header to header with a two-coefficient complex RLS
predictor, and sends every body symbol on with a quadratic tap trajectory to
the equalizer. It holds six single-port SRAMs (four ring banks, the CIR
memory and the RLS history).

![Routed block of release 1.1](runs/route_sixth.png)

The main branch holds release 2.0, which is **not signed off yet**. Its
RTL shares one multiplier in the RLS engine and is frozen at commit
2bd283a, and the outline derived from it is smaller: die
2310.72 x 1549.80 um (3.58 mm2), core 2290.56 x 1527.12 um, 54.0% with scan
at the floorplan (run place20, runs/release2_freeze.rst). The last
signed-off release is 1.1 (tag `v1.1`, commit 3fa8b6a): `make signoff` on a
clean checkout ended SIGNOFF PASS with every own check passing, and
`signoff run --release` on that build ended SIGNOFF PASS (32 passed)
(doc/release_notes.rst, runs/release_runs.rst). The table below gives the
release 1.1 figures unless a 2.0 run is named.

## Release 2.0 so far

- RLS engine: one 24x24 multiplier (two 24x12 halves over two stages) and
  one accumulator issue the 56 products of a continuing slot, 83 cycles a
  slot against 54 (the specification's schedule table). The rounded result
  is registered once before the result registers load. The locked bench
  passes on it, with body latency 906 symbol periods against 897.
- Size (`make unit-cells` on 2bd283a): RLS engine without the divider
  12,624 cells (1.1: 28,730; target at most 18,000), flat netlist 56,480
  logic cells (1.1: 72,560; target at most 64,000).
- Placement (place20, slow corner, placement parasitics): worst RLS path
  +0.800 ns (the partial product); the rounding path that set 1.1's worst
  slack ends at +1.229 ns. Worst overall -0.065 ns on a trajectory path
  that the tree step's repair closes.
- `make rls-bench`: the engine alone against the model over 334 slots,
  with saturation at every narrowing point, rounding ties, every m and a
  clamped divider. It runs in `make ci` and fails on a product issued one
  step early (`make rls-bench-plant`).
- The abstract LEF gives each pin the antenna gate and diffusion area
  behind it, checked by `make check-views`.
- Clock tree scripts for the skew (branch copy, later taps for leading
  clock gates, SRAM taps that keep their lead through the repair round).
  On the 2.0 placement, slow skew at global route is 0.433 ns against
  0.510 ns with the 1.1 scripts, and every SRAM leads the latest register
  by at least 0.19 ns (runs cts20-base and cts20-new, runs/cts_fourth.rst).
  No routed or extracted figure of the new tree exists yet.
- A first route of the 2.0 block with the 1.1 clock scripts and without
  the repair round (route20-base, runs/route_release2_first.rst) routed
  with 0 router violations. Its sign-off missed setup by 0.010 ns, SRAM
  input hold by 0.023 ns, and the clock slew limit at one history capture
  flop, whose leaf clock net spreads over 800 um. That net must be split
  in the tree step before the release run.

## Closed and open

Release 2.0 is open. Not done yet:

- The flow to GDS, the sign-off and the own checks on the 2.0 database,
  the hand-off views from it, and the release run from a clean checkout.
  The die-area goal (at most 3,850,000 um2) is met by the outline, but no
  sign-off run has judged it yet.
- The kit's extra DRC rules have never run to their end on this block.
  The sign-off configuration leaves them out (`decks.extra_rules = false`),
  as a release of over 10,000 cells does, and every run prints that.
- The strip between `u_ring0` and `u_ring1` at the north edge holds no
  cells. It cannot be closed up at 1.5:1, and a region that drew the
  correlator and the ring controller into it stopped global placement
  (runs/release2_freeze.rst).
- Mutants on the 2.0 RTL: the default draw and draws `--seed 1` and
  `--seed 2` catch 30, 27 and 29 of 30. Of the nine survivors, two are
  killed by the extra bench (tests/extra) and seven are proved by
  `make proofs` to change no output, from a start of zeros. Those proofs
  model the clock gate, the multiplier and one SRAM bank, and assume that
  the units leave reset together; the record argues these models without
  a machine check (runs/mutants_survivors.rst). The sign-off does not read
  the proofs, so it still counts the seven as survivors.

## Targets and results

Figures from the release run of release 1.1 (`make signoff` on a clean
checkout of 3fa8b6a, runs/release_runs.rst) unless another run is named.
They describe the signed-off 1.1 layout, not the 2.0 RTL on this branch.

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
Verilator, Icarus Verilog, SymbiYosys with Yices (for `make proofs`), Python 3 with NumPy, and the IHP SG13G2 kit at
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the landing check: model self-check, bench, coverage and mutants, the RLS engine bench, flow through global placement with its setup and floorplan checks, early sign-off (the test command) |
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
| `make rls-bench` | the RLS engine alone against the model (in `make ci`); `make rls-bench-plant` runs it on a copy with one schedule error and expects a failure |
| `make pin-table` | rewrites the pin and strap tables of the integration notes from the final database |
| `make reset-xprop` | four-state Icarus simulation: no control output unknown after reset |
| `make scan-shift` | shift simulation through all eight chains of a database (`SCAN_ODB`) |
| `make proofs` | k-induction proofs that the surviving mutants of the three mutant draws change no output (in `make signoff`) |

`build/` may be a link to a scratch folder; every result is rebuilt from
the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface description, integration notes, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking testbench |
| `model/` | bit-exact reference model, case generator, model self-check |
| `tests/` | generated cases, the RLS engine bench, the four-state reset check and the scan shift check |
| `constraints/` | SDC for the flow, the func, shift and capture modes, and the views |
| `flow/` | ORFS configuration, hooks, the repair round on the routed block, own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
