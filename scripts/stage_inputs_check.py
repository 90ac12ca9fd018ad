"""Checks that each stage's content stamp lists every flow script that its scripts source.

A stage reruns when the content of a file in its *_INPUTS list (flow/flow.mk) changes. A Tcl file
that a listed script sources with 'source $::env(FLOW_DIR)/NAME' must be listed too, or an edit to it
leaves the stage's database stale. The closure is followed through sourced files.
Usage: stage_inputs_check.py [--flow-mk FILE] [--flow-dir DIR]
"""
import argparse
import pathlib
import re
import sys

INPUTS_DEF = re.compile(r"^([A-Z0-9_]+_INPUTS)\s*:=\s*(.*)$")
FLOW_FILE = re.compile(r"\$\(FLOW_DIR\)/([A-Za-z0-9_.]+)")
SOURCED = re.compile(r"^\s*source\s+\$::env\(FLOW_DIR\)/([A-Za-z0-9_.]+)", re.M)


def joined_lines(text):
    """Make's logical lines: a trailing backslash continues a line."""
    return text.replace("\\\n", " ").splitlines()


def stage_inputs(flow_mk):
    stages = {}
    for line in joined_lines(flow_mk.read_text()):
        match = INPUTS_DEF.match(line)
        if match:
            stages[match.group(1)] = set(FLOW_FILE.findall(match.group(2)))
    return stages


def sourced_closure(name, flow_dir, seen=None):
    seen = set() if seen is None else seen
    path = flow_dir / name
    if name in seen or not name.endswith(".tcl"):
        return seen
    if not path.exists():
        sys.exit(f"FAIL: {path} is listed or sourced but does not exist")
    seen.add(name)
    for child in SOURCED.findall(path.read_text()):
        sourced_closure(child, flow_dir, seen)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = pathlib.Path(__file__).resolve().parents[1]
    parser.add_argument("--flow-mk", type=pathlib.Path, default=root / "flow" / "flow.mk")
    parser.add_argument("--flow-dir", type=pathlib.Path, default=root / "flow")
    args = parser.parse_args()
    stages = stage_inputs(args.flow_mk)
    if not stages:
        sys.exit(f"FAIL: no *_INPUTS definition read from {args.flow_mk}")
    missing = 0
    for stage, listed in sorted(stages.items()):
        needed = set()
        for name in listed:
            needed |= sourced_closure(name, args.flow_dir)
        for name in sorted(needed - listed):
            print(f"MISSING {stage}: {name} is sourced by a listed script but not listed")
            missing += 1
        print(f"checked {stage}: {len(listed)} flow files listed, {len(needed)} Tcl files in the source closure")
    if missing:
        sys.exit(f"STAGE INPUTS FAIL: {missing} sourced files not in their stage's inputs")
    print(f"STAGE INPUTS PASS: {len(stages)} stages, every sourced flow script listed")


if __name__ == "__main__":
    main()
