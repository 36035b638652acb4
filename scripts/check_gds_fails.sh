#!/usr/bin/env bash
# GDS check on bad layouts

set -uo pipefail
gds=$1
out=$2
shift 2
python=${PYTHON_EXE:-python3}
failures=0
mkdir -p "$out"

if [ ! -s "$gds" ]; then
  echo "check_gds_fails: FAIL, $gds is missing"
  exit 1
fi

# Each case: edit, cell, then the line that its check must print
cases=(
  "slice_removed|delete|xtc_slice|^FAIL  partition/xtc_slice/instances: 0 placed"
  "estimator_emptied|clear|xtc_estimator|^FAIL  partition/xtc_estimator/layout: 0 shapes"
  "ram_removed|delete|fakeram_256x64|^FAIL  memory/fakeram_256x64: 0 placed"
)

for entry in "${cases[@]}"; do
  IFS="|" read -r name edit cell expected <<<"$entry"
  bad=$out/$name.gds
  echo "check_gds_fails: $name, log in $out/$name.log"

  # Write the GDS with the fault
  if ! "$python" - "$gds" "$bad" "$edit" "$cell" >"$out/$name.edit.log" 2>&1 <<'EOF'
import sys
import klayout.db as db
source, target, edit, name = sys.argv[1:]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if edit == "delete":
    layout.delete_cell(cell.cell_index())
else:
    cell.clear()
layout.write(target)
print(f"{edit} {name}: wrote {target}")
EOF
  then
    echo "check_gds_fails: FAIL, $name could not be written, see $out/$name.edit.log"
    failures=$((failures + 1))
    continue
  fi

  # Require the check to fail with the expected line
  "$python" scripts/check_gds.py "$bad" "$@" >"$out/$name.log" 2>&1
  status=$?
  rm -f "$bad"
  if [ "$status" -ne 1 ]; then
    echo "check_gds_fails: FAIL, $name exited with $status, not 1"
    failures=$((failures + 1))
  elif grep -q "^GDS check: could not run" "$out/$name.log"; then
    echo "check_gds_fails: FAIL, the check could not run on $name"
    failures=$((failures + 1))
  elif ! grep -Eq "$expected" "$out/$name.log"; then
    echo "check_gds_fails: FAIL, $name did not report '$expected'"
    failures=$((failures + 1))
  else
    echo "check_gds_fails: $name failed as it should: $(grep -E "$expected" "$out/$name.log" | head -1)"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "check_gds_fails: $failures cases did not fail as they should"
  exit 1
fi
echo "check_gds_fails: pass"
