#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, with ports taken off or one gate swapped."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def remove_port(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_netlist: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equiv_netlist: the module has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    # the net stays, as a wire read by nothing
    declaration = re.compile(rf"^([ \t]*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {port}")
    return text


def output_bits(text):
    bits = set()
    for match in re.finditer(r"^\s*output\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        if high is None:
            bits.add(name)
        else:
            first, last = sorted((int(high), int(low)))
            bits.update(f"{name}[{index}]" for index in range(first, last + 1))
    return bits


def swap_gate(text, old_cell, new_cell, skipped_ports, port=None):
    ports = {bit for bit in output_bits(text) if bit.split("[")[0] not in skipped_ports}
    registers = {}
    buffered = {}
    readers = {}
    candidates = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if "D" in pins and "Q" in pins:
            registers.setdefault(pins["D"], (name.strip(), pins["Q"]))
            continue
        if set(pins) == {"A", "X"}:
            buffered.setdefault(pins["A"], []).append(pins["X"])
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append(outputs)
        if cell == old_cell:
            candidates.append((match, name.strip(), outputs))

    def port_behind(net, depth=8):
        if net in ports:
            return net
        for driven in buffered.get(net, []) if depth else []:
            port = port_behind(driven, depth - 1)
            if port:
                return port
        return None

    def register_ahead(net, depth=3):
        if net in registers:
            register, output = registers[net]
            port = port_behind(output)
            if port:
                return register, port
        for outputs in readers.get(net, []) if depth else []:
            for output in outputs:
                found = register_ahead(output, depth - 1)
                if found:
                    return found
        return None

    # the first such gate at most three gates before a register that drives an output through
    # buffers alone, so that the damage shows at a port a clock later. A one-bit output (a valid
    # flag) is taken first: behind a wide data word the checker found no trace to the difference
    # within its time (run 28).
    found_gates = []
    for match, name, outputs in candidates:
        found = register_ahead(outputs[0]) if len(outputs) == 1 else None
        if found:
            found_gates.append((match, name, found))
    found_gates.sort(key=lambda gate: "[" in gate[2][1])
    if port:
        found_gates = [gate for gate in found_gates if gate[2][1] == port]
    if not found_gates:
        sys.exit(f"equiv_netlist: no {old_cell} within three gates of a register before "
                 f"{port or 'an output'}")
    match, name, found = found_gates[0]
    text = text[:match.start(1)] + new_cell + text[match.end(1):]
    print(f"equiv_netlist: {name} changed from {old_cell} to {new_cell}; "
          f"it feeds {found[0]}, which drives {found[1]}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap", nargs=2, metavar=("CELL", "NEW_CELL"))
    parser.add_argument("--port", help="take the gate before this output")
    parser.add_argument("--unseen-port", action="append", default=[], metavar="PORT",
                        help="an output that the check will not see, so the swap must not rest on it")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = remove_port(text, port)
    if args.swap:
        text = swap_gate(text, args.swap[0], args.swap[1], args.unseen_port, args.port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
