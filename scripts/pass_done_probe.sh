#!/usr/bin/env bash
# Register file probe of the release 1.1 pass_done run

set -euo pipefail
cd "$(dirname "$0")/.."
sources=${1:-build/eco1}
out=${2:-build/sim/pass_done_probe}
python=${PYTHON_EXE:-python3}
jobs=${PROBE_JOBS:-4}

# Take the RTL and bench files of the ECO's design file from the given source folder
for needed in "$sources/rtl/xtc_register_file.sv" "$sources/tb/xtc_top_tb.sv"; do
  if [ ! -f "$needed" ]; then
    echo "pass_done_probe: FAIL, $needed is missing (run make eco-sources)"
    exit 1
  fi
done
files=$("$python" - "$sources" <<'PY'
import json
import sys
design = json.load(open("designs/xtc_top_eco1.json"))
paths = design["files"] + design["bench"]["files"]
print(" ".join(sys.argv[1] + path[len("build/eco1"):] for path in paths))
PY
)
models="$sources/tb/models/fakeregfile_128x64.sv $sources/tb/models/fakeram_256x64.sv"
cells="$sources/tb/scan/scan_clock_gate.sv $sources/tb/four_state/clock_gate_cell.sv"

# Build the bench with the probe on the register file
# Compile the model without optimisation, because at the default -Os one 19 MB source of the design takes
# over ten minutes.
rm -rf "$out"
mkdir -p "$out"
echo "pass_done_probe: building from $sources with XTC_WHITE_BOX, log in $out/build.log"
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
