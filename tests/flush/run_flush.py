#!/usr/bin/env python3
"""Scan chain flush test on a gate-level netlist of cric_chip.

Reads the chain list, builds the netlist with the flush bench in Verilator and runs the bench
under three power-up states. Verilator is two-state: an unknown state shows as the power-up
value, so a scan_out bit that still depends on unflushed state fails under at least one of them.
Prints per chain: length, bits compared, mismatches, first mismatch. The last line is
FLUSH PASS or FLUSH FAIL; the exit code is 1 on fail.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Kermesite-CRIC external interface, Test mode: four chains, scan_in[c] to scan_out[c]
CHAIN_COUNT = 4

# Power-up states: Verilator +verilator+rand+reset values (0 zeros, 1 ones, 2 random) and seed
POWER_UP_STATES = [
    ("zeros", ["+verilator+rand+reset+0"]),
    ("ones", ["+verilator+rand+reset+1"]),
    ("random, seed 20", ["+verilator+rand+reset+2", "+verilator+seed+20"]),
]

# Project limit: at most 4 threads or cores
JOBS = 4

# Watchdogs, measured on the placed netlist (107,000 cells): build 160 s, one run under 1 s
BUILD_TIMEOUT_S = 1800
RUN_TIMEOUT_S = 300

# Verilator warnings that the models raise by design
# LATCH: latch cells and clock gates are modelled as latches.
# TIMESCALEMOD: the netlist and the Liberty models carry no timescale.
# IMPLICIT: the layout netlist joins bond pads to supply nets that it does not declare.
VERILATOR_WAIVERS = ["-Wno-LATCH", "-Wno-TIMESCALEMOD", "-Wno-IMPLICIT"]

CHAIN_LINE = re.compile(r"^(\d+) (\d+) (flop|lockup) (\S+)$")


class FlushError(Exception):
    pass


class Log:
    def __init__(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        self.file = open(path, "w")

    def say(self, text=""):
        print(text, flush=True)
        self.file.write(text + "\n")
        self.file.flush()


def read_chains(path):
    """Flop counts and lockup counts per chain from the 'CHAIN POSITION flop|lockup INSTANCE' list."""
    if not path.is_file():
        raise FlushError(f"chain list not found: {path}")
    flops = {}
    lockups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if not match:
            raise FlushError(f"{path}:{number}: unparsed line: {line!r}")
        chain, position, kind = int(match[1]), int(match[2]), match[3]
        if chain >= CHAIN_COUNT:
            raise FlushError(f"{path}:{number}: chain {chain} outside 0..{CHAIN_COUNT - 1}")
        if kind == "flop":
            expected = flops.get(chain, 0)
            if position != expected:
                raise FlushError(f"{path}:{number}: chain {chain} flop at position {position}, expected {expected}")
            flops[chain] = expected + 1
        else:
            lockups[chain] = lockups.get(chain, 0) + 1
    missing = [chain for chain in range(CHAIN_COUNT) if flops.get(chain, 0) == 0]
    if missing:
        raise FlushError(f"{path}: no flops for chain {missing}")
    return [flops[c] for c in range(CHAIN_COUNT)], [lockups.get(c, 0) for c in range(CHAIN_COUNT)]


def run_step(command, output_path, timeout_s, cwd=None):
    """Run a command in its own process group; return exit code, wall time and peak memory in MB."""
    start = time.monotonic()
    with open(output_path, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        timed_out = threading.Event()

        def kill():
            timed_out.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        timer = threading.Timer(timeout_s, kill)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    if timed_out.is_set():
        raise FlushError(f"watchdog: {command[0]} stopped after {timeout_s} s, see {output_path}")
    return process.returncode, time.monotonic() - start, usage.ru_maxrss / 1024


def kit_paths():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise FlushError("PDK_ROOT is not set")
    refs = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "liberty": refs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
        "sram": refs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
        "sram_core": refs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    }
    for name, path in paths.items():
        if not path.is_file():
            raise FlushError(f"kit file not found ({name}): {path}")
    return paths


def write_cell_models(liberty, work, log):
    """Functional standard-cell models from the kit's Liberty file ('function' and ff/latch groups)."""
    models = work / "sg13g2_stdcell_functional.v"
    fresh = work / "sg13g2_stdcell_functional.new.v"
    # Cells without a Liberty function (the clock gates) are left out here and modelled by hand.
    script = f"read_liberty -ignore_miss_func -ignore_buses {liberty}; write_verilog -noattr {fresh}"
    code, seconds, _ = run_step(["yosys", "-q", "-p", script], work / "cell_models.log", BUILD_TIMEOUT_S)
    if code != 0 or not fresh.is_file():
        raise FlushError(f"yosys read_liberty failed, see {work / 'cell_models.log'}")
    # An unchanged model file keeps its time stamp, so the build stamp stays valid
    if models.is_file() and models.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(models)
    log.say(f"cell models: {models} ({seconds:.1f} s)")
    return models


