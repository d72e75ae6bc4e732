#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VDD_DEC", "VSS")


def arguments():
    parser = argparse.ArgumentParser(description="IR feed points of the top's bumps, in die coordinates (um)")
    parser.add_argument("--def", dest="def_path", default="build/flow/pdec/layout/10_final.def")
    parser.add_argument("--lef", default="build/flow/pdec_core/views/pdec_core.lef")
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--column", type=float, default=22.5)
    parser.add_argument("--supply-row", type=float, default=35.0)
    parser.add_argument("--ground-row", type=float, default=10.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--edge", type=float, default=8.0)
    parser.add_argument("--check", metavar="TOML", help="compare power.sources in this file")
    return parser.parse_args()


def fail(message):
    print(f"BUMP SOURCES FAIL: {message}")
    sys.exit(1)


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# DEF
def read_def(path, instance):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    points = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = (min(points[0::2]) / units, min(points[1::2]) / units, max(points[0::2]) / units, max(points[1::2]) / units)

    rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail(f"no ROW in {path}")
    row_ys = sorted({row[1] for row in rows})
    height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = (min(row[0] for row in rows) / units, row_ys[0] / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, (row_ys[-1] + height) / units)

    placed = re.search(rf"^\s*- {re.escape(instance)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not placed:
        fail(f"{instance} is not placed in {path}")
    master, x, y, orient = placed.groups()

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"no SPECIALNETS in {path}")
    straps = {}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for wire in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW) M9 \d+ (?:\+ SHAPE \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x0, y0, x1, y1 = wire.groups()
            if x1 not in ("*", x0):
                fail(f"{net} has an M9 wire that is not vertical at ({int(x0) / units}, {int(y0) / units})")
            y1 = y0 if y1 == "*" else y1
            straps.setdefault(net, []).append((int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    return die, core, master, (int(x) / units, int(y) / units), orient, straps


# PARTITION
def partition_box(lef_path, master, origin, orient):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")
    macro = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}", text, re.M | re.S)
    size = macro and re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    if not size:
        fail(f"no SIZE of {master} in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)


# BUMPS
def sources(args, die, partition, straps):
    found = {net: [] for net in NETS}
    bare = []
    half = args.pad / 2
    for start, nets in ((args.supply_row, ("VDD", "VDD_DEC")), (args.ground_row, ("VSS",))):
        for row in range(int((die[3] - start) // args.pitch) + 1):
            y = start + row * args.pitch
            for column in range(int((die[2] - args.column) // args.pitch) + 1):
                x = args.column + column * args.pitch
                if min(x - die[0], die[2] - x, y - die[1], die[3] - y) <= args.edge:
                    continue
                over = partition[0] <= x <= partition[2] and partition[1] <= y <= partition[3]
                net = nets[0] if len(nets) == 1 else nets[over]
                fed = sorted({strap_x for strap_x, bottom, top in straps[net]
                              if abs(strap_x - x) <= half and bottom <= y <= top})
                if not fed:
                    bare.append(f"# note: the {net} pad at ({number(x)}, {number(y)}) lies over no {net} strap")
                found[net] += [(strap_x, y) for strap_x in fed]
    return found, bare


def line(net, points):
    return f"sources.{net} = [" + ", ".join(f'["M9", {number(x)}, {number(y)}]' for x, y in points) + "]"


# CHECK
# The power sources of a sign-off configuration and of the files it includes, whose paths are taken from the
# project's root as sign-off takes them.
def configured_sources(path, seen=()):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    given = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if name not in seen:
            for net, entries in configured_sources(name, (*seen, path)).items():
                given.setdefault(net, entries)
    return given


def compare(path, found):
    given = configured_sources(path)
    faults = []
    for net in NETS:
        entries = given.get(net)
        if not isinstance(entries, list) or not entries:
            faults.append(f"{net}: no sources.{net} list in {path}")
            continue
        points = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or entry[0] != "M9"
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                faults.append(f"{net}: entry {entry!r} is not [\"M9\", x, y]")
                continue
            points.append((round(entry[1] * 1000), round(entry[2] * 1000)))
        if len(set(points)) != len(points):
            faults.append(f"{net}: a point is given twice")
        expected = {(round(x * 1000), round(y * 1000)) for x, y in found[net]}
        for x, y in sorted(expected - set(points)):
            faults.append(f"{net}: missing [\"M9\", {number(x / 1000)}, {number(y / 1000)}]")
        for x, y in sorted(set(points) - expected):
            faults.append(f"{net}: not derived [\"M9\", {number(x / 1000)}, {number(y / 1000)}]")
    for other in sorted(set(given) - set(NETS)):
        faults.append(f"{other}: a source list of a net the top has no bump rule for")
    return faults


def main():
    args = arguments()
    die, core, master, origin, orient, straps = read_def(args.def_path, args.instance)
    for net in NETS:
        if not straps.get(net):
            fail(f"{net} has no M9 strap in {args.def_path}")
    partition = partition_box(args.lef, master, origin, orient)
    found, bare = sources(args, die, partition, straps)

    print(f"# {args.def_path}")
    print(f"# die {number(die[2] - die[0])} x {number(die[3] - die[1])} um, core {number(core[2] - core[0])} x "
          f"{number(core[3] - core[1])} um from ({number(core[0])}, {number(core[1])})")
    print(f"# {args.instance} ({master}, {orient}) from ({number(partition[0])}, {number(partition[1])}) "
          f"to ({number(partition[2])}, {number(partition[3])})")
    for note in bare:
        print(note)
    for net in NETS:
        print(line(net, sorted(found[net], key=lambda point: (point[1], point[0]))))
    if not args.check:
        return

    faults = compare(args.check, found)
    for fault in faults:
        print(f"BUMP SOURCES FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"BUMP SOURCES PASS: {args.check} holds the {sum(len(points) for points in found.values())} derived points")


if __name__ == "__main__":
    main()
