#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys
from collections import Counter

# Random patterns a net's signature is made of. Two functions that differ in fewer than about one pattern in 4,000
# can look equal, so the record is an estimate of where the logic changed, not a proof.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


def fail(text):
    print(f"netlist_change: {text}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
class Cell:

    def __init__(self):
        self.outputs = {}  # pin: function text, or None where the pin has none
        self.inputs = set()
        self.states = []  # state variable names of an ff or latch group
        self.next_state = None


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth, cell, pin, group, skip, direction = 0, None, None, None, None, None
            for line in stream:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue  # table values
                text = line.strip()
                if skip is None and cell is not None:
                    if found := re.match(r"test_cell\s*\(", text):
                        skip = depth
                    elif found := re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
                        pin, direction = found[1], None
                    elif found := re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", text):
                        group = found[1]
                        cell.states = [found[2], found[3]]
                    elif found := re.match(r"direction\s*:\s*(\w+)", text):
                        if pin:
                            direction = found[1]
                            if direction == "output":
                                cell.outputs.setdefault(pin, None)
                            elif direction == "input":
                                cell.inputs.add(pin)
                    elif found := re.match(r"function\s*:\s*\"([^\"]*)\"", text):
                        if pin and direction == "output":
                            cell.outputs[pin] = found[1]
                    elif found := re.match(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", text):
                        if group:
                            cell.next_state = found[2]
                if found := re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
                    cell = cells.setdefault(found[1], Cell())
                depth += text.count("{") - text.count("}")
                if depth <= 1:
                    cell = None
                if skip is not None and depth <= skip:
                    skip = None
                if pin and "}" in text and depth <= 2:
                    pin = None
                if group and "}" in text and depth <= 2:
                    group = None
    if not cells:
        fail("the Liberty files hold no cell")
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^'()])")


def compile_function(text):
    """A Liberty function as a Python function of {pin: value}."""
    tokens, at = [], 0
    while at < len(text.rstrip()):
        found = TOKEN.match(text, at)
        if not found:
            fail(f"cannot read the Liberty function {text!r}")
        tokens.append(found[1])
        at = found.end()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            node = lambda values: ~inner(values) & MASK
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = (lambda values: 0) if token == "0" else (lambda values: MASK)
        elif token and re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            fail(f"cannot read the Liberty function {text!r}")
        while peek() == "'":
            take()
            inner = node
            node = lambda values, inner=inner: ~inner(values) & MASK
        return node

    def both():
        node = factor()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            left, right = node, factor()
            node = lambda values, left=left, right=right: left(values) & right(values)
        return node

    def either():
        node = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            left, right = node, both()
            if operator == "^":
                node = lambda values, left=left, right=right: left(values) ^ right(values)
            else:
                node = lambda values, left=left, right=right: left(values) | right(values)
        return node

    function = either()
    if position != len(tokens):
        fail(f"cannot read the Liberty function {text!r}")
    return function


# NETLIST
class Netlist:

    def __init__(self, path, top):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if modules != [top]:
            fail(f"{path} defines the modules {', '.join(modules) or 'none'}, not the flat module {top} alone")
        start = text.index(";", re.search(r"^\s*module\s", text, re.M).start()) + 1
        if "endmodule" not in text[start:]:
            fail(f"{path} has no endmodule")
        body = text[start:text.index("endmodule", start)]
        self.path, self.inputs, self.outputs, self.cells, self.aliases = path, [], [], {}, {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                found = re.match(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                if not found:
                    fail(f"{path}: cannot read the declaration {statement[:80]!r}")
                bits = [found[3]] if found[1] is None else \
                    [f"{found[3]}[{index}]" for index in range(min(int(found[1]), int(found[2])), max(int(found[1]), int(found[2])) + 1)]
                (self.inputs if word == "input" else self.outputs).extend(bits)
            elif word == "assign":
                found = re.match(r"assign (\S+) = (\S+)$", statement)
                if not found:
                    fail(f"{path}: cannot read the statement {statement[:80]!r}")
                self.aliases[plain(found[1])] = plain(found[2])
            elif word in DECLARATIONS:
                continue
            else:
                found = re.match(r"(\w+) (\\\S+|\w+) \((.*)\)$", statement)
                if not found:
                    fail(f"{path}: cannot read the statement {statement[:80]!r}")
                name = found[2].lstrip("\\")
                if name in self.cells:
                    fail(f"{path}: instance {name} appears twice")
                pins = {}
                for pin, value in re.findall(r"\.(\w+)\s?\(\s?(\{[^}]*\}|[^()]*?)\s?\)", found[3]):
                    nets = value.strip("{} ").split(",") if value.startswith("{") else [value]
                    pins[pin] = [plain(net) for net in nets if net.strip()]
                self.cells[name] = (found[1], pins)
        if not self.cells:
            fail(f"{path}: module {top} holds no cell")


def plain(net):
    return net.strip().lstrip("\\").strip()


def register(name):
    """The RTL name of a register, without the suffix that synthesis appends to its cell's name."""
    return name.split("$")[0]


def variable(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(PATTERNS // 8), "little")


# SIGNATURES
class Signatures:
    """A value for every net over random patterns of the design's inputs: ports, register states, and the
    outputs of cells without a function (macros, the partition, clock gates). Ends are what registers, those cells
    and the output ports take."""

    def __init__(self, netlist, library):
        self.netlist, self.library = netlist, library
        self.drivers, self.known, self.unknown = {}, {}, Counter()
        for name, (kind, pins) in netlist.cells.items():
            cell = library.get(kind)
            if cell is None:
                self.unknown[kind] += 1
                continue
            self.known[name] = cell
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    for net in nets:
                        self.drivers[net] = (name, pin)
        driven = set(self.drivers) | set(netlist.inputs) | set(netlist.aliases)
        # A cell without Liberty drives each of its nets that nothing else drives.
        for name, (kind, pins) in netlist.cells.items():
            if kind not in library:
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        if net not in driven and not constant(net):
                            self.drivers[net] = (name, f"{pin}[{len(nets) - 1 - index}]")
        self.values = {}

    def state(self, name, cell):
        key = register(name)
        first = variable(f"state {key}")
        return {cell.states[0]: first, cell.states[1]: ~first & MASK}

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            needed = self.inputs_of(top)
            waiting = [one for one in needed if one not in self.values]
            if waiting:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: a combinational loop through {top}")
                stack.extend(waiting)
                continue
            self.values[top] = self.evaluate(top)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        if constant(net) or net in self.netlist.inputs:
            return []
        if net in self.netlist.aliases:
            return [self.netlist.aliases[net]]
        driver = self.drivers.get(net)
        if driver is None or driver[0] not in self.known:
            return []
        cell = self.known[driver[0]]
        if cell.states or cell.outputs.get(driver[1]) is None:
            return []
        pins = self.netlist.cells[driver[0]][1]
        return [pins[pin][0] for pin in sorted(cell.inputs) if pin in pins]

    def evaluate(self, net):
        if constant(net):
            return MASK if net.endswith("1") else 0
        if net in self.netlist.inputs:
            return variable(f"port {net}")
        if net in self.netlist.aliases:
            return self.values[self.netlist.aliases[net]]
        driver = self.drivers.get(net)
        if driver is None:
            return variable(f"undriven {net}")
        name, pin = driver
        if name not in self.known:
            return variable(f"output {register(name)}.{pin}")
        cell, pins = self.known[name], self.netlist.cells[name][1]
        text = cell.outputs.get(pin)
        if text is None:
            return variable(f"output {register(name)}.{pin}")
        if cell.states:
            return compile_cached(text)(self.state(name, cell))
        values = {one: self.values[pins[one][0]] if one in pins else variable(f"open {name}.{one}") for one in cell.inputs}
        return compile_cached(text)(values)

    def ends(self):
        """{end: (signature, nets it is taken from)} for register next states, inputs of cells without Liberty, and
        output ports."""
        found = {}
        for name, (kind, pins) in self.netlist.cells.items():
            cell = self.library.get(kind)
            if cell is not None and cell.states:
                values = {pin: self.value(pins[pin][0]) for pin in cell.inputs if pin in pins}
                nets = [pins[pin][0] for pin in cell.inputs if pin in pins]
                found[f"register {register(name)}"] = (compile_cached(cell.next_state)(values), nets)
            elif cell is None:
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        if self.drivers.get(net, (None, None))[0] != name:
                            found[f"pin {register(name)}.{pin}[{len(nets) - 1 - index}]"] = (self.value(net), [net])
        for port in self.netlist.outputs:
            found[f"port {port}"] = (self.value(port), [port])
        return found

    def cone(self, nets):
        """The gates that the nets are computed from, back to registers, ports and cells without Liberty."""
        gates, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if net in self.netlist.aliases:
                stack.append(self.netlist.aliases[net])
            if driver and driver[0] in self.known and not self.known[driver[0]].states and driver[0] not in gates:
                gates.add(driver[0])
                stack.extend(self.inputs_of(net))
        return gates

    def gates(self):
        """{gate instance: (cell, signature of its output, complement merged)} of cells with a function."""
        found = {}
        for name, cell in self.known.items():
            if cell.states:
                continue
            for pin, nets in self.netlist.cells[name][1].items():
                if pin in cell.outputs and cell.outputs[pin] is not None:
                    value = self.value(nets[0])
                    found[name] = (self.netlist.cells[name][0], min(value, ~value & MASK))
        return found


COMPILED = {}


def compile_cached(text):
    if text not in COMPILED:
        COMPILED[text] = compile_function(text)
    return COMPILED[text]


def constant(net):
    return bool(re.fullmatch(r"1'[bh][01]", net))


def main():
    parser = argparse.ArgumentParser(description="The change of one synthesized netlist against another: cells by "
                                     "type, registers by name, and the ends and gates whose logic changed.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--boxes", nargs="+", default=[], help="cells that may lack Liberty: macros, partitions")
    args = parser.parse_args()
    library = read_liberty(args.liberty)
    netlists = [Netlist(path, args.top) for path in (args.before, args.after)]
    before, after = [Signatures(netlist, library) for netlist in netlists]
    for netlist, side in zip(netlists, (before, after)):
        if stray := sorted(set(side.unknown) - set(args.boxes)):
            fail(f"{netlist.path}: no Liberty function for {', '.join(stray)}")
    if before.unknown != after.unknown:
        fail(f"the cells without Liberty differ: {dict(before.unknown)} against {dict(after.unknown)}")
    types = [Counter(kind for kind, _ in netlist.cells.values()) for netlist in netlists]
    registers = [{register(name) for name in side.known if side.known[name].states} for side in (before, after)]
    ends = [side.ends() for side in (before, after)]
    gates = [side.gates() for side in (before, after)]
    seen = [{signature for _, signature in side.values()} for side in gates]
    changed = sorted(end for end in ends[0].keys() & ends[1].keys() if ends[0][end][0] != ends[1][end][0])
    touched = [set(changed) | (ends[index].keys() - ends[1 - index].keys()) for index in (0, 1)]
    cones = [side.cone(net for end in ends_touched for net in side_ends[end][1])
             for side, side_ends, ends_touched in zip((before, after), ends, touched)]
    new_gates = {name: gates[1][name][0] for name in cones[1] if gates[1][name][1] not in seen[0]}
    old_gates = {name: gates[0][name][0] for name in cones[0] if gates[0][name][1] not in seen[1]}

    # WHOLE NETLISTS
    print(f"{'netlist':<40} {'cells':>7} {'registers':>9} {'gates':>7}")
    for netlist, side, names in zip(netlists, (before, after), registers):
        print(f"{os.path.relpath(netlist.path):<40} {len(netlist.cells):>7} {len(names):>9} {len(side.gates()):>7}")
    print(f"cells without Liberty in both: {', '.join(f'{count} {kind}' for kind, count in sorted(before.unknown.items()))}")

    # REGISTERS
    added, removed = sorted(registers[1] - registers[0]), sorted(registers[0] - registers[1])
    print(f"\nRegisters added ({len(added)})")
    print("".join(f"  {name}\n" for name in added), end="")
    print(f"Registers removed ({len(removed)})")
    print("".join(f"  {name}\n" for name in removed), end="")

    # CHANGED ENDS
    print(f"\nEnds in both whose logic changed ({len(changed)}): next states of registers, macro and partition "
          "inputs, output ports")
    print("".join(f"  {end}\n" for end in changed), end="")

    # CHANGED GATES
    print(f"\nGates of the change, in the logic of the changed and added ends: {len(new_gates)} gates of the patched "
          f"netlist compute a function that release 1.1's netlist has on no net, and {len(old_gates)} of release "
          "1.1's compute one that the patched netlist lacks (complements count as equal)")
    new_types, old_types = Counter(new_gates.values()), Counter(old_gates.values())
    print(f"  {'cell':<28} {'new':>5} {'gone':>5}")
    for kind in sorted(new_types.keys() | old_types.keys()):
        print(f"  {kind:<28} {new_types[kind]:>5} {old_types[kind]:>5}")

    # CELL TYPES
    kinds = sorted(kind for kind in types[0].keys() | types[1].keys() if types[0][kind] != types[1][kind])
    print(f"\nCell types whose count changed over the whole netlist ({len(kinds)}); synthesis restructures beyond the "
          "change, so these counts are not the change itself")
    print(f"  {'cell':<28} {'before':>7} {'after':>7} {'change':>7}")
    for kind in kinds:
        print(f"  {kind:<28} {types[0][kind]:>7} {types[1][kind]:>7} {types[1][kind] - types[0][kind]:>+7}")

    print(f"\nchange: {len(added)} registers added, {len(removed)} removed; {len(changed)} ends changed; "
          f"{len(new_gates)} new gate functions, {len(old_gates)} gone; cells {len(netlists[0].cells)} to "
          f"{len(netlists[1].cells)}")


if __name__ == "__main__":
    main()
