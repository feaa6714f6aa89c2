#!/usr/bin/env python3
"""Cells, flops and area of a flat synthesized netlist, by the unit that owns them."""

import argparse
import re
import sys
from collections import defaultdict

# plain flops take these scan twins after the floorplan
SCAN_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
    if not sizes:
        raise InputError("no SIZE in the LEF files")
    return sizes


def unit_of(name):
    owner = re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]
    if owner.startswith("g_lane["):
        return "pixel lanes (16)"
    if owner.startswith("g_mode["):
        return f"mode tile {owner[len('g_mode['):-1]}"
    if owner.startswith("u_"):
        return owner
    return "top level"


def count(netlist, sizes, macro):
    units = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "scan_area": 0.0, "macros": 0, "macro_area": 0.0})
    with open(netlist) as stream:
        text = stream.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{len(modules)} modules in {netlist}, one flat module wanted")
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in sizes:
            raise InputError(f"no LEF size for {master} ({name})")
        unit = units[unit_of(name)]
        if master == macro:
            unit["macros"] += 1
            unit["macro_area"] += sizes[master]
            continue
        unit["cells"] += 1
        unit["area"] += sizes[master]
        if master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf"):
            unit["flops"] += 1
        if master in SCAN_TWINS:
            unit["scan_area"] += sizes[SCAN_TWINS[master]] - sizes[master]
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--planned", type=int, help="planned cell count of the level")
    parser.add_argument("--report")
    args = parser.parse_args()
    units = count(args.netlist, read_lef_sizes(args.lef), args.macro)
    if not units:
        raise InputError(f"no cell instance in {args.netlist}")

    lines = [f"{'unit':<20} {'cells':>7} {'flops':>6} {'area um2':>10} {'with scan um2':>13} {'SRAMs':>5}"]
    total = defaultdict(float)
    for name in sorted(units, key=lambda name: -units[name]["cells"]):
        unit = units[name]
        lines.append(f"{name:<20} {unit['cells']:>7} {unit['flops']:>6} {unit['area']:>10.0f} "
                     f"{unit['area'] + unit['scan_area']:>13.0f} {unit['macros']:>5}")
        for key, value in unit.items():
            total[key] += value
    lines.append(f"{'total':<20} {int(total['cells']):>7} {int(total['flops']):>6} {total['area']:>10.0f} "
                 f"{total['area'] + total['scan_area']:>13.0f} {int(total['macros']):>5}")
    lines.append(f"SRAM area {total['macro_area']:.0f} um2")
    if args.planned:
        lines.append(f"cells against the planned {args.planned}: {100 * total['cells'] / args.planned:.1f}%")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"cells_by_unit: FAIL, cannot count: {error}")
        sys.exit(2)
