#!/usr/bin/env python3
"""Standard-cell power of the idle and two-station runs against full load.

Kermesite-CRIC specification, Performance, P-3 and P-4:
standard-cell power with no station assigned is at most 15% of full load,
with two stations in window at most 35%.
Standard-cell power is the total less the SRAM and pad instances.

Clock network power is shown beside it and stays part of it; the verdicts do not use it.
The clock network is every instance that drives a net marked + USE CLOCK in the NETS section
of the final DEF: clock buffers, delay cells in the tree, clock gates and the test clock mux.
The DEF gives no pin direction: a net's driver is its connection on an output pin
of the cells used on clock nets (CLOCK_DRIVER_PINS). Pads are left out.
Register clock pins are not counted: a flip-flop's clock-pin power is part of its
internal power, which the instance table does not split by pin.
A missing DEF, a DEF without a NETS section or without a clock net, a clock net
without exactly one driver, and a driver missing from an instance table fail.

Each run is measured over its load interval only ([power] from_ns and to_ns):
full load is all eight windows open while a re-alignment runs; the idle run
after its setup frames; the two-station run while both windows are open.
A run whose activity was counted over the whole bench run fails.

Input: one sign-off power run for each bench run, in FOLDER/RUN/
(report.json and power/instances.tsv, the sign-off power check's outputs),
and the final DEF (--def).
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

# CLOCK NETWORK (final DEF)
# The DEF gives no pin direction: a clock net's driver is the connection on an output pin.
# Output pins of the sg13g2 standard cells (sg13g2_stdcell.lef, DIRECTION OUTPUT). The cells on
# clock nets of run pass-6's final DEF drive them on X (sg13g2_buf_16, sg13g2_dlygate4sd1_1,
# sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1, sg13g2_mux2_1) and GCLK (sg13g2_slgcp_1).
# The LEF's other output pins (Q_N, Z, L_HI, L_LO) drive no clock net there; a net that one drives fails.
CLOCK_DRIVER_PINS = ("X", "Y", "GCLK", "Q")
# Output pin of the input pads (sg13g2_io.lef, sg13g2_IOPadIn p2c, DIRECTION OUTPUT): pads are left out.
PAD_DRIVER_PINS = ("p2c",)
CLOCK_USE = "CLOCK"
DEF_ESCAPE = re.compile(r"\\(.)")  # DEF escapes [ ] and other characters in names with a backslash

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


def read_def_nets(path):
    """(net name, [(instance, pin)], use) for each net of a DEF's NETS section, read line by line."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with path.open() as lines:
        if not any(line.split()[:1] == ["NETS"] for line in lines):
            raise InputError(f"{path}: no NETS section")
        statement = None
        for line in lines:
            if statement and statement["plus"] and ";" not in line and "USE" not in line:
                continue  # routing of a net whose connections are read
            tokens = line.split()
            if tokens[:2] == ["END", "NETS"]:
                return
            for token in tokens:
                if statement is None:
                    statement = new_net() if token == "-" else None
                elif token == ";":
                    yield finish_net(statement)
                    statement = None
                else:
                    take_token(statement, token)
    raise InputError(f"{path}: NETS section without END NETS")


def new_net():
    return {"name": None, "words": [], "plus": False, "use": None, "after_use": False}


def take_token(statement, token):
    """One token of a net statement: its name, a connection word before the first +, or its USE."""
    if statement["name"] is None:
        statement["name"] = token
    elif token == "+":
        statement["plus"] = True
    elif not statement["plus"]:
        statement["words"].append(token)
    elif statement["after_use"]:
        statement["use"], statement["after_use"] = token, False
    elif token == "USE":
        statement["after_use"] = True


def finish_net(statement):
    """Net name, its (instance, pin) connections and its USE from the words of one net statement."""
    words = [word for word in statement["words"] if word not in ("(", ")")]
    if len(words) % 2:
        raise InputError(f"net {statement['name']}: a connection is not ( instance pin )")
    connections = [(unescape(words[i]), words[i + 1]) for i in range(0, len(words), 2)]
    return unescape(statement["name"]), connections, statement["use"]


def unescape(name):
    return DEF_ESCAPE.sub(r"\1", name)


