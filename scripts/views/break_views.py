import argparse
import re
import sys
from pathlib import Path


# FAULTS
# bump: the abstract's read-back loses the M9 pins of VDD_DEC. side: llr_valid moves to the east edge.
# arc: the model's setup tables of llr_valid fall by 10 ps. slack: the netlist's worst setup rises by 10 ps.
def main():
    parser = argparse.ArgumentParser(description="Plant one fault in a copy of a view or its read-back.")
    parser.add_argument("--fault", choices=["bump", "side", "arc", "slack"], required=True)
    parser.add_argument("--input", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.input.read_text()
    if args.fault in ("bump", "side"):
        lines = []
        for line in text.splitlines():
            fields = line.split("\t")
            if args.fault == "bump" and fields[:2] == ["pin", "VDD_DEC"] and fields[4] == "M9":
                continue
            if args.fault == "side" and fields[:2] == ["pin", "llr_valid"]:
                fields[5] = "east"
            lines.append("\t".join(fields))
        broken = "\n".join(lines) + "\n"
    elif args.fault == "arc":
        pin = re.search(r'pin\("llr_valid"\) \{.*?timing_type : setup_rising;(.*?)\n      \}', text, re.S)
        if not pin:
            print("break_views: no setup arc on llr_valid")
            return 1
        lowered = re.sub(r'values\((.*?)\);', lambda table: "values(" + re.sub(
            r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - 10:g}", table.group(1)) + ");",
            pin.group(1), flags=re.S)
        broken = text[:pin.start(1)] + lowered + text[pin.end(1):]
    else:
        broken = re.sub(r"^worst_setup\t(-?[\d.]+)$", lambda found: f"worst_setup\t{float(found.group(1)) + 10:.3f}",
                        text, flags=re.M)
    if broken == text:
        print(f"break_views: nothing to change for {args.fault}")
        return 1
    args.out.write_text(broken)
    return 0


if __name__ == "__main__":
    sys.exit(main())
