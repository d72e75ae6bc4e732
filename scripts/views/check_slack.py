import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "timing"))
from sources import digest, whole_runs  # noqa: E402


def read_facts(path):
    facts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        facts.setdefault(fields[0], []).append(fields[1:])
    if "end" not in facts:
        raise SystemExit(f"SLACK FAIL: cannot run, {path} has no end line")
    return facts


# The worst slack of one check, mode and corner in a sign-off report, in ps.
def signoff_slack(report, name):
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if item["name"] == name:
            found = re.match(r"(-?[0-9.]+) ns", item.get("text", ""))
            if found:
                return float(found.group(1)) * 1000
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the views' netlist and SPEF timing to the sign-off's worst slack.")
    parser.add_argument("--facts", required=True, help="facts of scripts/views/timing.tcl at SS")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--runs", required=True, help="the level's default sign-off run folder; runs named after it count too")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF the views were written from")
    parser.add_argument("--flow-report", help="the flow's final timing report, quoted for comparison")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    lines = []
    faults = []
    linked, unlinked = (int(value) for value in facts["linked"][0])
    lines.append(f"{args.level}, {args.mode}: netlist {linked} cells, {unlinked} without a model; "
                 f"{facts['unannotated'][0][0]} drivers without parasitics")
    if unlinked:
        faults.append(f"{unlinked} cells of the netlist have no model")
    measured = {"setup": float(facts["worst_setup"][0][0]), "hold": float(facts["worst_hold"][0][0])}

    # The newest whole sign-off run of the level that judged this very layout.
    layout = Path(args.layout)
    wanted = digest(layout)
    run = None
    for candidate in whole_runs(args.runs):
        report = json.loads((candidate / "report.json").read_text())
        if any(name.endswith(".def") and sha == wanted for name, sha in report.get("inputs", {}).items()):
            run = (candidate, report)
            break
    if run is None:
        faults.append(f"cannot run: no whole sign-off run {args.runs} or {Path(args.runs).name}.* judged {layout}")
    else:
        candidate, report = run
        lines.append(f"sign-off run {candidate.name} ({report.get('verdict')}) judged this layout")
        for check in ("setup", "hold"):
            figure = signoff_slack(report, f"{check}/{args.mode}/SS")
            if figure is None:
                faults.append(f"cannot run: {candidate.name} gives no {check}/{args.mode}/SS slack")
                continue
            difference = measured[check] - figure
            verdict = "ok" if abs(difference) <= args.tolerance else "MISS"
            lines.append(f"  {check} at SS in {args.mode}: views {measured[check]:+.1f} ps, sign-off {figure:+.1f} ps, "
                         f"difference {difference:+.1f} ps ({verdict}, within {args.tolerance:g} ps)")
            if verdict != "ok":
                faults.append(f"{check} slack of the views differs from sign-off's by {difference:+.1f} ps")
    if args.mode == "func" and args.flow_report and Path(args.flow_report).exists():
        text = Path(args.flow_report).read_text()
        found = re.search(r"worst slack max (-?[0-9.]+)", text)
        if found:
            lines.append(f"  the flow's own final report, both corners in one session: setup {float(found.group(1)):+.1f} ps")

    lines += [f"FAULT {fault}" for fault in faults]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"SLACK FAIL: {args.level} {args.mode}")
        return 1
    print(f"SLACK PASS: {args.level} {args.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
