#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_files.sh   Lists the sources of the top-level testbench
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# RTL and bench from the design description, then the macro models
# that the sign-off configuration adds
python3 - <<'PYTHON'
import json
import tomllib

design = json.load(open("design.json"))
with open("signoff/acs_top.toml", "rb") as handle:
    signoff = tomllib.load(handle)

files = design["files"] + design["bench"]["files"]
for macro in signoff.get("macro", []):
    files += macro.get("model", [])
for path in dict.fromkeys(files):
    print(path)
PYTHON

# The sign-off tool brings its own kit cells, so these are listed here
# only, never in the bench's file list.
ls tb/cells/*.v
