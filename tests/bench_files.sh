#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_files.sh   Lists the sources of the top-level testbench
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# BENCH_PART=b12 lists the twelve-bank part, with its defines first
export BENCH_PART=${BENCH_PART:-}

# RTL and bench from the design description, then the macro models
# that the sign-off configuration adds
python3 - <<'PYTHON'
import json
import os
import tomllib

part = os.environ["BENCH_PART"]
if part:
    design = json.load(open(f"signoff/designs/acs_top_{part}.json"))
    config = f"signoff/acs_top_{part}.toml"
else:
    design = json.load(open("design.json"))
    config = "signoff/acs_top.toml"
with open(config, "rb") as handle:
    signoff = tomllib.load(handle)

defines = design.get("defines", []) + design["bench"].get("defines", [])
for define in dict.fromkeys(defines):
    print(f"+define+{define}")

files = design["files"] + design["bench"]["files"]
for macro in signoff.get("macro", []):
    files += macro.get("model", [])
for path in dict.fromkeys(files):
    print(path)
PYTHON

# The sign-off tool brings its own kit cells, so these are listed here
# only, never in the bench's file list.
ls tb/cells/*.v
