import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]

# The specification's pin sides: LLRs west, decoded stream east, AHB-Lite and handshake north, clock south.
SIDES = [(r"llr_", "west"), (r"dec_", "east"), (r"h[a-z]+|irq$|pwr_sleep_", "north"), (r"clk_dec$", "south")]


def read_facts(path):
    lines = [line.split("\t") for line in Path(path).read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        raise SystemExit(f"VIEWS FAIL: cannot run, {path} has no end line")
    return lines


# The power sources of a sign-off configuration and of the files it includes, named from the project's root.
def configured_sources(path, seen=()):
    config = tomllib.loads(Path(path).read_text())
    sources = dict(config.get("power", {}).get("sources", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        if name not in seen:
            for net, points in configured_sources(name, (*seen, path)).items():
                sources.setdefault(net, points)
    return sources


def main():
    parser = argparse.ArgumentParser(description="Hold the read-back of a block's abstract and timing models together.")
    parser.add_argument("--lef-facts", required=True, help="the layout tool's read-back of the abstract")
    parser.add_argument("--lib-facts", nargs="+", required=True, help="the layout tool's read-back of each model")
    parser.add_argument("--liberty", nargs="+", required=True, help="the models, in the order of --lib-facts")
    parser.add_argument("--upf-facts", help="the layout tool's read-back of the power intent")
    parser.add_argument("--sources", help="sign-off configuration whose power.sources must lie on the supply pins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    facts = read_facts(args.lef_facts)
    size = [fields for fields in facts if fields[0] == "size"][0]
    width, height = float(size[2]), float(size[3])
    lines.append(f"abstract: {size[1]} {width:g} x {height:g} um")

    pins = {}
    for fields in facts:
        if fields[0] == "pin":
            name, use, direction, layer, side = fields[1:6]
            box = [float(value) for value in fields[6:10]]
            pins.setdefault(name, {"use": use, "direction": direction, "shapes": []})["shapes"].append((layer, side, box))
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # SIGNAL PINS
    sides = {}
    for name, pin in sorted(signals.items()):
        edges = {side for layer, side, box in pin["shapes"] for side in side.split(",") if side != "inside"}
        layers = {layer for layer, side, box in pin["shapes"]}
        if not edges:
            faults.append(f"signal pin {name} touches no edge of the outline")
        if layers - set(SIGNAL_LAYERS):
            faults.append(f"signal pin {name} lies on {' '.join(sorted(layers))}, outside M1 to M7")
        for pattern, wanted in SIDES:
            if re.match(pattern, name) and wanted not in edges:
                faults.append(f"signal pin {name} lies {' '.join(sorted(edges))}, the specification wants {wanted}")
        for edge in edges:
            group = re.sub(r"\[\d+\]$", "", name)
            sides.setdefault((edge, ",".join(sorted(layers))), {}).setdefault(group, 0)
            sides[(edge, ",".join(sorted(layers)))][group] += 1
    lines.append(f"signal pins: {len(signals)}")
    for (edge, layers), groups in sorted(sides.items()):
        named = ", ".join(f"{group}[{count}]" if count > 1 else group for group, count in sorted(groups.items()))
        lines.append(f"  {edge:<6} {layers:<6} {named}")

    # OBSTRUCTION
    blocked = {fields[1]: [float(value) for value in fields[2:6]] for fields in facts
               if fields[0] == "obstruction" and [float(value) for value in fields[2:6]] == [0.0, 0.0, width, height]}
    for layer in SIGNAL_LAYERS:
        if layer not in blocked:
            faults.append(f"no obstruction over the whole outline on {layer}")
    mesh = sorted({fields[1] for fields in facts if fields[0] == "obstruction" and fields[1] in SUPPLY_LAYERS})
    lines.append(f"obstruction: whole outline on {' '.join(layer for layer in SIGNAL_LAYERS if layer in blocked)}; "
                 f"the supply mesh on {' '.join(mesh) or 'no layer'}")

    # SUPPLY PINS
    for name, pin in sorted(supplies.items()):
        layers = sorted({layer for layer, side, box in pin["shapes"]})
        if layers != SUPPLY_LAYERS:
            faults.append(f"supply pin {name} lies on {' '.join(layers)}, not on M8 and M9")
        lines.append(f"supply pin {name} ({pin['use'].lower()}): {len(pin['shapes'])} shapes on {' '.join(layers)}")
    if args.sources:
        sources = configured_sources(args.sources)
        if not sources:
            faults.append(f"{args.sources} names no power.sources")
        for net, points in sorted(sources.items()):
            if net not in supplies:
                faults.append(f"sign-off feeds {net}, which has no supply pin")
                continue
            off = [point for point in points if not any(
                layer == point[0] and box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
                for layer, side, box in supplies[net]["shapes"])]
            for point in off:
                faults.append(f"sign-off's {net} feed at {point[0]} ({point[1]}, {point[2]}) lies on no pin of {net}")
            lines.append(f"  {net}: {len(points) - len(off)} of {len(points)} sign-off feed points on its pins")

    # TIMING MODELS
    for facts_path, model in zip(args.lib_facts, args.liberty):
        facts = read_facts(facts_path)
        library = [fields[1] for fields in facts if fields[0] == "library"]
        model_pins = {fields[1]: fields[2] for fields in facts if fields[0] == "lib_pin"}
        roles = {}
        for fields in facts:
            if fields[0] == "arc":
                roles[fields[3]] = roles.get(fields[3], 0) + 1
        missing = sorted(set(signals) - set(model_pins))
        extra = sorted(set(model_pins) - set(signals))
        if missing:
            faults.append(f"{model}: no pin for {' '.join(missing[:8])}")
        if extra:
            faults.append(f"{model}: pins that the abstract lacks, {' '.join(extra[:8])}")
        for name in sorted(set(signals) & set(model_pins)):
            if signals[name]["direction"].lower() != model_pins[name]:
                faults.append(f"{model}: {name} is {model_pins[name]}, the abstract says {signals[name]['direction'].lower()}")
        for role in ("setup", "hold", "Reg Clk to Q"):
            if not roles.get(role):
                faults.append(f"{model}: no {role} arc")
        cell = list(liberty.read(model)[0].walk("cell"))[0]
        supply_pins = sorted(group.args[0] for group in cell.find("pg_pin"))
        if supply_pins != sorted(supplies):
            faults.append(f"{model}: supply pins {' '.join(supply_pins)}, the abstract has {' '.join(sorted(supplies))}")
        lines.append(f"model {' '.join(library)}: {len(model_pins)} pins, supplies {' '.join(supply_pins)}, "
                     + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())))

    # POWER INTENT
    if args.upf_facts:
        domains = [fields[1:] for fields in read_facts(args.upf_facts) if fields[0] == "domain"]
        if len(domains) < 2:
            faults.append(f"the power intent defines {len(domains)} power domains")
        for name, count, elements in domains:
            lines.append(f"power domain {name}: {elements}")

    lines += [f"FAULT {fault}" for fault in faults]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"VIEWS FAIL: {len(faults)} faults in the abstract and models")
        return 1
    print("VIEWS PASS: abstract and models read back and agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
