#!/usr/bin/env bash
# ------------------------------------------------------------------
# enable_mutants.sh   Hand mutants of the release 2.1 gate enables
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# The sources are copied, so that each mutant edits the copy alone.
# ENABLE_MUTANTS_DIR moves the work folder. Mutants named as arguments
# run alone.
selected=" $* "
work=$(realpath -m "${ENABLE_MUTANTS_DIR:-build/own/enable_mutants}")
rm -rf "$work" && mkdir -p "$work/proof"
cp -r rtl model tb tests signoff "$work/"
cp design.json "$work/"
cp -r rtl "$work/original"
mapfile -t bench_runs < <(tests/bench_runs.sh)

# ---- benches -------------------------------------------------------------

# Runs of the locked bench. Prints the failing runs, and returns 2 when
# the bench does not build.
locked_bench() {
  local build=$1
  if BENCH_BUILD=$build bash "$work/tests/run_bench.sh" "${bench_runs[@]}" > "$build.log" 2>&1; then
    return 0
  fi
  local failed
  failed=$(awk '$2 == "FAIL" { sub(/^test=/, "", $1); print $1 }' "$build.log" | paste -sd ',' | sed 's/,/, /g')
  [ -n "$failed" ] || return 2
  echo "$failed"
  return 1
}

# Runs of the extra bench that a sign-off configuration declares, built
# from its design files, the macro models and the kit cells, and judged
# as run_bench.sh judges a run.
extra_bench() {
  local config=$1 build=$2
  mkdir -p "$build"
  (cd "$work" && python3 - "$config" > "$build/bench.txt") <<'PYTHON'
import glob
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    signoff = tomllib.load(handle)
design = json.load(open(signoff["design"]))
bench = signoff["extra_bench"][0]
files = design["files"] + bench["files"]
for macro in signoff.get("macro", []):
    files += macro.get("model", [])
files += sorted(glob.glob("tb/cells/*.v"))
print(bench["top"])
print(" ".join(bench["plusargs"]))
print("\n".join(dict.fromkeys(files)))
PYTHON
  local top
  top=$(sed -n 1p "$build/bench.txt")
  tail -n +3 "$build/bench.txt" > "$build/files.f"
  if ! (cd "$work" && verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" \
          -f "$build/files.f" -Mdir "$build/obj") > "$build/build.log" 2>&1; then
    return 2
  fi
  local plusargs name last failed=""
  for plusargs in $(sed -n 2p "$build/bench.txt"); do
    name=${plusargs#+test=}
    (cd "$work" && "$build/obj/V$top" "$plusargs" +period_ns=0.8888) > "$build/$name.log" 2>&1 || true
    last=$(grep -v '^- \|^FIGURE \|^\s*$' "$build/$name.log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$build/$name.log"; then
      failed="$failed, $top/$name"
    fi
  done
  rm -rf "$build/obj"
  [ -z "$failed" ] && return 0
  echo "${failed#, }"
  return 1
}

# ---- proof at the ports -----------------------------------------------------

# The tree's unit (gold) and the mutant's (gate) are compared as
# decoder_equiv.sh compares the decoder: the clock gates are read with
# the kit cell's latch model and each gated register becomes a register
# with a load enable on clk, every output and same-named register is
# matched, and the match is proved by induction from any start state in
# which both agree.
#
# A data register that is read only with a valid bit may differ while
# that bit is low. Such registers and the logic that they feed are left
# out of the match, and a view of each that reads 0 while its valid bit
# is low is matched in their place. The mutated gate's own enable is left
# out too. Every other output, and every register outside those groups,
# must still be equal in every cycle.
#
# The lane's RID macro is cut at its pins. Its inputs are compared as
# outputs, and its read data are one input shared by both sides, which
# holds because equal inputs give equal read data.
cat > "$work/proof/ram_cut.sv" <<'VERILOG'
(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
VERILOG

cat > "$work/proof/lane_seen.sv" <<'VERILOG'
module lane_seen
  import acs_pkg::*;
(
  input  logic                           stage10_valid,
  input  logic [DATA_BITS:0]             stage10_data,
  input  logic                           decision_valid,
  input  logic [SLOT_BITS+PORT_BITS+3:0] decision_data,
  input  logic                           second_valid,
  input  logic [SLOT_BITS+PORT_BITS+5:0] second_data,
  input  logic                           command_maint,
  input  maint_command_t                 command,
  input  logic                           status_read_valid,
  input  logic [WORD_BITS-1:0]           status_read_data,
  input  logic                           status_load_valid,
  input  logic [31:0]                    status_load_data
);

  (* keep *) logic [DATA_BITS:0]             stage10_seen;
  (* keep *) logic [SLOT_BITS+PORT_BITS+3:0] decision_seen;
  (* keep *) logic [SLOT_BITS+PORT_BITS+5:0] second_seen;
  (* keep *) maint_command_t                 command_seen;
  (* keep *) logic [WORD_BITS-1:0]           status_read_seen;
  (* keep *) logic [31:0]                    status_load_seen;

  assign stage10_seen     = stage10_valid     ? stage10_data     : '0;
  assign decision_seen    = decision_valid    ? decision_data    : '0;
  assign second_seen      = second_valid      ? second_data      : '0;
  assign command_seen     = command_maint     ? command          : '0;
  assign status_read_seen = status_read_valid ? status_read_data : '0;
  assign status_load_seen = status_load_valid ? status_load_data : '0;

endmodule

bind acs_lane lane_seen u_seen (
  .stage10_valid     (u_payload.out_valid),
  .stage10_data      ({u_payload.out_uncorrectable, u_payload.out_entry}),
  .decision_valid    (u_access_check.out_valid),
  .decision_data     ({u_access_check.out_slot, u_access_check.out_egress, u_access_check.out_reason}),
  .second_valid      (u_egress.second_valid),
  .second_data       ({u_egress.second_slot, u_egress.second_action, u_egress.second_egress, u_egress.second_reason}),
  .command_maint     (u_decode.out_maint),
  .command           (u_decode.out_command),
  .status_read_valid (u_rid_check.out_maint_status_read),
  .status_read_data  (u_status.read_word),
  .status_load_valid (|u_status.load),
  .status_load_data  (u_status.load_value)
);
VERILOG

cat > "$work/proof/decoder_seen.sv" <<'VERILOG'
module decoder_seen
  import acs_pkg::*;
(
  input  logic                 valid,
  input  logic [WORD_BITS-1:0] data
);

  (* keep *) logic [WORD_BITS-1:0] response_seen;

  assign response_seen = valid ? data : '0;

endmodule

bind cfg_decoder decoder_seen u_seen (.valid(cfg_rsp_valid), .data(cfg_rsp_data));
VERILOG

# Registers matched only through their view. In the lane these are the
# back stages' data, read with the stage's valid bit, the decode command,
# read with its maintenance bit, and the status counters' read word and
# load value, which stage 4 and the counters take only after a status
# read or write. In the decoder it is the response, read with
# cfg_rsp_valid, and the bank read data are left out as in
# decoder_equiv.sh.
lane_unmatched="w:u_payload.out_entry w:u_payload.out_uncorrectable \
  w:u_access_check.out_slot w:u_access_check.out_egress w:u_access_check.out_reason \
  w:u_egress.second_slot w:u_egress.second_action w:u_egress.second_egress w:u_egress.second_reason \
  w:u_decode.out_command w:u_status.read_word w:u_status.load_value %u %u %u %u %u %u %u %u %u %u %u"
decoder_unmatched="w:response w:bank_data w:bank_status %u %u"

# equiv_struct shares the logic that both sides have in common. It sweeps
# forwards only, because a backward sweep can pair the two sides' enables
# of the mutated gate, which then fail as a false difference.
forward_only=""
for type in not pos neg and or xor xnor reduce_and reduce_or reduce_xor reduce_xnor reduce_bool \
            shl shr sshl sshr shift shiftx lt le eq ne eqx nex ge gt add sub mul div mod \
            logic_not logic_and logic_or mux pmux bmux demux dff dffe sdff sdffe sdffce adff adffe; do
  forward_only="$forward_only -fwonly \$$type"
done

# $1 rtl folder, $2 unit, $3 side, $4 enable of the mutated gate
read_side() {
  local root=$1 unit=$2 side=$3 enable=$4 top files unmatched=""
  case $unit in
    lane)
      top=acs_lane
      files="$(cd "$work" && python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/acs_lane_1250.json"))["files"]))' \
               | sed "s|rtl/|$root/|g") $work/proof/lane_seen.sv"
      unmatched="$lane_unmatched %co*:-\$dff,\$dffe"
      ;;
    decoder)
      top=cfg_decoder
      files="$root/common/acs_pkg.sv $root/top/cfg_decoder.sv $root/common/acs_secded_dec.sv \
             $root/common/acs_clock_gate.sv $work/proof/decoder_seen.sv"
      unmatched="$decoder_unmatched %co*:-\$dff,\$dffe"
      ;;
    bist)
      top=mbist_ctrl
      files="$root/common/acs_pkg.sv $root/top/mbist_ctrl.sv $root/common/acs_sync.sv $root/common/acs_clock_gate.sv"
      ;;
  esac
  echo "read_verilog $work/tb/cells/ICGx1_ASAP7_75t_R.v"
  [ "$unit" = lane ] && echo "read_verilog -sv -lib $work/proof/ram_cut.sv"
  cat <<SCRIPT
