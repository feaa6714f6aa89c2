#!/usr/bin/env python3
"""Check that the address and enables of every SRAM change only on clock edges.

An SRAM samples A_ADDR, A_MEN and A_WEN on its clock edge. If a register that feeds them is cleared
or set by an asynchronous pin that can change between edges, a reset that falls just before the
edge can change some of those pins inside the SRAM's setup time, and a write then lands in another
word. This script traces each such SRAM pin back through the combinational cells to the registers
and ports that drive it, with the mode's constant inputs (func mode: test_mode and scan_en low)
taken into account, so that an input that can't change a cell's output is not followed. Every
register found must have no live asynchronous pin, or one that can be asserted only through a
register without a live asynchronous pin of its own: a reset copy that changes on a clock edge and,
held at one value, keeps the pin released whatever the other sources do.

The report lists every SRAM with its registers and, for each failure, the register, its pin and
the asynchronous source that reaches it. Exit 1 on any failure, and on anything that can't be read:
an unknown cell, an SRAM with no traced pin, or a netlist with no SRAM."""

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

SRAM_PINS = ("A_ADDR", "A_MEN", "A_WEN")


def read_liberty(paths):
    """Per cell: output functions (None for a state output), inputs, asynchronous pins, stateful."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk).group(1)
            stateful = re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", chunk) is not None
            asynchronous = {}
            for kind in ("clear", "preset"):
                for expression in re.findall(rf'\b{kind}\s*:\s*"([^"]*)"', chunk):
                    for pin in re.findall(r"[A-Za-z_]\w*", expression):
                        # the pin's released level: high for an active-low pin written PIN' or !PIN
                        asynchronous[pin] = bool(re.search(rf"(!\s*{pin}\b|\b{pin}\s*')", expression))
            pins = {}
            for piece in re.split(r"\n\s*(?=(?:pin|bus)\s*\()", chunk)[1:]:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', piece)
                if not match:
                    continue
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", piece)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', piece)
                pins.setdefault(match.group(2), (direction.group(1), function.group(1) if function else None))
            outputs, inputs = {}, set()
            for pin, (direction, function) in pins.items():
                if direction == "output":
                    state = stateful or function is None or re.search(r"\b(IQ|IQN|int_\w+)\b", function)
                    outputs[pin] = None if state else function
                elif direction == "input":
                    inputs.add(pin)
            cells[name] = {"outputs": outputs, "inputs": inputs,
                           "async": {pin: level for pin, level in asynchronous.items() if pin in inputs},
                           "stateful": stateful}
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){},.;:\[\]]")


def read_netlist(path):
    """Ports, and per instance its cell and pin -> bits (most significant first)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = text[text.index("module"):text.rindex("endmodule")]
    inputs = []
    for width, names in re.findall(r"\binput\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                inputs += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                inputs.append(name)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = [token[1:] if token.startswith("\\") else token
                    for token in TOKEN.findall(value) if token not in ("{", "}", ",")]
            if bits:
                pins[pin] = bits
        instances[name] = (cell, pins)
    assigns = dict((left.strip().lstrip("\\"), right.strip().lstrip("\\"))
                   for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body))
    return inputs, instances, assigns


