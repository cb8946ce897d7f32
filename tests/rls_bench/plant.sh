#!/bin/bash
# Runs the rls_engine bench on a copy of rtl/ with one schedule error and expects it to fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${RLS_BENCH_OUT:-$root/build/rls_bench}/planted

fail() {
  echo "plant: FAIL, $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out/rtl" || fail "cannot make $out"
cp "$root"/rtl/*.sv "$out/rtl/" || fail "cannot copy rtl/"

# k1.re issues at step 41 instead of 42, so it multiplies by the quotient one
# divider cycle before the last one.
original="7'd42: issue = product(X_PI1_RE, Y_R,"
planted="7'd41: issue = product(X_PI1_RE, Y_R,"
engine=$out/rtl/rls_engine.sv
[ "$(grep -cF "$original" "$engine")" -eq 1 ] || fail "the k1.re step is not in $root/rtl/rls_engine.sv as expected"
grep -qF "7'd41:" "$engine" && fail "step 41 is already used in $root/rtl/rls_engine.sv"
sed -i "s/$original/$planted/" "$engine"
diff "$root/rtl/rls_engine.sv" "$engine"
[ $? -eq 1 ] || fail "the plant did not change the engine"

RLS_RTL_DIR=$out/rtl RLS_BENCH_OUT=$out/bench "$root/tests/rls_bench/run.sh" > "$out/run.log" 2>&1
status=$?
grep -E '^rls_bench: (MISMATCH|NOT HIT|FAIL|PASS)' "$out/run.log" | head -n 12
[ "$status" -ne 0 ] || fail "the bench passed the planted engine, log in $out/run.log"
grep -qE '^rls_bench: FAIL, [1-9][0-9]* mismatches' "$out/run.log" \
  || fail "the bench failed without a mismatch, log in $out/run.log"
echo "plant: PASS, the bench fails on the planted engine"
