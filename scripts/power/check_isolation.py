#!/usr/bin/env python3
"""Power intent on the routed top: clamps, isolation control and the core clock gate.

Reads the list of supply crossings that the layout tool wrote from the design's UPF, the routed netlist and the
cells' abstracts, and fails unless
- every net from the switched supply to the top is an output of the partition and has exactly one load: a clamp
  (a kit AND2 named by --clamps) on its A pin, and every partition output is such a net;
- every clamp's B pin is driven by logic whose only sources are the isolation register and the test-mode port;
- the core clock gate is a kit ICG whose gated clock reaches the partition's clock pin through buffers and
  inverters alone, whose enable comes from the clock-enable register alone and whose test enable from the
  test-mode port alone.
Anything it cannot read or find is a failure, never a pass.
"""

import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")
CROSSING = re.compile(r"^(\S+): VDD_DEC \S+ V -> top \(VDD\) \S+ V, (\d+) load\(s\), (.*)$")
SUMMARY = re.compile(r"^(\d+) crossings between supplies, (\d+) bare\.$", re.M)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--crossings", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--block", default="u_core")
    parser.add_argument("--block-master", default="pdec_core")
    parser.add_argument("--block-clock", default="clk")
    parser.add_argument("--clamps", default=r"u_clamps\.g_clamp\[(\d+)\]\.u_clamp\.u_and")
    parser.add_argument("--isolation-register", default=r"u_power_seq\.isolate_q\b")
    parser.add_argument("--enable-register", default=r"u_power_seq\.clock_enable_q\b")
    parser.add_argument("--clock-gate", default="u_power_seq.u_core_clk_gate.u_icg")
    parser.add_argument("--test-port", default="test_mode")
    return parser.parse_args()


class Failure(Exception):
    pass


def directions(lefs):
    # Pin directions of every cell and block, from their abstracts.
    found = {}
    for path in lefs:
        master = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                found.setdefault(master, {})
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                # A bus is connected whole in the netlist, so its bits' direction is also the bus's.
                found[master][pin] = words[1].rstrip(";")
                found[master].setdefault(re.sub(r"\[\d+\]$", "", pin), words[1].rstrip(";"))
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    if not found:
        raise Failure("no cell abstract was read")
    return found


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


def read_netlist(path):
    # Instances with their pins, and the top's ports, from the flat netlist that the layout tool wrote.
    text = path.read_text(errors="replace")
    body = text[text.index(";") + 1:]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule", "assign")):
            continue
        head = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if head:
            ports[head.group(4)] = head.group(1)
            continue
        cell = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise Failure(f"unparsed netlist statement: {statement[:80]}")
        master, name, pins = cell.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins, re.S):
            connections[pin.group(1)] = nets_of(pin.group(2))
        instances[name] = (master, connections)
    if not instances:
        raise Failure("the netlist holds no instance")
    return ports, instances


