#!/usr/bin/env bash
# ------------------------------------------------------------------
# fourstate.sh   One four-state bench run in Poppy
# ------------------------------------------------------------------

set -uo pipefail

files=$1
log=$2
shift 2

# Without -initreg every register and memory starts unknown. Poppy
# exits with 1 on $error or a failed assertion.
poppy sim -f "$files" --top acs_tb --threads 4 --build-threads 4 --seed 1 "$@" > "$log" 2>&1