read_slang $(echo $files) --top $top
hierarchy -top $top
proc
flatten
chformal -remove
delete t:\$print
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$dff t:\$dffe %u w:clk %co:+[CLK] %d
select -assert-none t:\$dffe %x:+[EN] t:\$dffe %d %ci*:-\$dff,\$dffe[CLK] w:clk %i
SCRIPT
  if [ "$unit" = lane ]; then
    cat <<SCRIPT
expose t:fakeram_256x64 %x:+[ce_in,we_in,addr_in,wd_in] t:fakeram_256x64 %d
expose -input t:fakeram_256x64 %x:+[rd_out] t:fakeram_256x64 %d
delete t:fakeram_256x64
opt_clean
SCRIPT
  fi
  local selection="w:$enable"
  [ -n "$unmatched" ] && selection="$unmatched w:$enable %u"
  cat <<SCRIPT
select -write $folder/$side.unmatched $selection %a w:* %i w:u_seen.*_seen %d
rename $top $side
SCRIPT
}

# $1 unit, $2 enable of the mutated gate, $3 work folder. The tree's
# unit is read from the original copy and the mutant's from the copy.
prove() {
  local unit=$1 enable=$2 folder=$3
  mkdir -p "$folder"
  {
    read_side "$work/original" "$unit" gold "$enable"
    echo "design -stash gold_design"
    read_side "$work/rtl" "$unit" gate "$enable"
    cat <<SCRIPT
design -copy-from gold_design -as gold gold
!cat $folder/gold.unmatched $folder/gate.unmatched | sed 's|^[^/]*/||' | sort -u > $folder/unmatched.txt
equiv_make -blacklist $folder/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_struct -icells$forward_only
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT
  } > "$folder/equiv.ys"
  # A proof that runs past ten minutes has not decided, and fails.
  timeout 600 yosys -q -l "$folder/equiv.log" -s "$folder/equiv.ys" > /dev/null 2>&1 \
    && grep -q "Equivalence successfully proven" "$folder/equiv.log"
}

