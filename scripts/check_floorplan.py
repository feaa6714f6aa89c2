#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = ["core_width", "core_height", "halo", "target_utilization", "utilization_limit", "middle_x",
            "sram_master", "sram_width", "east_x", "signal_layers", "top_routing_layer", "pin_layer_horizontal",
            "pin_layer_vertical", "scan_chains", "ring_chain", "tech_lef", "design", "tile_pitch", "mode_tiles"]
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}
PASS_THROUGH = {"sg13g2_buf_*": ("A", "X"), "sg13g2_dlygate*": ("A", "X"), "sg13g2_inv_*": ("A", "Y"),
                "sg13g2_slgcp_*": ("CLK", "GCLK"), "sg13g2_lgcp_*": ("CLK", "GCLK")}
SCAN_FLOP = "sg13g2_sdf*"
PLAIN_FLOP = "sg13g2_df*"


class InputError(Exception):
    pass


def read_settings(path, extra=()):
    """The flow's settings as tclsh evaluates them, for the level that FLOW_DESIGN names."""
    names = " ".join(SETTINGS)
    script = f"""source {{{path}}}
foreach name {{{names}}} {{ puts "$name\\t[set $name]" }}
foreach region $pin_regions {{ puts "pin_region\\t[join $region \\t]" }}
foreach pattern $sync_first_stages {{ puts "sync_first_stage\\t$pattern" }}
foreach lef $cell_lefs {{ puts "cell_lef\\t$lef" }}
"""
    if "density_regions" in extra:
        script += "foreach region $density_regions { puts \"density_region\\t[join $region \\t]\" }\n"
    env = dict(os.environ)
    env.setdefault("FLOW_DIR", ".")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise InputError(f"settings: {result.stderr.strip()}")
    settings = {"pin_regions": [], "sync_first_stages": [], "cell_lefs": [], "density_regions": []}
    for line in result.stdout.splitlines():
        key, *values = line.split("\t")
        if key == "pin_region":
            settings["pin_regions"].append(values)
        elif key == "sync_first_stage":
            settings["sync_first_stages"].append(values[0])
        elif key == "cell_lef":
            settings["cell_lefs"].append(values[0])
        elif key == "density_region":
            box = [float(value) for value in values[1].split()]
            if len(box) != 4:
                raise InputError(f"settings: density region {values[0]} is not a box")
            settings["density_regions"].append((values[0], box))
        else:
            settings[key] = values[0]
    for key in ("core_width", "core_height", "halo", "target_utilization", "utilization_limit", "middle_x",
                "sram_width"):
        settings[key] = float(settings[key])
    settings["east_x"] = [float(value) for value in settings["east_x"].split()]
    settings["tile_pitch"] = float(settings["tile_pitch"])
    tiles = re.findall(r"(\d+) \{(\d+) (\d+)\}", settings["mode_tiles"])
    if not tiles:
        raise InputError(f"settings: mode_tiles {settings['mode_tiles']!r} unparsed")
    settings["mode_tiles"] = {int(mode): (int(column), int(row)) for mode, column, row in tiles}
    for key in ("scan_chains", "ring_chain"):
        settings[key] = int(settings[key])
    return settings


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
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def plain(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.layers_used = defaultdict(int)
        with open(path) as stream:
            text = stream.read()
        self.parse(text)

    def parse(self, text):
        found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
        if not found:
            raise InputError("DEF has no UNITS")
        self.units = float(found.group(1))
        found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
        if not found:
            raise InputError("DEF has no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in found.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x) / self.units, int(y) / self.units, int(count_x) * int(step_x) / self.units))
        for name, body in self.sections(text, "COMPONENTS"):
            words = body.split()
            master = words[0]
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4))
            self.components[plain(name)] = (master, location)
        for name, body in self.sections(text, "PINS"):
            net = re.search(r"\+\s+NET\s+(\S+)", body)
            use = re.search(r"\+\s+USE\s+(\S+)", body)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            for used in re.findall(r"LAYER\s+(\S+)", body):
                self.layers_used[used] += 1
            self.pins[plain(name)] = {
                "net": plain(net.group(1)) if net else None,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None,
            }
        for section in ("SPECIALNETS", "NETS"):
            for name, body in self.sections(text, section):
                for used in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\S+)", body):
                    self.layers_used[used] += 1
                if section == "NETS":
                    self.nets[plain(name)] = [(plain(comp), pin) for comp, pin in
                                              re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]

    @staticmethod
    def sections(text, keyword):
        found = re.search(rf"^{keyword}\s+(\d+)\s*;(.*?)^END\s+{keyword}", text, re.M | re.S)
        if not found:
            raise InputError(f"DEF has no {keyword} section")
        count = int(found.group(1))
        items = []
        for item in re.split(r";\s*\n", found.group(2)):
            item = item.strip()
            if not item:
                continue
            if not item.startswith("-"):
                raise InputError(f"unparsed line in {keyword}: {item[:80]}")
            words = item[1:].split(None, 1)
            items.append((words[0], words[1] if len(words) > 1 else ""))
        if len(items) != count:
            raise InputError(f"{keyword} declares {count} items and holds {len(items)}")
        return items


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.failures = []
        self.notes = []
        rows = design.rows
        if not rows:
            raise InputError("DEF has no rows")
        row_height = sizes.get("sg13g2_inv_1", (0, 3.78))[1]
        self.core = (min(x for x, y, w in rows), min(y for x, y, w in rows),
                     max(x + w for x, y, w in rows), max(y for x, y, w in rows) + row_height)
        self.row_height = row_height
        self.macros = {}
        for name, (master, location) in design.components.items():
            if master == settings["sram_master"]:
                if location is None:
                    self.fail(f"macro {name} is not placed")
                    continue
                width, height = sizes[master]
                x, y, orient = location
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.macros[name] = (x, y, x + width, y + height, orient)

    def fail(self, text):
        self.failures.append(text)

    def box(self, name):
        master, location = self.design.components[name]
        if master not in self.sizes:
            raise InputError(f"no LEF size for {master}")
        width, height = self.sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def outline(self):
        width = self.core[2] - self.core[0]
        height = self.core[3] - self.core[1]
        if abs(width - self.settings["core_width"]) > 0.48:
            self.fail(f"core width {width:.2f} um, settings ask {self.settings['core_width']}")
        if abs(height - self.settings["core_height"]) > self.row_height:
            self.fail(f"core height {height:.2f} um, settings ask {self.settings['core_height']}")
        self.notes.append(f"core {width:.2f} x {height:.2f} um")

    def utilization(self):
        area = 0.0
        for name, (master, location) in self.design.components.items():
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            if master not in self.sizes:
                raise InputError(f"no LEF size for {master}")
            width, height = self.sizes[master]
            area += width * height
        core_area = (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])
        utilization = area / core_area
        self.notes.append(f"utilization {100 * utilization:.1f}% (cells and macros over the core)")
        low = self.settings["target_utilization"]
        high = self.settings["utilization_limit"]
        if not low - 0.08 <= utilization <= high:
            self.fail(f"utilization {100 * utilization:.1f}% lies outside {100 * (low - 0.08):.0f} to {100 * high:.0f}%")

    def keepouts(self):
        halo = self.settings["halo"]
        grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                 for name, box in self.macros.items()}
        for name, box in self.macros.items():
            if box[0] < self.core[0] or box[1] < self.core[1] or box[2] > self.core[2] + 1e-6 or box[3] > self.core[3] + 1e-6:
                self.fail(f"macro {name} is not inside the core")
            for other, other_box in self.macros.items():
                if other != name and overlaps(grown[name], other_box[:4]):
                    self.fail(f"macros {name} and {other} are closer than the {halo} um halo")
        inside = 0
        for name, (master, location) in self.design.components.items():
            if name in self.macros or location is None:
                continue
            box = self.box(name)
            for macro, area in grown.items():
                if overlaps(box, area):
                    inside += 1
                    if inside <= 5:
                        self.fail(f"cell {name} lies within the halo of {macro}")
        if inside > 5:
            self.fail(f"{inside} cells in all lie within macro halos")
        for x, y, width in self.design.rows:
            row = (x, y, x + width, y + self.row_height)
            for macro, area in grown.items():
                if overlaps(row, area):
                    self.fail(f"a row at ({x:.2f}, {y:.2f}) enters the halo of {macro}")
                    break

    def orientation(self):
        middle = (self.core[1] + self.core[3]) / 2
        middle_x = self.core[0] + self.settings["middle_x"]
        east_x = self.core[0] + self.settings["east_x"][0]
        pairs = defaultdict(list)
        modes = []
        tiles = self.settings["mode_tiles"]
        for name, (x0, y0, x1, y1, orient) in self.macros.items():
            if orient not in ("N", "FS"):
                self.fail(f"macro {name} is turned {ORIENTATIONS.get(orient, orient)}; only R0 and MX are allowed")
            owner = name.split(".")[0]
            if owner.startswith("g_mode"):
                modes.append(name)
                if orient != "FS":
                    self.fail(f"matrix bank {name} is {ORIENTATIONS.get(orient, orient)}; MX puts its pins under the MAC")
                if x0 < east_x - 1e-6:
                    self.fail(f"matrix bank {name} lies west of the east region")
                found = re.match(r"g_mode\[(\d+)\]", owner)
                mode = int(found.group(1)) if found else None
                if mode not in tiles:
                    self.fail(f"matrix bank {name} belongs to no mode tile of the settings")
                    continue
                column, row = tiles[mode]
                want = (self.core[0] + self.settings["east_x"][column], self.core[1] + row * self.settings["tile_pitch"])
                if abs(x0 - want[0]) > 0.01 or abs(y0 - want[1]) > 0.01:
                    self.fail(f"matrix bank {name} at ({x0:.2f}, {y0:.2f}), its tile (column {column}, row {row}) "
                              f"at ({want[0]:.2f}, {want[1]:.2f})")
            elif owner in ("u_recon_ctrl", "u_window_table"):
                pairs[owner].append(name)
                if abs(x0 - middle_x) > 1e-3:
                    self.fail(f"{name} is not in the middle column")
            else:
                self.fail(f"macro {name} has no owner that the floorplan knows")
        for owner, names in pairs.items():
            if len(names) != 2:
                self.fail(f"{owner} has {len(names)} banks, a facing pair wanted")
                continue
            lower, upper = sorted(names, key=lambda name: self.macros[name][1])
            if self.macros[upper][4] != "N" or self.macros[lower][4] != "FS":
                self.fail(f"{owner} banks do not face each other (upper {upper} pins down, lower {lower} pins up)")
            north = owner == "u_recon_ctrl"
            if north and self.macros[lower][1] < middle - 1e-6:
                self.fail(f"slope banks of {owner} are not in the north half")
            if not north and self.macros[upper][3] > middle + 1e-6:
                self.fail(f"window-table banks of {owner} are not in the south half")
        if len(modes) != len(tiles):
            self.fail(f"{len(modes)} matrix banks placed, {len(tiles)} mode tiles in the settings of {self.settings['design']}")
        self.notes.append(f"{len(self.macros)} SRAMs: {len(modes)} matrix banks, "
                          f"{sum(len(names) for names in pairs.values())} in facing pairs")

    def pin_sides(self):
        x0, y0, x1, y1 = self.design.die
        counted = 0
        for name, pin in self.design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["at"] is None:
                self.fail(f"pin {name} is not placed")
                continue
            counted += 1
            x, y = pin["at"]
            edge = None
            if abs(x - x0) < 1.0:
                edge, along = "left", y - self.core[1]
            elif abs(x - x1) < 1.0:
                edge, along = "right", y - self.core[1]
            elif abs(y - y0) < 1.0:
                edge, along = "bottom", x - self.core[0]
            elif abs(y - y1) < 1.0:
                edge, along = "top", x - self.core[0]
            region = next((region for region in self.settings["pin_regions"] if fnmatch.fnmatchcase(name, region[0])), None)
            if region is None:
                self.fail(f"pin {name} belongs to no interface of the settings")
                continue
            pattern, side, stretch = region
            if edge != side:
                self.fail(f"pin {name} is on the {edge or 'inner'} edge, its interface ({pattern}) on the {side}")
                continue
            if stretch != "*":
                low, high = (float(value) for value in stretch.split("-"))
                if not low - 1.0 <= along <= high + 1.0:
                    self.fail(f"pin {name} at {along:.1f} um lies outside {stretch} on the {side} edge")
            layer = self.settings["pin_layer_horizontal"] if side in ("left", "right") else self.settings["pin_layer_vertical"]
            if pin["layer"] != layer:
                self.fail(f"pin {name} is on {pin['layer']}, {layer} wanted on the {side} edge")
        self.notes.append(f"{counted} signal pins on their interfaces' edges")

    def layers(self):
        top = self.settings["top_routing_layer"]
        highest = self.settings["signal_layers"].split("-")[-1]
        if highest != top:
            self.fail(f"signal layers {self.settings['signal_layers']} end above {top}")
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        for layer, count in self.design.layers_used.items():
            if layer in order and order.index(layer) > order.index(top):
                self.fail(f"{count} shapes or pins on {layer}, above {top}")

    def chains(self):
        design = self.design
        master = {name: item[0] for name, item in design.components.items()}
        pin_net = {}
        for net, members in design.nets.items():
            for member in members:
                pin_net[member] = net
        port_net = {name: pin["net"] for name, pin in design.pins.items()}

        def through(cell):
            for pattern, pins in PASS_THROUGH.items():
                if fnmatch.fnmatchcase(cell, pattern):
                    return pins
            return None

        def forward(net):
            ends, seen, todo = [], {net}, [net]
            while todo:
                current = todo.pop()
                for comp, pin in design.nets.get(current, []):
                    if comp == "PIN":
                        if pin.startswith("scan_out"):
                            ends.append(("PIN", pin))
                        continue
                    pins = through(master.get(comp, ""))
                    if pins and pin == pins[0] and not fnmatch.fnmatchcase(master[comp], "sg13g2_inv_*"):
                        following = pin_net.get((comp, pins[1]))
                        if following and following not in seen:
                            seen.add(following)
                            todo.append(following)
                    elif pin == "SCD" and fnmatch.fnmatchcase(master.get(comp, ""), SCAN_FLOP):
                        ends.append((comp, pin))
            return ends

        def clock_port(flop):
            net = pin_net.get((flop, "CLK"))
            for depth in range(64):
                if net is None:
                    return None
                members = design.nets.get(net, [])
                for comp, pin in members:
                    if comp == "PIN":
                        return pin
                driver = None
                for comp, pin in members:
                    pins = through(master.get(comp, ""))
                    if pins and pin == pins[1]:
                        driver = (comp, pins[0])
                if driver is None:
                    return None
                net = pin_net.get(driver)
            return None

        scan_flops = {name for name, cell in master.items() if fnmatch.fnmatchcase(cell, SCAN_FLOP)}
        plain_flops = [name for name, cell in master.items()
                       if fnmatch.fnmatchcase(cell, PLAIN_FLOP) and not fnmatch.fnmatchcase(cell, SCAN_FLOP)]
        if plain_flops:
            self.fail(f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")
        on_chain = set()
        lengths = []
        for chain in range(self.settings["scan_chains"]):
            start = port_net.get(f"scan_in[{chain}]")
            if start is None:
                self.fail(f"scan_in[{chain}] drives nothing")
                continue
            wanted = "clk_ring" if chain == self.settings["ring_chain"] else "clk_core"
            net, flops, last, broken = start, [], None, False
            while True:
                ends = forward(net)
                flop_ends = [comp for comp, pin in ends if comp != "PIN"]
                port_ends = [pin for comp, pin in ends if comp == "PIN"]
                if port_ends and not flop_ends:
                    if port_ends != [f"scan_out[{chain}]"]:
                        self.fail(f"chain {chain} ends at {', '.join(port_ends)}")
                    break
                if len(flop_ends) != 1 or port_ends:
                    self.fail(f"chain {chain} forks or stops after {len(flops)} flops ({len(flop_ends)} scan inputs next)")
                    broken = True
                    break
                flop = flop_ends[0]
                if flop in on_chain:
                    self.fail(f"chain {chain} meets {flop} a second time")
                    broken = True
                    break
                on_chain.add(flop)
                flops.append(flop)
                port = clock_port(flop)
                if port != wanted:
                    self.fail(f"chain {chain} holds {flop}, clocked from {port}, {wanted} wanted")
                net = pin_net.get((flop, "Q"))
                if net is None:
                    self.fail(f"chain {chain} stops at {flop}, whose Q drives nothing")
                    broken = True
                    break
            if flops and not broken:
                for pattern in self.settings["sync_first_stages"]:
                    if fnmatch.fnmatchcase(flops[-1], pattern):
                        self.fail(f"chain {chain} ends on a synchronizer's first stage, {flops[-1]}")
            lengths.append(len(flops))
        missing = scan_flops - on_chain
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
        self.notes.append(f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                          f"{len(on_chain)} flops stitched")

    def run(self):
        for check in (self.outline, self.utilization, self.keepouts, self.orientation, self.pin_sides, self.layers,
                      self.chains):
            check()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(settings["cell_lefs"])
    checker = Checker(Def(args.def_file), settings, sizes)
    checker.run()
    print(f"check_floorplan: level {settings['design']}")
    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for failure in checker.failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if checker.failures else 'PASS'}, {len(checker.failures)} failures")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot check: {error}")
        sys.exit(2)
