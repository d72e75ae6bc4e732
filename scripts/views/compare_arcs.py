import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402


def read_facts(path):
    facts = {"port": {}, "clock": {}}
    ended = False
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port":
            name, direction, *values = fields[1:]
            keys = ["arrival_max_rise", "arrival_max_fall", "arrival_min_rise", "arrival_min_fall",
                    "slack_max_rise", "slack_max_fall", "slack_min_rise", "slack_min_fall"]
            facts["port"][name] = (direction, {key: None if value in ("-", "Inf", "-Inf") else float(value)
                                              for key, value in zip(keys, values)})
        elif fields[0] == "clock":
            facts["clock"][fields[1]] = float(fields[2])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise SystemExit(f"ARCS FAIL: cannot run, {path} has no end line")
    return facts


# Ports under a path exception take a bound that no arc of a model holds. Also the loads given to outputs, and
# the design-wide early and late derates.
def read_constraints(path):
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    excepted = set()
    loads = {}
    derates = {"early": 1.0, "late": 1.0}
    for line in text.splitlines():
        found = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)", line.strip())
        if found:
            derates[found.group(1)] = float(found.group(2))
        if re.match(r"set_(max_delay|min_delay|false_path|multicycle_path)\b", line):
            excepted.update(re.findall(r"get_ports \{([^}]+)\}", line))
        found = re.match(r"set_load (?:-pin_load )?([0-9.]+) \[get_ports \{([^}]+)\}\]", line)
        if found:
            loads[found.group(2)] = float(found.group(1))
    return excepted, loads, derates


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port arcs with static timing of the netlist.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--facts", required=True, help="port facts of scripts/views/timing.tcl")
    parser.add_argument("--sdc", required=True, help="the constraints that both were timed with")
    parser.add_argument("--tolerance", type=float, default=2.0, help="optimism allowed, ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--examples", type=int, default=3, help="arcs of each kind listed in the report")
    args = parser.parse_args()

    facts = read_facts(args.facts)
    excepted, loads, derates = read_constraints(args.sdc)
    library, templates = liberty.read(args.liberty)
    cells = list(library.walk("cell"))
    if len(cells) != 1:
        raise SystemExit(f"ARCS FAIL: cannot run, {args.liberty} holds {len(cells)} cells")

    rows = []
    skipped = []
    for pin in cells[0].walk("pin"):
        name = pin.args[0]
        if name not in facts["port"]:
            raise SystemExit(f"ARCS FAIL: model pin {name} is no port of the netlist")
        direction, timing = facts["port"][name]
        for group in pin.find("timing"):
            clock = group.attributes.get("related_pin")
            kind = group.attributes.get("timing_type")
            early = "sdf_cond" in group.attributes
            if clock not in facts["clock"] or kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            if name in excepted:
                skipped.append(name)
                continue
            period = facts["clock"][clock]
            for edge in ("rise", "fall"):
                if kind == "rising_edge":
                    tables = group.find(f"cell_{edge}")
                    side = "min" if early else "max"
                    label = "clock to output, " + ("early" if early else "late")
                    measured = timing[f"arrival_{side}_{edge}"]
                    load = loads.get(name, 0.0) + float(pin.attributes.get("capacitance", 0.0))
                    conditions = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                else:
                    tables = group.find(f"{edge}_constraint")
                    side = "max" if kind == "setup_rising" else "min"
                    label = "setup" if kind == "setup_rising" else "hold"
                    arrival = timing[f"arrival_{side}_{edge}"]
                    slack = timing[f"slack_{side}_{edge}"]
                    if arrival is None or slack is None:
                        measured = None
                    elif kind == "setup_rising":
                        measured = period - (arrival + slack)
                    else:
                        measured = arrival - slack
                    conditions = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                if not tables or measured is None:
                    continue
                modelled = liberty.Table(tables[0], templates).lookup(**conditions)
                # The model's delays carry no derate: the reader's own derate applies to them, as the block's
                # applies here. Its checks hold the derated paths already.
                if kind == "rising_edge":
                    modelled *= derates["early" if early else "late"]
                # A positive margin is pessimism of the model, a negative one optimism.
                margin = measured - modelled if kind == "rising_edge" and early else modelled - measured
                rows.append((label, name, clock, edge, measured, modelled, margin))

    if not rows:
        raise SystemExit("ARCS FAIL: cannot run, no arc of the model met a port with timing")
    worst = min(rows, key=lambda row: row[6])
    widest = max(rows, key=lambda row: row[6])
    misses = [row for row in rows if row[6] < -args.tolerance]
    with open(args.report, "w") as report:
        report.write(f"timing model {args.liberty}\nagainst {args.facts}\n")
        report.write(f"ports under a path exception, left out: {' '.join(sorted(set(skipped))) or 'none'}\n")
        report.write(f"derates on the model's delays: early {derates['early']:g}, late {derates['late']:g}\n")
        report.write(f"{len(rows)} arcs compared; the model may be optimistic by at most {args.tolerance:g} ps\n")
        report.write(f"most optimistic {worst[6]:+.1f} ps ({worst[0]}, {worst[1]} {worst[3]}), "
                     f"most pessimistic {widest[6]:+.1f} ps ({widest[0]}, {widest[1]} {widest[3]})\n")
        for label in sorted({row[0] for row in rows}):
            margins = sorted(row[6] for row in rows if row[0] == label)
            report.write(f"  {label:<26} {len(margins):4d} arcs, margin {margins[0]:+.1f} to {margins[-1]:+.1f} ps, "
                         f"median {margins[len(margins) // 2]:+.1f} ps\n")
        report.write(f"\n{'arc':<26} {'port':<16} {'clock':<8} {'edge':<5} {'timing':>8} {'model':>8} {'margin':>7}\n")
        for label in sorted({row[0] for row in rows}):
            same = sorted((row for row in rows if row[0] == label), key=lambda row: row[6])
            for row in same[:args.examples]:
                report.write(f"{row[0]:<26} {row[1]:<16} {row[2]:<8} {row[3]:<5} {row[4]:8.1f} {row[5]:8.1f} {row[6]:+7.1f}\n")
        for row in misses:
            report.write(f"MISS {row[0]}, {row[1]} {row[3]}: model {row[5]:.1f} ps, timing {row[4]:.1f} ps, "
                         f"{-row[6]:.1f} ps optimistic\n")
    print(Path(args.report).read_text(), end="")
    if misses:
        print(f"ARCS FAIL: {len(misses)} of {len(rows)} arcs of the model are optimistic by more than {args.tolerance:g} ps")
        return 1
    print(f"ARCS PASS: {len(rows)} arcs, none optimistic by more than {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
