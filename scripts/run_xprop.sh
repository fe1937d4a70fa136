#!/usr/bin/env bash
# ============================================================================
# run_xprop.sh: four-state Icarus run of the top after reset
# ============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/xprop
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "XPROP FAIL: iverilog not found"; exit 1; }
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/sge_top.json'))['files']))")

iverilog -g2012 -o "$out/xprop.vvp" -s sge_xprop_tb \
  models/fakeregfile_64x64.v models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v \
  $files tb/sge_xprop_tb.sv 2>&1 | tee "$out/compile.log"

timeout 300 vvp -n "$out/xprop.vvp" "$@" | tee "$out/run.log"
grep -q "^XPROP PASS" "$out/run.log"
