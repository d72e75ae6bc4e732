#!/usr/bin/env python3
"""Writes a copy of a routed top netlist with one fault planted in its power intent, for check-isolation's case.

or_clamp:    the first clamp becomes an OR2, which passes a floating input when the partition is off.
raw_enable:  the first clamp's enable comes from the partition output of the second clamp.
"""

import argparse
import re
import sys
from pathlib import Path

CLAMP = r"(AND2x2_ASAP7_75t_R) (\\u_clamps\.g_clamp\[{index}\]\.u_clamp\.u_and\s+\((.*?)\);)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--fault", choices=["or_clamp", "raw_enable"], required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    clamps = [re.search(CLAMP.format(index=index), text, re.S) for index in range(171)]
    clamps = [clamp for clamp in clamps if clamp]
    if len(clamps) < 2:
        print("break_isolation: fewer than two clamps in the netlist")
        return 1
    first, second = clamps[0], clamps[1]
    if args.fault == "or_clamp":
        text = text[:first.start(1)] + "OR2x2_ASAP7_75t_R" + text[first.end(1):]
    else:
        raw = re.search(r"\.A\(([^()]*)\)", second.group(3)).group(1)
        pins = re.sub(r"\.B\([^()]*\)", f".B({raw})", first.group(3), count=1)
        text = text[:first.start(3)] + pins + text[first.end(3):]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"break_isolation: {args.fault} planted in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
