import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEFS = ("sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")

# unit groups by the first level of the instance name
UNITS = (
    ("pixel lanes", 0x3a6fd8, ("g_lane",)),
    ("reduction, moment banks", 0x2bb3c0, ("u_segment_reduce", "u_moment_even", "u_moment_odd")),
    ("divider, slope, reconstruction", 0x9060c8, ("u_centroid_div", "u_slope_unit", "u_recon_ctrl")),
    ("window table", 0x46a646, ("u_window_table",)),
    ("mode tiles", 0xf09030, ("g_mode",)),
    ("output stage, raw-frame path", 0xd84848, ("u_output_stage", "u_raw_pipe")),
    ("ring node, bridge", 0x8c5a3c, ("u_ring_node", "u_ring_bridge")),
    ("configuration, frame control", 0xe07ac0, ("u_config_regs", "u_frame_ctrl", "u_reset_core", "u_reset_ring")),
)
FLAT = ("clock tree, buffers, ties", 0xd4d4d4)
LEFT_OUT = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP")

# pin groups by name prefix
PINS = (
    ("pix_*", 0x1f4fbf, ("pix_",)),
    ("raw_in_*", 0xc02020, ("raw_in_",)),
    ("raw_out_*", 0xc02020, ("raw_out_",)),
    ("rec_*", 0x1a8a3a, ("rec_",)),
    ("slope_*", 0x8a2be2, ("slope_",)),
    ("ring_*", 0xb86a00, ("ring_",)),
    ("clk, rst, test, scan", 0x202020, ("clk_", "rst_", "test_", "scan_")),
)
STRAY_PIN = 0x909090

BANK_OWNERS = {"u_recon_ctrl": "slope", "u_window_table": "window"}
SRAM_FILL = 0x5a5a5a

# sizes in microns, tuned for an 800 px picture
TILE = 10.0
TILE_DENSITY = 0.2
MARK_LENGTH = 40.0
MARK_WIDTH = 6.0
TEXT = 48.0
SRAM_TEXT = 56.0
LINE = 1.5
ADVANCE = 0.9
BOLD = 0.05
HERSHEY_SANS = 2
GAP = 18.0


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and macros[name]["size"] is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return macros


def placement(words):
    for key in ("PLACED", "FIXED", "COVER"):
        if key in words:
            at = words.index(key)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_def(path):
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    current = [words[1].replace("\\", ""), words[2], None]
                    components.append(current)
                spot = placement(words)
                if spot:
                    current[2] = spot
            else:
                if words[0] == "-":
                    current = {"name": words[1], "power": False, "spots": []}
                    pins.append(current)
                if "POWER" in words or "GROUND" in words:
                    current["power"] = True
                spot = placement(words)
                if spot:
                    current["spots"].append(spot[:2])
    return units, die, components, pins


def unit_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]$", "", name.split(".")[0])


def sram_label(name):
    mode = re.match(r"g_mode\[(\d+)\]", name)
    if mode:
        return f"mode {mode.group(1)}"
    parts = name.split(".")
    owner = BANK_OWNERS.get(parts[0], parts[0].removeprefix("u_"))
    bank = parts[1].removeprefix("u_bank_") if len(parts) > 2 else ""
    return f"{owner} {bank}".strip()


def footprint(spot, size, units):
    x, y, orient = spot
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def text(shapes, string, size, x, y, rotate=False, left=False):
    # the view draws text with one-pixel strokes; copies shifted by up to a twentieth of the size
    # thicken them to about two pixels at 800 px
    for offset in (0, round(size * BOLD / 2), round(size * BOLD)):
        label = db.Text(string, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, round(x + offset), round(y - offset)))
        label.size = round(size)
        label.halign = db.Text.HAlignLeft if left else db.Text.HAlignCenter
        label.valign = db.Text.VAlignCenter
        shapes.insert(label)


def text_length(string, size):
    return round(len(string) * size * ADVANCE)


def spread(wanted, lengths, low, high, gap):
    # greedy rows: each label takes the first row where it clears the labels already there
    rows = []
    placed = {}
    for key in sorted(wanted, key=wanted.get):
        half = lengths[key] / 2
        centre = min(max(wanted[key], low + half), high - half)
        for row, taken in enumerate(rows):
            if all(centre + half + gap <= start or centre - half - gap >= end for start, end in taken):
                taken.append((centre - half, centre + half))
                placed[key] = (centre, row)
                break
        else:
            rows.append([(centre - half, centre + half)])
            placed[key] = (centre, len(rows) - 1)
    return placed


