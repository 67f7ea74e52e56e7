#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_fourstate.sh   Four-state runs of the testbench
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_PART=b12 runs the twelve-bank part at its own period.
# FOURSTATE_DIR moves the logs out of the bench's build folder.
export BENCH_PART=${BENCH_PART:-}
if [ -n "$BENCH_PART" ]; then
  design=signoff/designs/acs_top_$BENCH_PART.json
else
  design=design.json
fi
build=${FOURSTATE_DIR:-build/tb/fourstate}
mkdir -p "$build"
tests/bench_files.sh > "$build/files.f"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  code=0
  # shellcheck disable=SC2086
  tools/fourstate.sh "$build/files.f" "$log" $plusargs +period_ns="$period" || code=$?
  # The bench itself reports a control output that is X or Z once
  # reset has acted.
  last=$(grep -v '^- \|^FIGURE \|^\s*$\|warning:' "$log" | tail -n 1)
  unknown=$(grep -c 'unknown control output\|tap_tdo unknown\|tap_tdo [xz]' "$log" || true)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$unknown" -eq 0 ]; then
    passed=$((passed + 1))
    printf '%-32s pass\n' "$name"
  else
    failed=$((failed + 1))
    printf '%-32s FAIL  exit %s, %s unknown outputs: %s\n' "$name" "$code" "$unknown" \
      "$(grep -m 1 'ERROR\|BENCH FAIL' "$log" | cut -c 1-160)"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
