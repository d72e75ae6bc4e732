#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Chains are traced backwards from each scan output, through the scan flops' QN to SI, buffers, inverters and
# the AND clamps of the core's outputs, to the scan input of the same index. A hardened block on the way adds
# its own chain of the same index, traced in the block's netlist.
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
# Spare flops are on no chain, whether still tied or used by a change in the metal layers.
SPARE = re.compile(r"^spare_\d+_")
TIE_NET = re.compile(r"^spare_\d+_low$")
CLAMP = re.compile(r"^AND2x\d+_ASAP7_75t_")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path, top, blocks):
        text = Path(path).read_text()
        match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            sys.exit(f"FAIL  no module {top} in {path}")
        body = match.group(1)
        self.top = top
        self.widths = {}
        self.directions = {}
        for direction, msb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):0\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.widths[net_name(name)] = int(msb) + 1 if msb else 1
                self.directions[net_name(name)] = direction
        self.driver = {}
        self.instances = {}
        self.scan_flops = set()
        self.spare_flops = set()
        for statement in body.split(";"):
            statement = statement.strip()
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                self.driver[net_name(assign.group(1))] = ("assign", net_name(assign.group(2)))
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            master, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                nets = [net_name(token) for token in NET.findall(value)]
                if master in blocks:
                    width = blocks[master].widths.get(pin, 1)
                    if len(nets) == 1 and width > 1 and "[" not in nets[0]:
                        nets = [f"{nets[0]}[{index}]" for index in range(width - 1, -1, -1)]
                    for offset, net in enumerate(nets):
                        bit = f"{pin}[{len(nets) - 1 - offset}]" if width > 1 else pin
                        pins[bit] = net
                        if blocks[master].directions.get(pin) == "output":
                            self.driver[net] = (name, bit)
                elif nets:
                    pins[pin] = nets[0]
                    if pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS:
                        self.driver[nets[0]] = (name, pin)
            self.instances[name] = (master, pins)
            if SCAN_FLOP.match(master) and SPARE.match(name):
                self.spare_flops.add(name)
            elif SCAN_FLOP.match(master):
                self.scan_flops.add(name)


def trace(netlist, index, blocks, chains_of_blocks):
    # Returns (flops, inversions, block flops) of chain index, from its scan output back to its scan input.
    def walk(net, depth):
        if depth > 200000:
            return None
        if net == f"scan_in[{index}]":
            return (0, 0, 0, [])
        if net not in netlist.driver:
            return None
        driver = netlist.driver[net]
        if driver[0] == "assign":
            return walk(driver[1], depth + 1)
        name, pin = driver
        master, pins = netlist.instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            result = walk(pins.get("SI", ""), depth + 1)
            return None if result is None else (result[0] + 1, result[1] + 1, result[2], result[3] + [name])
        if BUFFER.match(master):
            return walk(pins.get("A", ""), depth + 1)
        if INVERTER.match(master):
            result = walk(pins.get("A", ""), depth + 1)
            return None if result is None else (result[0], result[1] + 1, result[2], result[3])
        if CLAMP.match(master):
            for input_pin in ("A", "B"):
                result = walk(pins.get(input_pin, ""), depth + 1)
                if result is not None:
                    return result
            return None
        if master in blocks and pin == f"scan_out[{index}]":
            length, inversions = chains_of_blocks[master][index]
            result = walk(pins.get(f"scan_in[{index}]", ""), depth + 1)
            return None if result is None else (result[0] + length, result[1] + inversions, result[2] + length, result[3])
        return None

    sys.setrecursionlimit(1000000)
    return walk(f"scan_out[{index}]", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    blocks = {}
    chains_of_blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        blocks[name] = Netlist(path, name, {})
        chains = {}
        for index in range(blocks[name].widths.get("scan_out", 0)):
            result = trace(blocks[name], index, {}, {})
            if result is None:
                sys.exit(f"FAIL  {name} chain {index}: scan_out[{index}] does not lead back to scan_in[{index}]")
            chains[index] = (result[0], result[1])
        chains_of_blocks[name] = chains

    netlist = Netlist(args.netlist, args.top, blocks)
    count = netlist.widths.get("scan_out", 0)
    if count == 0:
        sys.exit(f"FAIL  {args.top} has no scan_out port")

    words = []
    on_chains = set()
    ok = True
    for index in range(count):
        result = trace(netlist, index, blocks, chains_of_blocks)
        if result is None:
            print(f"FAIL  chain {index}: scan_out[{index}] does not lead back to scan_in[{index}]")
            ok = False
            words.append(0)
            continue
        length, inversions, block_flops, flops = result
        repeated = len(flops) - len(set(flops))
        if repeated or on_chains & set(flops):
            print(f"FAIL  chain {index}: a flop is on a chain twice")
            ok = False
        on_chains.update(flops)
        where = f" ({block_flops} in the block)" if block_flops else ""
        print(f"chain {index}: {length} flops{where}, {inversions} inversions, scan_out = "
              f"{'inverted' if inversions % 2 else 'same'} scan_in after {length} shifts")
        words.append(length * 2 + inversions % 2)

    missing = netlist.scan_flops - on_chains
    print(f"scan flops of {args.top}: {len(netlist.scan_flops)}, on chains {len(on_chains & netlist.scan_flops)}, "
          f"spare flops apart {len(netlist.spare_flops)}")
    # A spare flop with any pin off its set's tie net holds state of the logic that scan then cannot reach.
    used = sorted(name for name in netlist.spare_flops
                  if any(not TIE_NET.match(net) for net in netlist.instances[name][1].values()))
    print(f"used spare flops of {args.top} off the chains, which scan misses: {len(used)}"
          + (f" ({', '.join(used)})" if used else ""))
    if on_chains & netlist.spare_flops:
        print(f"FAIL  spare flops on a chain: {sorted(on_chains & netlist.spare_flops)[:5]}")
        ok = False
    if missing:
        print(f"FAIL  {len(missing)} scan flops on no chain, for example {sorted(missing)[:5]}")
        ok = False
    for name, block in blocks.items():
        total = sum(length for length, _ in chains_of_blocks[name].values())
        print(f"scan flops of {name}: {len(block.scan_flops)}, on its chains {total}, spare flops apart {len(block.spare_flops)}")
        if total != len(block.scan_flops):
            print(f"FAIL  {name}: {len(block.scan_flops) - total} scan flops on no chain")
            ok = False

    lines = ["// generated by scripts/sim/scan_chains.py, do not edit", f"{count:08x}"]
    lines += [f"{word:08x}" for word in words]
    Path(args.out).write_text("\n".join(lines) + "\n")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