def edge_of(x, y, die):
    distances = {"south": y - die.bottom, "north": die.top - y, "west": x - die.left, "east": die.right - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    macros = read_lefs(os.path.join(lef_dir, name) for name in PLATFORM_LEFS)
    units, die, components, pins = read_def(args.def_file)

    def um(value):
        return round(value * units)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = []

    # a frame width above 0 makes the view mark every text origin with a dot, so only the
    # outlines get one
    def layer(colour, hollow=False, line=0):
        number = len(layers) + 1
        layers.append((number, colour, hollow, line))
        return top.shapes(layout.layer(number, 0))

    # cell area per tile and unit
    tile = um(TILE)
    area = defaultdict(lambda: defaultdict(int))
    srams = []
    strays = set()
    for name, macro, spot in components:
        if macro not in macros:
            raise SystemExit(f"picture: no LEF macro {macro} for {name}")
        info = macros[macro]
        if spot is None or info["class"] in LEFT_OUT:
            continue
        box = footprint(spot, info["size"], units)
        if info["class"].startswith("BLOCK"):
            srams.append((name, box))
            continue
        unit = unit_of(name)
        group = len(UNITS)
        for index, (_, _, prefixes) in enumerate(UNITS):
            if unit in prefixes:
                group = index
                break
        else:
            if unit is not None:
                strays.add(unit)
        centre = box.center()
        area[(centre.x // tile, centre.y // tile)][group] += box.area()
    if strays:
        print(f"picture: units without a colour, drawn grey: {', '.join(sorted(strays))}")

    # each tile takes the unit that dominates it and its eight neighbours, which smooths the speckle
    # of single tiles at the borders between units
    smooth = defaultdict(lambda: defaultdict(int))
    for (column, row), share in area.items():
        for across in (-1, 0, 1):
            for up in (-1, 0, 1):
                for group, value in share.items():
                    smooth[(column + across, row + up)][group] += value
    regions = [db.Region() for _ in range(len(UNITS) + 1)]
    for (column, row), share in smooth.items():
        if sum(share.values()) < TILE_DENSITY * 9 * tile * tile:
            continue
        group = max(sorted(share), key=share.get)
        regions[group].insert(db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))
    layer(FLAT[1]).insert(regions[-1].merged())
    for (_, colour, _), region in zip(UNITS, regions):
        layer(colour).insert(region.merged())

    # srams with their bank names
    sram_shapes = layer(SRAM_FILL)
    sram_text = layer(0xffffff)
    for name, box in sorted(srams, key=lambda item: item[0]):
        sram_shapes.insert(box)
        text(sram_text, sram_label(name), um(SRAM_TEXT), box.center().x, box.center().y)

    layer(0x000000, hollow=True, line=2).insert(die)
    extent = db.Box(die)

    # pin marks, grouped per edge
    spots = defaultdict(list)
    for pin in pins:
        if pin["power"]:
            continue
        group = next((index for index, (_, _, prefixes) in enumerate(PINS)
                      if pin["name"].startswith(prefixes)), len(PINS))
        for x, y in pin["spots"]:
            spots[(edge_of(x, y, die), group)].append((x, y))

    mark = um(MARK_LENGTH)
    half = um(MARK_WIDTH) // 2
    marks = {group: layer(colour) for group, (_, colour, _) in enumerate(PINS)}
    marks[len(PINS)] = layer(STRAY_PIN)
    for (edge, group), points in sorted(spots.items()):
        for x, y in points:
            if edge == "south":
                marks[group].insert(db.Box(x - half, die.bottom - mark, x + half, die.bottom))
            elif edge == "north":
                marks[group].insert(db.Box(x - half, die.top, x + half, die.top + mark))
            elif edge == "west":
                marks[group].insert(db.Box(die.left - mark, y - half, die.left, y + half))
            else:
                marks[group].insert(db.Box(die.right, y - half, die.right + mark, y + half))
    extent += extent.enlarged(mark, mark)

    # one label per group and edge, stacked outward where they would touch
    size = um(TEXT)
    line = round(size * LINE)
    labels = {group: layer(colour) for group, (_, colour, _) in enumerate(PINS)}
    for edge in ("south", "north", "west", "east"):
        along = 0 if edge in ("south", "north") else 1
        wanted, lengths = {}, {}
        for (side, group), points in spots.items():
            if side == edge and group < len(PINS):
                positions = sorted(point[along] for point in points)
                wanted[group] = positions[len(positions) // 2]
                lengths[group] = text_length(PINS[group][0], size)
        low, high = (die.left, die.right) if along == 0 else (die.bottom, die.top)
        for group, (centre, row) in spread(wanted, lengths, low, high, um(GAP) * 2).items():
            step = mark + um(GAP) + line * row + line // 2
            across = {"south": die.bottom - step, "north": die.top + step,
                      "west": die.left - step, "east": die.right + step}[edge]
            x, y = (centre, across) if along == 0 else (across, centre)
            text(labels[group], PINS[group][0], size, x, y, rotate=along == 1)
            reach = (lengths[group] // 2, line // 2) if along == 0 else (line // 2, lengths[group] // 2)
            extent += db.Box(x - reach[0], y - reach[1], x + reach[0], y + reach[1])

    # legend under the picture
    entries = [(label, colour) for label, colour, _ in UNITS] + [FLAT]
    entries.append((f"die {die.width() / units:.2f} x {die.height() / units:.2f} um", None))
    swatch = round(size * 0.8)
    column = max(text_length(label, size) for label, _ in entries) + swatch + um(GAP) * 4
    columns = max(1, die.width() // column)
    legend_text = layer(0x000000)
    outline = layer(0x000000, hollow=True, line=2)
    for index, (label, colour) in enumerate(entries):
        x = die.left + (index % columns) * column
        y = extent.bottom - um(GAP) * 2 - (index // columns) * line - line // 2
        box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
        (outline if colour is None else layer(colour)).insert(box)
        text(legend_text, label, size, x + swatch + um(GAP), y, left=True)
    rows = (len(entries) + columns - 1) // columns
    extent += db.Box(die.left, extent.bottom - um(GAP) * 2 - rows * line, die.right, extent.bottom)

    # render
    frame = extent.enlarged(um(GAP) * 2, um(GAP) * 2)
    height = round(args.width * frame.height() / frame.width())
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("text-font", str(HERSHEY_SANS))
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, colour, hollow, stroke in layers:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = stroke
        view.insert_layer(view.end_layers(), properties)
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame.to_dtype(layout.dbu), False)
    print(f"picture: {args.out} {args.width} x {height}, {len(srams)} SRAMs, "
          f"{sum(len(points) for points in spots.values())} pin marks")


if __name__ == "__main__":
    sys.exit(main())
