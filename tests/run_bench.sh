#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh   Builds the testbench and runs its runs
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_PART=b12 builds the twelve-bank part and runs it at its own
# period. BENCH_BUILD moves the build and logs out of the project's
# folder.
export BENCH_PART=${BENCH_PART:-}
if [ -n "$BENCH_PART" ]; then
  design=signoff/designs/acs_top_$BENCH_PART.json
  build=${BENCH_BUILD:-build/tb/verilator_$BENCH_PART}
else
  design=design.json
  build=${BENCH_BUILD:-build/tb/verilator}
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
mkdir -p "$build"
tests/bench_files.sh > "$build/files.f"

# ---- build ----------------------------------------------------------

verilator --binary --timing -Wno-fatal -j 4 --top-module acs_tb \
  -f "$build/files.f" -Mdir "$build/obj" > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# ---- runs -----------------------------------------------------------

# Runs as the sign-off check does: from the root, the period last, and
# a pass only with BENCH PASS as the last line of the bench's own.
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

passed=0
failed=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vacs_tb" $plusargs +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- \|^FIGURE \|^\s*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-32s pass  %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-32s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH ERROR\|BENCH FAIL\|%Error' "$log" | cut -c 1-160)"
  fi
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
