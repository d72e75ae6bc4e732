#!/usr/bin/env python3

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The shared module stays without a bytecode folder in the checkout.
sys.dont_write_bytecode = True
from sources import CORE, TOP, Level, liberty  # noqa: E402

HERE = Path(__file__).resolve().parent
CLASSES = (("core", "core"), ("top", "top"), ("top", "core"), ("core", "top"))
CLASS_NAMES = {("core", "core"): "inside the partition", ("top", "top"): "inside the top",
               ("top", "core"): "top to partition", ("core", "top"): "partition to top"}
SIDES = {"max": "setup", "min": "hold"}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "clock", "boundary"])
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--core-runs", type=Path, required=True, help="the partition's default sign-off run folder")
    parser.add_argument("--top-runs", type=Path, required=True, help="the top's default sign-off run folder")
    parser.add_argument("--core-layout", type=Path, required=True, help="the partition's routed layout folder")
    parser.add_argument("--top-layout", type=Path, required=True, help="the top's routed layout folder")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--core-run", default="latest", help="latest, none, or a run folder beside --core-runs")
    parser.add_argument("--top-run", default="latest", help="latest, none, or a run folder beside --top-runs")
    parser.add_argument("--instance", default="u_core")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock", default="clk_dec")
    parser.add_argument("--insertion-limit", type=float, default=0.350)
    parser.add_argument("--skew-limit", type=float, default=0.080)
    parser.add_argument("--fault", default="none", choices=["none", "no_core_spef", "no_core_netlist"])
    parser.add_argument("--asynchronous", nargs="*", default=[])
    parser.add_argument("--boundary-out", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# SESSIONS
def session(args, core, top, mode, corner, clock, boundary=False):
    folder = args.build / f"{mode}_{corner}{'_clock' if clock else ''}{'_boundary' if boundary else ''}"
    folder.mkdir(parents=True, exist_ok=True)
    facts = folder / "facts.tsv"
    if facts.exists():
        facts.unlink()
    core_netlist = core.netlist
    core_spef = core.spef(corner)
    if args.fault == "no_core_spef":
        core_spef = ""
    if args.fault == "no_core_netlist":
        core_netlist = folder / "empty.v"
        core_netlist.write_text("")
    netlists = [path for path in (core_netlist, top.netlist) if Path(path).stat().st_size]
    environment = dict(os.environ, FLAT_OUT=str(folder), FLAT_INSTANCE=args.instance, FLAT_THREADS="1",
                       FLAT_LIBERTY=" ".join(map(str, liberty(args.platform, corner, netlists, folder / "liberty"))),
                       FLAT_CORE_NETLIST=str(core_netlist), FLAT_TOP_NETLIST=str(top.netlist), FLAT_TOP=TOP,
                       FLAT_TOP_SPEF=str(top.spef(corner)), FLAT_CORE_SPEF=str(core_spef),
                       FLAT_ROOT=str(args.root), FLAT_SDC=str(args.root / "constraints" / f"{TOP}_{mode}.sdc"),
                       FLAT_CORE_CLOCK="clk", FLAT_CLOCK=args.clock if clock else "",
                       FLAT_BOUNDARY=" ".join(args.asynchronous) if boundary else "")
    log = folder / "sta.log"
    try:
        with open(log, "w") as stream:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(HERE / "flat_sta.tcl")],
                                    cwd=folder, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return folder, None, f"timed out after {args.timeout} s"
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
    if not facts.exists():
        return folder, None, f"no facts (exit {status}) {' '.join(errors[:2])}"
    lines = [line.split("\t") for line in facts.read_text().splitlines()]
    if status != 0 or not lines or lines[-1] != ["end"]:
        return folder, lines, f"stopped (exit {status}) {' '.join(errors[:2])}"
    return folder, lines, None


