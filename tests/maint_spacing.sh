#!/usr/bin/env bash
# ------------------------------------------------------------------
# maint_spacing.sh   Maintenance slot spacing in the bench runs
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# The locked bench is built as run_bench.sh builds it, with the slot
# monitor bound into every acs_lane, and each run is judged as
# run_bench.sh judges it. Runs named as arguments run alone.
# MAINT_SPACING_DIR moves the work folder.
#
# With --bad the top's sources are copied and patched to launch a slot
# in the cycle after another, and the script passes only if the proof
# of the top's rule is refuted and the monitor stops the config run (or
# the named runs).
bad=0
if [ "${1:-}" = --bad ]; then
  bad=1
  shift
fi
work=$(realpath -m "${MAINT_SPACING_DIR:-build/own/maint_spacing}")
rm -rf "$work" && mkdir -p "$work"

# ---- sources -----------------------------------------------------------

root=$PWD
if [ $bad -eq 1 ]; then
  root=$work/source
  mkdir -p "$root"
  cp -r --parents rtl tb model design.json signoff/acs_top.toml tests/bench_files.sh tests/bench_runs.sh \
    tests/maint_spacing_monitor.sv "$root/"
  if ! patch -s -p1 -d "$root" < tests/cases/maint_slots_adjacent.patch > "$work/patch.log" 2>&1; then
    echo "maint-spacing: maint_slots_adjacent.patch does not apply, so the case cannot run"
    exit 1
  fi
fi

# ---- proof at the top ------------------------------------------------------

# group_ctrl launches every slot, and the lanes take its maint_valid and
# front_hold directly, with hdr_in_valid as in_valid and in_ready. The
# rule is proved for every input sequence after one reset cycle, by
# k-induction with the monitor's counters bounded from below.
proof=$work/proof
mkdir -p "$proof"
cp "$root/rtl/common/acs_pkg.sv" "$root/rtl/top/group_ctrl.sv" "$root/tests/maint_spacing_monitor.sv" "$proof/"
cat > "$proof/spacing_top.sv" <<'VERILOG'
module spacing_top
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] in_valid,
  input  logic [NUM_LANES-1:0] out_valid,
  input  logic                 out_ready,
  input  logic                 skid_full_next,
  input  logic                 group_done,
  input  logic                 init_done,
  input  logic                 test_hold,
  input  logic                 bist_drain,
  input  logic                 port_drain,
  input  logic                 maint_request
);

  logic       in_ready;
  logic       maint_valid;
  logic       front_hold;
  logic       lane_reset;
  logic       skid_full;
  logic       too_close;
  logic       held_before;
  logic       started = 1'b0;
  logic       settled = 1'b0;

  group_ctrl u_group (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .hdr_out_ready  (),
    .skid_full_next (skid_full_next),
    .group_done     (group_done),
    .init_done      (init_done),
    .test_hold      (test_hold),
    .bist_drain     (bist_drain),
    .port_drain     (port_drain),
    .maint_request  (maint_request),
    .maint_valid    (maint_valid),
    .front_hold     (front_hold),
    .back_hold      (),
    .east_empty     (),
    .front_empty    ()
  );

  // The lane registers the reset once more at its edge.
  always_ff @(posedge clk) begin
    lane_reset  <= !rst_n;
    held_before <= front_hold;
    started     <= 1'b1;
    settled     <= started;
  end

  maint_spacing_monitor u_spacing (
    .clk          (clk),
    .reset        (lane_reset),
    .scan_en      (1'b0),
    .front_hold   (front_hold),
    .hdr_in_valid (in_valid[0] && in_ready),
    .maint_valid  (maint_valid),
    .skid_full    (skid_full),
    .slot         (),
    .spacing      (),
    .too_close    (too_close)
  );

  always_comb begin
    if (!started) assume (!rst_n);
    if (settled) begin
      rule:            assert (!too_close);
      no_slot_in_skid: assert (!(maint_valid && skid_full));
      if (skid_full) skid_after_hold: assert (held_before);
      if (u_spacing.previous) count_floor: assert (u_spacing.loads >= 2);
      if (u_spacing.previous && u_spacing.loads == 2) after_slot: assert (!maint_valid);
    end
  end

endmodule
VERILOG
cat > "$proof/spacing_top.sby" <<'SBY'
[options]
mode prove
depth 16

[engines]
smtbmc z3

[script]
read_slang -DFORMAL acs_pkg.sv group_ctrl.sv maint_spacing_monitor.sv spacing_top.sv --top spacing_top
prep -top spacing_top

[files]
acs_pkg.sv
group_ctrl.sv
maint_spacing_monitor.sv
spacing_top.sv
SBY
for tool in sby yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "maint-spacing: $tool is not installed, so the proof at the top cannot run"
    exit 1
  fi
done
(cd "$proof" && timeout 600 sby -f spacing_top.sby) > "$proof/sby.log" 2>&1
top_result=$(grep -o 'DONE ([A-Z]*' "$proof/sby.log" | tail -n 1 | sed 's/DONE (//')
case $top_result in
  PASS) echo "maint-spacing: the top's rule proved by induction (group_ctrl, every input)" ;;
  FAIL) echo "maint-spacing: the top's rule refuted: $(grep -m 1 'failed assertion' "$proof/sby.log" | sed 's/.*failed assertion //')" ;;
  *)    echo "maint-spacing: the proof at the top did not decide, see $proof/sby.log"; exit 1 ;;