def build_stamp(command, sources):
    """Build command and the size and time stamp of every source: the build is reused only if all are unchanged."""
    lines = [" ".join(command)]
    for source in sources:
        status = Path(source).stat()
        lines.append(f"{Path(source).resolve()} {status.st_size} {status.st_mtime_ns}")
    return "\n".join(lines) + "\n"


def build(netlist, models, kit, work, log, build_timeout_s):
    objects = work / "obj"
    binary = objects / "Vflush_tb"
    sources = [models, HERE / "flush_cells.v", kit["sram"], kit["sram_core"], netlist, HERE / "flush_tb.sv"]
    command = [
        "verilator", "--binary", "--timing", "-j", str(JOBS),
        "--top-module", "flush_tb", "-Mdir", str(objects),
        "--x-initial", "unique", "--x-assign", "unique",
        # The kit's SRAM model: functional branch without timing checks
        "-DFUNCTIONAL",
        *VERILATOR_WAIVERS,
        *[str(source) for source in sources],
    ]
    stamp_path = work / "build.stamp"
    stamp = build_stamp(command, sources)
    if binary.is_file() and stamp_path.is_file() and stamp_path.read_text() == stamp:
        log.say(f"build: reused {binary} (netlist, models and bench unchanged)")
        return binary
    stamp_path.unlink(missing_ok=True)
    code, seconds, memory = run_step(command, work / "build.log", build_timeout_s)
    if code != 0:
        tail = (work / "build.log").read_text().splitlines()[-20:]
        for line in tail:
            log.say("  " + line)
        raise FlushError(f"Verilator build failed (exit {code}), see {work / 'build.log'}")
    log.say(f"build: {seconds:.0f} s, peak memory {memory:.0f} MB")
    stamp_path.write_text(stamp)
    return binary


def run_bench(binary, lengths, work, log, run_timeout_s):
    """Run the bench under each power-up state; return the set of failing chains and the verdict."""
    plusargs = [f"+chain_length{k}={length}" for k, length in enumerate(lengths)]
    failed_chains = set()
    passed = True
    for index, (state, state_args) in enumerate(POWER_UP_STATES):
        output = work / f"run{index}.log"
        code, seconds, memory = run_step([str(binary), *plusargs, *state_args], output, run_timeout_s)
        lines = output.read_text().splitlines()
        log.say(f"power-up state {state}: {seconds:.1f} s, peak memory {memory:.0f} MB")
        for line in lines:
            if line.startswith(("shift:", "chain ", "failed chains", "watchdog", "missing", "chains too long")):
                log.say("  " + line)
            match = re.match(r"chain (\d+): .*FAIL$", line)
            if match:
                failed_chains.add(int(match[1]))
        verdicts = [line for line in lines if line in ("FLUSH PASS", "FLUSH FAIL")]
        verdict = verdicts[-1] if verdicts else "none"
        if code != 0 or verdict != "FLUSH PASS":
            passed = False
            log.say(f"  run fails: exit code {code}, bench verdict {verdict}")
    return passed, failed_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="build folder for this run")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--build-timeout", type=float, default=BUILD_TIMEOUT_S, help="seconds")
    parser.add_argument("--run-timeout", type=float, default=RUN_TIMEOUT_S, help="seconds, each bench run")
    args = parser.parse_args()

    log = Log(args.log)
    start = time.monotonic()
    try:
        log.say(f"netlist: {args.netlist}")
        log.say(f"chain list: {args.chains}")
        if not args.netlist.is_file():
            raise FlushError(f"netlist not found: {args.netlist}")
        lengths, lockups = read_chains(args.chains)
        for chain in range(CHAIN_COUNT):
            log.say(f"chain {chain}: {lengths[chain]} flops, {lockups[chain]} lockup latches")
        args.work.mkdir(parents=True, exist_ok=True)
        kit = kit_paths()
        models = write_cell_models(kit["liberty"], args.work, log)
        binary = build(args.netlist, models, kit, args.work, log, args.build_timeout)
        passed, failed_chains = run_bench(binary, lengths, args.work, log, args.run_timeout)
        if failed_chains:
            log.say("failing chains: " + ", ".join(str(c) for c in sorted(failed_chains)))
    except FlushError as error:
        log.say(f"error: {error}")
        passed = False
    log.say(f"total: {time.monotonic() - start:.0f} s")
    log.say("FLUSH PASS" if passed else "FLUSH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