def find_clock_drivers(path):
    """Instances that drive a + USE CLOCK net, and the count of clock nets and of pad-driven ones."""
    drivers, nets, pad_nets = set(), 0, 0
    for name, connections, use in read_def_nets(path):
        if use != CLOCK_USE:
            continue
        nets += 1
        cells = [instance for instance, pin in connections if instance != "PIN" and pin in CLOCK_DRIVER_PINS]
        pads = [instance for instance, pin in connections if instance != "PIN" and pin in PAD_DRIVER_PINS]
        if len(cells) + len(pads) != 1:
            raise InputError(f"{path}: clock net {name} has {len(cells) + len(pads)} drivers on pins "
                             f"{' '.join(CLOCK_DRIVER_PINS + PAD_DRIVER_PINS)}, not 1")
        drivers.update(cells)
        pad_nets += len(pads)
    if not nets:
        raise InputError(f"{path}: no net marked + USE {CLOCK_USE}")
    return {"instances": drivers, "nets": nets, "pad_nets": pad_nets}


def split_power(rows, clock_drivers):
    """Total, SRAM, pad, standard-cell and clock network power in mW, and the SRAM count."""
    total = sum(watts for _, _, watts in rows) * WATTS_TO_MW
    sram = sum(watts for _, cell, watts in rows if cell == SRAM_MASTER) * WATTS_TO_MW
    pads = sum(watts for _, cell, watts in rows if PAD_MASTER.fullmatch(cell)) * WATTS_TO_MW
    clock = sum(watts for instance, cell, watts in rows
                if instance in clock_drivers and not PAD_MASTER.fullmatch(cell)) * WATTS_TO_MW
    srams = sum(1 for _, cell, _ in rows if cell == SRAM_MASTER)
    return {"total": total, "sram": sram, "pad": pads, "cells": total - sram - pads, "clock": clock, "srams": srams}


def check_clock_drivers(rows, clock_drivers, path):
    """Every clock-net driver of the DEF must be an instance of the table."""
    missing = sorted(clock_drivers - {instance for instance, _, _ in rows})
    if missing:
        raise InputError(f"{path}: {len(missing)} clock-net drivers of the DEF are not in the table, "
                         f"first {missing[0]}")


def agrees(measured, reported):
    return abs(measured - reported) <= AGREEMENT * max(abs(reported), 1e-9)


def measure_run(folder, run, clock_drivers):
    """Power split of one run, checked against its report.json."""
    figures = read_power_figures(folder / run / REPORT_PATH, run)
    rows = read_instances(folder / run / TABLE_PATH)
    check_clock_drivers(rows, clock_drivers, folder / run / TABLE_PATH)
    split = split_power(rows, clock_drivers)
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
             f"{'pad mW':>10s} {'cells mW':>10s} {'clock mW':>10s} {'ratio':>7s} {'limit':>7s} verdict"]
    for run, split, ratio, limit, verdict in rows:
        shown_limit = "-" if limit is None else f"{limit:.2f}"
        lines.append(f"{run:10s} {split['from_ns']:12.6g} {split['to_ns']:12.6g} {split['interval_ns']:11.1f} "
                     f"{split['total']:10.3f} {split['sram']:10.3f} {split['pad']:10.3f} "
                     f"{split['cells']:10.3f} {split['clock']:10.3f} {ratio:7.3f} {shown_limit:>7s} {verdict}")
    return lines


def format_footnote(clock, def_path):
    cell_nets = clock["nets"] - clock["pad_nets"]
    return (f"clock mW: {len(clock['instances'])} instances driving {cell_nets} of the {clock['nets']} "
            f"+ USE {CLOCK_USE} nets of {def_path}, pads driving {clock['pad_nets']} left out; "
            f"part of cells mW; register clock pins not counted")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", type=pathlib.Path, help="folder with one sign-off power run per bench run")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True,
                        help="final DEF, whose + USE CLOCK nets name the clock network")
    parser.add_argument("--report", type=pathlib.Path, help="file for the table")
    arguments = parser.parse_args()

    print(f"CHECK standard-cell power (total less {SRAM_MASTER} and pad instances) of runs "
          f"{', '.join(RUNS)} from {arguments.folder}")
    print("CHECK " + ", ".join(f"{run} at most {limit:.0%} of {FULL_LOAD_RUN}" for run, limit in RATIO_LIMITS.items()))
    print("CHECK each run's activity is counted over its load interval ([power] from_ns, to_ns), not the whole run")
    print(f"CHECK clock network power: instances driving + USE {CLOCK_USE} nets of {arguments.def_path} "
          f"on pins {' '.join(CLOCK_DRIVER_PINS)}, pads left out, each in the instance table")
    try:
        clock = find_clock_drivers(arguments.def_path)
        splits = {run: measure_run(arguments.folder, run, clock["instances"]) for run in RUNS}
    except InputError as error:
        print(f"POWER RATIO FAIL: {error}")
        return 1
    lines = format_table(judge(splits))
    failed = [line for line in lines[1:] if line.endswith("FAIL")]
    lines.append(format_footnote(clock, arguments.def_path))
    lines.append(f"POWER RATIO {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
