#!/usr/bin/env python3
"""Cell area over row area in each density region of the level's settings, on a placed DEF."""

import argparse
import sys

from check_floorplan import Def, InputError, read_lef_sizes, read_settings

FILL = ("sg13g2_fill", "sg13g2_decap")


def densities(design, settings, sizes):
    rows = design.rows
    if not rows:
        raise InputError("DEF has no rows")
    row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
    core_x = min(x for x, y, width in rows)
    core_y = min(y for x, y, width in rows)
    results = []
    for name, (x0, y0, x1, y1) in settings["density_regions"]:
        box = (core_x + x0, core_y + y0, core_x + x1, core_y + y1)
        row_area = 0.0
        for x, y, width in rows:
            if box[1] - 1e-6 <= y and y + row_height <= box[3] + 1e-6:
                row_area += max(0.0, min(x + width, box[2]) - max(x, box[0])) * row_height
        cell_area = 0.0
        cells = 0
        for component, (master, location) in design.components.items():
            if location is None or master.startswith(FILL) or master == settings["sram_master"]:
                continue
            if master not in sizes:
                raise InputError(f"no LEF size for {master}")
            width, height = sizes[master]
            centre_x, centre_y = location[0] + width / 2, location[1] + height / 2
            if box[0] <= centre_x < box[2] and box[1] <= centre_y < box[3]:
                cell_area += width * height
                cells += 1
        if row_area <= 0:
            raise InputError(f"region {name} holds no rows")
        results.append((name, row_area, cells, cell_area))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report")
    args = parser.parse_args()
    settings = read_settings(args.settings, extra=["density_regions"])
    sizes = read_lef_sizes(settings["cell_lefs"])
    results = densities(Def(args.def_file), settings, sizes)
    lines = [f"level {settings['design']}",
             f"{'region':<16} {'rows um2':>10} {'cells':>7} {'cell um2':>10} {'density':>8}"]
    for name, row_area, cells, cell_area in results:
        lines.append(f"{name:<16} {row_area:>10.0f} {cells:>7} {cell_area:>10.0f} {100 * cell_area / row_area:>7.1f}%")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"region_density: FAIL, cannot measure: {error}")
        sys.exit(2)
