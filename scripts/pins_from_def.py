#!/usr/bin/env python3
"""Write the signal pins of a finished layout as a table (name, layer, rectangle in database units)
that the floorplan stage of another level places as they are; with --check, compare a layout's
signal pins with such a table instead and fail on any difference."""

import argparse
import re
import sys
from pathlib import Path

HEADER = ("# signal pins of release {release} (name, layer, rectangle in database units), written by "
          "scripts/pins_from_def.py from its final DEF; {levels} floorplan places them as they are")


def signal_pins(def_path):
    text = Path(def_path).read_text()
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{def_path}: no PINS section")
    records = [record.strip() for record in match.group(2).split(";") if record.strip()]
    if len(records) != int(match.group(1)):
        raise ValueError(f"{def_path}: {len(records)} pin records, {match.group(1)} declared")
    pins = {}
    for record in records:
        words = " ".join(record.split())
        name = re.match(r"- (\S+)", words)
        if not name:
            raise ValueError(f"{def_path}: unparsed pin record {words[:80]!r}")
        if "+ SPECIAL" in words:
            continue
        shape = re.fullmatch(r".*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) "
                             r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", words)
        if not shape or words.count("+ LAYER") != 1:
            raise ValueError(f"{def_path}: pin {name.group(1)} is not one rectangle placed North")
        layer = shape.group(1)
        x0, y0, x1, y1, x, y = (int(value) for value in shape.groups()[1:])
        pins[name.group(1)] = (layer, x + x0, y + y0, x + x1, y + y1)
    return pins


def read_table(path):
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6:
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        pins[words[0]] = (words[1], *(int(value) for value in words[2:]))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--out", type=Path, help="table to write")
    parser.add_argument("--check", type=Path, help="table to compare the DEF's pins with")
    parser.add_argument("--release", default="1.1", help="release named in the written table's header")
    parser.add_argument("--levels", default="each level's", help="levels named in the written table's header")
    args = parser.parse_args()
    try:
        pins = signal_pins(args.def_path)
        if args.out:
            lines = [HEADER.format(release=args.release, levels=args.levels)] + [" ".join(str(value) for value in (name, *pins[name])) for name in sorted(pins)]
            args.out.write_text("\n".join(lines) + "\n")
            print(f"{len(pins)} signal pins written to {args.out}")
        if args.check:
            wanted = read_table(args.check)
            missing = sorted(set(wanted) - set(pins))
            extra = sorted(set(pins) - set(wanted))
            moved = sorted(name for name in set(wanted) & set(pins) if wanted[name] != pins[name])
            for name in moved[:10]:
                print(f"moved: {name} {' '.join(map(str, pins[name]))}, wanted {' '.join(map(str, wanted[name]))}")
            print(f"pins: {len(pins)} in the layout, {len(wanted)} wanted, {len(missing)} missing, "
                  f"{len(extra)} extra, {len(moved)} moved")
            if missing or extra or moved or not wanted:
                print("pins: FAIL")
                return 1
            print("pins: pass, every signal pin equal in name, layer and rectangle")
    except (OSError, ValueError) as error:
        print(f"pins: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
