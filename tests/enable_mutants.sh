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
# matched, and the match is proved by induction. The induction shows
# that both sides stay matched once they have been matched for five
# cycles, and a bounded proof from one shared start state, with reset
# asserted in the first cycle, shows that they are matched for the first
# six cycles.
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

cat > "$work/proof/bist_seen.sv" <<'VERILOG'
module bist_seen
  import acs_pkg::*;
(
  input  logic                      busy,
  input  logic [5:0]                element,
  input  logic [ROW_BITS-1:0]       step,
  input  logic                      second,
  input  logic                      op_enable,
  input  logic                      op_write,
  input  logic [ROW_BITS-1:0]       op_addr,
  input  logic                      op_data,
  input  logic [2:0]                read_valid,
  input  logic [2:0][ROW_BITS-1:0]  read_addr
);

  (* keep *) logic [ROW_BITS+6:0]       march_seen;
  (* keep *) logic [ROW_BITS+1:0]       operation_seen;
  (* keep *) logic [2:0][ROW_BITS-1:0]  read_seen;

  assign march_seen     = busy      ? {element, step, second}      : '0;
  assign operation_seen = op_enable ? {op_write, op_addr, op_data} : '0;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      read_seen[k] = read_valid[k] ? read_addr[k] : '0;
    end
  end

endmodule

bind mbist_ctrl bist_seen u_seen (
  .busy       (busy),
  .element    (element),
  .step       (step),
  .second     (second),
  .op_enable  (op_enable),
  .op_write   (op_write),
  .op_addr    (op_addr),
  .op_data    (op_data),
  .read_valid (read_valid),
  .read_addr  (read_addr)
);
VERILOG

# Registers matched only through their view. In the lane these are the
# back stages' data, read with the stage's valid bit, the decode command,
# read with its maintenance bit, and the status counters' read word and
# load value, which stage 4 and the counters take only after a status
# read or write. In the decoder it is the response, read with
# cfg_rsp_valid, and the bank read data are left out as in
# decoder_equiv.sh.
#
# In the BIST sequencer they are the march position, read while busy,
# the operation, read with op_enable, and the read addresses, each read
# with its read_valid bit. start reloads the march position, and the top
# reads op_write, op_addr and op_data only through the macros' test
# inputs, which the lanes and banks use only while their registered
# test enable is high.
lane_unmatched="w:u_payload.out_entry w:u_payload.out_uncorrectable \
  w:u_access_check.out_slot w:u_access_check.out_egress w:u_access_check.out_reason \
  w:u_egress.second_slot w:u_egress.second_action w:u_egress.second_egress w:u_egress.second_reason \
  w:u_decode.out_command w:u_status.read_word w:u_status.load_value %u %u %u %u %u %u %u %u %u %u %u"
decoder_unmatched="w:response w:bank_data w:bank_status %u %u"
bist_unmatched="w:element w:step w:second w:op_write w:op_addr w:op_data w:read_addr %u %u %u %u %u %u"

# equiv_struct shares the logic that both sides have in common. It sweeps
# forwards only, because a backward sweep can pair the two sides' enables
# of the mutated gate, which then fail as a false difference.
forward_only=""
for type in not pos neg and or xor xnor reduce_and reduce_or reduce_xor reduce_xnor reduce_bool \
            shl shr sshl sshr shift shiftx lt le eq ne eqx nex ge gt add sub mul div mod \
            logic_not logic_and logic_or mux pmux bmux demux dff dffe sdff sdffe sdffce adff adffe; do
  forward_only="$forward_only -fwonly \$$type"
done

# Register bits of a netlist written as JSON, named for the sat command.
# "reset PREFIX FOLDER" prints PREFIX with a -prove of the value of every
# register bit whose next state is a constant, and lists the others.
# "pairs PREFIX" prints PREFIX with a -set-init that starts each register
# of the gate side at the value of the gold side's register. A register
# that equiv_struct has merged is one cell and needs none.
cat > "$work/proof/registers.py" <<'PYTHON'
import json
import sys

