#!/usr/bin/env bash
# Hand-off views of every level

set -uo pipefail
out=$1
shift
python=${PYTHON_EXE:-python3}
top=${1%%=*}
levels=()
declare -A results
for item in "$@"; do
  levels+=("${item%%=*}")
  results[${item%%=*}]=${item#*=}
done
partitions=("${levels[@]:1}")
declare -A suffix=([slow]=ss [typical]=tt [fast]=ff)
corners=(slow typical fast)
entries=()

fail() {
  echo "views: FAIL, $1"
  exit 1
}

# Record one file of the manifest
# $1 file in the views folder, $2 what wrote it, $3 what it was written from
add() {
  [ -s "$out/$1" ] || fail "$1 was not written"
  entries+=("$1|$2|$3")
}

# Print a path relative to the project
local_path() {
  local path
  path=$(realpath -s "$1")
  echo "${path#"$PWD"/}"
}

# Name the commit that the views come from
commit=$(git rev-parse HEAD) || fail "git rev-parse HEAD failed"
changes=$(git status --porcelain --untracked-files=normal) || fail "git status failed"
stamp="commit $commit"
if [ -n "$changes" ]; then
  stamp="$stamp with uncommitted changes"
fi
openroad_version=$(openroad -version 2>/dev/null | tr -d ' ')
echo "views: $stamp"

# Mark the timing models and abstracts of the openroad sessions
for level in "${levels[@]}"; do
  results_path=$(local_path "${results[$level]}")
  for corner in "${corners[@]}"; do
    lib=${level}_${suffix[$corner]}.lib
    [ -s "$out/$lib" ] || fail "$lib was not written"
    grep -q '^  comment  *: "";' "$out/$lib" || fail "$lib has no empty comment attribute to stamp"
    sed -i "0,/^  comment  *: \"\";/s//  comment : \"Pescara-XTC $level at $corner, $stamp\";/" "$out/$lib"
    source="$results_path/6_final.odb, 6_final.spef and 6_final.sdc without set_driving_cell"
    if [ "$level" = "$top" ]; then
      source="$source, with ${partitions[*]/%/_$corner.lib} from the partitions' results"
    fi
    add "$lib" "write_timing_model, flow/common/views.tcl (OpenROAD $openroad_version), session at $corner alone; clock tree paths widened to memory and partition sinks by flow/common/views_clock.tcl" "$source"
    ports=${level}_${suffix[$corner]}_clock_ports.csv
    [ -s "$out/$ports" ] || fail "$ports was not written"
    add "$ports" "flow/common/views_clock.tcl (OpenROAD $openroad_version), session at $corner alone" \
      "$results_path/6_final.odb, 6_final.spef and 6_final.sdc"
  done
  sed -i "1i # Pescara-XTC $level abstract, $stamp" "$out/$level.lef"
  add "$level.lef" "write_abstract_lef -bloat_occupied_layers, flow/common/views.tcl (OpenROAD $openroad_version)" "$results_path/6_final.odb"
done

# Compare the partitions' models with the abstracts that the top's models rest on
# The figures of the clock tree paths are left out: make views widens them to
# the memories' clock pins, which the abstracts do not count.
without_tree_figures() {
  grep -Ev '^library|^  comment ' "$1" | awk '
    /timing_type *: *"?(min|max)_clock_tree_path/ { tree = 1 }
    /^[ \t]*timing *\(/ { tree = 0 }
    !(tree && /values *\(/) { print }'
}
for level in "${partitions[@]}"; do
  for corner in "${corners[@]}"; do
    abstract=${results[$level]}/${level}_$corner.lib
    view=$out/${level}_${suffix[$corner]}.lib
    if ! diff -q <(without_tree_figures "$abstract") <(without_tree_figures "$view") >/dev/null; then
      fail "$(basename "$view") differs from $(local_path "$abstract"), so the top's models rest on an older abstract"
    fi
  done
  echo "views: $level models match the abstracts that the top's models were written with, clock tree figures aside"
done

# Assemble the GDS
echo "views: GDS, log in $out/logs/gds.log"
"$python" scripts/views_gds.py "${results[$top]}/6_final.gds" "$out/$top.gds" \
  $(for level in "${partitions[@]}"; do echo "--partition $level=${results[$level]}/6_final.gds"; done) \
  >"$out/logs/gds.log" 2>&1 || { tail -n 3 "$out/logs/gds.log"; fail "the GDS could not be assembled"; }
if grep -q "^views_gds: copied" "$out/logs/gds.log"; then
  add "$top.gds" "scripts/views_gds.py, copied after every partition in it matched its own final GDS" \
    "$(local_path "${results[$top]}")/6_final.gds"
else
  add "$top.gds" "scripts/views_gds.py, partitions merged with KLayout" \
    "$(local_path "${results[$top]}")/6_final.gds$(for level in "${partitions[@]}"; do echo -n ", $(local_path "${results[$level]}")/6_final.gds"; done)"
fi
tail -n 1 "$out/logs/gds.log"

# Copy the netlists and parasitics
for level in "${levels[@]}"; do
  results_path=$(local_path "${results[$level]}")
  { echo "// Pescara-XTC $level final netlist, $stamp"; cat "${results[$level]}/6_final.v"; } >"$out/$level.v" \
    || fail "$level.v could not be written"
  add "$level.v" "ORFS final stage, copied with a header line" "$results_path/6_final.v"
  cp "${results[$level]}/6_final.spef" "$out/$level.spef" || fail "$level.spef could not be copied"
  add "$level.spef" "ORFS final stage (OpenRCX), copied" "$results_path/6_final.spef"
done
echo "views: netlists and parasitics of ${levels[*]}"

# Copy the constraints of every mode
for sdc in constraints/*_func.sdc constraints/*_func_*.sdc constraints/*_shift.sdc; do
  [ -s "$sdc" ] || continue
  name=$(basename "$sdc")
  { echo "# Pescara-XTC constraints, $stamp"; cat "$sdc"; } >"$out/$name" || fail "$name could not be written"
  add "$name" "project constraints, copied with a header line" "$sdc"
done
for level in "${levels[@]}"; do
  for mode in func shift; do
    [ -s "$out/${level}_$mode.sdc" ] || fail "constraints/${level}_$mode.sdc is missing"
  done
done
for level in "${levels[@]}"; do
  for mode in func shift; do
    for suffix in ss tt ff; do
      name=${level}_${mode}_$suffix.sdc
      [ -s "$out/$name" ] || fail "$name was not written"
      sed -i "1i # Pescara-XTC $level $mode constraints resolved at $suffix, $stamp" "$out/$name" \
        || fail "$name could not be stamped"
      add "$name" "flow/common/views.tcl (write_sdc of the $mode constraints read on the final layout)" \
        "$(local_path "${results[$level]}")/6_final.odb and 6_final.spef"
    done
  done
done
echo "views: constraints of every level in func and shift mode, as sources and resolved at each corner"

# Copy the clock tables of this release's flat timing
sta=${VIEWS_STA:-}
[ -n "$sta" ] || fail "VIEWS_STA names no flat timing folder"
for corner in slow fast; do
  for kind in rst csv; do
    table=$sta/flat/func-$corner/clock_table.$kind
    [ -s "$table" ] || fail "$(local_path "$table") is missing"
    if [ "$table" -ot "${results[$top]}/6_final.odb" ]; then
      fail "$(local_path "$table") is older than the top's final database"
    fi
    cp "$table" "$out/clock_table_$corner.$kind" || fail "$table could not be copied"
    add "clock_table_$corner.$kind" "scripts/flat_timing.tcl (make flat-timing)" "$(local_path "$table")"
  done
done
echo "views: clock tables"

# Write the manifest
manifest=$out/MANIFEST.txt
{
  echo "# Pescara-XTC hand-off views, release ${VIEWS_RELEASE:-unnamed}"
  echo "# Source: $stamp"
  if [ -n "$changes" ]; then
    echo "# Uncommitted changes when the views were written:"
    echo "$changes" | sed 's/^/#   /'
  fi
  echo "# Written $(date -u '+%Y-%m-%d %H:%M UTC') by make views"
  echo "# Columns: file, bytes, sha256, written by, written from"
  for entry in "${entries[@]}"; do
    IFS="|" read -r name writer source <<<"$entry"
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$(stat -c %s "$out/$name")" \
      "$(sha256sum "$out/$name" | cut -d' ' -f1)" "$writer" "$source"
  done
} >"$manifest" || fail "the manifest could not be written"
echo "views: ${#entries[@]} files listed in $manifest"
