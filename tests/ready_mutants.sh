#!/usr/bin/env bash
# ------------------------------------------------------------------
# ready_mutants.sh   Hand mutants of the configuration ready logic
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# The sources are copied, so that each mutant edits the copy alone.
# READY_MUTANTS_DIR moves the work folder.
work=$(realpath -m "${READY_MUTANTS_DIR:-build/own/ready_mutants}")
rm -rf "$work" && mkdir -p "$work/signoff" "$work/proof"
cp -r rtl model tb tests "$work/"
cp design.json "$work/"
cp signoff/acs_top.toml "$work/signoff/"
target=$work/rtl/top/cfg_decoder.sv
cp "$target" "$work/original.sv"
start=$SECONDS

for tool in yosys sby yosys-smtbmc z3 python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "ready_mutants: $tool is not installed, so the proofs cannot run"; exit 1
  fi
done

# ---- edits -------------------------------------------------------------

# $1 text, $2 replacement, $3 output. The first line of the tree's
# decoder that holds the text is changed.
edit() {
  local from=$1 to=$2 output=$3 line
  line=$(grep -n -F "$from" "$work/original.sv" | head -1 | cut -d: -f1 || true)
  [ -n "$line" ] || return 1
  sed "${line}s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$to" | sed 's/[\/&]/\\&/g')/" \
    "$work/original.sv" > "$output"
}

# ---- link invariants ---------------------------------------------------

# The invariants are bound into the decoder. The proof checks them from
# the cycle after the first reset cycle, and the induction at the ports
# assumes them in every cycle.
for form in checked assumed; do
  parameter=""
  [ $form = assumed ] && parameter=" #(.FROM_RESET(1'b0))"
  cat > "$work/proof/link_$form.sv" <<VERILOG
bind cfg_decoder ready_link_invariants$parameter u_link (
  .clk         (clk),
  .rst_n       (rst_n),
  .idle        (state == IDLE),
  .data        (state == DATA),
  .ready       (ready),
  .beat_valid  (beat_valid),
  .expect_data (expect_data),
  .write_beat  ((beat_data[63:60] == OPC_WRITE) | (beat_data[63:60] == OPC_RAW_WRITE))
);
VERILOG
done

