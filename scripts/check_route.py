#!/usr/bin/env python3
"""Hold the routed layout to the router's own results: no DRC marker, no unrouted net and no
negative slack in the flow's final timing, unless tb/pending lists the item."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def route_violations(path):
    text = path.read_text()
    markers = [line for line in text.splitlines() if re.match(r"\s*violation type", line)]
    other = [line for line in text.splitlines() if line.strip() and not re.match(r"\s", line)
             and not line.startswith("violation type")]
    if other:
        raise ValueError(f"{path}: unparsed line {other[0]!r}")
    return len(markers)


def unrouted_nets(path):
    lines = path.read_text().splitlines()
    match = re.fullmatch(r"unrouted nets (\d+)", lines[0]) if lines else None
    if not match:
        raise ValueError(f"{path}: no count of unrouted nets")
    count = int(match.group(1))
    if len(lines) - 1 != count:
        raise ValueError(f"{path}: {count} unrouted nets counted, {len(lines) - 1} listed")
    return count, lines[1:]


def final_slack(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(worst slack|tns) (max|min) (-?[0-9.]+)", line.strip())
        if match:
            figures[f"{match.group(1)} {match.group(2)}"] = float(match.group(3))
    needed = ["worst slack max", "tns max", "worst slack min", "tns min"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_dir", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    args = parser.parse_args()
    reports = args.flow_dir / "reports"
    pending = pending_keys(args.pending)
    failures = []

    def judge(key, ok, text):
        listed = key in pending
        state = "pass" if ok else ("listed in pending" if listed else "FAIL")
        print(f"{key:<14} {state:<18} {text}")
        if not ok and not listed:
            failures.append(key)

    try:
        drc = route_violations(reports / "route_drc.rpt")
        judge("route_drc", drc == 0, f"{drc} router DRC violations")
        count, names = unrouted_nets(reports / "unrouted.txt")
        judge("route_open", count == 0, f"{count} unrouted nets {' '.join(names[:5])}".rstrip())
        slack = final_slack(reports / "final_timing.txt")
        judge("flow_setup", slack["worst slack max"] >= 0,
              f"setup WNS {slack['worst slack max']:+.3f} ns, TNS {slack['tns max']:+.3f} ns")
        judge("flow_hold", slack["worst slack min"] >= 0,
              f"hold WNS {slack['worst slack min']:+.3f} ns, TNS {slack['tns min']:+.3f} ns")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if failures:
        print(f"FAIL: {' '.join(failures)}")
        return 1
    print("routed layout checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
