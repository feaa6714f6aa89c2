#!/usr/bin/env python3
"""Loads of each data register, counted through buffers and inverters, on a flat gate netlist."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    """Output pins, flops and one-input buffers or inverters of each cell."""
    cells = {}
    for path in paths:
        name = pin = None
        depth = 0
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found and depth == 1:
                    name = found.group(1)
                    cells.setdefault(name, {"outputs": set(), "inputs": set(), "flop": False, "function": {}})
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if found and name and depth == 2:
                    pin = found.group(1)
                if name and re.match(r"\s*(ff|ff_bank)\s*\(", line) and depth == 2:
                    cells[name]["flop"] = True
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and name and pin and depth == 3:
                    side = "outputs" if found.group(1) == "output" else "inputs"
                    cells[name][side].add(pin)
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and name and pin and depth == 3:
                    cells[name]["function"][pin] = found.group(1).replace(" ", "")
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2:
                    name = None
    for cell in cells.values():
        inputs = sorted(cell["inputs"])
        outputs = sorted(cell["outputs"])
        cell["repeater"] = None
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[()]", "", cell["function"].get(outputs[0], ""))
            if function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'"):
                cell["repeater"] = (inputs[0], outputs[0])
    return cells


def tokens(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path, cells):
    """Instances as (cell, name, {pin: [nets]}), with nets of assign statements joined."""
    words = tokens(path)
    position = 0
    widths = {}
    instances = []
    aliases = []
    ports = {}

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise NetlistError("the netlist ends early")
        word = words[position]
        if expected is not None and word != expected:
            raise NetlistError(f"'{expected}' expected, '{word}' found near word {position}")
        position += 1
        return word

    def signal():
        """One term of a connection, as a list of bit nets; constants give None bits."""
        word = take()
        if word == "{":
            bits = []
            while True:
                bits += signal()
                if take() == "}":
                    return bits
        if re.match(r"\d+'", word):
            width = int(re.match(r"(\d+)'", word).group(1))
            return [None] * width
        name = word[1:] if word.startswith("\\") else word
        if position < len(words) and words[position] == "[":
            take("[")
            high = int(take())
            if words[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    take("module")
    take()
    while take() != ";":
        pass
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            span = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = take()
                name = name[1:] if name.startswith("\\") else name
                if span:
                    widths[name] = span
                if word != "wire":
                    ports[name] = word
                if take() == ";":
                    break
            continue
        if word == "assign":
            left = signal()
            take("=")
            right = signal()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            aliases += [pair for pair in zip(left, right) if None not in pair]
            continue
        cell = word
        if cell not in cells:
            raise NetlistError(f"cell '{cell}' is in no Liberty file")
        name = take()
        name = name[1:] if name.startswith("\\") else name
        take("(")
        pins = {}
        while words[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = signal() if words[position] != ")" else []
            take(")")
            if words[position] == ",":
                take(",")
        take(")")
        take(";")
        instances.append((cell, name, pins))
    return instances, aliases, ports, widths


def bus_pins(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("--exclude-pins", default="CLK,A_CLK,RESET_B,SET_B,SCE,SCD",
                        help="input pins of clock, reset and scan-enable trees and of the scan chains, which are not counted")
    parser.add_argument("--report", help="file for every register's count")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances, aliases, ports, widths = read_netlist(args.netlist, cells)
    excluded = set(args.exclude_pins.split(","))

    parent = {}

    def root(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    readers = defaultdict(list)
    for cell, name, pins in instances:
        library = cells[cell]
        for pin, nets in pins.items():
            for bit_pin, net in bus_pins(pin, nets):
                if net is not None and (bit_pin in library["inputs"] or pin in library["inputs"]):
                    readers[root(net)].append((cell, name, bit_pin, pins))

    def loads(net, seen):
        count = 0
        for cell, name, pin, pins in readers.get(root(net), []):
            repeater = cells[cell]["repeater"]
            if repeater and pin == repeater[0]:
                output = pins.get(repeater[1])
                if output and output[0] is not None and root(output[0]) not in seen:
                    seen.add(root(output[0]))
                    count += loads(output[0], seen)
                continue
            if pin in excluded:
                continue
            count += 1
        return count

    counts = []
    for cell, name, pins in instances:
        if not cells[cell]["flop"]:
            continue
        total = 0
        for pin in cells[cell]["outputs"]:
            nets = pins.get(pin)
            if nets and nets[0] is not None:
                total += loads(nets[0], {root(nets[0])})
        counts.append((total, name, cell))
    if not counts:
        print("fanout: FAIL, no register found in the netlist")
        return 1
    counts.sort(reverse=True)
    if args.report:
        with open(args.report, "w") as report:
            for total, name, cell in counts:
                report.write(f"{total:6d} {cell:20s} {name}\n")
    over = [item for item in counts if item[0] > args.limit]
    print(f"fanout: {len(counts)} registers, largest load {counts[0][0]} ({counts[0][1]}), "
          f"limit {args.limit}; pins not counted: {', '.join(sorted(excluded))}")
    for total, name, cell in over[:20]:
        print(f"  {total:6d} {name}")
    if over:
        print(f"fanout: FAIL, {len(over)} registers over {args.limit} loads")
        return 1
    print("fanout: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"fanout: FAIL, cannot read the input: {error}")
        sys.exit(2)