# Linking, parasitics and paths that every session must show.
def sane(name, lines, problems):
    for row in lines:
        if row[0] == "unlinked":
            problems.append(f"{name}: unlinked {row[1]} ({row[2]})")
        elif row[0] == "annotation" and int(row[2]) > 0:
            problems.append(f"{name}: {row[2]} loaded nets of the {row[1]} have no parasitics")
        elif row[0] in ("endpoints", "crossings") and int(row[-1]) == 0:
            problems.append(f"{name}: no {' '.join(row[:-1])} paths")
    if not any(row[0] == "linked" for row in lines):
        problems.append(f"{name}: no link record")


def own_slack(level, mode, corner, side):
    value = level.figure(f"{SIDES[side]}_slack_{mode}_{corner}_ns")
    if value is not None:
        return value, level.origin
    if level.run is None:
        report = level.layout / "10_final.timing.rpt"
        if report.exists():
            for line in report.read_text().splitlines():
                if line.startswith(f"worst slack {side} "):
                    return float(line.split()[-1]) / 1000, "flow report, SS and FF together"
    return None, "none"


# The level's own sign-off slack of each endpoint against the flat one. At the partition only paths that start
# inside it compare, since its ports' paths start in the top once it is linked in.
def own_against_flat(level, prefix, mode, corner, side, rows):
    inner = prefix != ""
    own = {}
    facts = level.run / "timing" / mode / corner / "sta.tsv" if level.run else None
    if facts and facts.exists():
        for row in (line.split("\t") for line in facts.read_text().splitlines()):
            if row[0] == "slack" and row[1] == side and ("/" in row[6] or not inner):
                own[prefix + row[5]] = float(row[4])
    if inner:
        flat = {row[7]: float(row[3]) for row in rows if row[4] == "core" and row[5] == "core"}
    else:
        flat = {row[7]: float(row[3]) for row in rows if not (row[4] == "core" and row[5] == "core")}
    common = sorted(set(own) & set(flat))
    if common:
        changes = sorted((flat[pin] - own[pin], pin) for pin in common)
        middle = changes[len(changes) // 2][0]
        return (f"{min(own.values()) * 1000:+.1f} ps, flat {min(flat[pin] for pin in common) * 1000:+.1f} on "
                f"{len(common)} common endpoints, change {changes[0][0] * 1000:+.1f} / {middle * 1000:+.1f} / "
                f"{changes[-1][0] * 1000:+.1f} ps (least, median, most), least at {changes[0][1]} ({level.origin})")
    figure, origin = own_slack(level, mode, corner, side)
    if figure is None or not flat:
        return f"no figure ({origin})"
    worst = min(flat.values())
    return f"{figure * 1000:+.1f} ps, flat {worst * 1000:+.1f}, difference {(worst - figure) * 1000:+.1f} ps ({origin})"


def timing(args, core, top):
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, core, top, *job, False), jobs))
    problems = []
    misses = []
    table = []
    for (mode, corner), (folder, lines, error) in zip(jobs, results):
        name = f"{mode}/{corner}"
        if error:
            problems.append(f"{name}: {error}, see {folder}/sta.log")
            sane(name, lines or [], problems)
            continue
        sane(name, lines, problems)
        for side in ("max", "min"):
            rows = [row for row in lines if row[0] == "slack" and row[1] == side]
            for owner, level in (("core", CORE), ("top", TOP)):
                if not any(row[5] == owner for row in rows):
                    problems.append(f"{name}: no {SIDES[side]} endpoint inside {level}")
            if not rows:
                continue
            worst = min(rows, key=lambda row: float(row[3]))
            if float(worst[3]) < 0:
                misses.append(f"{name} {SIDES[side]} {float(worst[3]) * 1000:+.1f} ps, {worst[6]} to {worst[7]}")
            table.append(f"{name:12} {SIDES[side]:5} worst {float(worst[3]) * 1000:+8.1f} ps  {worst[6]} to {worst[7]}")
            for start, end in CLASSES:
                group = [float(row[3]) for row in rows if row[4] == start and row[5] == end]
                if group:
                    table.append(f"{'':18} {CLASS_NAMES[start, end]:22} {min(group) * 1000:+8.1f} ps over {len(group)} endpoints")
            for direction in ("input", "output"):
                crossing = [row for row in lines if row[0] == "crossing" and row[1] == direction and row[2] == side]
                if crossing:
                    path = min(crossing, key=lambda row: float(row[4]))
                    table.append(f"{'':18} {'through ' + direction + 's':22} {float(path[4]) * 1000:+8.1f} ps  "
                                 f"{path[5]} to {path[6]}")
            if side == "max":
                for row in lines:
                    if row[0] == "reference":
                        table.append(f"{'':18} {'port budgets from':22} {row[2]} ({row[1]})")
            for level, prefix in ((core, args.instance + "/"), (top, "")):
                table.append(f"{'':18} {level.name + ' own':22} " + own_against_flat(level, prefix, mode, corner, side, rows))
    print("\n".join(table))
    return problems, misses


