import argparse
import shutil
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import firmware  # noqa: E402
import gen_cases  # noqa: E402
import polar  # noqa: E402

GENERATOR = "tests/cases/gen_rate0_copied.py"


def write(case, root):
    folder = root / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    meta = [len(case.records)] + [word for record in case.records for word in record]
    files = [
        ("meta", meta, 8),
        ("sched", [word for schedule, _ in case.images for word in schedule], 8),
        ("btype", [word for _, btype in case.images for word in btype], 8),
        ("llr", case.llr_words, 16),
        ("expect", case.expect_words, 16),
        ("trace", case.trace_words, 16),
    ]
    for name, words, digits in files:
        firmware.write_hex(folder / f"{name}.hex", words, digits, GENERATOR)


def zero_copies():
    """Plain N = 64 with type 2 at positions 5, 6 and 7 and type 0 elsewhere, every node rate 0."""
    types = np.zeros(64, dtype=np.uint8)
    types[5:8] = polar.COPIED
    nodes = [(polar.RATE0, 0, p, 0) for p in range(8)]
    nodes += [(polar.RATE0, 3, 8, 0), (polar.RATE0, 4, 16, 0), (polar.RATE0, 5, 32, 0)]
    return firmware.schedule_image(nodes), firmware.btype_image(polar.Code(6, types))


def mixed_code(n, rng):
    """Blocks of 2 to 8 positions, each with the pattern of a random node type. Information bits
    of the first half are mostly copied, and frozen bits of the second half partly PC-frozen,
    so every source is decided before its PC-frozen bit."""
    size = 1 << n
    half = size // 2
    types = np.zeros(size, dtype=np.uint8)
    p = 0
    while p < size:
        s = int(rng.integers(1, 4))
        while p % (1 << s):
            s -= 1
        node_type = next(t for t in rng.permutation(8) if polar.type_range(int(t))[0] <= s)
        info = polar.pattern(int(node_type), s) == 1
        block = np.where(info, polar.INFO, polar.FROZEN).astype(np.uint8)
        if p < half:
            block[info & (rng.random(1 << s) < 0.6)] = polar.COPIED
        else:
            block[~info & (rng.random(1 << s) < 0.4)] = polar.PC_FROZEN
        types[p:p + (1 << s)] = block
        p += 1 << s
    copied = np.flatnonzero(types == polar.COPIED)
    source = {int(q): int(rng.choice(copied)) for q in np.flatnonzero(types == polar.PC_FROZEN)}
    return polar.Code(n, types, source)


def mixed_nodes(code, rng):
    """Random tiling. A node that holds copied bits is rate 0 half of the time, whatever its
    pattern; any other node takes the type of its pattern, and one that matches none is split."""
    nodes = []

    def visit(p, s):
        types = code.types[p:p + (1 << s)]
        has_pc = bool((types == polar.PC_FROZEN).any())
        info = np.isin(types, (polar.INFO, polar.COPIED)).astype(np.uint8)
        matched = polar.match_type(info, has_pc)
        if s <= polar.MAX_S and (s == 0 or rng.random() < 0.3):
            if (types == polar.COPIED).any() and rng.random() < 0.5:
                nodes.append((polar.RATE0, s, p, int(has_pc)))
                return
            if matched is not None:
                nodes.append((matched, s, p, int(has_pc)))
                return
        visit(p, s - 1)
        visit(p + (1 << (s - 1)), s - 1)

    visit(0, code.n)
    return nodes


def zeroed_ranks(code, nodes):
    """Ranks of the copied bits that rate-0 nodes decide."""
    copied = list(code.copied_positions())
    ranks = set()
    for node_type, s, p, _ in nodes:
        if node_type == polar.RATE0:
            ranks.update(copied.index(q) for q in copied if p <= q < p + (1 << s))
    return ranks


def mixed_step(n, rng):
    """Images of a mixed decode with rate-0 nodes of one bit and of several copied bits, copied
    bits that other nodes decide, and PC-frozen bits that read ranks of both kinds."""
    for _ in range(1000):
        code = mixed_code(n, rng)
        nodes = mixed_nodes(code, rng)
        zeroed = zeroed_ranks(code, nodes)
        copied_per_node = [int((code.types[p:p + (1 << s)] == polar.COPIED).sum()) for _, s, p, _ in nodes]
        rate0_sizes = {s for (node_type, s, _, _), count in zip(nodes, copied_per_node)
                       if node_type == polar.RATE0 and count}
        other_copies = sum(count for (node_type, _, _, _), count in zip(nodes, copied_per_node)
                           if node_type != polar.RATE0)
        read = set(code.source_ranks())
        if (0 in rate0_sizes and max(rate0_sizes) >= 2 and other_copies >= 4
                and read & zeroed and read - zeroed and any(pc for *_, pc in nodes)):
            return firmware.schedule_image(nodes), firmware.btype_image(code)
    raise RuntimeError(f"no mixed schedule of length 2^{n} found")


def rate0_copied(name, seed):
    rng = np.random.default_rng(seed)
    case = gen_cases.Case(name)
    result = case.step("plain", polar.random_llr(64, rng), 0, *zero_copies())
    assert result.bits == [0, 0, 0] and result.crc_ok and not result.sched_error, result
    for slot, n in ((1, 7), (0, 7)):
        result = case.step("plain", polar.random_llr(1 << n, rng), slot, *mixed_step(n, rng))
        assert not result.sched_error and result.bits, result
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's case of rate-0 nodes over copied bits.")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    case = rate0_copied("tb_rate0_copied", 1200)
    write(case, args.out)
    print(f"{case.name}: {[(r[6], r[7], r[8]) for r in case.records]}")


if __name__ == "__main__":
    main()
