#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

# Folders copied whole into the ECO tree, whatever the patch touches.
COPIED = ("rtl", "tb")


def fail(text):
    print(f"eco_tree: {text}", file=sys.stderr)
    sys.exit(1)


def read_design(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def touched(patch):
    """Paths that the patch changes, creates or deletes, from its file headers."""
    try:
        text = Path(patch).read_text()
    except OSError as error:
        fail(f"cannot read {patch}: {error}")
    paths = set()
    for old, new in re.findall(r"^--- (\S+).*\n\+\+\+ (\S+)", text, re.M):
        for path in (old, new):
            if path != "/dev/null":
                if not path.startswith(("a/", "b/")):
                    fail(f"{patch}: {path} is not in the a/ b/ form that patch -p1 takes")
                paths.add(path[2:])
    if not paths:
        fail(f"{patch} changes no file")
    return sorted(paths)


def design_paths(design):
    """(key, path) for every file or folder that design.json names."""
    bench = design.get("bench") or {}
    flow = design.get("flow") or {}
    named = [("files", path) for path in design.get("files", [])]
    named += [("inc", path) for path in design.get("inc", [])]
    named += [("verilog", path) for path in design.get("verilog", [])]
    named += [(f"bench.{key}", path) for key in ("files", "inc", "data") for path in bench.get(key, [])]
    named += [(key, design[key]) for key in ("spec", "model") if design.get(key)]
    named += [("macros.model", macro["model"]) for macro in design.get("macros", []) if macro.get("model")]
    named += [("flow.config", flow["config"])] if flow.get("config") else []
    named += [("flow.sdc", path) for path in flow.get("sdc", [])]
    return named


def inside(path, folder):
    return path == folder or path.startswith(folder.rstrip("/") + "/")


def sources(args):
    """The checkout's files that the tree is made of: the copied folders, design.json, and every existing file that
    the patch touches, widened to the named folder that holds it."""
    root = Path(args.root)
    folders = [path for _, path in design_paths(read_design(root / args.design)) if (root / path).is_dir()]
    wanted = set(COPIED) | {args.design}
    for path in touched(args.patch):
        holder = [folder for folder in folders if inside(path, folder)]
        wanted.add(holder[0] if holder else path)
    files = set()
    for path in wanted:
        if (root / path).is_dir():
            files |= {str(one.relative_to(root)) for one in (root / path).rglob("*") if one.is_file()}
        elif (root / path).is_file():
            files.add(path)
    print("\n".join(sorted(files)))


def design(args):
    """The patched design.json with every path that the tree holds pointing into the tree."""
    root, tree = Path(os.path.abspath(args.root)), Path(os.path.abspath(args.tree))
    prefix = tree.relative_to(root) if tree.is_relative_to(root) else tree
    patched = read_design(tree / args.design)
    changed = touched(args.patch)
    missing = []

    def moved(key, path):
        if key == "bench.data":
            # The bench opens its cases by their path from the project's root.
            if any(inside(one, path) for one in changed):
                fail(f"the patch changes {path}, bench data that the bench reads from the checkout")
            return path
        in_tree = (tree / path).exists() and (path.split("/")[0] in COPIED or any(inside(one, path) for one in changed))
        if in_tree:
            return str(prefix / path)
        if not (root / path).exists():
            missing.append(path)
        return path

    def each(value, key):
        return [moved(key, path) for path in value]

    patched["files"] = each(patched.get("files", []), "files")
    patched["inc"] = each(patched.get("inc", []), "inc")
    if "verilog" in patched:
        patched["verilog"] = each(patched["verilog"], "verilog")
    bench = patched.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = each(bench[key], f"bench.{key}")
    for key in ("spec", "model"):
        if patched.get(key):
            patched[key] = moved(key, patched[key])
    for macro in patched.get("macros", []):
        if macro.get("model"):
            macro["model"] = moved("macros.model", macro["model"])
    flow = patched.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved("flow.config", flow["config"])
    if "sdc" in flow:
        flow["sdc"] = each(flow["sdc"], "flow.sdc")
    if missing:
        fail(f"the patched design.json names files that neither the tree nor the checkout holds: {', '.join(missing)}")
    left = [path for key, path in design_paths(patched) if path.split("/")[0] in COPIED]
    if left:
        fail(f"paths still outside the tree: {', '.join(left)}")
    Path(args.out).write_text(json.dumps(patched, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Sources and design file of the patched copy of the design.")
    parser.add_argument("--root", default=".")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--design", default="design.json")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("sources")
    written = commands.add_parser("design")
    written.add_argument("--tree", required=True)
    written.add_argument("--out", required=True)
    args = parser.parse_args()
    {"sources": sources, "design": design}[args.command](args)


if __name__ == "__main__":
    main()
