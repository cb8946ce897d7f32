# Hamal-CHT

Hamal-CHT is the time-domain channel tracker of a DTMB vehicular TV
demodulator, hardened as one flat IHP SG13G2 block (`hamal_cht`) at 120 MHz.
It takes received symbols at 7.56 Msym/s, estimates the channel impulse
response from every PN420 or PN945 header in a 16-lane correlator, tracks the
strongest taps from header to header with a two-coefficient complex RLS
predictor, and sends every body symbol on with a quadratic tap trajectory to
the equalizer. It holds six single-port SRAMs (four ring banks, the CIR
memory and the RLS history).

![Routed block](runs/route_small.png)

The block is **not signed off**. @STATUS@

RTL freeze: the RTL is frozen at commit 5e7adb6 with the wrapper change of
aee4480 (`rtl/` has not changed since aee4480). The die is 2423.04 x
1625.40 um (3.938 mm2). After the freeze an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

@TABLE@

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