def python_function(text):
    expression = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    expression = re.sub(r"([A-Za-z_]\w*)'", r"(not \1)", expression)
    expression = re.sub(r"\(([^()]*)\)'", r"(not (\1))", expression)
    if "'" in expression:
        raise ValueError(f"function {text!r} is not read")
    names = sorted(set(re.findall(r"\b(?!and\b|or\b|not\b)[A-Za-z_]\w*", expression)) - {"True", "False"})
    if expression.strip() in ("0", "1"):
        return compile(expression.strip() == "1" and "True" or "False", text, "eval"), []
    return compile(expression.strip(), text, "eval"), names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x64_c2_bm_bist")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, a port the mode holds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(20000)

    cells = read_liberty(args.liberty)
    inputs, instances, assigns = read_netlist(args.netlist)
    constants = {"1'b0": False, "1'b1": True}
    for item in args.constant:
        port, value = item.split("=")
        if port not in inputs:
            raise SystemExit(f"sram_inputs: --constant {port} is no input port of the netlist")
        constants[port] = value == "1"

    def alias(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    drivers = {}
    functions = {}
    for name, (cell, pins) in instances.items():
        library = cells.get(cell)
        if library is None:
            raise SystemExit(f"sram_inputs: instance {name}: cell {cell} is in no library")
        for pin, bits in pins.items():
            if pin in library["outputs"]:
                for bit in bits:
                    drivers[bit] = (name, pin)
    inputs_set = set(inputs)

    # constant propagation through combinational cells, with the mode's constants and any held nets
    memos = {}

    def net_value(net, depth=0, held=()):
        net = alias(net)
        if net in constants:
            return constants[net]
        for held_net, held_value in held:
            if net == held_net:
                return held_value
        value_memo = memos.setdefault(held, {})
        if net in value_memo:
            return value_memo[net]
        value_memo[net] = None
        driver = drivers.get(net)
        result = None
        if driver is not None:
            name, pin = driver
            cell, pins = instances[name]
            function = cells[cell]["outputs"][pin]
            if function is not None:
                result = cell_output(name, pin, depth, held)
        value_memo[net] = result
        return result

    def cell_output(name, pin, depth, held=()):
        cell, pins = instances[name]
        key = (cell, pin)
        if key not in functions:
            functions[key] = python_function(cells[cell]["outputs"][pin])
        code, names = functions[key]
        known = {}
        free = []
        for local in names:
            if local not in pins:
                raise SystemExit(f"sram_inputs: {name} ({cell}) has no connection on {local}")
            value = net_value(pins[local][0], depth + 1, held) if depth < 200 else None
            if value is None:
                free.append(local)
            else:
                known[local] = value
        results = set()
        for assignment in itertools.product((False, True), repeat=len(free)):
            scope = dict(known, **dict(zip(free, assignment)))
            results.add(bool(eval(code, {}, scope)))
            if len(results) > 1:
                return None
        return results.pop()

    def live_inputs(name, pin):
        cell, pins = instances[name]
        code, names = functions.setdefault((cell, pin), python_function(cells[cell]["outputs"][pin]))
        known, free = {}, []
        for local in names:
            value = net_value(pins[local][0])
            if value is None:
                free.append(local)
            else:
                known[local] = value
        live = []
        for index, local in enumerate(free):
            others = free[:index] + free[index + 1:]
            for assignment in itertools.product((False, True), repeat=len(others)):
                scope = dict(known, **dict(zip(others, assignment)))
                scope[local] = False
                low = bool(eval(code, {}, scope))
                scope[local] = True
                if bool(eval(code, {}, scope)) != low:
                    live.append(pins[local][0])
                    break
        return live

    def sources(nets):
        """Registers, macros and ports that can change the nets, through combinational cells."""
        found = set()
        stack = [alias(net) for net in nets]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net_value(net) is not None:
                continue
            if net in inputs_set:
                found.add(("port", net))
                continue
            driver = drivers.get(net)
            if driver is None:
                raise SystemExit(f"sram_inputs: net {net} has no driver")
            name, pin = driver
            cell = instances[name][0]
            if cells[cell]["outputs"][pin] is None:
                found.add(("cell", name))
            else:
                stack.extend(alias(live) for live in live_inputs(name, pin))
        return found

    srams = sorted(name for name, (cell, _) in instances.items() if cell == args.macro)
    if not srams:
        raise SystemExit(f"sram_inputs: no instance of {args.macro} in {args.netlist}")

    lines = [f"netlist {args.netlist}", f"constants {' '.join(args.constant) or 'none'}", ""]
    failures = 0
    for sram in srams:
        pins = instances[sram][1]
        nets = [bit for pin in SRAM_PINS for bit in pins.get(pin, [])]
        if not any(pin in pins for pin in SRAM_PINS):
            raise SystemExit(f"sram_inputs: {sram} has none of {', '.join(SRAM_PINS)} connected")
        registers = sources(nets)
        plain, bad = 0, []
        for kind, name in sorted(registers):
            if kind == "port":
                bad.append(f"  FAIL port {name} reaches the SRAM's address or enables with no register")
                continue
            cell, cell_pins = instances[name]
            live = [pin for pin in sorted(cells[cell]["async"]) if pin in cell_pins
                    and net_value(cell_pins[pin][0]) is None]
            if not live:
                plain += 1
                continue
            for pin in live:
                pin_net = alias(cell_pins[pin][0])
                released = cells[cell]["async"][pin]
                pin_sources = sorted(sources([pin_net]))
                holders = []
                for source_kind, source in pin_sources:
                    if source_kind != "cell":
                        continue
                    source_cell, source_pins = instances[source]
                    if any(p in source_pins and net_value(source_pins[p][0]) is None
                           for p in cells[source_cell]["async"]):
                        continue
                    outputs = [alias(bit) for p, bits in source_pins.items()
                               if p in cells[source_cell]["outputs"] for bit in bits]
                    for output in outputs:
                        if any(net_value(pin_net, held=((output, value),)) == released for value in (False, True)):
                            holders.append(source)
                if not holders:
                    asynchronous = [f"port {source}" if kind == "port" else source for kind, source in pin_sources]
                    bad.append(f"  FAIL {name} pin {pin}: asserted by {', '.join(asynchronous) or 'nothing traced'} "
                               f"with no register that changes on clock edges and holds it released")
        lines.append(f"{sram}: {len(registers)} sources, {plain} without a live asynchronous pin, "
                     f"{len(registers) - plain} with one, {len(bad)} failures")
        lines.extend(bad)
        failures += len(bad)
    lines.append("")
    lines.append(f"SRAMS {len(srams)} FAILURES {failures}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print(f"sram_inputs: {len(srams)} SRAMs, {failures} failures; {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
