#!/bin/bash
# Scan shift simulation of a hamal_cht database on Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scan_shift
database=${SCAN_ODB:-$root/build/flow/results/ihp-sg13g2/hamal_cht/base/3_place.odb}
export_limit=300
compile_limit=600
run_limit=900

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for tool in openroad iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$database" ] || fail "$database not found"
database=$(realpath "$database")
netlist=$build/hamal_cht.v

# SCAN_NETLIST, an edited copy for example, is simulated against the chains of the database.
if [ -n "${SCAN_NETLIST:-}" ]; then
  [ -f "$SCAN_NETLIST" ] || fail "$SCAN_NETLIST not found"
  netlist=$(realpath "$SCAN_NETLIST")
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "$model not found"
done

mkdir -p "$build"
cd "$build" || fail "cannot enter $build"
rm -f chains.txt hamal_cht_delayed.v scan_shift.vvp simulation.log
start=$(date +%s)

# Netlist and chains
SCAN_ODB=$database NETLIST_FILE=$build/hamal_cht.v CHAINS_FILE=$build/chains.txt \
  timeout "$export_limit" openroad -exit -no_init -threads 1 "$root/tests/scan_shift/scan_netlist.tcl" \
  > export.log 2>&1
status=$?
grep '^scan_shift:' export.log
[ "$status" -eq 0 ] || fail "openroad exit status $status, log in $build/export.log"
[ -s chains.txt ] || fail "no chains traced in $database"

# Every flop output is delayed by 1 ns in the simulated copy. The cell models have no delays, so
# a clock through buffers or a clock gate reaches its flops a few delta cycles after the
# previous flop in the chain has already changed its output.
awk '
  /^ *sg13g2_s?dfrbpq?_[0-9]+ / { flop = 1 }
  flop && match($0, /\.Q\([^)]+\)/) {
    net = substr($0, RSTART + 3, RLENGTH - 4)
    delayed[++count] = net
    $0 = substr($0, 1, RSTART - 1) ".Q(flop_q_" count ")" substr($0, RSTART + RLENGTH)
  }
  flop && /\);$/ { flop = 0 }
  /^endmodule/ {
    for (i = 1; i <= count; i++) {
      print " assign #1 " delayed[i] " = flop_q_" i ";"
    }
  }
  { print }
' "$netlist" > hamal_cht_delayed.v || fail "cannot write $build/hamal_cht_delayed.v"

# The bench comes first so that its timescale also covers the netlist.
timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o scan_shift.vvp \
  "$root/tests/scan_shift/scan_shift_tb.sv" hamal_cht_delayed.v "${models[@]}" > compile.log 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' compile.log | tail -n 40
  fail "iverilog exit status $status, log in $build/compile.log"
fi

simulation_start=$(date +%s)
timeout "$run_limit" vvp -n scan_shift.vvp +chains=chains.txt > simulation.log 2>&1
status=$?
end=$(date +%s)
grep '^scan_shift:' simulation.log
[ "$status" -eq 0 ] || fail "vvp exit status $status after $(( end - simulation_start )) s, log in $build/simulation.log"

chains=$(wc -l < chains.txt)
passed=$(grep -c '^scan_shift: chain .* PASS$' simulation.log)
echo "scan_shift: $passed of $chains chains pass, simulation $(( end - simulation_start )) s, total $(( end - start )) s"
[ "$passed" -eq "$chains" ] || fail "$(( chains - passed )) of $chains chains"
echo "scan_shift: PASS"