mode, netlist, prefix = sys.argv[1:4]
top = next(module for module in json.load(open(netlist))["modules"].values()
           if int(module["attributes"].get("top", "0"), 2))

names = {}
for name, net in top["netnames"].items():
    width = len(net["bits"])
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, str):
            continue
        index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
        names.setdefault(bit, []).append((net["hide_name"], name.startswith("u_seen."), name.count("["),
                                          len(name), name, index))


def bit_name(bit):
    name, index = min(names[bit])[-2:]
    if any(character in name for character in ", {}") or f"{name}[{index}]" in top["netnames"]:
        sys.exit(f"registers.py: {name} cannot be named in a sat command")
    return f"{name}[{index}]"


registers = {}
for name, cell in top["cells"].items():
    if cell["type"] in ("$dff", "$dffe"):
        registers[name] = cell
    elif cell["type"].startswith("$") and ("ff" in cell["type"] or "latch" in cell["type"]):
        sys.exit(f"registers.py: {name} is a {cell['type']}")

arguments = []
if mode == "reset":
    folder, released_netlist = sys.argv[4:6]
    released = {}
    for name, cell in next(module for module in json.load(open(released_netlist))["modules"].values()
                           if int(module["attributes"].get("top", "0"), 2))["cells"].items():
        if name in registers:
            released[name] = cell["connections"]["D"]
    reset, unreset = {}, {}
    for name, cell in registers.items():
        for data, free, bit in zip(cell["connections"]["D"], released[name], cell["connections"]["Q"]):
            wire = bit_name(bit)
            if data in ("0", "1") and free != data:
                reset[wire] = data
                arguments.append(f"-prove {wire} 1'b{data}")
            else:
                unreset[wire] = data
    if not reset:
        sys.exit("registers.py: no register has a reset value")
    for file, group in (("reset.txt", reset), ("unreset.txt", unreset)):
        with open(f"{folder}/{file}", "w") as handle:
            counts = {}
            for wire in group:
                counts[wire.rsplit("[", 1)[0]] = counts.get(wire.rsplit("[", 1)[0], 0) + 1
            for wire, count in sorted(counts.items()):
                handle.write(f"{wire:48} {count:5} bits\n")
else:
    for name, cell in sorted(registers.items()):
        gold = registers.get(name.removesuffix("_gate") + "_gold")
        if name.endswith("_gate") and gold is not None:
            for gate_bit, gold_bit in zip(cell["connections"]["Q"], gold["connections"]["Q"]):
                arguments.append(f"-set-init {bit_name(gate_bit)} {bit_name(gold_bit)}")
print(prefix, " ".join(arguments))
PYTHON

declare -A unit_top=([lane]=acs_lane [decoder]=cfg_decoder [bist]=mbist_ctrl)
declare -A unit_ports=([lane]="the ports of acs_lane" [decoder]="the ports of cfg_decoder, cfg_rsp_data while cfg_rsp_valid" \
                       [bist]="the ports of mbist_ctrl, op_write, op_addr and op_data while op_enable")

# The lane's units take their reset from reset_chain, so it is the
# register that starts asserted. The others take rst_n.
declare -A reset_net=([lane]=reset_chain [decoder]=rst_n [bist]=rst_n)
declare -A reset_level=([lane]=1 [decoder]=0 [bist]=0)
declare -A reset_start=([lane]="-set-at 1 rst_n 0 -set-init reset_chain 1" [decoder]="-set-at 1 rst_n 0" \
                        [bist]="-set-at 1 rst_n 0")

