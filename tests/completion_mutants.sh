#!/usr/bin/env bash
# ------------------------------------------------------------------
# completion_mutants.sh   Hand mutants of the completion rule
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# The sources are copied, so that each mutant edits the copy alone.
work=build/own/completion_mutants
rm -rf $work && mkdir -p $work/signoff
cp -r rtl model tb tests $work/
cp design.json $work/
cp signoff/acs_top.toml $work/signoff/
target=$work/rtl/lane/lane_access_check.sv
cp $target $work/original.sv

# ---- one mutant ---------------------------------------------------------

status=0
mutant() {
  local name=$1 from=$2 to=$3
  cp $work/original.sv $target
  local line
  line=$(grep -n -F "$from" $target | head -1 | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "completion_mutants: $name: '$from' is not in the rule"; status=1; return
  fi
  sed -i "${line}s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$to" | sed 's/[\/&]/\\&/g')/" $target
  if BENCH_BUILD=$work/build_$name bash $work/tests/run_bench.sh +test=checks > $work/$name.log 2>&1; then
    echo "completion_mutants: $name survived"; status=1
  else
    echo "completion_mutants: $name caught by run checks"
  fi
}

# ---- the rule's conditions and outcomes -------------------------------------

# The run must pass on the rule as it stands, or no mutant counts.
if ! BENCH_BUILD=$work/build_control bash $work/tests/run_bench.sh +test=checks > $work/control.log 2>&1; then
  echo "completion_mutants: run checks fails without a mutant"; exit 1
fi

mutant upstream_stuck_0  "if (dest_upstream) begin" "if (1'b0) begin"
mutant own_stuck_0       "end else if (dest_own) begin" "end else if (1'b0) begin"
mutant own_stuck_1       "end else if (dest_own) begin" "end else if (1'b1) begin"
mutant uf_stuck_1        "if (in_fields.upstream_forward) begin" "if (1'b1) begin"
mutant uf_stuck_0        "if (in_fields.upstream_forward) begin" "if (1'b0) begin"
mutant loopback_reason   "reason = RSN_LOOPBACK;" "reason = RSN_NONE;"
mutant cr_stuck_0        "end else if (in_fields.completion_redirect) begin" "end else if (1'b0) begin"
exit $status