# $1 decoder, $2 folder. Proved by k-induction on the decoder alone.
# Returns 0 when proved, 1 when a trace from reset breaks an invariant
# and 2 when the proof did not decide. The base case runs to depth 12,
# because a request reaches RESPOND in step 6 and a decoder that breaks
# an invariant there must be refused with a trace.
link_proof() {
  local decoder=$1 folder=$2
  mkdir -p "$folder"
  cat > "$folder/link.sby" <<SBY
[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_verilog ICGx1_ASAP7_75t_R.v
read_slang acs_pkg.sv cfg_decoder.sv acs_secded_dec.sv acs_clock_gate.sv ready_link_invariants.sv link_checked.sv --top cfg_decoder
hierarchy -top cfg_decoder
proc
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
prep -top cfg_decoder

[files]
$work/tb/cells/ICGx1_ASAP7_75t_R.v
$work/rtl/common/acs_pkg.sv
cfg_decoder.sv $decoder
$work/rtl/common/acs_secded_dec.sv
$work/rtl/common/acs_clock_gate.sv
$work/tests/ready_link_invariants.sv
$work/proof/link_checked.sv
SBY
  # A proof that runs past ten minutes has not decided, and fails.
  timeout 600 sby -f -d "$folder/sby" "$folder/link.sby" > "$folder/link.log" 2>&1 || true
  if grep -q "DONE (PASS" "$folder/link.log" && grep -q "successful proof by k-induction" "$folder/link.log"; then
    return 0
  elif grep -q "DONE (FAIL" "$folder/link.log"; then
    return 1
  fi
  return 2
}

# ---- proof at the decoder's ports ---------------------------------------

# The tree's decoder (gold) and the candidate (gate) are read with the
# kit cell's latch model in the clock gates, and each gated register
# becomes a register with a load enable on clk. Only ports and registers
# keep their names, so that exactly those are matched. A bounded proof
# from one shared start state, with reset asserted in the first cycle,
# shows them matched for the first ten cycles. The induction shows that
# they stay matched once matched for five, with the link invariants
# assumed on the gold side only, where link_proof has proved them from
# the second cycle on.
read_decoder() {
  local decoder=$1 extra=$2
  cat <<SCRIPT
read_verilog $work/tb/cells/ICGx1_ASAP7_75t_R.v
read_slang $work/rtl/common/acs_pkg.sv $decoder $work/rtl/common/acs_secded_dec.sv $work/rtl/common/acs_clock_gate.sv $extra --top cfg_decoder
hierarchy -top cfg_decoder
proc
flatten
chformal -lower
delete t:\$print
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$dff t:\$dffe %u w:clk %co:+[CLK] %d
select -assert-none t:\$dffe %x:+[EN] t:\$dffe %d %ci*:-\$dff,\$dffe[CLK] w:clk %i
select -assert-none w:* a:init %i
rename -hide w:* x:* %d t:\$dff t:\$dffe %u %co:+[Q] w:* %i %d
SCRIPT
}

# equiv_struct shares the logic that both sides have in common. It sweeps
# forwards only, because a backward sweep pairs nets inside the mutated
# term, which then fail as a false difference.
forward_only=""
for type in not pos neg and or xor xnor reduce_and reduce_or reduce_xor reduce_xnor reduce_bool \
            shl shr sshl sshr shift shiftx lt le eq ne eqx nex ge gt add sub mul div mod \
            logic_not logic_and logic_or mux pmux bmux demux dff dffe sdff sdffe sdffce adff adffe; do
  forward_only="$forward_only -fwonly \$$type"
done

# Every gate register that equiv_struct has not merged starts at its gold
# register's value.
cat > "$work/proof/pairs.py" <<'PYTHON'
import json
import sys

netlist, prefix = sys.argv[1:3]
miter = json.load(open(netlist))["modules"]["miter"]
arguments = []
for name, cell in sorted(miter["cells"].items()):
    if cell["type"] not in ("$dff", "$dffe"):
        continue
    gate = name.removeprefix("$driver$")
    if not gate.endswith("_gate"):
        continue
    if miter["netnames"].get(gate, {}).get("bits") != cell["connections"]["Q"]:
        sys.exit(f"pairs.py: {name} does not drive {gate} alone")
    arguments.append(f"-set-init {gate} {gate.removesuffix('_gate')}_gold")
print(prefix, " ".join(arguments))
PYTHON

# $1 candidate decoder, $2 folder. Returns 0 when proved equal, 1 when
# the bounded proof finds a difference and 2 when the proof did not
# decide.
equal_proof() {
  local candidate=$1 folder=$2
  mkdir -p "$folder"
  {
    read_decoder "$work/original.sv" "$work/tests/ready_link_invariants.sv $work/proof/link_assumed.sv"
    cat <<SCRIPT
chformal -remove c:* c:u_link.* %d
chformal -assert2assume c:u_link.*
select -assert-none t:\$assert
select -assert-min 1 t:\$assume
rename cfg_decoder gold
design -stash gold_design

SCRIPT
    read_decoder "$candidate" ""
    cat <<SCRIPT
chformal -remove
rename cfg_decoder gate

design -copy-from gold_design -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct -icells$forward_only
design -save equiv_design

equiv_miter -trigger -cmp miter equiv
hierarchy -top miter
write_json $folder/miter.json
!python3 $work/proof/pairs.py $folder/miter.json "sat -seq 10 -set-at 1 rst_n 0 -prove trigger 0 -show-outputs -verify" > $folder/start.ys
script $folder/start.ys

design -load equiv_design
equiv_simple -seq 5
equiv_induct -set-assumes -seq 5
equiv_status -assert
SCRIPT
  } > "$folder/equal.ys"
  # A proof that runs past ten minutes has not decided, and fails.
  timeout 600 yosys -q -l "$folder/equal.log" -s "$folder/equal.ys" > /dev/null 2>&1 || true
  if grep -q "SAT proof finished - no model found: SUCCESS" "$folder/equal.log" \
     && grep -q "Equivalence successfully proven" "$folder/equal.log"; then
    return 0
  elif grep -q "SAT proof finished - model found: FAIL" "$folder/equal.log"; then
    return 1
  fi
  return 2
}

# The registers and ports that differ first in the bounded proof.
difference() {
  awk '$2 ~ /^\\cmp_/ && $3 == "0" { sub(/^\\cmp_/, "", $2); print $1, $2 }' "$1/equal.log" | sort -n -k1,1 -k2 \
    | awk 'NR == 1 { step = $1 } $1 == step { names = names (names ? ", " : "") $2 }
           END { if (names) print names " in step " step; else print "no signal named" }'
}

# ---- control -------------------------------------------------------------

config_runs=(+test=config +test=checks +test=resets +test=reset_timing +test=bist)

# The runs must pass on the decoder as it stands, or no mutant counts.
if ! BENCH_BUILD=$work/build_control bash "$work/tests/run_bench.sh" "${config_runs[@]}" > "$work/control.log" 2>&1; then
  echo "ready_mutants: the configuration runs fail without a mutant"; exit 1
fi
echo "ready_mutants: the configuration runs pass without a mutant"

# The tree's decoder must hold its link invariants and be proved equal
# to itself.
result=0
link_proof "$work/original.sv" "$work/proof/link_control" || result=$?
if [ $result -ne 0 ]; then
  echo "ready_mutants: the link invariants are not proved on the tree's decoder, see $work/proof/link_control"; exit 1
fi
echo "ready_mutants: link invariants proved on the tree's decoder by k-induction"
result=0
equal_proof "$work/original.sv" "$work/proof/equal_control" || result=$?
if [ $result -ne 0 ]; then
  echo "ready_mutants: the tree's decoder is not proved equal to itself, see $work/proof/equal_control"; exit 1
fi
echo "ready_mutants: the tree's decoder proved equal to itself at its ports"

# Both proofs must also refuse a real difference. With cfg_rsp_ready
# inverted in response_taken the decoder takes a command while it
# responds, and without accept_enable ready rises during table
# initialization.
if ! edit "(state == RESPOND) & cfg_rsp_ready" "(state == RESPOND) & ~cfg_rsp_ready" "$work/proof/rsp_ready_inverted.sv" \
   || ! edit "& ~beat_valid & accept_enable;" "& ~beat_valid;" "$work/proof/enable_dropped.sv"; then
  echo "ready_mutants: the refused decoders cannot be made, since a ready term is not in the decoder"; exit 1
fi
result=0
link_proof "$work/proof/rsp_ready_inverted.sv" "$work/proof/link_rsp_ready_inverted" || result=$?
if [ $result -ne 1 ]; then
  echo "ready_mutants: the link invariant proof did not refuse rsp_ready_inverted"; exit 1
fi
echo "ready_mutants: link invariant proof refuses rsp_ready_inverted" \
     "($(grep -o 'failed assertion [^ ]*' "$work/proof/link_rsp_ready_inverted/link.log" | head -1 | sed 's/.*[.]//'))"
for name in enable_dropped rsp_ready_inverted; do
  result=0
  equal_proof "$work/proof/$name.sv" "$work/proof/equal_$name" || result=$?
  if [ $result -ne 1 ]; then
    echo "ready_mutants: the proof at the ports did not refuse $name"; exit 1
  fi
  echo "ready_mutants: proof at the ports refuses $name (first difference: $(difference "$work/proof/equal_$name"))"
done

# ---- one mutant ---------------------------------------------------------

# A mutant is caught when one of its runs fails. One that no run
# catches must be proved to change no output of the decoder, or else be
# a change that the specification allows, or it survives. One that does
# not build is neither caught nor a survivor, and fails the script.
declare -A allowed
status=0
caught=0
proved=0
permitted=0
survived=0
mutant() {
  local name=$1 from=$2 to=$3
  shift 3
  if ! edit "$from" "$to" "$target"; then
    echo "ready_mutants: $name: '$from' is not in the decoder"; status=1; return
  fi

  if ! BENCH_BUILD=$work/build_$name bash "$work/tests/run_bench.sh" "$@" > "$work/$name.log" 2>&1; then
    local run
    run=$(awk '$2 == "FAIL" { sub(/^test=/, "", $1); print $1; exit }' "$work/$name.log")
    if [ -z "$run" ]; then
      echo "ready_mutants: $name did not build, see $work/$name.log"; status=1
    else
      echo "ready_mutants: $name caught by run $run"
      caught=$((caught + 1))
    fi
    return
  fi

  local result=0
  equal_proof "$target" "$work/proof/$name" || result=$?
  if [ $result -eq 0 ]; then
    echo "ready_mutants: $name proved equal at the decoder's ports"
    proved=$((proved + 1))
  elif [ $result -eq 1 ] && [ -n "${allowed[$name]:-}" ]; then
    echo "ready_mutants: $name changes the ports (first difference: $(difference "$work/proof/$name")) as the ${allowed[$name]}, not counted"
    permitted=$((permitted + 1))
  elif [ $result -eq 1 ]; then
    echo "ready_mutants: $name survived, the proof finds a difference ($(difference "$work/proof/$name"))"
    survived=$((survived + 1)); status=1
  else
    echo "ready_mutants: $name survived, the proof did not decide, see $work/proof/$name"
    survived=$((survived + 1)); status=1
  fi
}

# ---- the ready register's next state ------------------------------------

# Only run config holds the response back.
mutant respond_as_idle     "(state > RESPOND)" "(state == RESPOND)" +test=config
mutant rsp_ready_inverted  "(state == RESPOND) & cfg_rsp_ready" "(state == RESPOND) & ~cfg_rsp_ready" +test=config

# Without response_taken, ready rises one cycle later, from IDLE. A
# request is taken at the earliest in the cycle after the previous
# response, so the later cycle is within the rule.
allowed[taken_stuck_0]="interface specification allows (section 5.3, a request is taken at the earliest in the cycle after the previous response)"
mutant taken_stuck_0       "assign response_taken   = (state == RESPOND) & cfg_rsp_ready;" "assign response_taken   = 1'b0;" "${config_runs[@]}"

# Each ~beat_valid covers for the other. A beat is only in flight in IDLE
# or DATA (link_in_idle_or_data), and in DATA no term of the last branch
# is set.
mutant beat_term_dropped   "& ~beat_valid & accept_enable;" "& accept_enable;" "${config_runs[@]}"
mutant idle_ignores_beat   "((state == IDLE) & ~beat_valid)" "(state == IDLE)" "${config_runs[@]}"

# accept_enable is low through table initialization and BIST.
mutant enable_dropped      "& ~beat_valid & accept_enable;" "& ~beat_valid;" +test=resets +test=bist

echo "ready_mutants: $caught caught, $proved proved equal, $permitted allowed by the specification," \
     "$survived survived ($((SECONDS - start)) s)"
exit $status