# $1 rtl folder, $2 unit
read_unit() {
  local root=$1 unit=$2 files
  case $unit in
    lane)
      files="$(cd "$work" && python3 -c 'import json; print(" ".join(json.load(open("signoff/designs/acs_lane_1250.json"))["files"]))' \
               | sed "s|rtl/|$root/|g") $work/proof/lane_seen.sv"
      ;;
    decoder)
      files="$root/common/acs_pkg.sv $root/top/cfg_decoder.sv $root/common/acs_secded_dec.sv \
             $root/common/acs_clock_gate.sv $work/proof/decoder_seen.sv"
      ;;
    bist)
      files="$root/common/acs_pkg.sv $root/top/mbist_ctrl.sv $root/common/acs_sync.sv $root/common/acs_clock_gate.sv \
             $work/proof/bist_seen.sv"
      ;;
  esac
  echo "read_verilog $work/tb/cells/ICGx1_ASAP7_75t_R.v"
  [ "$unit" = lane ] && echo "read_verilog -sv -lib $work/proof/ram_cut.sv"
  cat <<SCRIPT
read_slang $(echo $files) --top ${unit_top[$unit]}
hierarchy -top ${unit_top[$unit]}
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
}

# $1 rtl folder, $2 unit, $3 side, $4 enable of the mutated gate
read_side() {
  local root=$1 unit=$2 side=$3 enable=$4 unmatched
  read_unit "$root" "$unit"
  case $unit in
    lane)    unmatched=$lane_unmatched ;;
    decoder) unmatched=$decoder_unmatched ;;
    bist)    unmatched=$bist_unmatched ;;
  esac
  cat <<SCRIPT
select -write $folder/$side.unmatched $unmatched %co*:-\$dff,\$dffe w:$enable %u %a w:* %i w:u_seen.*_seen %d
rename ${unit_top[$unit]} $side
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
design -save equiv_design

equiv_miter -trigger miter equiv
hierarchy -top miter
write_json $folder/miter.json
!python3 $work/proof/registers.py pairs $folder/miter.json "sat -seq 6 ${reset_start[$unit]//reset_chain/reset_chain_gold} -prove trigger 0 -verify" > $folder/start.ys
script $folder/start.ys

design -load equiv_design
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT
  } > "$folder/equiv.ys"
  # A proof that runs past ten minutes has not decided, and fails.
  timeout 600 yosys -q -l "$folder/equiv.log" -s "$folder/equiv.ys" > /dev/null 2>&1 \
    && grep -q "SAT proof finished - no model found: SUCCESS" "$folder/equiv.log" \
    && grep -q "Equivalence successfully proven" "$folder/equiv.log"
}

# ---- registers after reset ---------------------------------------------------

# Reset is a term of every new enable, so one reset cycle from any state
# must put every register that has a reset value at that value. Two
# copies of the unit are made with scan_en low and the reset net cut and
# tied, one with reset asserted and one with it released. A register bit
# has a reset value when its next state is a constant in the first copy
# and is not that same constant in the second. Each value is then proved
# for the cycle after a reset from a free start state. The other bits
# are listed in unreset.txt and left out.
tie_reset() {
  local unit=$1 level=$2
  cat <<SCRIPT
design -load unit
delete -port w:scan_en w:${reset_net[$unit]}
delete w:${reset_net[$unit]} %ci1 t:\$dff %i
connect -set scan_en 1'b0
connect -set ${reset_net[$unit]} 1'b$level
setattr -set keep 1 t:\$dff t:\$dffe
opt_expr -mux_bool -fine
opt_clean
opt_expr -mux_bool -fine
opt_clean
SCRIPT
}

reset_proof() {
  local root=$1 unit=$2 folder=$3
  mkdir -p "$folder"
  {
    read_unit "$root" "$unit"
    echo "design -save unit"
    tie_reset "$unit" "${reset_level[$unit]}"
    echo "write_json $folder/asserted.json"
    tie_reset "$unit" "$((1 - ${reset_level[$unit]}))"
    cat <<SCRIPT
write_json $folder/released.json
!python3 $work/proof/registers.py reset $folder/asserted.json "sat -seq 2 -prove-skip 1 ${reset_start[$unit]} -set-at 1 scan_en 0 -verify" $folder $folder/released.json > $folder/reset_sat.ys

design -load unit
select -assert-none w:* a:init %i
script $folder/reset_sat.ys
SCRIPT
  } > "$folder/reset.ys"
  # 0 when every value is proved, 1 when a register misses its value,
  # and 2 when the proof did not decide.
  timeout 600 yosys -q -l "$folder/reset.log" -s "$folder/reset.ys" > /dev/null 2>&1 || true
  if grep -q "SAT proof finished - no model found: SUCCESS" "$folder/reset.log"; then
    return 0
  elif grep -q "SAT proof finished - model found: FAIL" "$folder/reset.log"; then
    return 1
  fi
  return 2
}

