#!/usr/bin/env python3
"""Endpoint slack of two sign-off runs of one level, side by side.

Reads the per-endpoint slack rows that `signoff run` writes in
timing/MODE/CORNER/sta.tsv of each run folder, and prints, for every mode and
corner: the worst setup and hold path of each run, the endpoints that only one
run has, and the endpoints whose slack changed most. Named registers are listed
in full. The table is reStructuredText, for the run records.

A missing folder, mode or corner, a corner without slack rows, or a slack row
that does not parse stops the script with exit status 1.
"""

import argparse
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


class CompareError(Exception):
    pass


def read_slack(path):
    """Return {(check, endpoint): (slack_ns, startpoint)} of one sta.tsv."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CompareError(f"{path}:{number}: slack row not understood")
            try:
                slack = float(fields[4])
            except ValueError:
                raise CompareError(f"{path}:{number}: slack '{fields[4]}' is not a number")
            check = "setup" if fields[1] == "max" else "hold"
            key = (check, fields[5])
            # An endpoint can appear once per path group; keep its worst path
            if key not in rows or slack < rows[key][0]:
                rows[key] = (slack, fields[6])
    if not rows:
        raise CompareError(f"{path}: no slack rows")
    return rows


def worst(rows, check):
    items = [(value[0], key[1], value[1]) for key, value in rows.items() if key[0] == check]
    if not items:
        raise CompareError(f"no {check} rows")
    return min(items)


def ps(value):
    return f"{value * 1000:+.1f}"


def table(title, header, body):
    out = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def compare(before_dir, after_dir, names, top, details):
    out = []
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            before = read_slack(f"{before_dir}/timing/{mode}/{corner}/sta.tsv")
            after = read_slack(f"{after_dir}/timing/{mode}/{corner}/sta.tsv")
            for check in ("setup", "hold"):
                b = worst(before, check)
                a = worst(after, check)
                summary.append([f"{mode} {corner} {check}", f"{ps(b[0])} at ``{b[1]}`` from ``{b[2]}``",
                                f"{ps(a[0])} at ``{a[1]}`` from ``{a[2]}``"])
            only_before = sorted(k for k in before if k not in after)
            only_after = sorted(k for k in after if k not in before)
            changes = sorted(((after[k][0] - before[k][0], k) for k in before if k in after),
                             key=lambda item: (-abs(item[0]), item[1]))
            def shown(key):
                return not details or (key[0], mode, corner) in details

            only_before = [k for k in only_before if shown(k)]
            only_after = [k for k in only_after if shown(k)]
            changes = [item for item in changes if shown(item[1])]
            body = []
            for key in only_before:
                body.append([f"``{key[1]}`` ({key[0]})", ps(before[key][0]), "removed", ""])
            for key in only_after:
                body.append([f"``{key[1]}`` ({key[0]})", "new", ps(after[key][0]), ""])
            named = [k for k in before if k in after and shown(k) and any(n in k[1] for n in names)]
            listed = set()
            for delta, key in [(after[k][0] - before[k][0], k) for k in sorted(named)] + changes[:top]:
                if key in listed:
                    continue
                listed.add(key)
                body.append([f"``{key[1]}`` ({key[0]})", ps(before[key][0]), ps(after[key][0]), ps(delta)])
            if body:
                checks = sorted({key[0] for key in before if shown(key)})
                out += table(f"{mode}, {corner}, {' and '.join(checks)}: endpoints that changed",
                             ["Endpoint", "Before (ps)", "After (ps)", "Change (ps)"], body)
    return table("Worst path of each check", ["Check", "Before (ps)", "After (ps)"], summary) + out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="run folder of the first sign-off run")
    parser.add_argument("after", help="run folder of the second sign-off run")
    parser.add_argument("--name", action="append", default=[],
                        help="list every endpoint whose name holds this text")
    parser.add_argument("--top", type=int, default=5,
                        help="endpoints with the largest change to list per corner")
    parser.add_argument("--detail", action="append", default=[], metavar="CHECK:MODE:CORNER",
                        help="list changed endpoints only for this check, mode and corner "
                             "(for example setup:func:SS); every one without it")
    args = parser.parse_args()
    details = set()
    for item in args.detail:
        fields = tuple(item.split(":"))
        if len(fields) != 3 or fields[0] not in ("setup", "hold") or fields[1] not in MODES or fields[2] not in CORNERS:
            parser.error(f"--detail {item}: give CHECK:MODE:CORNER")
        details.add(fields)
    try:
        lines = compare(args.before, args.after, args.name, args.top, details)
    except CompareError as error:
        print(f"compare_timing: FAIL, {error}", file=sys.stderr)
        return 1
    print(f".. Generated by scripts/compare_timing.py from the sign-off runs in "
          f"{args.before.rstrip('/').split('/')[-1]} (before) and {args.after.rstrip('/').split('/')[-1]} (after).\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
