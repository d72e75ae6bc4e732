import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the registers behind a block's ports.")
    parser.add_argument("--facts", required=True, help="port facts of scripts/views/timing.tcl")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sinks = {}
    blocks = []
    ended = False
    for line in Path(args.facts).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "port_register" or "-" in fields[2:4]:
            continue
        clock, late, early, name, master = fields[1], float(fields[2]), float(fields[3]), fields[4], fields[5]
        if master.startswith(("fake", "pdec")):
            blocks.append(f"  {clock} at {name} ({master}): late {late:.1f} ps, early {early:.1f} ps")
            continue
        sinks.setdefault(clock, []).append((late, early, name))
    if not ended or not sinks:
        raise SystemExit(f"PORT CLOCKS FAIL: cannot run, {args.facts} is incomplete")

    lines = ["clock arrival at the registers behind the ports, from the ideal edge at the clock port, SS, ps"]
    for clock, found in sorted(sinks.items()):
        late = sorted(found)
        early = min(value[1] for value in found)
        lines.append(f"  {clock}: {len(found)} registers, late arrival {late[0][0]:.1f} to {late[-1][0]:.1f} "
                     f"(mean {sum(value[0] for value in found) / len(found):.1f}), earliest {early:.1f}, "
                     f"skew {late[-1][0] - late[0][0]:.1f} (late to late)")
    if blocks:
        lines.append("ports that reach a macro or the partition directly:")
        lines += sorted(set(blocks))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