# CLOCK
def clock(args, core, top):
    folder, lines, error = session(args, core, top, "func", "SS", True)
    problems = []
    misses = []
    if error:
        problems.append(f"func/SS: {error}, see {folder}/sta.log")
        sane("func/SS", lines or [], problems)
        return problems, misses
    sane("func/SS", lines, problems)
    sinks = [row for row in lines if row[0] == "sink"]
    registers = [row for row in sinks if row[1] == "register"]
    unclocked = [row[5] for row in sinks if row[3] == "" or row[4] == ""]
    if unclocked:
        problems.append(f"{len(unclocked)} clock pins without an arrival of {args.clock}, first {unclocked[0]}")
    if not registers:
        problems.append(f"no register on {args.clock}")
    if problems:
        return problems, misses

    def spread(rows, label):
        late = [float(row[3]) for row in rows]
        early = [float(row[4]) for row in rows]
        first = min(rows, key=lambda row: float(row[3]))
        last = max(rows, key=lambda row: float(row[3]))
        print(f"{label:28} {len(rows):6}  insertion {max(late) * 1000:6.1f} ps  skew {(max(late) - min(late)) * 1000:5.1f} ps"
              f"  (late {min(late) * 1000:.1f} to {max(late) * 1000:.1f}, early from {min(early) * 1000:.1f})")
        print(f"{'':28} latest {last[5]}, earliest {first[5]}")
        return max(late), max(late) - min(late)

    print(f"{args.clock} at SS, func, late derate, from the port; {'sinks':>6}")
    insertion, skew = spread(registers, "registers of both levels")
    for owner, name in (("core", CORE), ("top", TOP)):
        mine = [row for row in registers if row[2] == owner]
        if mine:
            spread(mine, f"registers of {name}")
    memories = [row for row in sinks if row[1] == "memory"]
    if memories:
        spread(memories, "SRAM clock pins")
        spread(registers + memories, "registers and SRAMs")
    for row in lines:
        if row[0] == "clock_pin" and row[1] == "input" and row[2] == "core":
            print(f"partition clock pin, first load {row[5]}: {float(row[3]) * 1000:.1f} ps late")
    for level in (core, top):
        latency = level.figure("clock_latency_ns")
        skew_own = level.figure("clock_skew_ns")
        if latency is None:
            print(f"{level.name} own: no figure ({level.origin})")
        else:
            print(f"{level.name} own: mean latency {latency * 1000:.1f} ps, skew {skew_own * 1000:.1f} ps, "
                  f"from its own clock pin ({level.origin})")
    if insertion > args.insertion_limit:
        misses.append(f"insertion {insertion * 1000:.1f} ps over {args.insertion_limit * 1000:.0f} ps")
    if skew > args.skew_limit:
        misses.append(f"skew {skew * 1000:.1f} ps over {args.skew_limit * 1000:.0f} ps")
    return problems, misses


