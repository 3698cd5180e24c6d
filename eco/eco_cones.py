#!/usr/bin/env python3
"""Registers whose next state differs between two synthesized netlists, and their fan-in cones.

Both netlists are flattened by Yosys. Each net gets a signature by random simulation, with every
register output, macro or pad output and top input as a named variable, so that a register, macro
or pad input keeps its signature exactly when its function over those variables is unchanged
(up to the small chance that random words hide a difference, which sign-off's equiv then proves).
The cones of the changed inputs are written as a Tcl table for eco/functional_eco.tcl.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

WIDTH = 1024
ONES = (1 << WIDTH) - 1


def liberty_functions(path):
    """{cell: {output pin: function}} for the combinational cells, and the set of sequential cells."""
    functions, sequential = {}, set()
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if match := re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text):
            cell, cell_depth = match[1], depth
            functions[cell] = {}
        elif cell and (match := re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)):
            pin, pin_depth = match[1], depth
        elif cell and re.match(r"(ff|latch|statetable)\s*\(", text):
            sequential.add(cell)
        elif cell and pin and (match := re.match(r'function\s*:\s*"([^"]*)"', text)):
            functions[cell][pin] = match[1]
        depth += text.count("{") - text.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    return {name: pins for name, pins in functions.items() if name not in sequential}, sequential


def parse_function(text):
    """A Liberty function as a nested tuple: ('!', x), ('&', a, b), ('|', a, b), ('^', a, b), a pin, or 0/1."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("!", primary())
        elif token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = int(token)
        else:
            node = token
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def both():
        node = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("&", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("^", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("|", node, exclusive())
        return node

    return either()


def evaluate(tree, values):
    if isinstance(tree, int):
        return ONES if tree else 0
    if isinstance(tree, str):
        return values[tree]
    if tree[0] == "!":
        return ~evaluate(tree[1], values) & ONES
    a, b = evaluate(tree[1], values), evaluate(tree[2], values)
    return a & b if tree[0] == "&" else a | b if tree[0] == "|" else a ^ b


def flatten(netlist, libraries, folder, label):
    script = Path(folder) / f"{label}.ys"
    out = Path(folder) / f"{label}.json"
    lines = [f"read_liberty -lib {lib}" for lib in libraries]
    lines += [f"read_verilog {netlist}", "hierarchy -top vmu_chip", "flatten -noscopeinfo -separator /", f"write_json {out}"]
    script.write_text("\n".join(lines) + "\n")
    subprocess.run(["yosys", "-q", "-s", str(script)], check=True)
    return json.loads(out.read_text())["modules"]["vmu_chip"]


def word(*key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


class Design:
    def __init__(self, module, functions):
        self.cells = module["cells"]
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if cell["port_directions"].get(pin) == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.inputs = {}
        self.outputs = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                (self.inputs if info["direction"] == "input" else self.outputs)[(port, index)] = bit
        self.port_of = {bit: key for key, bit in self.inputs.items()}
        self.trees = {}
        self.shapes = {}
        self.values = {"0": 0, "1": ONES, "x": 0, "z": 0}

    def combinational(self, name):
        return self.cells[name]["type"] in self.functions

    def tree(self, cell_type, pin):
        if (cell_type, pin) not in self.trees:
            self.trees[(cell_type, pin)] = parse_function(self.functions[cell_type][pin])
        return self.trees[(cell_type, pin)]

    def leaf(self, bit):
        """A name for a net that no combinational cell drives, the same in both netlists."""
        if bit in ("0", "1", "x", "z"):
            return ("const", 1 if bit == "1" else 0)
        if bit in self.driver:
            name, pin, index = self.driver[bit]
            return ("pin", name, pin if len(self.cells[name]["connections"][pin]) == 1 else f"{pin}[{index}]")
        if bit in self.port_of:
            return ("port",) + self.port_of[bit]
        return ("undriven", bit)

    def value(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None or not self.combinational(driver[0]):
                self.values[top] = word(*self.leaf(top))
                stack.pop()
                continue
            cell = self.cells[driver[0]]
            missing = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"
                       for b in bits if b not in self.values]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: self.values[bits[0]] for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input"}
            self.values[top] = evaluate(self.tree(cell["type"], driver[1]), pins)
            stack.pop()
        return self.values[bit]

    def endpoints(self):
        """{(cell, pin): bit} for the inputs of registers, macros and pads, and the top outputs."""
        found = {}
        for name, cell in self.cells.items():
            if self.combinational(name):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    for index, bit in enumerate(bits):
                        found[(name, pin if len(bits) == 1 else f"{pin}[{index}]")] = bit
        for (port, index), bit in self.outputs.items():
            found[("port", f"{port}[{index}]")] = bit
        return found

    def structure(self, bit, numbers):
        """A number for the cone of a net that depends only on its cells, pins and leaves, buffers skipped."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.shapes:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None or not self.combinational(driver[0]):
                self.shapes[top] = numbers.setdefault(self.leaf(top), len(numbers))
                stack.pop()
                continue
            cell = self.cells[driver[0]]
            inputs = [(p, bits[0]) for p, bits in sorted(cell["connections"].items()) if cell["port_directions"][p] == "input"]
            missing = [b for _, b in inputs if b not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            if cell["type"].startswith("sg13g2_buf_"):
                self.shapes[top] = self.shapes[inputs[0][1]]
            else:
                key = (cell["type"], driver[1]) + tuple((p, self.shapes[b]) for p, b in inputs)
                self.shapes[top] = numbers.setdefault(key, len(numbers))
            stack.pop()
        return self.shapes[bit]

    def cone(self, bit):
        """The combinational cells before a net, and the leaves where it stops."""
        cells, leaves, seen, stack = [], set(), set(), [bit]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            driver = self.driver.get(top)
            if driver is None or not self.combinational(driver[0]):
                leaves.add(top)
                continue
            cells.append(driver)
            cell = self.cells[driver[0]]
            stack.extend(bits[0] for p, bits in cell["connections"].items() if cell["port_directions"][p] == "input")
        return cells, leaves

    def leaf_names(self, bits):
        return {self.leaf_name(b) for bit in bits for b in self.cone(bit)[1] if b not in ("0", "1", "x", "z")}

    def leaf_name(self, bit):
        return "_".join(map(str, self.leaf(bit))).replace(" ", "")

    def blif(self, bits, path, inputs):
        """The cones of some nets as a BLIF model with named leaves, for ABC."""
        cells, leaves = [], set()
        for bit in bits:
            more, ends = self.cone(bit)
            cells += more
            leaves |= ends

        def name(b):
            return "n" + str(b) if b not in leaves else self.leaf_name(b)

        lines = [".model cones", ".inputs " + " ".join(sorted(inputs)), ".outputs " + " ".join(f"out{k}" for k in range(len(bits)))]
        for k, bit in enumerate(bits):
            lines += [f".names {name(bit)} out{k}", "1 1"]
        for constant in sorted({name(b) for b in leaves if b in ("0", "1", "x", "z")}):
            lines += [f".names {constant}"] + (["1"] if constant == "const_1" else [])
        for cell_name, pin, _ in sorted(set(cells)):
            cell = self.cells[cell_name]
            inputs = sorted(p for p in cell["connections"] if cell["port_directions"][p] == "input")
            tree = self.tree(cell["type"], pin)
            lines.append(".names " + " ".join(name(cell["connections"][p][0]) for p in inputs) + " " + name(cell["connections"][pin][0]))
            for row in range(1 << len(inputs)):
                values = {p: ONES if row >> k & 1 else 0 for k, p in enumerate(inputs)}
                if evaluate(tree, values):
                    lines.append("".join("1" if row >> k & 1 else "0" for k in range(len(inputs))) + " 1")
        lines.append(".end")
        Path(path).write_text("\n".join(lines) + "\n")

    def through_buffers(self, bit):
        while bit in self.driver:
            name, pin, _ = self.driver[bit]
            cell = self.cells[name]
            if not cell["type"].startswith("sg13g2_buf_"):
                break
            bit = cell["connections"]["A"][0]
        return bit


def registers(design, sequential):
    return {name for name, cell in design.cells.items() if cell["type"] in sequential}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--libs", nargs="*", default=[])
    parser.add_argument("--names", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, sequential = liberty_functions(args.liberty)
    libraries = [args.liberty] + args.libs
    with tempfile.TemporaryDirectory() as folder:
        base = Design(flatten(args.base, libraries, folder, "base"), functions)
        new = Design(flatten(args.new, libraries, folder, "new"), functions)

    # register names
    old_registers, new_registers = registers(base, sequential), registers(new, sequential)
    gone, added = sorted(old_registers - new_registers), sorted(new_registers - old_registers)
    with open(args.names, "w") as names:
        names.write(f"registers: {len(old_registers)} in the base synthesis, {len(new_registers)} in the new one, "
                    f"{len(old_registers & new_registers)} by the same name in both\n")
        names.write(f"only in the base: {len(gone)}\n" + "".join(f"  {name}\n" for name in gone))
        names.write(f"only in the new synthesis: {len(added)}\n" + "".join(f"  {name}\n" for name in added))

    # Inputs whose function differs: an identical cone is the same function, random words that
    # differ show a change, and ABC's cec decides the rest, all at once and one by one if that fails.
    old_ends, new_ends = base.endpoints(), new.endpoints()
    numbers = {}
    changed, doubtful = [], []
    for key in sorted(new_ends):
        if key not in old_ends:
            changed.append((key, "new"))
        elif new.structure(new_ends[key], numbers) == base.structure(old_ends[key], numbers):
            continue
        elif new.value(new_ends[key]) != base.value(old_ends[key]):
            changed.append((key, "changed"))
        else:
            doubtful.append(key)

    def equal(keys, folder):
        inputs = base.leaf_names([old_ends[k] for k in keys]) | new.leaf_names([new_ends[k] for k in keys])
        base.blif([old_ends[k] for k in keys], f"{folder}/base.blif", inputs)
        new.blif([new_ends[k] for k in keys], f"{folder}/new.blif", inputs)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 {folder}/base.blif {folder}/new.blif"],
                                capture_output=True, text=True).stdout
        if "Networks are equivalent" in result:
            return True
        if "NOT EQUIVALENT" in result:
            return False
        sys.exit(f"cec could not decide {keys[:3]}:\n{result}")

    with tempfile.TemporaryDirectory() as folder:
        if doubtful and not equal(doubtful, folder):
            changed += [(key, "changed") for key in doubtful if not equal([key], folder)]
            changed.sort()
    proved = len(doubtful) - sum(1 for key, _ in changed if key in doubtful)
    print(f"{proved} inputs with other cones proved equal by cec")
    lost = sorted(key for key in old_ends if key not in new_ends and key[0] not in gone)
    if lost:
        sys.exit(f"inputs of kept cells missing from the new synthesis: {lost[:5]}")
    if gone:
        sys.exit(f"registers of the base missing from the new synthesis: {gone[:5]}")

    # cones of the changed inputs, buffers skipped and constants tied by their own cell
    clock_pins = {"CLK", "GATE", "GATE_N"}
    new_flops = {name for (name, _), kind in changed if kind == "new" and name in new_registers}
    gates, nets, connections = {}, {}, []
    order = []

    # A cone net whose cone is identical to that of a gate of the base is taken from that gate,
    # which the database holds under its synthesized name.
    reused = {}
    for bit, (name, pin, _) in base.driver.items():
        if base.combinational(name) and not base.cells[name]["type"].startswith(("sg13g2_buf_", "sg13g2_tie")):
            reused.setdefault(base.structure(bit, numbers), (name, pin))

    def source(bit):
        bit = new.through_buffers(bit)
        if bit in ("0", "1"):
            return ("const", bit)
        driver = new.driver.get(bit)
        if driver and new.cells[driver[0]]["type"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            return ("const", "1" if new.cells[driver[0]]["type"] == "sg13g2_tiehi" else "0")
        if driver and new.combinational(driver[0]) and new.structure(bit, numbers) in reused:
            return ("leaf",) + reused[new.structure(bit, numbers)]
        if driver and new.combinational(driver[0]):
            if bit not in nets:
                nets[bit] = f"eco1_net{len(nets) + 1}"
                name, pin, _ = driver
                gate = f"eco1_g{len(gates) + 1}"
                gates[name] = (gate, new.cells[name]["type"])
                order.append(name)
                connections.append((gate, pin, ("net", nets[bit])))
                for input_pin, bits in sorted(new.cells[name]["connections"].items()):
                    if new.cells[name]["port_directions"][input_pin] == "input":
                        connections.append((gate, input_pin, source(bits[0])))
            return ("net", nets[bit])
        kind, *rest = new.leaf(bit)
        if kind == "pin":
            return ("leaf", rest[0], rest[1])
        sys.exit(f"a cone reaches {kind} {rest}, which the database cannot name")

    sys.setrecursionlimit(100000)
    flops = []
    for (name, pin), kind in changed:
        if name in new_flops and pin in clock_pins:
            continue
        connections.append((name, pin, source(new_ends[(name, pin)])))
    for name in sorted(new_flops):
        cell = new.cells[name]
        clock = new.through_buffers(cell["connections"]["CLK"][0])
        reset = new.through_buffers(cell["connections"]["RESET_B"][0]) if "RESET_B" in cell["connections"] else None
        # an existing register on the same clock (and reset) net, whose clock tree the new flop joins
        peers = sorted(other for other in new_registers & old_registers
                       if new.through_buffers(new.cells[other]["connections"]["CLK"][0]) == clock
                       and new.cells[other]["type"] == cell["type"]
                       and (reset is None or new.through_buffers(new.cells[other]["connections"].get("RESET_B", ["-"])[0]) == reset))
        if not peers:
            sys.exit(f"{name}: no register of the base shares its clock")
        same_unit = [other for other in peers if other.rsplit("/", 1)[0] == name.rsplit("/", 1)[0]]
        flops.append((name, cell["type"], (same_unit or peers)[0]))
        connections.append((name, "CLK", ("clock", (same_unit or peers)[0])))

    with open(args.report, "w") as report:
        report.write(f"changed inputs: {len(changed)}\n")
        for (name, pin), kind in changed:
            report.write(f"  {kind:8} {name}/{pin}\n")
        report.write(f"new registers: {len(flops)}\n")
        for name, cell_type, peer in flops:
            report.write(f"  {name} ({cell_type}), clocked as {peer}\n")
        report.write(f"cone cells: {len(gates)}\n")
        for cell_type, count in sorted(Counter(t for _, t in gates.values()).items()):
            report.write(f"  {cell_type} {count}\n")
        report.write(f"constant inputs: {sum(1 for *_, s in connections if s[0] == 'const')}\n")

    def tcl(item):
        return "{" + " ".join(str(part) for part in item) + "}" if isinstance(item, tuple) else str(item)

    with open(args.out, "w") as out:
        out.write(f"# generated by eco/eco_cones.py from {args.base} and {args.new}: do not edit\n\n")
        out.write("# changed inputs of existing cells, and what each now reads\n")
        out.write("set eco_changed_inputs {\n")
        for (name, pin), kind in changed:
            if kind == "changed":
                out.write(f"  {{{{{name}}} {pin}}}\n")
        out.write("}\n\n# new registers: name, synthesized cell, an existing register on the same clock and reset\n")
        out.write("set eco_flops {\n")
        for name, cell_type, peer in flops:
            out.write(f"  {{{{{name}}} {cell_type} {{{peer}}}}}\n")
        out.write("}\n\n# cone gates: name, cell, name in the new synthesis\n")
        out.write("set eco_gates {\n")
        for name in order:
            gate, cell_type = gates[name]
            out.write(f"  {{{gate} {cell_type} {{{name}}}}}\n")
        out.write("}\n\n# pin, and its net: {net NAME} a new net, {leaf CELL PIN} an existing output, {const 0|1}, {clock REGISTER}\n")
        out.write("set eco_connections {\n")
        for inst, pin, what in connections:
            kind, *rest = what
            rest = " ".join("{" + part + "}" for part in rest)
            out.write(f"  {{{{{inst}}} {pin} {{{kind} {rest}}}}}\n")
        out.write("}\n")
    print(f"{len(changed)} changed inputs, {len(flops)} new registers, {len(gates)} cone gates")


if __name__ == "__main__":
    main()