declare -A unit_top=([lane]=acs_lane [decoder]=cfg_decoder [bist]=mbist_ctrl)
declare -A unit_ports=([lane]="the ports of acs_lane" [decoder]="the ports of cfg_decoder, cfg_rsp_data while cfg_rsp_valid" \
                       [bist]="the ports of mbist_ctrl")

# ---- control ---------------------------------------------------------------

# The benches must pass and each unit must be proved equal to itself,
# or no mutant counts.
control=0
locked_bench "$work/control_locked" > /dev/null || control=1
extra_bench signoff/acs_lane_1250.toml "$work/control_lane" > /dev/null || control=1
extra_bench signoff/acs_top_1250.toml "$work/control_top" > /dev/null || control=1
if [ $control -ne 0 ]; then
  echo "enable_mutants: a bench fails without a mutant, see $work/control_*"; exit 1
fi
for unit in lane decoder bist; do
  if ! prove $unit none "$work/proof/control_$unit"; then
    echo "enable_mutants: ${unit_top[$unit]} is not proved equal to itself, see $work/proof/control_$unit"; exit 1
  fi
done

# The proof must also see a real difference. The stage 10 entry loaded
# under back_hold replaces a held header's entry.
sed -i 's/(reset || (stage9_valid \&\& !back_hold))/(reset || stage9_valid)/' "$work/rtl/lane/lane_payload.sv"
if prove lane u_payload.u_stage10_data_gate.enable "$work/proof/control_difference"; then
  echo "enable_mutants: the proof passed a stage 10 entry loaded under back_hold"; exit 1
