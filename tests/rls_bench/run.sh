#!/bin/bash
# rls_engine bench on Icarus against the reference model
#
# RLS_RTL_DIR (default rtl/) gives the folder of hamal_pkg.sv, clock_gate.sv,
# nr_divider.sv, rls_engine.sv and sram_256x64.sv, RLS_BENCH_OUT (default
# build/rls_bench) the output folder and RLS_BENCH_SEED the stimulus seed.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$root/tests/rls_bench
out=${RLS_BENCH_OUT:-$root/build/rls_bench}
seed=${RLS_BENCH_SEED:-1}
generate_limit=120
compile_limit=120
run_limit=120
check_limit=120

fail() {
  echo "rls_bench: FAIL, $*"
  exit 1
}

for tool in iverilog vvp timeout python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

rtl=$(cd "${RLS_RTL_DIR:-$root/rtl}" 2> /dev/null && pwd) || fail "RTL folder ${RLS_RTL_DIR:-} not found"
sources=()
for name in hamal_pkg clock_gate nr_divider rls_engine sram_256x64; do
  [ -f "$rtl/$name.sv" ] || fail "$rtl/$name.sv not found"
  sources+=("$rtl/$name.sv")
done

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "$model not found"
done

mkdir -p "$out" || fail "cannot make $out"
cd "$out" || fail "cannot enter $out"
rm -f stimulus.txt rls_bench.vvp simulation.log events.log check.log
echo "rls_bench: engine $rtl/rls_engine.sv"
head -n 4 "$rtl/rls_engine.sv" | sed 's/^/rls_bench:   /'

timeout "$generate_limit" python3 "$bench/rls_bench.py" generate --seed "$seed" --out stimulus.txt
status=$?
[ "$status" -eq 0 ] || fail "stimulus generation exit status $status"

# The package goes ahead of the bench, which imports it, and the bench ahead of the
# rest, so that its timescale covers them.
timeout "$compile_limit" iverilog -g2012 -DFUNCTIONAL -s rls_bench_tb -o rls_bench.vvp \
  "${sources[0]}" "$bench/rls_bench_tb.sv" "${sources[@]:1}" "${models[@]}" > compile.log 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' compile.log | tail -n 40
  fail "iverilog exit status $status, log in $out/compile.log"
fi

start=$(date +%s)
timeout "$run_limit" vvp -n rls_bench.vvp +stimulus=stimulus.txt +log=events.log > simulation.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ "$status" -ne 0 ]; then
  tail -n 20 simulation.log
  fail "vvp exit status $status after ${seconds} s, log in $out/simulation.log"
fi
[ -s events.log ] || fail "no event log, see $out/simulation.log"

timeout "$check_limit" python3 "$bench/rls_bench.py" check --stimulus stimulus.txt --log events.log | tee check.log
status=${PIPESTATUS[0]}
echo "rls_bench: simulation took ${seconds} s"
[ "$status" -eq 0 ] || fail "checker exit status $status, report in $out/check.log"
grep -q '^rls_bench: PASS' check.log || fail "no PASS line in $out/check.log"