def main():
    args = arguments()
    try:
        pins = directions(args.lef)
        ports, instances = read_netlist(args.netlist)
        report = args.crossings.read_text(errors="replace")
        summary = SUMMARY.search(report)
        if not summary:
            raise Failure("the crossings report has no summary line")

        # Drivers and loads of each net.
        drivers, loads = {}, {}
        for name, (master, connections) in instances.items():
            if master not in pins:
                raise Failure(f"no abstract for {master} ({name})")
            for pin, nets in connections.items():
                direction = pins[master].get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({name})")
                for net in nets:
                    side = drivers if direction == "OUTPUT" else loads
                    side.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                drivers.setdefault(port, []).append(("port", port))

        def driver(net):
            found = drivers.get(net, [])
            if len(found) != 1:
                raise Failure(f"net {net} has {len(found)} drivers")
            return found[0]

        def sources(net, seen=None):
            # Registers, ports, blocks and ties behind a net, through combinational cells.
            seen = set() if seen is None else seen
            if net in seen:
                return set()
            seen.add(net)
            name, pin = driver(net)
            if name == "port":
                return {f"port {pin}"}
            master, connections = instances[name]
            if SEQUENTIAL.match(master) or master not in pins or TIE.match(master) or name == args.block \
                    or not any(d == "INPUT" for d in pins[master].values()):
                return {f"{master} {name}"}
            found = set()
            for other, nets in connections.items():
                if pins[master][other] == "INPUT":
                    for each in nets:
                        found |= sources(each, seen)
            return found

        # CLAMPS
        if args.block not in instances:
            raise Failure(f"no instance {args.block}")
        block_master, block_pins = instances[args.block]
        outputs = [net for pin, nets in block_pins.items() if pins[block_master].get(pin) == "OUTPUT" for net in nets]
        crossings = [CROSSING.match(line) for line in report.splitlines() if " VDD_DEC " in line and "-> top" in line]
        if not crossings or None in crossings:
            raise Failure("the crossings report has no readable line from VDD_DEC to the top")
        crossing_nets = [match.group(1) for match in crossings]
        problems = []
        if sorted(crossing_nets) != sorted(outputs):
            problems.append(f"{len(crossing_nets)} crossings from VDD_DEC against {len(outputs)} partition outputs")
        clamp_name = re.compile(args.clamps + "$")
        clamps = sorted(name for name in instances if clamp_name.match(name))
        controls = set()
        for net in outputs:
            found = [load for load in loads.get(net, [])]
            if len(found) != 1:
                problems.append(f"partition output {net} has {len(found)} loads: {found[:3]}")
                continue
            name, pin = found[0]
            master = instances[name][0]
            if not clamp_name.match(name) or not master.startswith("AND2x") or pin != "A":
                problems.append(f"partition output {net} goes to {master} {name} pin {pin}, not a clamp's A pin")
                continue
            control = sources(instances[name][1]["B"][0])
            controls |= control
        if len(clamps) != len(outputs):
            problems.append(f"{len(clamps)} clamps for {len(outputs)} partition outputs")
        isolation = re.compile(args.isolation_register)
        wanted = {f"port {args.test_port}"}
        if not any(isolation.search(source) for source in controls) or \
                any(not isolation.search(source) and source not in wanted for source in controls):
            problems.append(f"the clamps' enables come from {sorted(controls)}")

        # CORE CLOCK GATE
        if args.clock_gate not in instances:
            problems.append(f"no clock gate {args.clock_gate}")
        else:
            master, connections = instances[args.clock_gate]
            if not master.startswith("ICGx"):
                problems.append(f"the clock gate is a {master}")
            enable = sources(connections["ENA"][0])
            if len(enable) != 1 or not re.search(args.enable_register, next(iter(enable))):
                problems.append(f"the clock gate's enable comes from {sorted(enable)}")
            test = sources(connections["SE"][0])
            if test != wanted:
                problems.append(f"the clock gate's test enable comes from {sorted(test)}")
            # Forward from the gated clock through buffers and inverters to the partition's clock pin.
            frontier, reached = list(connections["GCLK"]), False
            visited = set()
            while frontier:
                net = frontier.pop()
                if net in visited:
                    continue
                visited.add(net)
                for name, pin in loads.get(net, []):
                    master = instances[name][0]
                    if name == args.block and pin == args.block_clock:
                        reached = True
                    elif PASS_THROUGH.match(master):
                        frontier += [n for p, nets in instances[name][1].items() if pins[master][p] == "OUTPUT" for n in nets]
            clock_driver = sources(block_pins[args.block_clock][0])
            if not reached or clock_driver != {f"{instances[args.clock_gate][0]} {args.clock_gate}"}:
                problems.append(f"the partition's clock comes from {sorted(clock_driver)}")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"ISOLATION FAIL: cannot run, {error}")
        return 1

    print(f"crossings read: {summary.group(1)} between supplies, {len(outputs)} from VDD_DEC to the top")
    print(f"clamps: {len(clamps)} for {len(outputs)} partition outputs; enables from {', '.join(sorted(controls))}")
    print(f"clock gate: {args.clock_gate} ({instances.get(args.clock_gate, ('none',))[0]})")
    for problem in problems:
        print(f"ISOLATION FAIL: {problem}")
    print("ISOLATION FAIL" if problems else "ISOLATION PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
