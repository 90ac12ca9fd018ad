#!/usr/bin/env python3
"""Standard-cell power of the idle and two-station runs against full load.

Kermesite-CRIC specification, Performance, P-3 and P-4:
standard-cell power with no station assigned is at most 15% of full load,
with two stations in window at most 35%.
Standard-cell power is the total less the SRAM and pad instances.

Each run is measured over its load interval only ([power] from_ns and to_ns):
full load is all eight windows open while a re-alignment runs; the idle run
after its setup frames; the two-station run while both windows are open.
A run whose activity was counted over the whole bench run fails.

Input: one sign-off power run for each bench run, in FOLDER/RUN/
(report.json and power/instances.tsv, the sign-off power check's outputs).
"""
import argparse
import json
import math
import pathlib
import re
import sys

# RUNS AND LIMITS (Kermesite-CRIC specification, Performance, P-3 and P-4)
FULL_LOAD_RUN = "workload"
RATIO_LIMITS = {"idle": 0.15, "two": 0.35}
RUNS = (FULL_LOAD_RUN, *RATIO_LIMITS)

# INSTANCE CLASSES
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_COUNT = 8  # Kermesite-CRIC specification, Sizes, S-1
# Pad ring masters: signal and supply pads, corners and pad fillers of sg13g2_io, and the bond pads.
PAD_MASTER = re.compile(r"sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad\w*")

# INPUT FORMAT (sign-off power check)
TABLE_PATH = pathlib.Path("power") / "instances.tsv"
REPORT_PATH = pathlib.Path("report.json")
NEGATIVE_TOTAL_FLOOR_W = -1e-9  # 1 nW: below it a negative total is an error, not a Liberty artefact
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RUN_OF_TOTAL = re.compile(r" on the run (\S+), ")
# The power check's note when power.from_ns or power.to_ns is set.
WINDOW_NOTE = re.compile(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)")
# The instance table must add up to the reported figures within this share.
AGREEMENT = 1e-3
WATTS_TO_MW = 1e3


class InputError(Exception):
    """An input that is missing or cannot be read."""


