#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A copy of the routed top netlist with the clamp of one partition output replaced by a buffer, so that the
# output passes from the switched rail into the always-on logic unclamped. The clamp is found from the net on
# the partition's pin, as the clamp whose data input it drives.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--block", default="u_core")
parser.add_argument("--pin", default="chan_rd", help="partition output whose clamp is removed")
parser.add_argument("--clamps", default=r"u_clamps\.g_clamp\[\d+\]\.u_clamp\.u_and")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

text = args.netlist.read_text()
block = re.search(rf"^\s*\w+\s+\\?{re.escape(args.block)}\s+\((.*?)\);", text, re.M | re.S)
if not block:
    sys.exit(f"break_clamp: no instance {args.block} in {args.netlist}")
pin = re.search(rf"\.{re.escape(args.pin)}\(([^(){{}},]+)\)", block.group(1))
if not pin:
    sys.exit(f"break_clamp: {args.block} has no single-bit pin {args.pin}")
net = pin.group(1).strip()

clamp = None
for match in re.finditer(rf"^(\s*)(AND2x\d+_ASAP7_75t_\w+)\s+(\\{args.clamps})\s+\((.*?)\);", text, re.M | re.S):
    data = re.search(r"\.A\(([^()]*)\)", match.group(4))
    if data and data.group(1).strip() == net:
        clamp = match
        break
if not clamp:
    sys.exit(f"break_clamp: no clamp takes {args.block}/{args.pin} (net {net}) on its A pin")

output = re.search(r"\.Y\(([^()]*)\)", clamp.group(4)).group(1).strip()
buffer = f"{clamp.group(1)}BUFx2_ASAP7_75t_R {clamp.group(3)} (.A({net}),\n    .Y({output}));"
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text[:clamp.start()] + buffer + text[clamp.end():])
print(f"break_clamp: {clamp.group(3).lstrip(chr(92))} ({clamp.group(2)}) on {args.block}/{args.pin} replaced by "
      f"BUFx2_ASAP7_75t_R in {args.out}")
