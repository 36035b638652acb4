#!/usr/bin/env bash
# Liberty check on a view with its clock tree figures swapped

set -uo pipefail
views=$1
out=$2
shift 2
python=${PYTHON_EXE:-python3}
view=xtc_top_ss.lib

if [ ! -s "$views/$view" ]; then
  echo "check_liberty_fails: FAIL, $views/$view is missing"
  exit 1
fi
rm -rf "$out" && mkdir -p "$out"
cp "$views"/*.lib "$views"/*_clock_ports.csv "$out"/

# Swap the min and max rising figures of clk
if ! "$python" - "$out/$view" <<'PYTHON'
import re
import sys
path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\s*\(\s*"?clk"?\s*\)', text)
if not pin:
    sys.exit("no clk pin")
figures = {}
for kind in ("min", "max"):
    block = re.compile(r"timing_type\s*:\s*\"?" + kind + r"_clock_tree_path.*?cell_rise\s*\(\w*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", re.S)
    match = block.search(text, pin.end())
    if not match:
        sys.exit(f"no {kind} clock tree path on clk")
    figures[kind] = match
low, high = figures["min"], figures["max"]
spans = sorted([(low.start(1), low.end(1), high.group(1)), (high.start(1), high.end(1), low.group(1))], reverse=True)
for start, end, value in spans:
    text = text[:start] + value + text[end:]
open(path, "w").write(text)
print(f"swapped clk min {low.group(1)} and max {high.group(1)}")
PYTHON
then
  echo "check_liberty_fails: FAIL, the figures could not be swapped"
  exit 1
fi

# Run the check on the copy; it must fail on the swapped view
echo "check_liberty_fails: swapped view, log in $out/check.log"
if "$python" scripts/check_liberty.py "$out" "$@" >"$out/check.log" 2>&1; then
  echo "check_liberty_fails: FAIL, the check passed a view whose min lies above its max"
  exit 1
fi
if ! grep -q "FAIL, $view clk cell_rise: min .* above max" "$out/check.log"; then
  tail -n 3 "$out/check.log"
  echo "check_liberty_fails: FAIL, the check failed for another reason"
  exit 1
fi
grep "OUT OF ORDER" "$out/check.log" | head -n 1
echo "check_liberty_fails: PASS, the swapped view fails"