fi
rm -rf "$work/rtl" && cp -r "$work/original" "$work/rtl"

# ---- one mutant ---------------------------------------------------------

# A mutant is caught when a run of the locked bench fails, or else a run
# of the unit's extra bench. One that no run catches must be proved to
# change no output, or it survives. One that does not build is neither
# caught nor a survivor, and fails the script.
status=0
survivors=()
runs() {
  case $1 in
    *,*) echo "runs $1" ;;
    *)   echo "run $1" ;;
  esac
}

mutant() {
  local name=$1 unit=$2 file=$3 gate=$4 from=$5 to=$6
  [ "$selected" = "  " ] || [[ $selected == *" $name "* ]] || return 0
  rm -rf "$work/rtl" && cp -r "$work/original" "$work/rtl"
  local target=$work/rtl/$file
  if [ "$(grep -c -F -- "$from" "$target")" -ne 1 ]; then
    echo "enable_mutants: $name: '$from' is not in $file exactly once"; status=1; return
  fi
  sed -i "s/$(printf '%s' "$from" | sed 's/[][\/.*^$]/\\&/g')/$(printf '%s' "$to" | sed 's/[\/&]/\\&/g')/" "$target"

  local failed result=0
  failed=$(locked_bench "$work/build_$name") || result=$?
  rm -rf "$work/build_$name/obj"
  if [ $result -eq 1 ]; then
    echo "enable_mutants: $name caught by $(runs "$failed")"; return
  elif [ $result -eq 2 ]; then
    echo "enable_mutants: $name did not build, see $work/build_$name.log"; status=1; return
  fi

  local config=signoff/acs_top_1250.toml
  [ "$unit" = lane ] && config=signoff/acs_lane_1250.toml
  result=0
  failed=$(extra_bench $config "$work/extra_$name") || result=$?
  if [ $result -eq 1 ]; then
    echo "enable_mutants: $name caught by $(runs "$failed")"; return
  elif [ $result -eq 2 ]; then
    echo "enable_mutants: $name did not build in the extra bench, see $work/extra_$name/build.log"; status=1; return
  fi

  if prove "$unit" "$gate.enable" "$work/proof/$name"; then
    echo "enable_mutants: $name proved equivalent at ${unit_ports[$unit]}"
  else
    echo "enable_mutants: $name survived"
    survivors+=("$name")
    status=1
  fi
}

# ---- lane: stage 10 entry ------------------------------------------------

