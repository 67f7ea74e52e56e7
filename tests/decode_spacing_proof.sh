#!/usr/bin/env bash
# ------------------------------------------------------------------
# decode_spacing_proof.sh   Decode command under the slot spacing rule
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# The tree's lane_decode and the one in RTL_FOLDER (a copy of rtl/) sit
# behind one lane_ingress of the tree, and the stage 2 maintenance bit
# and, while it is high, the command are proved equal under the slot
# spacing rule. Exit 0 when proved, 1 when refuted, 2 when not decided.
# The result is not decided unless every cover is reached under the
# rule and the same proof fails without it, so a candidate that equals
# the tree's decode with or without the rule also gives 2.
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tests/decode_spacing_proof.sh RTL_FOLDER [WORK_FOLDER]"
  exit 2
fi
candidate=$(realpath -m "$1/lane/lane_decode.sv")
work=$(realpath -m "${2:-build/own/decode_spacing_proof}")

undecided() {
  echo "decode-spacing: $*"
  echo "decode-spacing: not decided"
  exit 2
}

for tool in sby yosys yosys-smtbmc z3; do
  command -v "$tool" > /dev/null || undecided "$tool is not installed, so the proof cannot run"
done
[ -f "$candidate" ] || undecided "$candidate does not exist"

# ---- sources ---------------------------------------------------------------

rm -rf "$work" && mkdir -p "$work/source"
cp rtl/common/acs_pkg.sv rtl/common/acs_clock_gate.sv rtl/lane/lane_ingress.sv rtl/lane/lane_decode.sv \
   tb/cells/ICGx1_ASAP7_75t_R.v tests/maint_spacing_monitor.sv "$work/source/"

# The candidate's module is renamed, so that both decodes are read as
# one design.
sed 's/^module lane_decode$/module lane_decode_candidate/' "$candidate" > "$work/source/lane_decode_candidate.sv"
[ "$(grep -c '^module lane_decode_candidate$' "$work/source/lane_decode_candidate.sv")" = 1 ] \
  || undecided "no single 'module lane_decode' line in $candidate"

# ---- pair of decodes -------------------------------------------------------