esac
if [ $bad -eq 0 ] && [ "$top_result" != PASS ]; then
  exit 1
fi
if [ $bad -eq 1 ] && [ "$top_result" != FAIL ]; then
  echo "maint-spacing: the proof at the top passed a top that launches slots back to back"
  exit 1
fi

# ---- bench with the monitor ---------------------------------------------

cat > "$work/maint_spacing_bind.sv" <<'VERILOG'
bind acs_lane maint_spacing_monitor u_maint_spacing (
  .clk          (clk),
  .reset        (reset_chain),
  .scan_en      (scan_en),
  .front_hold   (front_hold),
  .hdr_in_valid (hdr_in_valid),
  .maint_valid  (maint_valid),
  .skid_full    (),
  .slot         (),
  .spacing      (),
  .too_close    ()
);
VERILOG

(cd "$root" && tests/bench_files.sh) > "$work/files.f" || {
  echo "maint-spacing: the bench's file list could not be made"
  exit 1
}
echo "$root/tests/maint_spacing_monitor.sv" >> "$work/files.f"
echo "$work/maint_spacing_bind.sv" >> "$work/files.f"

# ---- build -------------------------------------------------------------

if ! (cd "$root" && verilator --binary --timing -Wno-fatal -j 4 --top-module acs_tb \
        -f "$work/files.f" -Mdir "$work/obj") > "$work/build.log" 2>&1; then
  grep -m 20 '%Error' "$work/build.log"
  echo "maint-spacing: build failed, see $work/build.log"
  exit 1
fi

# ---- runs --------------------------------------------------------------

if [ $# -gt 0 ]; then
  runs=("$@")
elif [ $bad -eq 1 ]; then
  runs=(+test=config)
else
  mapfile -t runs < <(tests/bench_runs.sh)
fi

# A run passes as in run_bench.sh, with the monitor's own lines left out
# when the bench's last line is found. Every run must report exactly the
# four lanes.
passed=0
failed=0
stopped=0
start=$(date +%s.%N)
printf '%-28s %-5s %8s  %-20s %-12s %s\n' run bench seconds "slots per lane" smallest "spacing errors"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  (cd "$root" && "$work/obj/Vacs_tb" $plusargs +period_ns=0.8888) > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  last=$(grep -v '^- \|^FIGURE \|^\s*$\|^maint-spacing: ' "$log" | tail -n 1)
  bench=FAIL
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    bench=pass
  fi
  errors=$(grep -c 'maint-spacing: .* at spacing' "$log")
  lanes=$(grep '^maint-spacing: .* slots ' "$log" | sed 's/.*[.]u_lane\([0-9]\)[.].*/\1/' | sort | paste -sd ' ')
  slots=$(grep '^maint-spacing: .* slots ' "$log" | sort | awk '{ print $4 }' | paste -sd '/')
  smallest=$(grep '^maint-spacing: .* slots ' "$log" | sort | awk '{ print $6 }' | paste -sd '/')

  if [ "$errors" -gt 0 ]; then
    stopped=$((stopped + 1))
  fi
  if [ "$bench" = pass ] && [ "$errors" -eq 0 ] && [ "$lanes" = "0 1 2 3" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %8.2f  %-20s %-12s %s\n' "$name" "$bench" "$seconds" "${slots:-none}" "${smallest:-none}" \
    "$errors$([ "$lanes" = "0 1 2 3" ] || [ "$errors" -gt 0 ] || echo ", lanes reported: ${lanes:-none}")"
  grep -m 1 'maint-spacing: .* at spacing' "$log" | sed 's/^/  /'
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# ---- result ------------------------------------------------------------

if [ $bad -eq 1 ]; then
  if [ "$stopped" -eq "${#runs[@]}" ]; then
    echo "maint-spacing: the monitor stopped every patched run"
    exit 0
  fi
  echo "maint-spacing: the monitor missed slots closer than the rule in $((${#runs[@]} - stopped)) patched runs"
  exit 1
fi
echo "maint-spacing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