payload=(lane lane/lane_payload.sv u_payload.u_stage10_data_gate)
enable="(reset || (stage9_valid && !back_hold))"
mutant stage10_reset_dropped  "${payload[@]}" "$enable" "(stage9_valid && !back_hold)"
mutant stage10_valid_dropped  "${payload[@]}" "$enable" "(reset || !back_hold)"
mutant stage10_hold_dropped   "${payload[@]}" "$enable" "(reset || stage9_valid)"
mutant stage10_forced         "${payload[@]}" "$enable" "(1'b1)"

# ---- lane: decision slot, egress and reason ------------------------------

decision=(lane lane/lane_access_check.sv u_access_check.u_data_gate)
enable="(reset || (in_valid && !back_hold))"
mutant decision_reset_dropped "${decision[@]}" "$enable" "(in_valid && !back_hold)"
mutant decision_valid_dropped "${decision[@]}" "$enable" "(reset || !back_hold)"
mutant decision_hold_dropped  "${decision[@]}" "$enable" "(reset || in_valid)"
mutant decision_forced        "${decision[@]}" "$enable" "(1'b1)"

# ---- lane: second egress entry -------------------------------------------

second=(lane lane/lane_egress.sv u_egress.u_second_data_gate)
mutant second_reset_dropped   "${second[@]}" "$enable" "(in_valid && !back_hold)"
mutant second_valid_dropped   "${second[@]}" "$enable" "(reset || !back_hold)"
mutant second_hold_dropped    "${second[@]}" "$enable" "(reset || in_valid)"
mutant second_forced          "${second[@]}" "$enable" "(1'b1)"

# ---- lane: decode command ------------------------------------------------

command=(lane lane/lane_decode.sv u_decode.u_command_gate)
enable="(reset || (!front_hold && in_maint))"
mutant command_reset_dropped  "${command[@]}" "$enable" "(!front_hold && in_maint)"
mutant command_hold_dropped   "${command[@]}" "$enable" "(reset || in_maint)"
mutant command_maint_dropped  "${command[@]}" "$enable" "(reset || !front_hold)"
mutant command_forced         "${command[@]}" "$enable" "(1'b1)"

# ---- top: configuration request fields -----------------------------------

request=(decoder top/cfg_decoder.sv u_request_gate)
enable="(~rst_n | (state != IDLE) | beat_valid)"
mutant request_reset_dropped  "${request[@]}" "$enable" "((state != IDLE) | beat_valid)"
mutant request_state_dropped  "${request[@]}" "$enable" "(~rst_n | beat_valid)"
mutant request_beat_dropped   "${request[@]}" "$enable" "(~rst_n | (state != IDLE))"
mutant request_forced         "${request[@]}" "$enable" "(1'b1)"

# ---- top: bank read data -------------------------------------------------

bank=(decoder top/cfg_decoder.sv u_bank_gate)
enable="(~rst_n | beat_valid | (to_context & is_read))"
mutant bank_reset_dropped     "${bank[@]}" "$enable" "(beat_valid | (to_context & is_read))"
mutant bank_beat_dropped      "${bank[@]}" "$enable" "(~rst_n | (to_context & is_read))"
mutant bank_read_dropped      "${bank[@]}" "$enable" "(~rst_n | beat_valid)"
mutant bank_forced            "${bank[@]}" "$enable" "(1'b1)"

# ---- top: BIST sequencer -------------------------------------------------

active=(bist top/mbist_ctrl.sv u_active_gate)
enable="(~rst_n | busy | start)"
mutant active_reset_dropped   "${active[@]}" "$enable" "(busy | start)"
mutant active_busy_dropped    "${active[@]}" "$enable" "(~rst_n | start)"
mutant active_start_dropped   "${active[@]}" "$enable" "(~rst_n | busy)"
mutant active_forced          "${active[@]}" "$enable" "(1'b1)"

if [ ${#survivors[@]} -gt 0 ]; then
  echo "enable_mutants: ${#survivors[@]} mutants neither caught nor proved: ${survivors[*]}"
fi
exit $status
