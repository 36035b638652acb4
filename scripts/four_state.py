#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT = 600

# Icarus warns that an always_* process with a constant part-select is sensitive to the whole
# vector. That only wakes the process more often, so it is the one warning of its kind let through.
HARMLESS_SORRY = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")


class CheckError(Exception):
    pass


def say(message):
    print(f"four_state: {message}", flush=True)


def module_names(path):
    with open(path) as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of xtc_top is unknown after reset.")
    parser.add_argument("--out", required=True, help="build folder of this run")
    parser.add_argument("--design", default="designs/xtc_top.json", help="design file whose RTL is simulated")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="a source that stands in for the RTL file of the same module")
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not installed")

        # Take the RTL from the design's own file list
        with open(os.path.join(ROOT, args.design)) as handle:
            design = json.load(handle)
        sources = [os.path.join(ROOT, path) for path in design["files"]]
        for replacement in args.replace:
            names = module_names(replacement)
            if len(names) != 1:
                raise CheckError(f"{replacement} must hold exactly one module")
            matches = [path for path in sources if names[0] in module_names(path)]
            if len(matches) != 1:
                raise CheckError(f"no RTL file defines {names[0]}")
            sources[sources.index(matches[0])] = os.path.abspath(replacement)
            say(f"{names[0]} from {replacement}")

        # Add the memory models, the clock gate cell and the bench
        models = sorted(os.path.join(ROOT, "tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models")))
        bench = [os.path.join(ROOT, "tb/scan/scan_clock_gate.sv"),
                 os.path.join(ROOT, "tb/four_state/clock_gate_cell.sv"),
                 os.path.join(ROOT, "tb/four_state/four_state_tb.sv")]
        for path in sources + models + bench:
            if not os.path.exists(path):
                raise CheckError(f"{path} is missing")

        # Compile the RTL as written
        image = os.path.join(args.out, "four_state_tb.vvp")
        compile_log = os.path.join(args.out, "compile.log")
        say(f"compiling {len(sources)} RTL files with iverilog -g2012, log in {compile_log}")
        with open(compile_log, "w") as handle:
            result = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + sources + models + bench,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        with open(compile_log) as handle:
            unsupported = [line.strip() for line in handle if "sorry:" in line and not HARMLESS_SORRY.search(line)]
        if result.returncode != 0:
            raise CheckError(f"iverilog exited with {result.returncode}, log in {compile_log}")
        if unsupported:
            raise CheckError(f"iverilog does not support part of the RTL: {unsupported[0]}")

        # Run the reset and the first cycles
        log = os.path.join(args.out, "simulation.log")
        say(f"simulating, log in {log}")
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        if result.returncode != 0:
            raise CheckError(f"vvp exited with {result.returncode}, log in {log}")

        # Read the results
        rows = []
        verdict = None
        with open(log) as handle:
            for line in handle:
                if line.startswith("VVP ERROR") or line.startswith("ERROR"):
                    raise CheckError(f"the simulator reported an error: {line.strip()}")
                if line.startswith("four_state_tb: "):
                    print(line.rstrip())
                match = re.match(r"FOUR_STATE (.+): unknown in (\d+) of (\d+) samples, (pass|FAIL)", line)
                if match:
                    rows.append(match.groups())
                elif re.match(r"FOUR_STATE (PASS|FAIL)", line):
                    verdict = line.split()[1]
                elif line.startswith("FOUR_STATE "):
                    rows.append((line[len("FOUR_STATE "):].strip(), "-", "-", "FAIL"))
        if verdict is None or not rows:
            raise CheckError(f"the simulation stopped before its verdict, log in {log}")

        # Report every output
        print()
        print(f"{'output':<40}  {'unknown':>7}  {'samples':>7}  result")
        for name, unknown, samples, outcome in rows:
            print(f"{name:<40}  {unknown:>7}  {samples:>7}  {outcome}")
        print()
        failed = [row for row in rows if row[3] != "pass"]
        elapsed = time.time() - start
        if failed or verdict != "PASS":
            for row in failed:
                print(f"FAIL  {row[0]}: unknown in {row[1]} samples")
            print(f"Four-state reset: {len(failed)} failures in {elapsed:.0f} s")
            return 1
        print(f"Four-state reset: {len(rows)} checks pass in {elapsed:.0f} s")
        return 0
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {error}")
        print("Four-state reset: could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
