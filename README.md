# Hamal-CHT

Hamal-CHT is the time-domain channel tracker of a DTMB vehicular TV
demodulator, hardened as one flat IHP SG13G2 block (`hamal_cht`) at 120 MHz.
It takes received symbols at 7.56 Msym/s, estimates the channel impulse
response from every PN420 or PN945 header in a 16-lane correlator, tracks the
strongest taps from header to header with a two-coefficient complex RLS
predictor, and sends every body symbol on with a quadratic tap trajectory to
the equalizer. It holds six single-port SRAMs (four ring banks, the CIR
memory and the RLS history).

![Routed block of release 2.0 (route20)](runs/route20.png)

The main branch holds release 2.0. Its RTL shares one multiplier in the RLS
engine (frozen at 2bd283a) and carries three mends made after the freeze
(5fd0ae1): the configuration copy after a tracker reset or memory test with
`pclk` stopped, every header matched and updated through an output stall,
and the PN generators of GB 20600-2006. The outline derived at the freeze
is die 2310.72 x 1549.80 um (3.58 mm2), core 2290.56 x 1527.12 um.

Release 2.0 is signed off (tag `v2.0`, commit bec40ea). Its release run,
`make signoff` on a clean checkout of that commit on 12 threads, ended
SIGNOFF PASS (31 passed) with every own check passing, and `signoff run
--release` on that build ended SIGNOFF PASS (32 passed)
(doc/release_notes.rst, runs/route_release2_second.rst). The release run
routed a database identical to route20's, the development run whose
figures the table gives. Release 1.1 (tag `v1.1`, commit 3fa8b6a) is the
one before it.

## Release 2.0

- RLS engine: one 24x24 multiplier (two 24x12 halves over two stages) and
  one accumulator issue the 56 products of a continuing slot, 83 cycles a
  slot against 54 (the specification's schedule table).
- Size (`make unit-cells` on 2bd283a): RLS engine without the divider
  12,624 cells (1.1: 28,730), flat netlist 56,480 logic cells (1.1:
  72,560).
- Mends after the freeze (runs/release2_faults.rst), each with a run of
  the extra bench that fails on the RTL of 941a14d: `pclk_stop_reset`,
  `pclk_stop_bist`, `stall_early`, `stall_late` and `gb_header`. Every
  case was regenerated from the corrected model.
- `scan_en` is timed in the capture mode with the scan ports' 16 ns, and
  the timing views carry the sign-off's derates on their input checks
  (`make check-views` holds them within 2 ps at both corners). The
  clock-to-output arcs carry no derate, and the integration notes give the
  top the `set_timing_derate` it must add.
- Clock tree: registers that the tree builder hangs on trunk nets get a
  leaf buffer, which removed route20-base's 170 ps clock slew miss.

## Closed and open

- The kit's extra DRC rules ran to their end on route20's GDS, which
  equals the release GDS apart from its dates: 862 rules with the main
  ones, no marker, 2 h 10 min (drcx20, runs/drc_extra_rules.rst). The
  sign-off configuration still leaves them out (`decks.extra_rules =
  false`), as a release of over 10,000 cells does, and `make drc-extra`
  runs them apart.
- The strip between `u_ring0` and `u_ring1` at the north edge holds no
  cells. It cannot be closed up at 1.5:1, and a region that drew the
  correlator and the ring controller into it stopped global placement
  (runs/release2_freeze.rst).
- Mutants on the mended RTL: the default draw and draws `--seed 1` and
  `--seed 2` catch 30, 27 and 29 of 30 (control 18, 20 and 19 of 20). Every
  survivor is proved by `make proofs` to change no output from a start of
  zeros (ten proofs). Those proofs model the clock gate, the multiplier and
  one SRAM bank, and assume that the units leave reset together; the
  record argues these models without a machine check
  (runs/mutants_survivors.rst). The sign-off does not read the proofs, so
  it still counts the survivors.
- The hand-off models' clock-to-output arcs carry no on-chip variation
  (one table cannot hold both derates). Without the top's derate they are
  up to 0.18 ns too lenient for setup and 0.16 ns for hold at slow.

## Targets and results

Figures from route20 (flow inputs ef6a9c6, views bec40ea), whose database
the release run of bec40ea rebuilt identically, unless another run is named.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clk, slow corner setup | 8.33 ns, 5% OCV, 0.25 ns uncertainty | +0.153 ns (func); capture with `scan_en` timed +7.789 ns | route20 |
| divider loop | meets 120 MHz, no exception | +1.407 ns on `u_rls.u_divider.remainder`, every remainder bit timed as one cycle (`make divider-loop`) | route20 |
| hold, slow and fast | 50 ps uncertainty | +0.031 ns slow, +0.026 ns fast (every mode) | route20 |
| sustained workload, one set per beat count | `set_cycles - set_beats` = 0 | 7 - 7 = 0 | route20 |
| beats a set | 7 to 13 | 7 (TAPS = 12) | route20 |
| input stall | 0 cycles | 0 | route20 |
| ring deadline, PN945 | 1,400 symbol periods | 905 | route20 |
| clk insertion delay | 2.7 ns, both corners | 2.175 ns slow, 1.054 ns fast (late arrival with the port buffer) | route20 |
| clk skew | 0.6 ns, both corners | 0.393 ns slow, 0.274 ns fast, over every flop and SRAM clock pin | route20 |
| clock to balance at the top | measured, in the Liberty models | mean clk latency 1.503 ns slow, 0.666 ns fast; pclk 0.788 and 0.343 ns (views/clock_latency.txt) | route20 |
| outline | 1.5:1, 54% starting utilization; die at most 3,850,000 um2 | 2310.72 x 1549.80 um die (3,581,154 um2), core 1.500:1, 54.5% at the floorplan | route20 |
| scan | 8 chains within 10%, shift correct | 8 chains of 1,084 or 1,085 flops; shift simulation passes on all 8 | route20 |
| static IR drop | 3% per rail | 0.15% on VDD, 0.13% on VSS at the workload's power | route20 |
| DRC, LVS | clean, no waiver | LVS clean; DRC clean on the kit's main rules (route20), and on the main and extra rules together, 862 rules (drcx20) | route20, drcx20 |
| routing | no overflow, no router violation | 0 overflow, 0 router violations | route20 |
| slew, capacitance, fanout | Liberty's limits, fanout 8 | all within (electrical passes) | route20 |
| power | workload, typical corner | 51.96 mW | route20 |
| RTL against the final netlist | proved | rtl passes | route20 |
| size (estimate) | about 31,000 cells | 56,480 logic cells in the synthesized netlist, buffers and ties aside; the specification's size section gives each unit | `make unit-cells` on 2bd283a |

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
| `make drc-extra` | the kit's extra DRC rules with the main ones on the final GDS, `drc` alone into `build/signoff/drc_extra` (over two hours, outside `make signoff`) |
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
