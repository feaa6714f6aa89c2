#!/usr/bin/env python3
"""Distance from each bit of a port bus to the register bit of the same index, on a placed DEF."""

import argparse
import re
import statistics
import sys

from check_floorplan import Def, InputError


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--port", default="raw_out_data", help="port bus")
    parser.add_argument("--register", default="u_raw_pipe.exit_data", help="register bus, by instance name")
    args = parser.parse_args()
    design = Def(args.def_file)

    registers = {}
    pattern = re.compile(re.escape(args.register) + r"\[(\d+)\]")
    for name, (master, location) in design.components.items():
        found = pattern.match(name)
        if found and location is not None:
            registers[int(found.group(1))] = location
    distances = []
    for name, pin in design.pins.items():
        found = re.fullmatch(re.escape(args.port) + r"\[(\d+)\]", name)
        if not found or pin["at"] is None:
            continue
        bit = int(found.group(1))
        if bit not in registers:
            raise InputError(f"no register {args.register}[{bit}] for {name}")
        x, y = registers[bit][:2]
        distances.append(abs(pin["at"][0] - x) + abs(pin["at"][1] - y))
    if not distances:
        raise InputError(f"no placed pin of {args.port}")
    print(f"{args.port}: {len(distances)} bits, register to pin (Manhattan, from the register's origin) "
          f"median {statistics.median(distances):.1f} um, largest {max(distances):.1f} um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, ValueError) as error:
        print(f"register_pin_distance: FAIL, cannot measure: {error}")
        sys.exit(2)
