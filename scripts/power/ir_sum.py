#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

# The shared module stays without a bytecode folder in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "timing"))
from sources import CORE, TOP, judged, load_report, pick_run  # noqa: E402

RAILS = {CORE: ("VDD_DEC", "VSS"), TOP: ("VDD", "VDD_DEC", "VSS")}
AGREEMENT_PCT = 0.01


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--core-runs", type=Path, required=True, help="the partition's default sign-off run folder")
    parser.add_argument("--top-runs", type=Path, required=True, help="the top's default sign-off run folder")
    parser.add_argument("--core-layout", type=Path, required=True, help="the partition's routed layout folder")
    parser.add_argument("--top-layout", type=Path, required=True, help="the top's routed layout folder")
    parser.add_argument("--core-run", default="latest", help="latest, none, or a run folder beside --core-runs")
    parser.add_argument("--top-run", default="latest", help="latest, none, or a run folder beside --top-runs")
    parser.add_argument("--sum-limit", type=float, default=2.4)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", action="append", default=[], help="LEVEL=PCT, in place of the limits file")
    parser.add_argument("--hide", action="append", default=[], help="LEVEL:RAIL, taken as missing")
    return parser.parse_args()


def share(root, level, overrides):
    for item in overrides:
        name, value = item.split("=")
        if name == level:
            return float(value), "override"
    path = root / "signoff" / f"{level}.limits.toml"
    with open(path, "rb") as stream:
        return float(tomllib.load(stream)["limits"]["ir_drop_pct"]), path.name


# Worst drop in percent and the power drawn through the rail, from the analysis log, which must have finished.
def from_log(path):
    text = path.read_text(errors="replace")
    if "SCRIPT FINISHED" not in text:
        return None, None, "the log did not finish"

    # A ground net's supply line reads 0 V, so the percentage is taken as printed, to two decimals.
    found = re.search(r"^Percentage drop\s*:\s*(\S+) %", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    if not found or not power:
        return None, None, "the log has no percentage or power line"
    return float(found.group(1)), 1000 * float(power.group(1)), None


def from_report(report, rail):
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        return None, "the run has no ir check"
    for item in check.get("items", []):
        if item.get("name") == f"drop/{rail}":
            found = re.match(r"([0-9.eE+-]+) % .*?, ([0-9.]+ mV at .*)$", item.get("text", ""))
            if not found:
                return None, f"unparsed item: {item.get('text')}"
            return float(found.group(1)), found.group(2)
    return None, f"no drop/{rail} item"


def main():
    args = arguments()
    problems = []
    drops = {}
    powers = {}
    for level, runs, layout, choice in ((CORE, args.core_runs, args.core_layout, args.core_run),
                                        (TOP, args.top_runs, args.top_layout, args.top_run)):
        run = pick_run(runs, choice)
        if run is None:
            problems.append(f"{level}: no whole sign-off run {runs} or {runs.name}.*")
            continue
        report = load_report(run)
        print(f"SOURCE {level}: sign-off run {run.name}, layout {layout}")
        if report is not None and not judged(report, args.root, layout):
            problems.append(f"{level}: sign-off run {run} did not judge {layout / '10_final.def'}")
            continue
        for rail in RAILS[level]:
            if f"{level}:{rail}" in args.hide:
                problems.append(f"{level} {rail}: no report (hidden)")
                continue
            log = run / "ir" / f"{rail}.log"
            if report is None or not log.exists():
                problems.append(f"{level} {rail}: no report ({'report.json' if report is None else log})")
                continue
            logged, power, error = from_log(log)
            if error:
                problems.append(f"{level} {rail}: {error} ({log})")
                continue
            reported, where = from_report(report, rail)
            if reported is None:
                problems.append(f"{level} {rail}: {where} in {run}/report.json")
                continue
            if abs(logged - reported) > AGREEMENT_PCT:
                problems.append(f"{level} {rail}: report.json says {reported:.4f}%, the log {logged:.4f}%")
                continue
            drops[level, rail] = reported
            powers[level, rail] = power
            print(f"{level:10} {rail:8} {reported:7.4f} %  {power:7.2f} mW  {where}")
        if report is not None:
            powers[level, "run"] = report.get("figures", {}).get("power_mw")

    # The partition's whole current enters through the top's VDD_DEC grid and leaves through both levels' VSS
    # grids, so the top's analysis of those rails must carry at least the partition's own power.
    for (level, rail), power in powers.items():
        if rail != "run" and power == 0:
            problems.append(f"{level} {rail}: no current in the analysis (0 W), the drop means nothing")
    inner = powers.get((CORE, "run"))
    for rail, least in (("VDD_DEC", inner), ("VSS", None if inner is None else inner + powers.get((TOP, "VDD"), 0))):
        carried = powers.get((TOP, rail))
        if carried is not None and least is not None and carried < 0.99 * least:
            problems.append(f"{TOP} {rail}: the analysis carries {carried:.2f} mW, less than the {least:.2f} mW "
                            f"that must pass through it (partition {inner:.2f} mW)")

    shares = {level: share(args.root, level, args.share) for level in (CORE, TOP)}
    misses = []
    print(f"\n{'rail':8} {CORE:>10} {TOP:>10} {'sum':>8} {'x' + str(args.scale):>8}  limits")
    for rail in ("VDD", "VDD_DEC", "VSS"):
        levels = [level for level in (CORE, TOP) if rail in RAILS[level]]
        figures = [drops.get((level, rail)) for level in levels]
        cells = {level: drops.get((level, rail)) for level in levels}
        text = " ".join(f"{'-' if level not in cells else 'missing' if cells[level] is None else format(cells[level], '.4f'):>10}"
                        for level in (CORE, TOP))
        for level in levels:
            if cells[level] is not None and cells[level] > shares[level][0]:
                misses.append(f"{rail} {level} {cells[level]:.4f}% over its share of {shares[level][0]}%")
        if None in figures:
            print(f"{rail:8} {text}")
            continue
        total = sum(figures)
        limits = ", ".join(f"{level} {shares[level][0]}" for level in levels)
        print(f"{rail:8} {text} {total:8.4f} {total * args.scale:8.4f}  {limits}, sum {args.sum_limit}")
        if total > args.sum_limit:
            misses.append(f"{rail} sum {total:.4f}% over {args.sum_limit}%")
    print(f"shares: {CORE} {shares[CORE][0]}% ({shares[CORE][1]}), {TOP} {shares[TOP][0]}% ({shares[TOP][1]})")
    for problem in problems:
        print(f"IR SUM FAIL: cannot run, {problem}")
    for miss in misses:
        print(f"IR SUM FAIL: {miss}")
    if problems or misses:
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
