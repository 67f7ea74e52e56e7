#!/usr/bin/env bash
# ------------------------------------------------------------------
# decoder_equiv.sh   Configuration decoder against release 1.2's
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# The decoder of release 1.2 (commit 73e7341) and the tree's are read
# as two designs, and every output and register is proved equal by
# induction. With an argument, that file stands in for the tree's
# decoder, which is how the check is seen to fail.
candidate=${1:-rtl/top/cfg_decoder.sv}
work=build/own/decoder_equiv
rm -rf $work && mkdir -p $work
git show 73e7341:rtl/top/cfg_decoder.sv > $work/release_1_2.sv

cat > $work/equiv.ys <<SCRIPT
read_slang rtl/common/acs_pkg.sv $work/release_1_2.sv rtl/common/acs_secded_dec.sv --top cfg_decoder
hierarchy -top cfg_decoder
proc
flatten
opt_clean
rename cfg_decoder gold
design -stash gold_design
read_slang rtl/common/acs_pkg.sv $candidate rtl/common/acs_secded_dec.sv --top cfg_decoder
hierarchy -top cfg_decoder
proc
flatten
opt_clean
rename cfg_decoder gate
design -copy-from gold_design -as gold gold
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT

if yosys -q -l $work/equiv.log -s $work/equiv.ys > /dev/null 2>&1; then
  echo "decoder-equiv: $candidate equals release 1.2's decoder ($(grep -o '[0-9]* are proven' $work/equiv.log | tail -1))"
else
  grep -h "unproven\|ERROR" $work/equiv.log | tail -3
  echo "decoder-equiv: $candidate differs from release 1.2's decoder, or the proof did not finish"
  exit 1
fi