def read_instances(path):
    """[(instance, cell, total watts)] from an instances.tsv."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise InputError(f"{path}: header is not {' '.join(TABLE_HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(TABLE_HEADER)}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path} line {number}: a power field is not a number") from None
        # Liberty's internal power can be slightly negative: antenna diodes total down to -1.7e-11 W.
        if not all(math.isfinite(value) for value in watts) or watts[-1] < NEGATIVE_TOTAL_FLOOR_W:
            raise InputError(f"{path} line {number}: a power field is not finite or the total is negative")
        rows.append((fields[0], fields[1], watts[-1]))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_power_figures(path, run):
    """The power check's figures in a sign-off report.json, after checking that it passed on this run."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["power"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no power check") from None
    if check.get("status") != "pass":
        failed = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise InputError(f"{path}: power check is {check.get('status')}: {'; '.join(failed)}")
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    named = RUN_OF_TOTAL.search(totals[0]) if totals else None
    if not named:
        raise InputError(f"{path}: the power check does not name its bench run")
    if named[1] != f"test={run}":
        raise InputError(f"{path}: power of the bench run {named[1]}, not test={run}")
    # A figure is a number or, as sign-off writes it, an object with its value.
    figures = {name: figure.get("value") if isinstance(figure, dict) else figure
               for name, figure in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
    windows = [WINDOW_NOTE.search(note) for note in check.get("notes", [])]
    window = next((found for found in windows if found), None)
    if not window:
        raise InputError(f"{path}: activity counted over the whole run {run}; "
                         f"set [power] from_ns and to_ns to the run's load interval")
    figures["from_ns"], figures["to_ns"] = float(window[1]), float(window[2])
    return figures


def split_power(rows):
    """Total, SRAM, pad and standard-cell power in mW, and the SRAM count."""
    total = sum(watts for _, _, watts in rows) * WATTS_TO_MW
    sram = sum(watts for _, cell, watts in rows if cell == SRAM_MASTER) * WATTS_TO_MW
    pads = sum(watts for _, cell, watts in rows if PAD_MASTER.fullmatch(cell)) * WATTS_TO_MW
    srams = sum(1 for _, cell, _ in rows if cell == SRAM_MASTER)
    return {"total": total, "sram": sram, "pad": pads, "cells": total - sram - pads, "srams": srams}


def agrees(measured, reported):
    return abs(measured - reported) <= AGREEMENT * max(abs(reported), 1e-9)


def measure_run(folder, run):
    """Power split of one run, checked against its report.json."""
    figures = read_power_figures(folder / run / REPORT_PATH, run)
    split = split_power(read_instances(folder / run / TABLE_PATH))
    if split["srams"] != SRAM_COUNT:
        raise InputError(f"{folder / run / TABLE_PATH}: {split['srams']} instances of {SRAM_MASTER}, not {SRAM_COUNT}")
    for part, figure in (("total", "power_mw"), ("sram", "macro_power_mw"), ("pad", "pad_power_mw")):
        if not agrees(split[part], figures[figure]):
            raise InputError(f"{folder / run}: instance {part} power {split[part]:.4f} mW, "
                             f"report.json {figure} {figures[figure]:.4f} mW")
    if split["cells"] <= 0:
        raise InputError(f"{folder / run}: standard-cell power is not above zero")
    split["from_ns"], split["to_ns"], split["interval_ns"] = figures["from_ns"], figures["to_ns"], figures["workload_ns"]
    return split


def judge(splits):
    """Rows of the result table; a row is (run, split, ratio, limit, verdict)."""
    full = splits[FULL_LOAD_RUN]["cells"]
    rows = [(FULL_LOAD_RUN, splits[FULL_LOAD_RUN], 1.0, None, "PASS")]
    for run, limit in RATIO_LIMITS.items():
        ratio = splits[run]["cells"] / full
        rows.append((run, splits[run], ratio, limit, "PASS" if ratio <= limit else "FAIL"))
    return rows


def format_table(rows):
    lines = [f"{'run':10s} {'from ns':>12s} {'to ns':>12s} {'length ns':>11s} {'total mW':>10s} {'SRAM mW':>10s} "
             f"{'pad mW':>10s} {'cells mW':>10s} {'ratio':>7s} {'limit':>7s} verdict"]
    for run, split, ratio, limit, verdict in rows:
        shown_limit = "-" if limit is None else f"{limit:.2f}"
        lines.append(f"{run:10s} {split['from_ns']:12.6g} {split['to_ns']:12.6g} {split['interval_ns']:11.1f} "
                     f"{split['total']:10.3f} {split['sram']:10.3f} {split['pad']:10.3f} "
                     f"{split['cells']:10.3f} {ratio:7.3f} {shown_limit:>7s} {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path, help="folder with one sign-off power run per bench run")
    parser.add_argument("--report", type=pathlib.Path, help="file for the table")
    arguments = parser.parse_args()

    print(f"CHECK standard-cell power (total less {SRAM_MASTER} and pad instances) of runs "
          f"{', '.join(RUNS)} from {arguments.folder}")
    print("CHECK " + ", ".join(f"{run} at most {limit:.0%} of {FULL_LOAD_RUN}" for run, limit in RATIO_LIMITS.items()))
    print("CHECK each run's activity is counted over its load interval ([power] from_ns, to_ns), not the whole run")
    try:
        splits = {run: measure_run(arguments.folder, run) for run in RUNS}
    except InputError as error:
        print(f"POWER RATIO FAIL: {error}")
        return 1
    lines = format_table(judge(splits))
    failed = [line for line in lines[1:] if line.endswith("FAIL")]
    lines.append(f"POWER RATIO {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
