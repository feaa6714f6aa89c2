#!/usr/bin/env python3
"""Find the cones that a functional change moves and the nets of the routed layout that already
compute their new functions.

Both netlists are simulated with the same random words on every register output, macro output,
clock gate output and input port, which keep their names from synthesis to the routed layout.
An input pin of a register, clock gate or macro, or an output port, whose words differ between
the new synthesized netlist and the routed one lies on a changed cone. For each, the routed nets
whose words equal the new ones are candidates for a metal-only reconnection, and the one whose
driver stands nearest the pin is taken. The words only propose a change: the equivalence proof of
the patched layout is what shows it right."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

BITS = 512
MASK = (1 << BITS) - 1


# cell library

def liberty_cells(paths):
    """Per cell: its output functions (None for a state output) and its pin directions."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk).group(1)
            stateful = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk) is not None
            pins = {}
            for piece in re.split(r"\n\s*(?=(?:pin|bus)\s*\()", chunk)[1:]:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', piece)
                if not match:
                    continue
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", piece)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', piece)
                pins.setdefault(match.group(2), (direction.group(1),
                                                 function.group(1) if function else None))
            outputs = {}
            inputs = set()
            for pin, (direction, function) in pins.items():
                if pin.startswith("int_"):
                    continue
                if direction == "output":
                    state = stateful or function is None or re.search(r"\b(IQ|IQN|int_\w+)\b", function)
                    outputs[pin] = None if state else function
                elif direction == "input":
                    inputs.add(pin)
            cells[name] = {"outputs": outputs, "inputs": inputs, "stateful": stateful}
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over 64-bit words."""
    expression = text.strip()
    if expression in ("0", "1"):
        return expression == "1" and "MASK" or "0", []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z_0-9)]\s+[A-Za-z_(~]", expression):
        raise ValueError(f"function {text!r}: juxtaposed terms are not read")
    return f"({expression}) & MASK", names


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.;:\[\]]")


def expand(tokens):
    """Bits of one connection, most significant first."""
    bits = []
    for token in tokens:
        if token in ("{", "}", ","):
            continue
        if token.startswith("\\"):
            bits.append(token[1:])
        else:
            bits.append(token)
    return bits


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module"):text.rindex("endmodule")]
    inputs, outputs = [], []
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        bits = []
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                step = 1 if high >= low else -1
                bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
            else:
                bits.append(name)
        (inputs if direction == "input" else outputs).extend(bits)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = expand(TOKEN.findall(value))
            if bits:
                pins[pin] = bits
        instances[name] = (cell, pins)
    return inputs, outputs, instances


# simulation

def leaf_words(name):
    return random.Random(name).getrandbits(BITS)


def constant_words(bit):
    if bit == "1'b1":
        return MASK
    if bit == "1'b0":
        return 0
    return None


def simulate(netlist, cells):
    """Random words of every net, and the endpoints as (instance/pin or port) -> net."""
    inputs, outputs, instances = netlist
    words = {}
    for port in inputs:
        words[port] = leaf_words(port)
    gates = []
    compiled = {}
    endpoints = {}
    sources = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None:
            raise ValueError(f"instance {name}: cell {cell} is in no library")
        functional = {pin: function for pin, function in library["outputs"].items() if function is not None}
        for pin, bits in pins.items():
            if pin in library["outputs"]:
                for bit in bits:
                    sources[bit] = name
                if library["outputs"][pin] is None:
                    for index, bit in enumerate(bits):
                        words[bit] = leaf_words(f"{name}/{pin}/{len(bits) - 1 - index}")
            elif pin in library["inputs"] and (library["stateful"] or not functional):
                for index, bit in enumerate(bits):
                    endpoints[f"{name}/{pin}" + (f"[{len(bits) - 1 - index}]" if len(bits) > 1 else "")] = bit
        for pin, function in functional.items():
            if pin in pins:
                expression, names = compile_function(function)
                if expression not in compiled:
                    compiled[expression] = compile(expression, function, "eval")
                gates.append((name, pins[pin][0], compiled[expression], [(local, pins[local][0]) for local in names]))
    for port in outputs:
        endpoints[port] = port

    # evaluate in dependency order
    drivers = {gate[1]: gate for gate in gates}
    state = {}

    def value(net):
        if net in words:
            return words[net]
        constant = constant_words(net)
        if constant is not None:
            return constant
        gate = drivers.get(net)
        if gate is None:
            return None
        return evaluate(gate)

    def evaluate(gate):
        stack = [gate]
        while stack:
            current = stack[-1]
            output = current[1]
            if output in words:
                stack.pop()
                continue
            pending = [drivers[net] for _, net in current[3]
                       if net not in words and constant_words(net) is None and net in drivers]
            if pending:
                if state.get(output) == "open":
                    raise ValueError(f"combinational loop through {current[0]}")
                state[output] = "open"
                stack.extend(pending)
                continue
            scope = {"MASK": MASK}
            for local, net in current[3]:
                operand = words.get(net)
                if operand is None:
                    operand = constant_words(net)
                if operand is None:
                    operand = leaf_words(f"undriven/{net}")
                scope[local] = operand
            words[output] = eval(current[2], {}, scope)
            state[output] = "done"
            stack.pop()
        return words[gate[1]]

    for gate in gates:
        evaluate(gate)
    return words, endpoints, sources


def def_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, for cell places")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, type=Path, help="reconnections: instance pin old_net new_net")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="ports that only the layout drives (scan outputs), left out of the comparison")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    new_words, new_endpoints, _ = simulate(read_netlist(args.new), cells)
    routed_netlist = read_netlist(args.routed)
    routed_words, routed_endpoints, routed_drivers = simulate(routed_netlist, cells)

    by_words = defaultdict(list)
    for net, value in routed_words.items():
        by_words[value].append(net)

    shared = sorted(pin for pin in set(new_endpoints) & set(routed_endpoints)
                    if not any(re.fullmatch(rf"{re.escape(port)}(\[\d+\])?", pin) for port in args.inserted_port))
    changed = [pin for pin in shared
               if new_words.get(new_endpoints[pin]) != routed_words.get(routed_endpoints[pin])]

    places = def_places(args.def_file)
    lines = []
    report = [f"endpoints compared {len(shared)}", f"endpoints only in the new netlist "
              f"{len(set(new_endpoints) - set(routed_endpoints))}", f"changed cones {len(changed)}"]
    unmatched = []
    for pin in changed:
        instance, local = pin.rsplit("/", 1) if "/" in pin else ("", pin)
        wanted = new_words.get(new_endpoints[pin])
        candidates = [net for net in by_words.get(wanted, []) if net in routed_drivers]
        old_net = routed_endpoints[pin]
        if not candidates:
            unmatched.append(pin)
            report.append(f"{pin}: no routed net computes the new function (now {old_net}); a cell must be added")
            continue

        def distance(net):
            driver = routed_drivers.get(net)
            if driver not in places or instance not in places:
                return float("inf")
            (x1, y1), (x2, y2) = places[driver], places[instance]
            return abs(x1 - x2) + abs(y1 - y2)

        chosen = min(candidates, key=lambda net: (distance(net), net))
        others = sorted(net for net in candidates if net != chosen)
        report.append(f"{pin}: {old_net} -> {chosen} (driver {routed_drivers[chosen]}, "
                      f"{distance(chosen) / 1000:.1f} um away; {len(others)} other candidates"
                      + (f": {' '.join(others[:4])}" if others else "") + ")")
        lines.append(f"{instance} {local} {old_net} {chosen}")

    args.out.write_text("".join(line + "\n" for line in lines))
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if unmatched or not changed:
        print("eco_cones: " + ("no changed cone found" if not changed else f"{len(unmatched)} cones need new cells"),
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
