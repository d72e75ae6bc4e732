#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
TIE_NET = re.compile(r"^spare_\d+_low$")
TIE_MASTERS = ("TIELO", "TIEHI")
SCAN_PINS = ("SE", "SI")
ROW = 0.270
POINT_STEP = 1.0

# SETTINGS
DUMP = r"""
source [lindex $argv 0]
foreach name {spare_pitch spare_reach spare_tie macro_halo} {
  if {[info exists $name]} { puts "$name\t[set $name]" }
}
if {[info exists spare_mix]} { foreach entry $spare_mix { puts "mix\t[join $entry \t]" } }
if {[info exists block_views]} { foreach {lef lib} $block_views { puts "block_lef\t$lef" } }
"""


def read_settings(path):
    script = Path(os.environ.get("TMPDIR", "/tmp")) / f"check_spares_{os.getpid()}.tcl"
    script.write_text(DUMP)
    try:
        text = subprocess.run(["tclsh", str(script), path], check=True, capture_output=True, text=True).stdout
    finally:
        script.unlink()
    settings = {"mix": [], "block_lef": []}
    for line in text.splitlines():
        key, *fields = line.split("\t")
        if key in ("mix", "block_lef"):
            settings[key].append(fields)
        else:
            settings[key] = fields[0]
    for name in ("spare_pitch", "spare_reach", "spare_tie"):
        if name not in settings:
            raise ValueError(f"the settings give no {name}")
    if not settings["mix"]:
        raise ValueError("the settings give no spare_mix")
    return settings


