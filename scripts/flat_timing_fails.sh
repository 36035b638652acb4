#!/usr/bin/env bash
# Flat timing and clock table on bad inputs

set -uo pipefail
out=$1
mkdir -p "$out"
status=0

# Run one script with one case's settings and require its failure line
# $1 case file, $2 script, $3 expected line
run_case() {
  local name log code
  name=$(basename "$1" .sh)
  log=$out/$name.log
  echo "flat_timing_fails: $name through $2, log in $log"
  (
    source "$1"
    FLAT_CORNER=slow FLAT_MODE=func FLAT_OUT=$out/$name \
      sta -no_init -no_splash -threads 4 -exit "$2"
  ) >"$log" 2>&1
  code=$?
  if [ "$code" -ne 1 ]; then
    echo "flat_timing_fails: FAIL, $name exited with $code, not 1"
    status=1
  elif ! grep -q "$3" "$log"; then
    echo "flat_timing_fails: FAIL, $name did not report '$3'"
    status=1
  else
    echo "flat_timing_fails: $name failed as it should: $(grep -m1 "$3" "$log")"
  fi
}

# Check the inputs that every case starts from
for level in xtc_top xtc_slice xtc_estimator; do
  variable=FLAT_NETLIST_$level
  if [ -z "${!variable:-}" ]; then
    echo "flat_timing_fails: FAIL, $variable is not set"
    exit 1
  fi
done

run_case tests/cases/flat_missing_spef.sh scripts/flat_timing.tcl "^FAIL  inputs: SPEF of xtc_estimator"
run_case tests/cases/flat_swapped_spef.sh scripts/flat_timing.tcl "^FAIL  parasitics: the SPEF files could not be joined"
run_case tests/cases/flat_dropped_net.sh scripts/flat_timing.tcl "^FAIL  parasitics: [1-9][0-9]* wired drivers without"
run_case tests/cases/flat_wrong_netlist.sh scripts/flat_timing.tcl "^FAIL  link: u_estimator"
run_case tests/cases/flat_ideal_clocks.sh scripts/clock_table.tcl "^FAIL  clock_table: clocks are ideal"

# Sum up
if [ "$status" -ne 0 ]; then
  echo "flat_timing_fails: FAIL"
  exit 1
fi
echo "flat_timing_fails: pass"
