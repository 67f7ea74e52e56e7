#!/usr/bin/env bash
# ------------------------------------------------------------------
# decoder_equiv.sh   Configuration decoder against release 1.2's
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# The decoder of release 1.2 (commit 73e7341) and the tree's are read
# as two designs, and every output and register is proved equal by
# induction. With an argument, that file stands in for the tree's
# decoder, which is how the check is seen to fail. DECODER_EQUIV_DIR
# moves the work folder.
candidate=${1:-rtl/top/cfg_decoder.sv}
work=${DECODER_EQUIV_DIR:-build/own/decoder_equiv}
rm -rf "$work" && mkdir -p "$work"
git show 73e7341:rtl/top/cfg_decoder.sv > "$work/release_1_2.sv"

# ---- registers behind clock gates ------------------------------------

# The clock gates are read with the kit cell's latch model, and each
# register behind a gate becomes a register with a load enable on clk,
# so that the induction sees the hold of a closed gate. The step fails
# if a latch, a register off clk or an enable that depends on clk is
# left, since the induction would then take a gated register for a free
# running one. The cell model is read as plain Verilog, because the
# SystemVerilog reader gives its latch a next state that depends on clk.
# The gold design has no scan input, so it gets an unused one and the
# proof holds for either value.
#
# The bank read data are left out of the register match. Behind their
# gate they follow the bank word only while a context read is under
# way, so they may differ from release 1.2's while no output reads them.
cat > "$work/unmatched.txt" <<LIST
bank_data
bank_status
LIST

cat > "$work/equiv.ys" <<SCRIPT
read_slang rtl/common/acs_pkg.sv $work/release_1_2.sv rtl/common/acs_secded_dec.sv --top cfg_decoder
hierarchy -top cfg_decoder
proc
flatten
opt_clean
add -input scan_en 1
rename cfg_decoder gold
design -stash gold_design

read_verilog tb/cells/ICGx1_ASAP7_75t_R.v
read_slang rtl/common/acs_pkg.sv $candidate rtl/common/acs_secded_dec.sv rtl/common/acs_clock_gate.sv --top cfg_decoder
hierarchy -top cfg_decoder
proc
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$dff t:\$dffe %u w:clk %co:+[CLK] %d
select -assert-none t:\$dffe %x:+[EN] t:\$dffe %d %ci*:-\$dff,\$dffe[CLK] w:clk %i
rename cfg_decoder gate

design -copy-from gold_design -as gold gold
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT

# ---- proof -------------------------------------------------------------

# A proof that runs past ten minutes has not decided, and fails.
if timeout 600 yosys -q -l "$work/equiv.log" -s "$work/equiv.ys" > /dev/null 2>&1 \
   && grep -q "Equivalence successfully proven" "$work/equiv.log"; then
  echo "decoder-equiv: $candidate equals release 1.2's decoder ($(grep -o '[0-9]* are proven' "$work/equiv.log" | tail -1))"
else
  grep -h "unproven\|ERROR" "$work/equiv.log" | tail -3 || true
  echo "decoder-equiv: $candidate differs from release 1.2's decoder, or the proof did not finish"
  exit 1
fi
