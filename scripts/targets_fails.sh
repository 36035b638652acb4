#!/usr/bin/env bash
# Target check on bad inputs

set -uo pipefail
out=$1
mkdir -p "$out"
status=0

# Run the target check and require a failure that names each listed target
# $1 case name, $2 log, $3 expected targets
expect_failures() {
  local code item
  openroad -exit -no_init -no_splash -threads 1 scripts/targets.tcl >"$2" 2>&1
  code=$?
  if [ "$code" -ne 1 ]; then
    echo "targets_fails: FAIL, $1 exited with $code, not 1"
    status=1
    return
  fi
  for item in $3; do
    if grep -q "^FAIL  $item " "$2"; then
      echo "targets_fails: $1: $(grep -m1 "^FAIL  $item " "$2" | tr -s ' ')"
    else
      echo "targets_fails: FAIL, $1 did not fail $item"
      status=1
    fi
  done
}

# Check the inputs that every case starts from
for name in TARGETS_FINAL_xtc_top TARGETS_PLACED_xtc_top TARGETS_PLACED_xtc_slice; do
  if [ -z "${!name:-}" ]; then
    echo "targets_fails: FAIL, $name is not set"
    exit 1
  fi
done

# Judge a clock table with a late, wide tree
echo "targets_fails: late clock table, log in $out/late_clock.log"
(
  export TARGETS_CLOCK_TABLES=tests/cases/targets_late_clock.csv
  expect_failures "late clock table" "$out/late_clock.log" "insertion/slow skew/slow"
  exit $status
) || status=1

# Judge the slice's utilization on its database after the tree
echo "targets_fails: tree database, log in $out/tree_database.log"
(
  source tests/cases/targets_tree_database.sh
  expect_failures "tree database" "$out/tree_database.log" "utilization/xtc_slice"
  exit $status
) || status=1

# Judge the design's hold buffers with the slice's placed database as its final one
echo "targets_fails: unrouted slice, log in $out/unrouted_slice.log"
(
  export TARGETS_FINAL_xtc_slice=$TARGETS_PLACED_xtc_slice
  expect_failures "unrouted slice" "$out/unrouted_slice.log" "hold_buffers/design"
  exit $status
) || status=1

# Judge the channels of a top database with slice 2 moved east
echo "targets_fails: wide channel, log in $out/wide_channel.log"
if ! TARGETS_CASE_ODB=$out/top_wide_channel.odb \
  openroad -exit -no_init -no_splash -threads 1 tests/cases/targets_wide_channel.tcl >"$out/wide_channel_odb.log" 2>&1; then
  echo "targets_fails: FAIL, the wide channel database could not be written, see $out/wide_channel_odb.log"
  status=1
else
  (
    export TARGETS_PLACED_xtc_top=$out/top_wide_channel.odb
    expect_failures "wide channel" "$out/wide_channel.log" "channel/u_slice1/u_slice2"
    exit $status
  ) || status=1
fi

# Sum up
if [ "$status" -ne 0 ]; then
  echo "targets_fails: FAIL"
  exit 1
fi
echo "targets_fails: pass"
