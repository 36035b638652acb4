#!/usr/bin/env bash
# Register file probe of the pass_done run

set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/sim/pass_done_probe}
python=${PYTHON_EXE:-python3}
jobs=${PROBE_JOBS:-4}

# Take the RTL and bench files of the top's design file
files=$("$python" - <<'PY'
import json
design = json.load(open("designs/xtc_top.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
PY
)
for needed in $files; do
  if [ ! -f "$needed" ]; then
    echo "pass_done_probe: FAIL, $needed is missing"
    exit 1
  fi
done
models="tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv"
cells="tb/scan/scan_clock_gate.sv tb/four_state/clock_gate_cell.sv"

# Build the bench with the probe on the register file
# Compile the model without optimisation, because at the default -Os one 19 MB source of the design takes
# over ten minutes.
rm -rf "$out"
mkdir -p "$out"
echo "pass_done_probe: building with XTC_WHITE_BOX, log in $out/build.log"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DXTC_WHITE_BOX \
    --top-module xtc_top_tb --output-groups 3 --output-split-cfuncs 1000 -j "$jobs" --Mdir "$out/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1" \
    $models $cells $files >"$out/build.log" 2>&1; then
  echo "pass_done_probe: FAIL, the build failed"
  tail -20 "$out/build.log"
  exit 1
fi

# Run pass_done at the core clock period
echo "pass_done_probe: running +test=pass_done, log in $out/run.log"
status=0
"$out/obj/bench" +test=pass_done +period_ns=0.941 >"$out/run.log" 2>&1 || status=$?
grep -E "register file probe|^ERROR" "$out/run.log" || true
last=$(grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^ERROR" "$out/run.log"; then
  echo "pass_done_probe: FAIL, exit $status, ${last:-no verdict}"
  exit 1
fi
echo "pass_done_probe: pass"
