"""Density: run the kit's density deck on a GDS and report each layer's density against its limits.

Usage: $PYTHON_EXE flow/density.py IN.gds REPORT RUN_DIR

Runs the kit's run_drc.py with --density_only in RUN_DIR, reads its log and its results database,
and writes REPORT. Exits 1 on any density violation, and if the run, its log or its database
cannot be read.
"""
import glob
import os
import re
import subprocess
import sys
import time

import klayout.rdb as rdb

TOP_CELL = "cric_chip"
THREADS = 4
KIT_KLAYOUT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
RUN_DRC = os.path.join(KIT_KLAYOUT, "tech", "drc", "run_drc.py")
# Layers the deck's density summary reports; limits from SG13G2 Layout Rules, sections 5.6 to 5.25 and 9.1
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]
SUMMARY = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]")
LIMIT = re.compile(r"(Min|Max) = ([\d.]+)%")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def run_deck(gds, run_dir):
    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=KIT_KLAYOUT)
    command = [sys.executable, RUN_DRC, f"--path={os.path.abspath(gds)}", f"--topcell={TOP_CELL}", "--density_only",
               f"--density_thr={THREADS}", "--mp=1", f"--run_dir={os.path.abspath(run_dir)}"]
    print("run: " + " ".join(command), flush=True)
    with open(os.path.join(run_dir, "run_drc.out"), "w") as out:
        code = subprocess.call(command, env=env, stdout=out, stderr=subprocess.STDOUT)
    print(f"run_drc.py exit code {code}")
    return code


def deck_file(run_dir, pattern):
    found = glob.glob(os.path.join(run_dir, pattern))
    if len(found) != 1:
        fail(f"expected one {pattern} in {run_dir}, found {len(found)}")
    return found[0]


def densities(log_file):
    """Layer: (density %, min % or None, max % or None) from the deck's summary."""
    found = {}
    with open(log_file) as handle:
        for line in handle:
            match = SUMMARY.search(line)
            if match:
                limits = dict((kind, float(value)) for kind, value in LIMIT.findall(match.group(3)))
                found[match.group(1)] = (float(match.group(2)), limits.get("Min"), limits.get("Max"))
    missing = [layer for layer in LAYERS if layer not in found]
    if missing:
        fail(f"{log_file}: no density for {' '.join(missing)}")
    return found


def violations(database_file):
    """Rule: marker count, for every category of the results database with markers."""
    database = rdb.ReportDatabase("")
    database.load(database_file)
    counts = {}
    for category in database.each_category():
        if category.num_items() > 0:
            counts[category.name()] = category.num_items()
    return counts


def write_report(report, found, rules, seconds):
    lines = [f"Density of {TOP_CELL}, the kit's density deck, {seconds:.0f} s",
             f"{'layer':10s} {'density %':>9s} {'min %':>6s} {'max %':>6s}  result"]
    for layer in LAYERS:
        density, low, high = found[layer]
        ok = (low is None or density >= low) and (high is None or density <= high)
        show = lambda v: "-" if v is None else f"{v:.2f}"
        lines.append(f"{layer:10s} {density:9.2f} {show(low):>6s} {show(high):>6s}  {'ok' if ok else 'FAIL'}")
    lines.append("rule violations (global and 800 x 800 um windows): " +
                 (", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())) if rules else "none"))
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return all(line.endswith("ok") for line in lines[2:2 + len(LAYERS)])


def main():
    if len(sys.argv) != 4:
        fail("usage: density.py IN.gds REPORT RUN_DIR")
    gds, report, run_dir = sys.argv[1:]
    if not os.path.isfile(gds):
        fail(f"missing {gds}")
    os.makedirs(run_dir, exist_ok=True)
    for old in glob.glob(os.path.join(run_dir, "*.lyrdb")) + glob.glob(os.path.join(run_dir, "*.log")):
        os.remove(old)
    start = time.time()
    code = run_deck(gds, run_dir)
    stem = os.path.splitext(os.path.basename(gds))[0]
    found = densities(deck_file(run_dir, f"{stem}_{TOP_CELL}_density.log"))
    rules = violations(deck_file(run_dir, f"{stem}_{TOP_CELL}_density.lyrdb"))
    layers_ok = write_report(report, found, rules, time.time() - start)
    if rules or not layers_ok or code != 0:
        fail(f"density: deck exit code {code}, violations {sorted(rules)}")
    print("density: all layers within limits")


if __name__ == "__main__":
    main()
