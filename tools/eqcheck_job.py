import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--port", action="append", default=[])
parser.add_argument("--hints")
parser.add_argument("--findings")
parser.add_argument("--reset", action="append", required=True)
parser.add_argument("--reset-cycles", type=int, default=2)
parser.add_argument("--clock", action="append")
parser.add_argument("--swap-before")
arguments = parser.parse_args()

# NETLIST
# The stitched scan outputs are taken off a copy of the netlist, since the reference lacks them.
folder = Path(arguments.folder)
text = Path(arguments.netlist).read_text()
for port in arguments.port:
    header = re.search(rf"module\s+{arguments.top}\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header[1].split(",") if name.strip() != port]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"eqcheck_job: no output {port} in {arguments.netlist}")

# BROKEN COPY
# For the failing case: the first gate behind an output port's buffers gets two inputs of unlike groups swapped
# (A1 with B in an AO21), which changes its function.
if arguments.swap_before:
    instances = {}
    drivers = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[3]))
        instances[match[2]] = (match[1], pins, match.span(3))
        for pin, net in pins.items():
            if pin in ("Y", "QN"):
                drivers[net.strip()] = match[2]
    net = arguments.swap_before
    while net in drivers and re.match(r"(BUF|HB)", instances[drivers[net]][0]):
        net = instances[drivers[net]][1]["A"].strip()
    if net not in drivers:
        raise SystemExit(f"eqcheck_job: no gate drives {arguments.swap_before}")
    name = drivers[net]
    cell, pins, span = instances[name]
    inputs = [pin for pin in pins if pin not in ("Y", "QN")]
    pair = [(first, second) for first in inputs for second in inputs
            if first[0] < second[0] and re.search(r"\d", first + second) and pins[first].strip() != pins[second].strip()]
    if not pair:
        raise SystemExit(f"eqcheck_job: {cell} {name} has no two inputs whose swap changes it")
    first, second = pair[0]
    body = text[span[0]:span[1]]
    body = body.replace(f".{first}(", ".SWAP_FIRST(").replace(f".{second}(", f".{first}(").replace(".SWAP_FIRST(", f".{second}(")
    text = text[:span[0]] + body + text[span[1]:]
    (folder / "swapped.txt").write_text(f"{cell} {name}: {first} ({pins[first].strip()}) and {second} ({pins[second].strip()}) swapped\n")
(folder / "in" / "net.v").write_text(text)

# JOB
# Both sides start from the reset held for a few clocks, since registers without a reset may power up in
# states the RTL never reaches. scan_en is held at 0, so that every scan flop takes its functional input.
hints = ""
if arguments.hints:
    shutil.copytree(arguments.hints, folder / "in" / "stages")
    hints = "hints: ['in/stages']\n"
libraries = ", ".join(f"'{lib}'" for lib in arguments.libs.split())
resets = ", ".join(f"{reset}: 0" for reset in arguments.reset)
clocks = ", ".join(f"'{clock}'" for clock in arguments.clock or ["clk"])

# Several clocks need the control rule off: glitches on clocks and resets and the crossings are left to the
# crossing check.
control_rule = "control_rule: off\n" if arguments.clock and len(arguments.clock) > 1 else ""

# An x that the RTL leaves (a read past an array's end, say) may take any value in the netlist.
golden_x = "free"
if arguments.findings:
    kinds = {line.split()[0] for line in Path(arguments.findings).read_text().splitlines() if line.strip()}
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        golden_x = "dont_care"
(folder / "job.yaml").write_text(
    "input_paths:\n"
    "  - ['in/ref.v', 'in/ref.v.boxes']\n"
    "  - ['in/net.v', 'in/ref.v.boxes']\n"
    f"verilog_design1_top: '{arguments.top}'\n"
    f"verilog_design2_top: '{arguments.top}'\n"
    f"liberty_files: [{libraries}]\n"
    "mode: reset\n"
    f"reset: {{{resets}}}\n"
    f"reset_cycles: {arguments.reset_cycles}\n"
    f"golden_x: {golden_x}\n"
    "coarse_cells: true\n"
    f"clock: [{clocks}]\n"
    + control_rule +
    "constants: {scan_en: 0}\n"
    "budget_wall_s: 1200\n"
    "threads: 8\n"
    "report_json: 'report.json'\n"
    + hints)
