#!/usr/bin/env python3
"""The hand-off views against the finished layout: constraints, timing models and the abstract."""

import argparse
import math
import re
import sys

SLACK_TOLERANCE = 0.001
MODEL_TOLERANCE = 0.020

# the arcs that the chip's timing leans on, one port of each interface
NAMED_ARCS = [
    ("pix_data[0]", "max", "pixel input setup"),
    ("pix_data[0]", "min", "pixel input hold"),
    ("raw_out_data[0]", "max", "raw-frame output, clock to output"),
    ("raw_out_data[0]", "min", "raw-frame output, hold"),
    ("rec_data[0]", "max", "record output, clock to output"),
    ("rec_valid", "max", "record valid, clock to output"),
    ("rec_ready", "max", "rec_ready setup"),
    ("rec_ready", "min", "rec_ready hold"),
    ("ring_in_data[0]", "max", "ring input setup"),
    ("ring_in_data[0]", "min", "ring input hold"),
    ("ring_out_data[0]", "max", "ring output, clock to output"),
]

# the chains carry nothing in func mode, and the bounds on the chains and the resets ignore the
# clock latency that the model's arcs hold
MODEL_SKIPPED = re.compile(r"scan_(in|out)\[|rst_")

CUT_LAYERS = {"Metal1": None, "Metal2": "Via1", "Metal3": "Via2", "Metal4": "Via3", "Metal5": "Via4",
              "TopMetal1": "TopVia1", "TopMetal2": "TopVia2"}
FREE_LAYERS = {"TopMetal2", "TopVia2"}


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def finite(value):
    return not math.isinf(value) and abs(value) < 1e20


def compare_constraints(source, handoff, label, report):
    failures = []
    worst = (0.0, "")
    if set(source) != set(handoff):
        failures.append(f"{label}: ports differ ({sorted(set(source) ^ set(handoff))[:5]})")
    for port in sorted(set(source) & set(handoff)):
        for index, side in enumerate(("setup", "hold")):
            before, after = source[port][index], handoff[port][index]
            if finite(before) != finite(after):
                failures.append(f"{label}: {port} {side} is {before} with the source and {after} with the hand-off")
            elif finite(before):
                difference = after - before
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {side}")
                if abs(difference) > SLACK_TOLERANCE:
                    failures.append(f"{label}: {port} {side} slack {after:.4f} against {before:.4f}")
    report.append(f"{label}: {len(source)} ports, largest difference {worst[0] * 1000:+.2f} ps ({worst[1] or 'none'})")
    return failures


def compare_model(source, model, corner, report):
    failures = []
    report.append(f"model at the {corner} corner, slack in ns, model against the flat layout")
    report.append(f"  {'arc':38} {'port':18} {'flat':>9} {'model':>9} {'diff ps':>8}")
    for port, side, title in NAMED_ARCS:
        index = 0 if side == "max" else 1
        if port not in source or port not in model:
            failures.append(f"model {corner}: no slack for {port}")
            continue
        flat, modelled = source[port][index], model[port][index]
        if not (finite(flat) and finite(modelled)):
            failures.append(f"model {corner}: {port} {side} is {flat} flat and {modelled} in the model")
            continue
        difference = (modelled - flat) * 1000
        report.append(f"  {title:38} {port:18} {flat:9.4f} {modelled:9.4f} {difference:+8.1f}")
        if abs(difference) > MODEL_TOLERANCE * 1000:
            failures.append(f"model {corner}: {title} ({port}) is {difference:+.1f} ps from the flat layout")
    over = []
    for port in sorted(source):
        if MODEL_SKIPPED.match(port) or port not in model:
            continue
        for index, side in enumerate(("setup", "hold")):
            flat, modelled = source[port][index], model[port][index]
            if finite(flat) and finite(modelled) and abs(modelled - flat) > MODEL_TOLERANCE:
                over.append((abs(modelled - flat), port, side, modelled - flat))
    over.sort(reverse=True)
    report.append(f"  ports beyond {MODEL_TOLERANCE * 1000:.0f} ps, scan and reset ports aside: {len(over)}")
    for _, port, side, difference in over[:8]:
        report.append(f"    {port} {side} {difference * 1000:+.1f} ps")
    return failures


