import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Read a block's GDS back and hold it to its abstract's outline.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef-facts", required=True, help="the layout tool's read-back of the abstract")
    parser.add_argument("--block", action="append", default=[], help="a hardened block that the GDS must hold once")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    size = [line.split("\t") for line in Path(args.lef_facts).read_text().splitlines() if line.startswith("size\t")]
    width, height = float(size[0][2]), float(size[0][3])
    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    lines = [f"GDS {args.gds}: {layout.cells()} cells, top {' '.join(tops)}"]
    if tops != [args.top]:
        faults.append(f"the top cells are {' '.join(tops)}, not {args.top} alone")
    else:
        top = layout.cell(args.top)
        box = top.dbbox()
        lines.append(f"  {args.top} spans ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um, "
                     f"the abstract {width:g} x {height:g} um")
        if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
            faults.append(f"{args.top} reaches beyond the abstract's outline")
        if box.width() < 0.99 * width or box.height() < 0.99 * height:
            faults.append(f"{args.top} fills less than the abstract's outline")
        for block in args.block:
            index = layout.cell_by_name(block)
            placed = 0 if index is None else sum(1 for child in top.each_inst() if child.cell_index == index)
            lines.append(f"  {block}: {placed} placed")
            if placed != 1:
                faults.append(f"{block} is placed {placed} times")
            elif layout.cell(index).bbox().empty():
                faults.append(f"{block} is empty")

    lines += [f"FAULT {fault}" for fault in faults]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"GDS FAIL: {args.gds}")
        return 1
    print(f"GDS PASS: {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
