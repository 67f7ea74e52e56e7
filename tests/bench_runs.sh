#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_runs.sh   Lists the plusargs of every bench run
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