def read_def(path):
    pins, layers, vias = {}, set(), {}
    die = None
    via = None
    units = None
    section = None
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] in ("VIAS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            elif section == "VIAS":
                layers_of_via = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                if words[0] == "-":
                    via = words[1]
                if layers_of_via:
                    vias[via] = layers_of_via.group(2)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
            elif section == "PINS":
                if words[0] == "-":
                    current = {"name": words[1], "shapes": [], "placed": None, "orient": None}
                    pins[words[1]] = current
                if current is None:
                    continue
                for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    current["shapes"].append([layer, float(x1), float(y1), float(x2), float(y2)])
                placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    current["placed"] = (float(placed.group(2)), float(placed.group(3)))
                    current["orient"] = placed.group(4)
            elif section in ("NETS", "SPECIALNETS"):
                for word in words:
                    if word in CUT_LAYERS:
                        layers.add(word)
                    elif re.match(r"(Via[1-4]|TopVia[12])", word):
                        layers.add(re.match(r"(Via[1-4]|TopVia[12])", word).group(1))
                    elif word in vias:
                        layers.add(vias[word])
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    placed_pins = {}
    for name, pin in pins.items():
        if pin["placed"] is None or pin["orient"] != "N":
            raise ValueError(f"{path}: pin {name} is not placed in orientation N")
        x0, y0 = pin["placed"]
        placed_pins[name] = sorted((layer, round((x0 + x1) / units, 3), round((y0 + y1) / units, 3),
                                    round((x0 + x2) / units, 3), round((y0 + y2) / units, 3))
                                   for layer, x1, y1, x2, y2 in pin["shapes"])
    return die, placed_pins, layers


def read_lef(path, design):
    pins, obstructions = {}, set()
    size = None
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif words[0] == "RECT":
                box = tuple(round(float(value), 3) for value in words[-4:])
                if pin is not None:
                    pins[pin].append((layer,) + box)
                elif not in_obstruction:
                    raise ValueError(f"{path}: a shape outside a pin or the obstructions: {line.strip()}")
                elif layer in FREE_LAYERS:
                    obstructions.add(layer)
    if size is None:
        raise ValueError(f"{path}: no SIZE for {design}")
    return size, {name: sorted(shapes) for name, shapes in pins.items()}, obstructions


def edge(shape, die):
    _, x1, y1, x2, y2 = shape
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(gaps, key=gaps.get)


def compare_abstract(lef_path, def_path, design, report):
    failures = []
    die, def_pins, used = read_def(def_path)
    size, lef_pins, obstructions = read_lef(lef_path, design)
    if (round(die[2] - die[0], 3), round(die[3] - die[1], 3)) != size:
        failures.append(f"LEF size {size} against the die {die}")
    if set(def_pins) != set(lef_pins):
        failures.append(f"pins differ: {sorted(set(def_pins) ^ set(lef_pins))[:5]}")
    edges = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name] != lef_pins[name]:
            failures.append(f"pin {name}: LEF {lef_pins[name][:2]} against DEF {def_pins[name][:2]}")
            continue
        for shape in lef_pins[name]:
            if shape[0] in FREE_LAYERS:
                failures.append(f"pin {name} has a shape on {shape[0]}")
        if name not in ("VDD", "VSS"):
            side = edge(lef_pins[name][0], die)
            edges.setdefault((side, lef_pins[name][0][0]), []).append(name)
    for layer in sorted(FREE_LAYERS & obstructions):
        failures.append(f"the abstract blocks {layer}, which stays free for the chip")
    missing = sorted(used - obstructions - FREE_LAYERS)
    if missing:
        failures.append(f"layers used in the layout without an obstruction: {missing}")
    for layer in sorted(FREE_LAYERS & used):
        failures.append(f"the layout uses {layer}")
    report.append(f"abstract: {len(lef_pins)} pins equal to the DEF's; obstructions on {', '.join(sorted(obstructions))}")
    for (side, layer), names in sorted(edges.items()):
        report.append(f"  {side:6} {layer:10} {len(names):4} pins")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with the port slack files")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", default="jerome_wfs")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report, failures = [], []
    try:
        for corner in args.corners.split():
            for mode in args.modes.split():
                source = read_slacks(f"{args.work}/ports_{mode}_{corner}_source.txt")
                handoff = read_slacks(f"{args.work}/ports_{mode}_{corner}_handoff.txt")
                failures += compare_constraints(source, handoff, f"constraints {mode} {corner}", report)
            source = read_slacks(f"{args.work}/ports_func_{corner}_source.txt")
            model = read_slacks(f"{args.work}/ports_func_{corner}_model.txt")
            failures += compare_model(source, model, corner, report)
        failures += compare_abstract(args.lef, args.def_path, args.design, report)
    except (OSError, ValueError) as error:
        failures.append(str(error))

    with open(args.report, "w") as file:
        file.write("\n".join(report + [f"FAIL: {failure}" for failure in failures]) + "\n")
    print("\n".join(report))
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: {len(failures)} faults in the hand-off views")
        return 1
    print("hand-off views agree with the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