# DEF AND LEF
def read_def(path):
    design = {"components": {}, "rows": [], "blockages": [], "nets": {}, "ports": {}}
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

    def statements(section):
        block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        return [part.strip() for part in re.split(r";\s*\n", block[1]) if part.strip().startswith("-")] if block else []

    for head in statements("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", head, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, float(x or 0) / units, float(y or 0) / units, orient)
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, across, up, step_x, step_y = (int(value) for value in match.groups())
        for index in range(up):
            design["rows"].append((x / units, (y + index * step_y) / units, (x + across * step_x) / units))
    for head in statements("BLOCKAGES"):
        match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", head)
        if match:
            design["blockages"].append(tuple(float(value) / units for value in match.groups()))
    for head in statements("PINS"):
        direction = re.search(r"\+ DIRECTION (\w+)", head)
        design["ports"][head.split()[1].replace("\\", "")] = direction[1] if direction else "INPUT"
    # A net's connections stand ahead of its first option; the routes after it hold point pairs.
    for head in statements("NETS"):
        connections = re.split(r"\s\+\s", head, maxsplit=1)[0]
        design["nets"][head.split()[1].replace("\\", "")] = [(instance.replace("\\", ""), pin.replace("\\", ""))
                                                             for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return design


def read_masters(block_lefs):
    # Size and signal pin directions of every cell and macro.
    masters = {}
    paths = list((Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef").glob("*.lef")) + [Path(fields[0]) for fields in block_lefs]
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1", path.read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if not use or use[1] not in ("POWER", "GROUND"):
                    pins[pin] = direction[1] if direction else "INPUT"
            if size:
                masters[name] = (float(size[1]), float(size[2]), pins)
    return masters


def box_of(component, masters):
    master, _, x, y, orient = component
    width, height, _ = masters[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


# CHECKS
class Report:
    def __init__(self):
        self.lines, self.failed = [], 0

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.failed += not passed

    def note(self, name, detail):
        self.lines.append(f"NOTE  {name}: {detail}")


def read_used(path):
    # Cell, set, kind and role a line, tab-separated; a first line that names no spare is the heading.
    used = {}
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    for number, line in enumerate(lines):
        fields = [field.strip() for field in (line.split("\t") if "\t" in line else line.split(None, 3))]
        match = SPARE.match(fields[0])
        if number == 0 and not match:
            continue
        if len(fields) < 4 or not match:
            raise ValueError(f"{path}: unparsed line {line!r}")
        if fields[1] != match[1] or fields[2] != match[2]:
            raise ValueError(f"{path}: {fields[0]} is listed in set {fields[1]} as {fields[2]}")
        if fields[2] == "tie":
            raise ValueError(f"{path}: {fields[0]} is a tie cell, which no change may use")
        if fields[0] in used:
            raise ValueError(f"{path}: {fields[0]} is listed twice")
        used[fields[0]] = fields[3]
    if not used:
        raise ValueError(f"{path} lists no spare cell")
    return used


def connections(design, masters):
    # Each pin's net, and each net's drivers and loads: cell pins by their LEF direction, ports by theirs.
    on_net, drivers, loads = {}, {}, {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            on_net[instance, pin] = net
            if instance == "PIN":
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design["ports"].get(pin), "INOUT")
            else:
                part = design["components"].get(instance)
                direction = masters[part[0]][2].get(pin, "INOUT") if part else "INOUT"
            if direction in ("OUTPUT", "INOUT"):
                drivers.setdefault(net, []).append((instance, pin))
            if direction in ("INPUT", "INOUT"):
                loads.setdefault(net, []).append((instance, pin))
    return on_net, drivers, loads


def check_used(name, kind, master, tie_net, masters, design, on_net, drivers, loads):
    # A used cell joins the logic: every input on a net that logic drives, every output loaded. A used flop's scan
    # pins stay on the tie net, so that it shifts nothing and stays off the chains.
    problems = []
    for pin, direction in masters[master][2].items():
        net = on_net.get((name, pin))
        if direction == "INPUT" and kind == "flop" and pin in SCAN_PINS:
            if net != tie_net:
                problems.append(f"{name}/{pin} on {net}, not {tie_net}, so the flop is not held off the chains")
        elif direction == "INPUT":
            sources = [driver for driver in drivers.get(net, []) if driver != (name, pin)]
            tied = [instance for instance, _ in sources if instance != "PIN" and
                    design["components"][instance][0].startswith(TIE_MASTERS)]
            if net is None:
                problems.append(f"{name}/{pin} is open")
            elif net == tie_net or TIE_NET.match(net):
                problems.append(f"{name}/{pin} still on {net}")
            elif tied or not sources:
                problems.append(f"{name}/{pin} on {net}, which {'a tie cell' if tied else 'nothing'} drives")
        elif direction == "OUTPUT":
            others = [load for load in loads.get(net, []) if load != (name, pin)]
            if net is None or not others:
                problems.append(f"{name}/{pin} drives {'no net' if net is None else net + ', which nothing reads'}")
            elif len(drivers.get(net, [])) > 1:
                problems.append(f"{name}/{pin} drives {net} beside {[driver for driver in drivers[net] if driver != (name, pin)][:2]}")
    return problems


def check_sets(report, design, settings, masters, used):
    # Each set holds one tie cell and the mix, every input of the set on the tie cell's net and no output on a net,
    # but for the cells that a change uses, which must have left the tie net for the logic.
    wanted = Counter({kind: int(count) for kind, _, count in settings["mix"]})
    wanted["tie"] = 1
    master_of = {kind: master for kind, master, _ in settings["mix"]}
    master_of["tie"] = settings["spare_tie"]
    sets = {}
    for name, part in design["components"].items():
        match = SPARE.match(name)
        if match:
            sets.setdefault(int(match[1]), {})[name] = (match[2], part)
    missing = sorted(set(used) - {name for cells in sets.values() for name in cells})
    on_net, drivers, loads = connections(design, masters)
    totals = Counter()
    for index in sorted(sets):
        cells = sets[index]
        kinds = Counter(kind for kind, _ in cells.values())
        totals.update(kinds)
        problems = [f"{kinds[kind]} {kind}, not {wanted[kind]}" for kind in sorted(set(wanted) | set(kinds)) if kinds[kind] != wanted[kind]]
        tie_net = f"spare_{index}_low"
        for name, (kind, part) in sorted(cells.items()):
            master, status = part[0], part[1]
            if kind in master_of and master != master_of[kind]:
                problems.append(f"{name} is {master}, not {master_of[kind]}")
            if status not in ("PLACED", "FIXED", "FIRM"):
                problems.append(f"{name} is {status}")
            if name in used:
                problems += check_used(name, kind, master, tie_net, masters, design, on_net, drivers, loads)
                continue
            for pin, direction in masters[master][2].items():
                net = on_net.get((name, pin))
                if kind == "tie" and direction == "OUTPUT" and net != tie_net:
                    problems.append(f"{name}/{pin} drives {net}, not {tie_net}")
                elif kind != "tie" and direction == "INPUT" and net != tie_net:
                    problems.append(f"{name}/{pin} on {net}, not {tie_net}{'' if not used else ', and the cell is not listed as used'}")
                elif kind != "tie" and direction == "OUTPUT" and net is not None:
                    problems.append(f"{name}/{pin} drives {net}{'' if not used else ', and the cell is not listed as used'}")
        mine = sorted(name for name in cells if name in used)
        detail = f"{len(cells)} cells, inputs tied, outputs open"
        if mine:
            detail = f"{len(cells)} cells, {len(mine)} used ({', '.join(mine)}) in the logic, the rest tied with outputs open"
        report.item(f"set/{index}", not problems, "; ".join(problems[:4]) or detail)
    spare_cells = sum(count for kind, count in totals.items() if kind != "tie")
    whole = [index for index, cells in sets.items() if not set(cells) & set(used)]
    counts = f"{len(sets)} sets, "
    if used:
        counts += f"{len(whole)} whole, {len(used)} cells used and {spare_cells - len(used)} left, "
        kinds_used = Counter(SPARE.match(name)[2] for name in used)
        report.item("used", not missing, f"listed cells missing from the layout: {missing[:5]}" if missing else
                    f"{len(used)} cells in {len(sets) - len(whole)} of the sets: " +
                    ", ".join(f"{kind} {kinds_used[kind]}" for kind in sorted(kinds_used)))
    report.item("sets", bool(sets), counts + ", ".join(f"{kind} {totals[kind]}" for kind in sorted(totals)))
    return sets, whole


def centres(sets, masters):
    # A set's place is the mean of its cells' centres.
    places = {}
    for index, cells in sets.items():
        boxes = [box_of(part, masters) for _, part in cells.values()]
        places[index] = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                         sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    return places


def check_keepouts(report, design, settings, masters, sets):
    # No spare cell in a macro's halo or a placement blockage.
    halo = float(settings.get("macro_halo", 0))
    macros = [box_of(part, masters) for part in design["components"].values()
              if part[0] in masters and masters[part[0]][1] > 10 * ROW]
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in macros] + design["blockages"]
    inside = sorted(name for cells in sets.values() for name, (_, part) in cells.items()
                    if any(overlap(box_of(part, masters), zone) for zone in zones))
    report.item("keepout", not inside, f"{len(inside)} spare cells in a macro halo or blockage: {inside[:5]}" if inside
                else f"no spare cell in {len(macros)} macro halos or {len(design['blockages'])} blockages")


def farthest_point(design, places):
    # Every row, sampled each micron and at its ends on the row's middle line, against the nearest set.
    farthest, where = 0.0, None
    spots = list(places.values())
    for x0, y0, x1 in design["rows"]:
        y = y0 + ROW / 2
        steps = max(1, math.ceil((x1 - x0) / POINT_STEP))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            nearest = min((x - sx) ** 2 + (y - sy) ** 2 for sx, sy in spots)
            if nearest > farthest:
                farthest, where = nearest, (x, y)
    return math.sqrt(farthest), where


def check_reach(report, design, settings, places, name, label):
    reach = float(settings["spare_reach"])
    if not places or not design["rows"]:
        report.item(name, False, f"{len(places)} {label}sets and {len(design['rows'])} rows")
        return
    farthest, where = farthest_point(design, places)
    report.item(name, farthest <= reach,
                f"farthest row point ({where[0]:.1f}, {where[1]:.1f}) is {farthest:.1f} um from a {label}set, reach {reach:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--used", help="the spare cells that a change uses: cell, set, kind and role a line")
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_file)
        masters = read_masters(settings["block_lef"])
        unknown = sorted({part[0] for part in design["components"].values()} - masters.keys())
        if unknown:
            raise ValueError(f"no LEF for {unknown[:5]}")
        used = read_used(arguments.used) if arguments.used else {}
        sets, whole = check_sets(report, design, settings, masters, used)
        check_keepouts(report, design, settings, masters, sets)
        places = centres(sets, masters)
        check_reach(report, design, settings, places, "reach", "")
        if used:
            # The reach holds where the sets stand, which a metal-only change keeps. A change uses up whole sets,
            # so the whole sets' reach is what the next change has; it is reported, since no bar can hold it.
            whole_places = {index: places[index] for index in whole}
            if not whole_places:
                report.item("reach/whole", False, "no whole set is left")
            else:
                farthest, where = farthest_point(design, whole_places)
                report.note("reach/whole", f"farthest row point ({where[0]:.1f}, {where[1]:.1f}) is {farthest:.1f} um "
                            f"from a whole set, over the {len(whole_places)} whole sets")
    except (OSError, KeyError, ValueError, TypeError, IndexError, subprocess.CalledProcessError) as error:
        report.item("run", False, f"the check could not run: {error!r}")
    text = "\n".join(report.lines) + f"\n{'SPARES FAIL' if report.failed else 'SPARES PASS'}: {report.failed} of {len(report.lines)} items failed\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    sys.stdout.write(text)
    return 1 if report.failed or not report.lines else 0


if __name__ == "__main__":
    sys.exit(main())