# ---- control ---------------------------------------------------------------

# The benches must pass, each unit must pass the reset proof and be
# proved equal to itself, or no mutant counts.
control=0
locked_bench "$work/control_locked" > /dev/null || control=1
extra_bench signoff/acs_lane_1250.toml "$work/control_lane" > /dev/null || control=1
extra_bench signoff/acs_top_1250.toml "$work/control_top" > /dev/null || control=1
if [ $control -ne 0 ]; then
  echo "enable_mutants: a bench fails without a mutant, see $work/control_*"; exit 1
fi
for unit in lane decoder bist; do
  if ! reset_proof "$work/original" $unit "$work/proof/reset_control_$unit"; then
    echo "enable_mutants: ${unit_top[$unit]} fails the reset proof, see $work/proof/reset_control_$unit"; exit 1
  fi
  if ! prove $unit none "$work/proof/control_$unit"; then
    echo "enable_mutants: ${unit_top[$unit]} is not proved equal to itself, see $work/proof/control_$unit"; exit 1
  fi
done

# The proofs must also see a real difference. The stage 10 entry loaded
# under back_hold replaces a held header's entry, the BIST sequencer's
# gate without busy stops a run in its first cycle, and the decoder's
# request fields without reset keep their start values.
sed -i 's/(reset || (stage9_valid \&\& !back_hold))/(reset || stage9_valid)/' "$work/rtl/lane/lane_payload.sv"
if prove lane u_payload.u_stage10_data_gate.enable "$work/proof/control_difference"; then
  echo "enable_mutants: the proof passed a stage 10 entry loaded under back_hold"; exit 1
fi
sed -i 's/(~rst_n | busy | start)/(~rst_n | start)/' "$work/rtl/top/mbist_ctrl.sv"
if prove bist u_active_gate.enable "$work/proof/control_bist_difference"; then
  echo "enable_mutants: the proof passed a BIST sequencer that stops in its first cycle"; exit 1
fi
sed -i 's/(~rst_n | (state != IDLE) | beat_valid)/((state != IDLE) | beat_valid)/' "$work/rtl/top/cfg_decoder.sv"
result=0
reset_proof "$work/rtl" decoder "$work/proof/reset_control_difference" || result=$?
if [ $result -ne 1 ]; then
  echo "enable_mutants: the reset proof did not refuse decoder request fields without reset"; exit 1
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

  result=0
  reset_proof "$work/rtl" "$unit" "$work/proof/reset_$name" || result=$?
  if [ $result -eq 1 ]; then
    echo "enable_mutants: $name caught by the reset proof"; return
  elif [ $result -eq 2 ]; then
    echo "enable_mutants: $name survived, the reset proof did not decide"
    survivors+=("$name")
    status=1
    return
  fi

  if prove "$unit" "$gate.enable" "$work/proof/$name"; then
    echo "enable_mutants: $name proved equivalent at ${unit_ports[$unit]}"
    return
  fi

  # The decode command differs at the lane's ports only where two
  # maintenance slots follow closer than the top ever sends them, so a
  # command mutant is proved again under that rule, which maint-spacing
  # proves for the top (interface specification, section 8.2).
  if [ "$gate" = u_decode.u_command_gate ]; then
    result=0
    tests/decode_spacing_proof.sh "$work/rtl" "$work/proof/spacing_$name" > "$work/proof/spacing_$name.log" 2>&1 \
      || result=$?
    if [ $result -eq 0 ]; then
      echo "enable_mutants: $name proved equivalent at the lane's decode under the slot spacing that the top keeps"
      return
    fi
  fi
  echo "enable_mutants: $name survived"
  survivors+=("$name")
  status=1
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
