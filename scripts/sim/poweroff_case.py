#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402

# The short HARQ case of the power-off run, written by the reference model in the layout of the model's cases:
# a first transmission of the mother code N = 64, K = 40 that fails its CRC, and its retransmission, whose
# extended decode of N = 128 passes.
parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path, help="folder that receives the case folder")
parser.add_argument("--name", default="harq_64")
args = parser.parse_args()

gen_cases.GENERATOR = "scripts/sim/poweroff_case.py"
case, pairs, _, seed = gen_cases.harq_pair(args.name, 6, 40, 1, 1.5, 900)
case.write(args.out)
records = [(record[1], record[3], record[6], record[7]) for record in case.records]
print(f"{args.name}: seed {seed}, {len(pairs)} moved bits, (N, log2n, K, crc_ok) of the steps {records}")
