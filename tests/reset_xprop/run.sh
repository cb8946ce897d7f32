#!/bin/bash
# Four-state reset check of hamal_cht on Icarus
#
# Arguments go to iverilog, e.g. -Preset_xprop_tb.CLK_RESET_CYCLES=1.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reset_xprop
compile_limit=300
run_limit=300

fail() {
  echo "reset_xprop: FAIL, $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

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

rtl=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list from design.json"
mapfile -t rtl_files < <(printf '%s\n' "$rtl" | sed "s|^|$root/|")

mkdir -p "$build"
cd "$build" || fail "cannot enter $build"

# The bench comes first so that its timescale also covers the RTL.
timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -s reset_xprop_tb -o reset_xprop.vvp "$@" \
  "$root/tests/reset_xprop/reset_xprop_tb.sv" "${rtl_files[@]}" "${models[@]}" > compile.log 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' compile.log | tail -n 40
  fail "iverilog exit status $status, log in $build/compile.log"
fi

start=$(date +%s)
timeout "$run_limit" vvp -n reset_xprop.vvp > simulation.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
cat simulation.log
if [ "$status" -ne 0 ]; then
  fail "vvp exit status $status after ${seconds} s, log in $build/simulation.log"
fi
grep -q '^reset_xprop: PASS' simulation.log || fail "no PASS line, log in $build/simulation.log"
grep -q 'FAIL' simulation.log && fail "FAIL line in $build/simulation.log"
echo "reset_xprop: simulation took ${seconds} s"
