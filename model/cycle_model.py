import argparse
import re
from pathlib import Path

TYPE_CODES = {"RATE0": 0, "RATE1": 1, "REP": 2, "REP2": 3, "SPC": 4, "SPC2": 5, "RPC": 6, "PCR": 7}

# Pipeline constants
READ_LATENCY = 2  # token issue to compute (address, macro, read register)
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "core" / "pdec_core_pkg.sv"
OUTPUT_LATENCY = 5  # node_valid register plus the top's path into the decoded-bit buffer
FIRST_ISSUE = 8  # first token at issue: start registered, schedule word fetched, checked and walked
DRAIN = 5  # after a large rate-0 node the next step waits for an empty token pipeline
NODE_SPACING = 3  # node starts at least this far apart
FIRST_PREP = 12  # first node's bit types read and checked
WRITE_TO_READ = 4  # a row written by a token is read by a token issued this much later


def package_node_latency():
    """The node unit's latency as the core package states it."""
    found = re.search(r"localparam int NODE_LATENCY = (\d+);", PACKAGE.read_text())
    if not found:
        raise SystemExit(f"no NODE_LATENCY in {PACKAGE}")
    return int(found.group(1))


def read_nodes(path):
    nodes = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.replace(",", " ").split()
            kind = fields[0].upper()
            if kind in ("END", "15"):
                break
            code = TYPE_CODES[kind] if kind in TYPE_CODES else int(kind)
            size_log2 = int(fields[1])
            position = int(fields[2])
            pc = int(fields[3]) if len(fields) > 3 else 0
            nodes.append((code, size_log2, position, pc))
    return nodes


def read_image(path, image):
    """Node list of one schedule image in a hex file of 256-word images."""
    words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
    nodes = []
    for word in words[256 * image:256 * image + 256]:
        code = word & 0xF
        if code == 15:
            break
        nodes.append((code, (word >> 4) & 0xF, (word >> 8) & 0x7FF, (word >> 19) & 1))
    return nodes


def op_rows(stage):
    return max(1, 1 << max(0, stage - 6))


def row_tokens(kind, stage, lanes):
    """Array cycles a row operation takes: a row of 64 LLRs is two cycles at 32 lanes."""
    if lanes == 32 and kind in ("F", "G", "LOAD") and stage >= 6:
        return 2
    return 1


def type_words(size_log2):
    return 1 if size_log2 <= 4 else 1 << (size_log2 - 4)


def visits(nodes, log2n):
    """Steps of each node visit in issue order: (node, [(kind, stage), ...])."""
    for index, node in enumerate(nodes):
        code, size_log2, position, _ = node
        zero = code == 0
        last = size_log2 + 1 if zero else size_log2
        steps = []
        if index == 0:
            steps += [("F", stage) for stage in range(log2n, last, -1)]
            if not steps and not zero:
                steps.append(("LOAD", log2n))
        else:
            split = (position & -position).bit_length() - 1
            if zero and size_log2 == split:
                steps.append(("COMBINE", split + 1) if split <= 7 else ("PASS", split + 1))
            else:
                steps.append(("G", split + 1))
            steps += [("F", stage) for stage in range(split, last, -1)]
        yield node, steps


def count(nodes, log2n, node_latency, lanes=32):
    wide = 0
    narrow = 0
    node_starts = 0
    issue = FIRST_ISSUE
    gate = 0
    last_start = -NODE_SPACING
    last_token = issue
    last_out = 0
    last_write = {0: -WRITE_TO_READ, 1: -WRITE_TO_READ}
    for index, ((code, size_log2, _, _), steps) in enumerate(visits(nodes, log2n)):
        last = size_log2 + 1 if code == 0 else size_log2
        for kind, stage in steps:
            rows = 1 if kind == "COMBINE" else op_rows(stage)
            tokens = rows * row_tokens(kind, stage, lanes)
            per_row = tokens // rows
            issue = max(issue, gate)
            gate = 0

            # a step that reads a row pair waits for the writes to that pair to land
            reads_pair = kind in ("G", "PASS") and 7 <= stage < log2n
            if reads_pair:
                issue = max(issue, last_write[stage & 1] + WRITE_TO_READ)

            # rows into the other pair; a chain of f steps takes the last two from held rows
            child = stage - 1
            if kind in ("F", "G") and child >= 7:
                held = 2 if child > last else 0
                if rows > held:
                    last_write[child & 1] = issue + tokens - 1 - held * per_row
            if kind in ("F", "G", "LOAD"):
                if stage >= 7:
                    wide += tokens
                else:
                    narrow += tokens
            issue += tokens
            last_token = issue - 1
        if code == 0 and size_log2 > 6:
            gate = last_token + DRAIN
            continue
        ready = FIRST_PREP + type_words(size_log2) - 1 if index == 0 else 0
        start = max(issue, last_start + NODE_SPACING, ready)
        node_starts += 1
        last_start = start
        last_token = start
        issue = start + 1
        if code == 0:
            last_out = max(last_out, start + READ_LATENCY)
        else:
            last_out = start + READ_LATENCY + node_latency
            gate = start + node_latency
    total = last_out + OUTPUT_LATENCY
    return {"wide": wide, "narrow": narrow, "visits": node_starts, "total": total}


def main():
    parser = argparse.ArgumentParser(
        description="Count the core pipeline's cycles for one decode, by the issue rules of the RTL.")
    parser.add_argument("nodes", help="node list of the decode, or a schedule hex file with --image")
    parser.add_argument("--log2n", type=int, default=11)
    parser.add_argument("--image", type=int, help="schedule image to take from a hex file")
    parser.add_argument("--node-latency", type=int, help="node unit latency (default: the core package's)")
    parser.add_argument("--lanes", type=int, choices=(32, 64), default=32, help="f/g lanes (LLRs in a cycle)")
    args = parser.parse_args()
    if args.image is None:
        nodes = read_nodes(args.nodes)
    else:
        nodes = read_image(args.nodes, args.image)
    latency = args.node_latency if args.node_latency is not None else package_node_latency()
    figures = count(nodes, args.log2n, latency, args.lanes)
    node_cycles = figures["total"] - figures["wide"] - figures["narrow"]
    print(f"wide steps      {figures['wide']:5d} cycles")
    print(f"narrow steps    {figures['narrow']:5d} cycles")
    print(f"node visits     {figures['visits']:5d} nodes, {node_cycles:5d} cycles")
    print(f"total           {figures['total']:5d} cycles")


if __name__ == "__main__":
    main()
