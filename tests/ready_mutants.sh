#!/usr/bin/env bash
# ------------------------------------------------------------------
# ready_mutants.sh   Hand mutants of the configuration ready logic
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# The sources are copied, so that each mutant edits the copy alone.
work=$PWD/build/own/ready_mutants
rm -rf "$work" && mkdir -p "$work/signoff"
cp -r rtl model tb tests "$work/"
cp design.json "$work/"
cp signoff/acs_top.toml "$work/signoff/"
target=$work/rtl/top/cfg_decoder.sv
cp "$target" "$work/original.sv"

# ---- one mutant ---------------------------------------------------------

# A mutant is caught when one of its runs fails. One that does not
# build is neither caught nor a survivor, and fails the script.
status=0
mutant() {
  local name=$1 from=$2 to=$3
  shift 3
  cp "$work/original.sv" "$target"
  local line
  line=$(grep -n -F "$from" "$target" | head -1 | cut -d: -f1 || true)
  if [ -z "$line" ]; then
    echo "ready_mutants: $name: '$from' is not in the decoder"; status=1; return
  fi
  sed -i "${line}s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$to" | sed 's/[\/&]/\\&/g')/" "$target"

  if BENCH_BUILD=$work/build_$name bash "$work/tests/run_bench.sh" "$@" > "$work/$name.log" 2>&1; then
    echo "ready_mutants: $name survived"; status=1
    return
  fi
  local run
  run=$(awk '$2 == "FAIL" { sub(/^test=/, "", $1); print $1; exit }' "$work/$name.log")
  if [ -z "$run" ]; then
    echo "ready_mutants: $name did not build, see $work/$name.log"; status=1
  else
    echo "ready_mutants: $name caught by run $run"
  fi
}

# ---- the ready register's next state ------------------------------------

config_runs=(+test=config +test=checks +test=resets +test=reset_timing +test=bist)

# The runs must pass on the decoder as it stands, or no mutant counts.
if ! BENCH_BUILD=$work/build_control bash "$work/tests/run_bench.sh" "${config_runs[@]}" > "$work/control.log" 2>&1; then
  echo "ready_mutants: the configuration runs fail without a mutant"; exit 1
fi

# Only run config holds the response back.
mutant respond_as_idle     "(state > RESPOND)" "(state == RESPOND)" +test=config
mutant rsp_ready_inverted  "(state == RESPOND) & cfg_rsp_ready" "(state == RESPOND) & ~cfg_rsp_ready" +test=config

# Without response_taken, ready rises one cycle late, from IDLE. The
# interface specification (section 5.3) allows that, so no run is
# expected to fail on it.
mutant taken_stuck_0       "assign response_taken   = (state == RESPOND) & cfg_rsp_ready;" "assign response_taken   = 1'b0;" "${config_runs[@]}"

# Each ~beat_valid covers for the other. A beat is only in flight in IDLE
# or DATA, and in DATA neither term of the last branch is set, so
# ready_next is the same whichever of the two is dropped.
mutant beat_term_dropped   "& ~beat_valid & accept_enable;" "& accept_enable;" "${config_runs[@]}"
mutant idle_ignores_beat   "((state == IDLE) & ~beat_valid)" "(state == IDLE)" "${config_runs[@]}"

# accept_enable is low through table initialization and BIST.
mutant enable_dropped      "& ~beat_valid & accept_enable;" "& ~beat_valid;" +test=resets +test=bist
exit $status