# The lane's reset is held for its minimum of 8 cycles first, which
# arms the ingress's own input assertions. They are read as assumptions.
# scan_en is tied low, because scan shift disarms them.
#
# The spacing rule is the one of the slot monitor, stated at the lane's
# input ports. The monitor's model of the ingress skid is asserted equal
# to the skid register, so that the rule counts the stages that the RTL
# has.
cat > "$work/source/decode_pair.sv" <<'VERILOG'
module decode_pair
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 front_hold,
  input  logic                 in_valid,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic                 in_maint,
  input  maint_request_t       in_request
);

  localparam int RESET_CYCLES = 8;

  logic                 stage1_valid;
  logic [SLOT_BITS-1:0] stage1_slot;
  logic                 stage1_maint;
  maint_request_t       stage1_request;
  logic                 tree_maint;
  maint_command_t       tree_command;
  logic                 candidate_maint;
  maint_command_t       candidate_command;
  logic                 skid_full;
  logic                 slot;
  logic [7:0]           spacing;
  logic                 too_close;

  // ---- design ----------------------------------------------------------

  lane_ingress u_ingress (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .front_hold  (front_hold),
    .in_valid    (in_valid),
    .in_slot     (in_slot),
    .in_maint    (in_maint),
    .in_request  (in_request),
    .out_valid   (stage1_valid),
    .out_slot    (stage1_slot),
    .out_maint   (stage1_maint),
    .out_request (stage1_request)
  );

  lane_decode u_tree (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .front_hold    (front_hold),
    .in_valid      (stage1_valid),
    .in_slot       (stage1_slot),
    .in_maint      (stage1_maint),
    .in_request    (stage1_request),
    .out_valid     (),
    .out_slot      (),
    .out_fields    (),
    .out_lookup_id (),
    .out_maint     (tree_maint),
    .out_command   (tree_command)
  );

  lane_decode_candidate u_candidate (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .front_hold    (front_hold),
    .in_valid      (stage1_valid),
    .in_slot       (stage1_slot),
    .in_maint      (stage1_maint),
    .in_request    (stage1_request),
    .out_valid     (),
    .out_slot      (),
    .out_fields    (),
    .out_lookup_id (),
    .out_maint     (candidate_maint),
    .out_command   (candidate_command)
  );

  maint_spacing_monitor u_spacing (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .front_hold   (front_hold),
    .hdr_in_valid (in_valid),
    .maint_valid  (in_maint),
    .skid_full    (skid_full),
    .slot         (slot),
    .spacing      (spacing),
    .too_close    (too_close)
  );

  // ---- environment ---------------------------------------------------

  logic [3:0] cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 4'(RESET_CYCLES)) begin
      cycles <= cycles + 1'b1;
    end
  end

  always_comb begin
    if (cycles != 4'(RESET_CYCLES)) begin
      assume (reset);
    end
`ifdef SPACING
    assume (!too_close);
`endif
  end

  // ---- properties ----------------------------------------------------

  // reset_count and armed_checks help the induction, which may start in
  // any state. skid_model ties the rule's count to the skid register.
  always_comb begin
    if (cycles != 4'(RESET_CYCLES)) begin
      reset_count: assert (u_ingress.reset_run == cycles);
    end
    if (cycles == 4'(RESET_CYCLES)) begin
      armed_checks: assert (u_ingress.checks_on && u_spacing.armed);
      skid_model: assert (skid_full == u_ingress.skid_full);
      maint_equal: assert (candidate_maint == tree_maint);
      if (tree_maint) begin
        command_equal: assert (candidate_command == tree_command);
      end
    end
  end

`ifdef SPACING
  // The rule at the ports keeps the slots apart in the skid and stages
  // 1 and 2, and the monitor's count follows the youngest slot. These
  // hold under the rule alone and let the induction start from a state
  // that the ports can reach.
  always_comb begin
    if (cycles == 4'(RESET_CYCLES)) begin
      apart_in_skid: assert (!(u_ingress.skid_maint && stage1_maint));
      apart_in_stages: assert (!(stage1_maint && tree_maint));
      if (u_ingress.skid_maint) begin
        count_at_skid: assert (u_spacing.previous && u_spacing.loads == 8'd1);
      end else if (stage1_maint) begin
        count_at_stage1: assert (u_spacing.previous && u_spacing.loads == 8'd2);
      end
    end
  end
`endif

  // ---- covers --------------------------------------------------------

  always_comb begin
    if (cycles == 4'(RESET_CYCLES) && !reset) begin
      held_behind_slot: cover (tree_maint && front_hold && stage1_valid);
      held_slot_stage1: cover (!tree_maint && front_hold && stage1_maint);
      slot_in_skid: cover (tree_maint && front_hold && !stage1_maint && u_ingress.skid_maint);
      rule_spacing: cover (slot && spacing == 8'(u_spacing.MIN_SPACING) && u_spacing.previous);
    end
  end

endmodule
VERILOG

# ---- runs ------------------------------------------------------------------

# $1 run name, $2 mode, $3 depth, $4 read_slang defines
write_run() {
  cat > "$work/$1.sby" <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc z3

[script]
read_verilog ICGx1_ASAP7_75t_R.v
read_slang $4 -DFORMAL acs_pkg.sv acs_clock_gate.sv lane_ingress.sv lane_decode.sv lane_decode_candidate.sv maint_spacing_monitor.sv decode_pair.sv --top decode_pair
hierarchy -top decode_pair
proc
chformal -assert2assume t:\$check a:src=lane_ingress.sv:* %i
delete t:\$print
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
prep -top decode_pair

[files]
$(for file in "$work"/source/*; do echo "$file"; done)
SBY
}

# $1 run name. Sets status to PASS, FAIL, UNKNOWN, TIMEOUT or ERROR and
# failed to the labels of the assertions that failed from reset. An
# assertion that fails only in the induction step is no difference.
run() {
  local start=$SECONDS
  timeout 600 sby -f "$work/$1.sby" > "$work/$1.log" 2>&1
  if [ $? -eq 124 ]; then
    status=TIMEOUT
  else
    status=$(awk '{ print $1; exit }' "$work/$1/status" 2>/dev/null)
    status=${status:-ERROR}
  fi
  failed=$(grep -o 'failed assertion decode_pair[.][a-z_]* .* step [0-9]*' "$work/$1.log" \
           | awk '{ sub(/.*[.]/, "", $3); print $3 }' | sort -u | paste -sd ' ')
  seconds[$1]=$((SECONDS - start))
}

declare -A seconds
write_run cover cover 20 -DSPACING
write_run free prove 12 ""
write_run spacing prove 12 -DSPACING

# ---- covers ----------------------------------------------------------------

run cover
sed -n -e 's/.*Reached cover statement in step \([0-9]*\) at decode_pair: \(.*\)/decode-spacing: cover \2 reached at step \1/p' \
       -e 's/.*Unreached cover statement at decode_pair: \(.*\)/decode-spacing: cover \1 NOT reached/p' "$work/cover.log"
if [ "$status" != PASS ]; then
  undecided "covers under the spacing rule: $status after ${seconds[cover]} s (every cover must be reached)"
fi
echo "decode-spacing: every cover reached under the spacing rule (${seconds[cover]} s)"

# ---- proof without the rule ------------------------------------------------

run free
if [ "$status" != FAIL ] || [ -z "$failed" ] || [ -n "$(echo "$failed" | tr ' ' '\n' | grep -vx 'maint_equal\|command_equal')" ]; then
  undecided "proof without the spacing rule: $status ${failed:+($failed) }after ${seconds[free]} s, where only maint_equal or command_equal may fail"
fi
step=$(grep -o 'failed assertion.* step [0-9]*' "$work/free.log" | grep -o '[0-9]*$' | head -1)
echo "decode-spacing: without the spacing rule the proof fails as it must: $failed at step ${step:-?} (${seconds[free]} s)"

# ---- proof under the rule --------------------------------------------------

run spacing
case $status in
  PASS)
    if ! grep -q 'successful proof by k-induction' "$work/spacing.log"; then
      undecided "proof under the spacing rule passed without an induction"
    fi
    echo "decode-spacing: $candidate equals the tree's decode under the spacing rule, proved by induction (${seconds[spacing]} s)"
    exit 0
    ;;
  FAIL)
    if [ -z "$failed" ] || [ -n "$(echo "$failed" | tr ' ' '\n' | grep -vx 'maint_equal\|command_equal')" ]; then
      undecided "proof under the spacing rule failed on '$failed', which is not a difference of the decodes"
    fi
    step=$(grep -o 'failed assertion.* step [0-9]*' "$work/spacing.log" | grep -o '[0-9]*$' | head -1)
    echo "decode-spacing: $candidate differs from the tree's decode under the spacing rule: $failed at step ${step:-?}, trace in $work/spacing/engine_0 (${seconds[spacing]} s)"
    exit 1
    ;;
  *)
    undecided "proof under the spacing rule: $status after ${seconds[spacing]} s"
    ;;
esac
