import hashlib
import json
import re
from pathlib import Path

CORE = "pdec_core"
TOP = "pdec"


def load_report(run):
    try:
        return json.loads((run / "report.json").read_text())
    except (OSError, ValueError):
        return None


# Runs of one configuration that ran every check, newest first: its default folder (signoff/pdec) and the
# folders named after it (signoff/pdec.*), whose reports carry the configuration's name.
def whole_runs(base):
    base = Path(base)
    found = []
    for run in [base, *base.parent.glob(base.name + ".*")]:
        report = load_report(run)
        if report and report.get("name") == base.name and report.get("not_run") == []:
            found.append(((run / "report.json").stat().st_mtime_ns, run))
    return [run for _, run in sorted(found, reverse=True)]


# The newest whole run, none, or the run folder of that name beside the default one.
def pick_run(base, choice):
    base = Path(base)
    if choice == "latest":
        runs = whole_runs(base)
        return runs[0] if runs else None
    if choice == "none":
        return None
    run = base.parent / choice
    if not run.is_dir():
        raise SystemExit(f"sign-off run {run} does not exist")
    return run


# Whether a run's report lists this routed DEF among its inputs, which are named from the project's root.
def judged(report, root, layout):
    wanted = (Path(layout) / "10_final.def").resolve()
    return any(name.endswith(".def") and (Path(root) / name).resolve() == wanted for name in report.get("inputs", {}))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


class Level:

    # A level's routed layout folder, and its sign-off runs: the default folder and its choice among them.
    def __init__(self, name, root, runs, layout, choice):
        self.name = name
        self.root = root
        self.layout = Path(layout)
        self.run = pick_run(runs, choice)
        self.report = load_report(self.run) if self.run else None
        if self.run:
            self.netlist = self.run / "layout" / "final.v"
            self.origin = f"sign-off run {self.run.name}"
            if self.report is None:
                self.origin += " (no report.json)"
            elif self.report.get("not_run"):
                self.origin += " (partial run)"
        else:
            self.netlist = self.layout / "10_final.v"
            self.origin = "flow fallback, no whole sign-off run"

    def spef(self, corner):
        if self.run:
            return self.run / "parasitics" / f"{corner}.spef"
        return self.layout / "10_final.spef"

    # A run whose report does not name this level's routed DEF judged another layout.
    def foreign(self):
        if self.report is None or judged(self.report, self.root, self.layout):
            return None
        return f"sign-off run {self.run} did not judge {self.layout / '10_final.def'}"

    def figure(self, key):
        if self.report is None:
            return None
        return self.report.get("figures", {}).get(key)

    # Inputs of the sign-off run whose file in the flow has changed since.
    def stale(self):
        if not self.report:
            return []
        changed = []
        for name, sha in self.report.get("inputs", {}).items():
            if not name.startswith("build/flow/") or not name.endswith((".def", ".v")):
                continue
            path = self.root / name
            if not path.exists():
                changed.append(f"{name} (gone)")
            elif digest(path) != sha:
                changed.append(name)
        return changed

    def describe(self, corners):
        lines = [f"SOURCE {self.name}: {self.origin}, layout {self.layout}", f"SOURCE {self.name} netlist {self.netlist}"]
        for corner in corners:
            lines.append(f"SOURCE {self.name} {corner} parasitics {self.spef(corner)}")
        for name in self.stale():
            lines.append(f"NOTE {self.name}: {name} has changed since {self.run.name}")
        return lines


def flavours(netlists):
    found = set()
    memories = set()
    for netlist in netlists:
        text = Path(netlist).read_text()
        found.update(re.findall(r"_ASAP7_75t_(R|L|SL)\s", text))
        memories.update(re.findall(r"^\s*(fake(?:ram|regfile)\w+)\s", text, re.M))
    return sorted(found), sorted(memories)


# The clock gate's falling arc carries a condition that, once test_mode holds SE at 1, leaves the timer no arc
# for the rising edge, and every register behind the gate untimed in shift. The copy drops that condition.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


# A run-time copy of a sequential library whose clock gate passes a held-open clock, else the file itself.
def mended(path, folder):
    if path.suffix != ".lib":
        return path
    text, count = GATE_CONDITION.subn(r"\1", path.read_text())
    if not count:
        return path
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / path.name
    copy.write_text(text)
    return copy


def liberty(platform, corner, netlists, folder):
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    found, memories = flavours(netlists)
    if not found:
        raise SystemExit("no ASAP7 standard cell in " + " ".join(map(str, netlists)))
    folder = platform / "lib" / "NLDM"
    files = []
    for flavour in found:
        for group, date, suffix in (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"),
                                    ("OA", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"),
                                    ("SIMPLE", "211120", ".lib.gz")):
            files.append(folder / f"asap7sc7p5t_{group}_{names[flavour]}_{corner}_nldm_{date}{suffix}")
    files += [folder / f"{memory}.lib" for memory in memories]
    missing = [str(file) for file in files if not file.exists()]
    if missing:
        raise SystemExit("missing Liberty: " + " ".join(missing))
    return [mended(file, folder) for file in files]
