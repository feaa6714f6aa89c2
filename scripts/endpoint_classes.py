#!/usr/bin/env python3
"""Count the setup endpoints of a timing report by the class of their worst path, with each class's
worst slack. Input lines are 'SLACK STARTPOINT ENDPOINT' (flow/endpoint_report.tcl)."""

import argparse
import re
import sys
from pathlib import Path

HOST_START = re.compile(r"u_config_regs\.(start|target|bank_addr|bank_we|bank_wdata)|u_host_stage\.hb_")
HOST_BACK_END = re.compile(r"u_config_regs\.(rdata|done|error|bank_wait)|u_host_stage\.answer_")
BANK_HOST = re.compile(r"host_|hb_")

# class name and a test on (start, end); the first that holds names the class
CLASSES = [
    ("rec_ready and slope_ready", lambda s, e: s in ("rec_ready", "slope_ready")),
    ("record and slope outputs", lambda s, e: re.match(r"(rec|slope)_(valid|last|data)", e) is not None),
    ("raw-frame path", lambda s, e: "u_raw_pipe." in s or "u_raw_pipe." in e or s.startswith("raw_in") or e.startswith("raw_out")),
    ("host bus out", lambda s, e: HOST_START.match(s) is not None),
    ("host bus back", lambda s, e: HOST_BACK_END.match(e) is not None),
    ("SRAM read capture", lambda s, e: re.search(r"u_sram/A_DOUT", s) is not None),
    ("slope and threshold broadcast", lambda s, e: s.startswith("u_recon_ctrl.mac_slope") and ".slope_c" in e
        or s.startswith("u_window_table.") and e.startswith("g_lane[")),
    ("MAC stages", lambda s, e: "u_mode_mac" in s and "u_mode_mac" in e and not BANK_HOST.search(s + e)),
    ("divider stages", lambda s, e: s.startswith("u_centroid_div.") and e.startswith("u_centroid_div.")),
]
OTHER = "anything else"


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", type=Path)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    names = [name for name, _ in CLASSES] + [OTHER]
    failing = dict.fromkeys(names, 0)
    worst = dict.fromkeys(names)
    example = dict.fromkeys(names, "")
    others = {}
    for number, line in enumerate(args.endpoints.read_text().splitlines(), 1):
        match = re.fullmatch(r"(-?\d+\.\d+) (\S+) (\S+)", line.strip())
        if not match:
            sys.exit(f"{args.endpoints}:{number}: unparsed line {line!r}")
        slack, start, end = float(match.group(1)), match.group(2), match.group(3)
        name = classify(start, end)
        if slack < 0:
            failing[name] += 1
        if worst[name] is None or slack < worst[name]:
            worst[name] = slack
            example[name] = f"{start} to {end}"
        if name == OTHER:
            key = re.sub(r"\[\d+\]", "[]", start.split(".")[0] + " to " + end.split(".")[0])
            others[key] = min(slack, others.get(key, slack))
    lines = [f"{'class':<32} {'failing':>8} {'worst slack':>12}  worst path"]
    for name in names:
        figure = "none within 1 ns" if worst[name] is None else f"{worst[name]:+.3f}"
        lines.append(f"{name:<32} {failing[name]:>8} {figure:>12}  {example[name]}")
    lines.append(f"{'total':<32} {sum(failing.values()):>8}")
    if others:
        lines.append("")
        lines.append("anything else, by unit pair (worst slack):")
        for key, slack in sorted(others.items(), key=lambda item: item[1])[:15]:
            lines.append(f"  {slack:+.3f} {key}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)


if __name__ == "__main__":
    main()
