#!/usr/bin/env bash
# ------------------------------------------------------------------
# bank_split_proof.sh   Bank, row and range of the twelve-bank lane
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

# The twelve-bank lane is proved in two parts. The SEC-DED decode
# restores every entry after any single-bit error, and the lane's stages
# 4 to 6 (lane_rid_table and lane_pasid_check) give the bank, the row
# and CONTEXT_RANGE of the decoded base + PASID for every word that the
# RID macro returns and every PASID. Together they cover every base,
# PASID and single-bit error of the stored entry. The decode is proved
# apart because its parity trees make the joint problem too hard for
# the solver. The front hold is held low, so stalls are left to the
# testbench.
#
# With --patch the RTL is a patched copy of rtl/. Exit 0 when both parts
# are proved, 1 when one is refuted, 2 when one is not decided, which is
# a failure too.
usage() {
  echo "usage: tests/bank_split_proof.sh [--patch FILE] [WORK_FOLDER]"
  exit 2
}

patch_file=""
if [ "${1:-}" = "--patch" ]; then
  [ $# -ge 2 ] || usage
  patch_file=$(realpath -m "$2")
  shift 2
fi
[ $# -le 1 ] || usage
work=$(realpath -m "${1:-build/own/bank_split_proof}")
subject=${patch_file:-rtl/}

undecided() {
  echo "bank-split: $*"
  echo "bank-split: FAIL, not decided"
  exit 2
}

for tool in sby yosys yosys-smtbmc yosys-abc z3 patch; do
  command -v "$tool" > /dev/null || undecided "$tool is not installed, so the proof cannot run"
done

# ---- sources ---------------------------------------------------------------

rm -rf "$work" && mkdir -p "$work/rtl" "$work/source"
cp -r rtl/common rtl/lane "$work/rtl/"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || undecided "$patch_file does not exist"
  patch -s -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || undecided "$patch_file does not apply: $(head -1 "$work/patch.log")"
fi
cp "$work"/rtl/common/{acs_pkg.sv,acs_clock_gate.sv,acs_secded_dec.sv,acs_sram_256x64.sv} \
   "$work"/rtl/lane/{lane_rid_table.sv,lane_pasid_check.sv} \
   tb/cells/ICGx1_ASAP7_75t_R.v tests/bank_split_macro.sv tests/bank_split_harness.sv \
   tests/bank_split_secded.sv "$work/source/"

# ---- runs ------------------------------------------------------------------

cat > "$work/secded.sby" <<SBY
[options]
mode prove
depth 1

[engines]
abc pdr

[script]
read_slang -DACS_NUM_BANKS=12 acs_pkg.sv acs_secded_dec.sv bank_split_secded.sv --top bank_split_secded
prep -top bank_split_secded

[files]
$work/source/acs_pkg.sv
$work/source/acs_secded_dec.sv
$work/source/bank_split_secded.sv
SBY

# The lane's clock gates become load enables. Its stages carry 256-bit
# slots that no property reads, and opt_clean removes them.
# $1 run name, $2 mode, $3 depth
write_lane_run() {
  cat > "$work/$1.sby" <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc z3

[script]
read_verilog ICGx1_ASAP7_75t_R.v
read_slang -DACS_NUM_BANKS=12 acs_pkg.sv acs_clock_gate.sv acs_secded_dec.sv acs_sram_256x64.sv bank_split_macro.sv lane_rid_table.sv lane_pasid_check.sv bank_split_harness.sv --top bank_split_harness
hierarchy -top bank_split_harness
proc
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
prep -top bank_split_harness

[files]
$(for file in "$work"/source/*; do [ "$(basename "$file")" = bank_split_secded.sv ] || echo "$file"; done)
SBY
}

write_lane_run cover cover 8
write_lane_run lane prove 6

# $1 run name. Sets status to PASS, FAIL, UNKNOWN, TIMEOUT or ERROR and
# failed to the labels of the assertions that failed.
run() {
  local start=$SECONDS
  timeout 900 sby -f "$work/$1.sby" > "$work/$1.log" 2>&1
  if [ $? -eq 124 ]; then
    status=TIMEOUT
  else
    status=$(awk '{ print $1; exit }' "$work/$1/status" 2>/dev/null)
    status=${status:-ERROR}
  fi
  failed=$(grep -o 'failed assertion bank_split_[a-z]*[.][a-z_]* .* step [0-9]*' "$work/$1.log" \
           | awk '{ sub(/.*[.]/, "", $3); print $3 " at step " $NF }' | sort -u | paste -sd ',' | sed 's/,/, /g')
  seconds[$1]=$((SECONDS - start))
}

declare -A seconds

# $1 run name, $2 what it shows
verdict() {
  case $status in
    PASS)
      echo "bank-split: $2: proved (${seconds[$1]} s)"
      ;;
    FAIL)
      echo "bank-split: $2: refuted by ${failed:-an assertion}, see $work/$1"
      echo "bank-split: FAIL, $subject"
      exit 1
      ;;
    *)
      undecided "$2: $status after ${seconds[$1]} s, see $work/$1.log"
      ;;
  esac
}

# ---- SEC-DED decode --------------------------------------------------------

run secded
verdict secded "every single-bit error of every entry is corrected"

# ---- covers ----------------------------------------------------------------

run cover
sed -n -e 's/.*Reached cover statement in step \([0-9]*\) at bank_split_harness: \(.*\)/bank-split: cover \2 reached at step \1/p' \
       -e 's/.*Unreached cover statement at bank_split_harness: \(.*\)/bank-split: cover \1 NOT reached/p' "$work/cover.log"
[ "$status" = PASS ] || undecided "covers: $status after ${seconds[cover]} s, see $work/cover.log (every cover must be reached)"

# ---- lane stages 4 to 6 ----------------------------------------------------

run lane
[ "$status" != PASS ] || grep -q 'successful proof by k-induction' "$work/lane.log" || undecided "the lane proof passed without an induction"
verdict lane "bank, row and CONTEXT_RANGE equal those of the decoded base + PASID"

echo "bank-split: PASS, $subject ($((${seconds[secded]} + ${seconds[cover]} + ${seconds[lane]})) s)"
exit 0
