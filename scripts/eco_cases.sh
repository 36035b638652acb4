#!/usr/bin/env bash
# Release 1.1 test vectors against their generator

set -euo pipefail
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
model=${1:-build/eco1/model}
committed=${2:-tests/cases}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Regenerate every case with the patched model
if [ ! -f "$model/gen_cases.py" ]; then
  echo "eco_cases: FAIL, $model/gen_cases.py is missing (run make eco-sources)"
  exit 1
fi
echo "eco_cases: regenerating the cases with $model/gen_cases.py in $scratch"
"$python" "$model/gen_cases.py" --out "$scratch/cases" --release-out "$scratch/eco1" >"$scratch/gen_cases.log"

# Compare the register case with $committed/eco1 and the others with $committed
stale=0
count=0
for generated in "$scratch"/eco1/*.hex "$scratch"/cases/*.hex; do
  folder=$(basename "$(dirname "$generated")")
  name=$(basename "$generated")
  target=$committed/$name
  if [ "$folder" = eco1 ]; then
    target=$committed/eco1/$name
  fi
  count=$((count + 1))
  if [ -f "$target" ] && cmp -s "$generated" "$target"; then
    echo "eco_cases: $target same"
  else
    echo "eco_cases: $target DIFFERS from the generator"
    stale=$((stale + 1))
  fi
done

# Catch files in the release folder that the generator no longer writes
for kept in "$committed"/eco1/*; do
  if [ ! -f "$scratch/eco1/$(basename "$kept")" ]; then
    echo "eco_cases: $kept is not written by the generator"
    stale=$((stale + 1))
  fi
done

if [ "$stale" -ne 0 ]; then
  echo "eco_cases: FAIL, $stale of $count files differ"
  exit 1
fi
echo "eco_cases: pass, $count files match"