# BOUNDARY
# The top's side of each partition pin, counted from the partition's mean register clock at each corner, as the
# partition's own constraints count its budgets. The worst over the corners goes to a file that
# scripts/check_budgets.py reads as it reads the placed top's.
def boundary(args, core, top):
    problems = []
    misses = []
    if args.boundary_out is None:
        problems.append("no --boundary-out folder named")
        return problems, misses
    args.boundary_out.mkdir(parents=True, exist_ok=True)
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, core, top, *job, True, True), jobs))
    pins = {mode: {} for mode in args.modes}
    for (mode, corner), (folder, lines, error) in zip(jobs, results):
        name = f"{mode}/{corner}"
        if error:
            problems.append(f"{name}: {error}, see {folder}/sta.log")
            continue
        sane(name, lines, problems)
        registers = [row for row in lines if row[0] == "sink" and row[1] == "register" and row[2] == "core"]
        timed = [row for row in registers if row[3] != "" and row[4] != ""]
        rows = [row for row in lines if row[0] == "boundary"]
        if not timed or not rows:
            problems.append(f"{name}: {len(timed)} partition registers with a clock arrival, {len(rows)} boundary pins")
            continue
        mean_late = sum(float(row[3]) for row in timed) / len(timed)
        mean_early = sum(float(row[4]) for row in timed) / len(timed)
        print(f"{name}: partition mean register clock {mean_late * 1000:.1f} ps late, {mean_early * 1000:.1f} ps early, "
              f"over {len(timed)} registers; {len(rows)} pins")
        for _, direction, late, early, pin in rows:
            late = (float(late) - mean_late) * 1000 if late != "" else math.inf
            early = (float(early) - mean_early) * 1000 if early != "" else math.inf
            known = pins[mode].setdefault(pin, [direction, [], []])
            known[1].append(late)
            known[2].append(early)
    if problems:
        return problems, misses
    for mode in args.modes:
        untimed = []
        lines = ["pin\tdirection\tmax\tmin"]
        for pin, (direction, lates, earlies) in sorted(pins[mode].items()):
            lates = [value for value in lates if not math.isinf(value)]
            earlies = [value for value in earlies if not math.isinf(value)]
            if not lates and not earlies:
                untimed.append(pin)
            if direction == "input":
                late, early = max(lates, default=math.inf), min(earlies, default=math.inf)
            else:
                late, early = min(lates, default=math.inf), max(earlies, default=math.inf)
            lines.append(f"{pin}\t{direction}\t{late:.1f}\t{early:.1f}")
        path = args.boundary_out / f"boundary_{mode}.tsv"
        path.write_text("\n".join(lines) + "\n")
        print(f"{mode}: {len(pins[mode])} partition pins written to {path}; {len(untimed)} carry no timing "
              f"(held by case analysis): {' '.join(untimed)}")
    return problems, misses


def main():
    args = arguments()
    args.build.mkdir(parents=True, exist_ok=True)
    core = Level(CORE, args.root, args.core_runs, args.core_layout, args.core_run)
    top = Level(TOP, args.root, args.top_runs, args.top_layout, args.top_run)
    corners = ["SS"] if args.check == "clock" else args.corners
    check = {"timing": timing, "clock": clock, "boundary": boundary}[args.check]
    missing = []
    foreign = []
    for level in (core, top):
        print("\n".join(level.describe(corners)))
        for path in [level.netlist] + [level.spef(corner) for corner in corners]:
            if not path.exists():
                missing.append(str(path))
        if level.foreign():
            foreign.append(level.foreign())
    if missing or foreign:
        for problem in foreign:
            print(f"FLAT {args.check.upper()} FAIL: cannot run, {problem}")
        if missing:
            print(f"FLAT {args.check.upper()} FAIL: cannot run, missing {' '.join(missing)}")
        return 1
    problems, misses = check(args, core, top)
    for problem in problems:
        print(f"FLAT {args.check.upper()} FAIL: cannot run, {problem}")
    for miss in misses:
        print(f"FLAT {args.check.upper()} FAIL: {miss}")
    if problems or misses:
        return 1
    print(f"FLAT {args.check.upper()} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
