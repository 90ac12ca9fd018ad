#!/usr/bin/env python3
"""Flip-flops behind a clock gate, and clock gates on every clock path of a flat netlist.

Kermesite-CRIC specification, Clock gating, G-3 and G-5, and Performance, P-8:
at most two gate cells on any clock path, and at least 90% of flip-flops behind a gate.

Each flip-flop clock pin and each SRAM clock pin is walked back to a clock port through
buffers and inverters (by their Liberty function), clock gate cells, the named clock
multiplexer and input pads. Any other cell, a constant or an undriven net on the way
is a clock that cannot be traced, and fails the check.
"""
import argparse
import collections
import fnmatch
import json
import os
import pathlib
import re
import sys

# LIMITS (Kermesite-CRIC specification, Clock gating, G-3 and G-5; Performance, P-8)
MAX_GATE_LEVELS = 2
MIN_GATED_SHARE = 0.90

# CELLS ON CLOCK PATHS
GATE_CELLS = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
FLOP_PATTERN = "sg13g2_*df*"  # also matches the scan flops sg13g2_sdf*
PAD_CELL = "sg13g2_IOPadIn"
PAD_INPUT_PIN = "pad"
# The host clock multiplexer (rtl/clk_rst.sv, X-6): both data inputs carry a clock.
CLOCK_MUXES = {"u_core.u_clk_rst.u_host_clk_mux.u_cell": ("A0", "A1")}
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LOCKUP_CELL = "sg13g2_dllrq_1"
LOCKUP_NAMES = "scan_lockup_*"
# Layout-only cells without a Liberty view; they carry no clock.
PHYSICAL_CELLS = ("bondpad_70x70",)
SRAM_CLOCK_PIN = "A_CLK"  # A_BIST_CLK is tied low (rtl/bank.sv)

# KIT VIEWS (typical corner; only pin directions, functions and clock attributes are read)
KIT_LIBS = (
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{SRAM_MASTER}_typ_1p20V_25C.lib",
)
DESIGN = pathlib.Path("design.json")

CONSTANT = "<constant>"


class CheckError(Exception):
    """An input that cannot be read, or a clock that cannot be traced."""


# LIBERTY

SEQUENTIAL_GROUPS = ("ff", "latch", "statetable")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def read_liberty(path, cells):
    """Add {cell: {"pins": {pin: attributes}, "groups": set, "attributes": dict}} from one Liberty file."""
    tokens = liberty_tokens(pathlib.Path(path).read_text())
    stack = []  # (group kind, first argument, record or None)
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute's value is one token; some views leave out its semicolon.
            value = tokens[position + 2].strip('"')
            record = stack[-1][2] if stack else None
            if record is not None:
                record["attributes"][token] = value
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [item.strip('"') for item in tokens[position + 2:close] if item != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                record = None
                name = arguments[0] if arguments else ""
                if token == "cell":
                    record = cells.setdefault(name, {"pins": {}, "groups": set(), "attributes": {}})
                elif token in ("pin", "bus") and stack and stack[-1][0] == "cell":
                    record = stack[-1][2]["pins"].setdefault(name, {"attributes": {}, "kind": token})
                elif token in ("pin",) and stack and stack[-1][0] == "bus":
                    record = None  # bit pins of a bus take the bus's direction
                elif stack and stack[-1][0] == "cell":
                    stack[-1][2]["groups"].add(token)
                    if token in SEQUENTIAL_GROUPS:
                        record = {"attributes": {}, "arguments": arguments}
                        stack[-1][2].setdefault("sequential", {})[token] = record
                stack.append((token, name, record))
                position += 1
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        position += 1
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    return cells


def pin_direction(cell, pin):
    return cell["pins"].get(pin, {}).get("attributes", {}).get("direction")


def output_pins(cell):
    return [pin for pin, record in cell["pins"].items() if record["attributes"].get("direction") in ("output", "inout")]


def input_pins(cell):
    return [pin for pin, record in cell["pins"].items() if record["attributes"].get("direction") == "input"]


def is_buffer_or_inverter(cell):
    """One input, one output, and the output is the input or its inverse; pads aside."""
    inputs, outputs = input_pins(cell), output_pins(cell)
    if cell["attributes"].get("pad_cell") == "true" or len(inputs) != 1 or len(outputs) != 1:
        return False
    if cell["groups"] & set(SEQUENTIAL_GROUPS):
        return False
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["attributes"].get("function", ""))
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def clock_pins(cell):
    return [pin for pin, record in cell["pins"].items() if record["attributes"].get("clock") == "true"]


# NETLIST

PIN_CONNECTION = re.compile(r"\.\s*(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri|supply0|supply1)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
NAME_SELECT = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT_VALUE = re.compile(r"^(\d+)\s*'\s*[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


def plain(name):
    """Escaped identifiers lose their backslash and closing space."""
    return name[1:] if name.startswith("\\") else name


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def expression_bits(text, ranges, where):
    """Bits of a connection, most significant first: net names, or CONSTANT."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{") and text.endswith("}"):
        return [bit for part in split_top_level(text[1:-1]) for bit in expression_bits(part, ranges, where)]
    constant = CONSTANT_VALUE.match(text)
    if constant:
        return [CONSTANT] * int(constant[1])
    selected = NAME_SELECT.match(text)
    if not selected:
        raise CheckError(f"{where}: cannot read the connection '{text}'")
    name = plain(selected[1]).strip()
    if selected[2] is not None and selected[3] is None:
        return [f"{name}[{selected[2]}]"]
    bounds = (int(selected[2]), int(selected[3])) if selected[3] is not None else ranges.get(name)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    """One flat module: ports {name: direction}, instances [(cell, name, {pin: bits})], aliases {net: net}."""
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S))
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules; a flat netlist of one module is needed")
    body = text[text.index("module"):]
    body = body[:body.rindex("endmodule")]
    statements = body.split(";")[1:]
    ports, ranges, instances, aliases = {}, {}, [], {}
    for number, statement in enumerate(statements):
        statement = statement.strip()
        if not statement:
            continue
        where = f"{path} statement {number + 2} ({statement[:60]!r})"
        declared = DECLARATION.match(statement)
        if declared:
            names = [plain(name.strip()).strip() for name in declared[4].split(",") if name.strip()]
            for name in names:
                if declared[2] is not None:
                    ranges[name] = (int(declared[2]), int(declared[3]))
                if declared[1] in ("input", "output", "inout"):
                    ports[name] = declared[1]
            continue
        if statement.startswith("assign"):
            left, equals, right = statement[len("assign"):].partition("=")
            if not equals:
                raise CheckError(f"{where}: cannot read the assignment")
            left_bits, right_bits = expression_bits(left, ranges, where), expression_bits(right, ranges, where)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{where}: the assignment's sides differ in width")
            aliases.update(zip(left_bits, right_bits))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"{where}: cannot read the statement")
        pins = {pin: expression_bits(connection, ranges, where) for pin, connection in PIN_CONNECTION.findall(instance[3])}
        instances.append((instance[1], plain(instance[2]), pins))
    return ports, instances, aliases


# CLOCK WALK

class ClockGraph:
    """Drivers of every net, and the walk from a clock pin back to the clock ports."""

    def __init__(self, ports, instances, aliases, cells, clock_ports):
        self.clock_ports = set(clock_ports)
        self.ports = ports
        self.aliases = aliases
        self.drivers = {}
        self.cells = cells
        self.memo = {}
        for cell_name, name, pins in instances:
            if not any(bit != CONSTANT for bits in pins.values() for bit in bits):
                continue
            cell = cells.get(cell_name)
            if cell is None and cell_name in PHYSICAL_CELLS:
                continue
            if cell is None:
                raise CheckError(f"no Liberty view of {cell_name} (instance {name})")
            for pin, bits in pins.items():
                if pin_direction(cell, pin) not in ("output", "inout"):
                    continue
                for bit in bits:
                    if bit == CONSTANT:
                        continue
                    if bit in self.drivers:
                        raise CheckError(f"net {bit} has two drivers: {self.drivers[bit][1]} and {name}")
                    self.drivers[bit] = (cell_name, name, pins)

    def paths(self, net, seen=()):
        """frozenset of (clock port, gate cells on the way) for every path from net back to a port."""
        if net in self.memo:
            return self.memo[net]
        if net in seen:
            raise CheckError(f"a loop on the clock path at {net}")
        seen = (*seen, net)
        if net == CONSTANT:
            raise CheckError("a constant")
        if net in self.aliases:
            found = self.paths(self.aliases[net], seen)
        elif self.ports.get(net) == "input":
            if net not in self.clock_ports:
                raise CheckError(f"the input port {net}, which is not a clock port")
            found = frozenset({(net, 0)})
        elif net not in self.drivers:
            raise CheckError(f"the undriven net {net}")
        else:
            found = self.through(net, seen)
        self.memo[net] = found
        return found

    def through(self, net, seen):
        cell_name, name, pins = self.drivers[net]
        cell = self.cells[cell_name]

        def single(pin):
            bits = pins.get(pin, [])
            if len(bits) != 1:
                raise CheckError(f"{name} ({cell_name}) pin {pin} is not connected")
            return self.paths(bits[0], seen)

        if cell_name in GATE_CELLS:
            return frozenset((port, gates + 1) for port, gates in single(clock_pins(cell)[0]))
        if cell_name == PAD_CELL:
            return single(PAD_INPUT_PIN)
        if name in CLOCK_MUXES:
            return frozenset().union(*(single(pin) for pin in CLOCK_MUXES[name]))
        if is_buffer_or_inverter(cell):
            return single(input_pins(cell)[0])
        raise CheckError(f"{name} ({cell_name}), which is no buffer, inverter, clock gate, clock multiplexer or input pad")

    def sink(self, name, cell_name, pins, pin):
        """(fewest gates, most gates, ports) on the paths to one clock pin; raises CheckError."""
        bits = pins.get(pin, [])
        if len(bits) != 1:
            raise CheckError(f"{name} ({cell_name}) has no single net on {pin}")
        try:
            found = self.paths(bits[0])
        except CheckError as error:
            raise CheckError(f"{name} ({cell_name}) {pin} traces back to {error}") from None
        return min(gates for _, gates in found), max(gates for _, gates in found), sorted({port for port, _ in found})


# CHECK

def classify(instances, cells):
    """Flip-flops [(name, cell, pins, clock pin)], SRAMs, and other sequential instances."""
    flops, srams, others = [], [], []
    for cell_name, name, pins in instances:
        cell = cells.get(cell_name)
        if cell is None:
            continue
        if fnmatch.fnmatchcase(cell_name, FLOP_PATTERN):
            found = clock_pins(cell)
            if "ff" not in cell["groups"] or len(found) != 1:
                raise CheckError(f"{cell_name} matches {FLOP_PATTERN} but its Liberty is no flip-flop with one clock pin")
            flops.append((name, cell_name, pins, found[0]))
        elif cell_name == SRAM_MASTER:
            srams.append((name, cell_name, pins, SRAM_CLOCK_PIN))
        elif cell_name not in GATE_CELLS and cell["groups"] & {"ff", "latch", "ff_bank", "latch_bank"}:
            others.append((name, cell_name))
    return flops, srams, others


def level_table(graph, sinks, problems):
    """Counts by most gates on a path, the gated count, the largest level, and ports."""
    levels, gated, ports = collections.Counter(), 0, collections.Counter()
    for name, cell_name, pins, pin in sinks:
        try:
            fewest, most, found = graph.sink(name, cell_name, pins, pin)
        except CheckError as error:
            problems.append(str(error))
            continue
        levels[most] += 1
        gated += fewest >= 1
        for port in found:
            ports[port] += 1
    return levels, gated, ports


def clock_ports_of_design(path):
    design = json.loads(path.read_text())
    return [clock["port"] for clock in design["clocks"]]


def kit_libraries():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit's Liberty cannot be found")
    return [pathlib.Path(root) / path for path in KIT_LIBS]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=pathlib.Path, help="flat Verilog netlist")
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", help="Liberty files (default: the kit's typical views)")
    parser.add_argument("--clock", nargs="+", help="clock ports (default: design.json clocks)")
    parser.add_argument("--report", type=pathlib.Path, help="file for the table")
    arguments = parser.parse_args()

    lines = []
    try:
        clock_ports = arguments.clock or clock_ports_of_design(DESIGN)
        libraries = arguments.liberty or kit_libraries()
        print(f"CHECK clock paths of {arguments.netlist} from ports {', '.join(clock_ports)}: "
              f"at most {MAX_GATE_LEVELS} gate cells ({', '.join(GATE_CELLS)}) on a path, "
              f"at least {MIN_GATED_SHARE:.0%} of flip-flops ({FLOP_PATTERN}) behind a gate, every clock traced")
        cells = {}
        for path in libraries:
            if not path.is_file():
                raise CheckError(f"{path}: missing")
            read_liberty(path, cells)
        ports, instances, aliases = read_netlist(arguments.netlist)
        graph = ClockGraph(ports, instances, aliases, cells, clock_ports)
        flops, srams, others = classify(instances, cells)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"GATED FLOPS FAIL: {error}")
        return 1
    if not flops:
        print(f"GATED FLOPS FAIL: no flip-flop in {arguments.netlist}")
        return 1

    # Scan lockup latches are clocked by the launching flop's clock and hold no state of the design.
    lockups = [name for name, cell_name in others if cell_name == LOCKUP_CELL and fnmatch.fnmatch(name, LOCKUP_NAMES)]
    others = [(name, cell_name) for name, cell_name in others if name not in set(lockups)]
    if lockups:
        print(f"CHECK {len(lockups)} scan lockup latches ({LOCKUP_CELL}, {LOCKUP_NAMES}) are not counted")
    problems = [f"{name} ({cell_name}) is a sequential cell that this check does not count" for name, cell_name in others]
    flop_levels, flop_gated, flop_ports = level_table(graph, flops, problems)
    sram_levels, sram_gated, sram_ports = level_table(graph, srams, problems)
    largest = max([*flop_levels, *sram_levels], default=0)
    share = flop_gated / len(flops)
    gate_count = sum(1 for cell_name, _, _ in instances if cell_name in GATE_CELLS)

    columns = range(max(largest, MAX_GATE_LEVELS) + 1)
    lines.append(f"{'clock pins':22s} " + " ".join(f"{f'{level} gates':>8s}" for level in columns)
                 + f" {'traced':>8s} {'total':>8s} {'gated':>8s}")
    for label, levels, gated, total in (("flip-flops", flop_levels, flop_gated, len(flops)),
                                        (f"SRAM {SRAM_CLOCK_PIN}", sram_levels, sram_gated, len(srams))):
        lines.append(f"{label:22s} " + " ".join(f"{levels[level]:8d}" for level in columns)
                     + f" {sum(levels.values()):8d} {total:8d} {gated:8d}")
    lines.append("")
    lines.append(f"{'item':40s} {'value':>10s} {'limit':>10s} verdict")
    verdicts = [
        ("flip-flops behind a gate, %", f"{100 * share:.1f}", f">= {100 * MIN_GATED_SHARE:.0f}", share >= MIN_GATED_SHARE),
        ("largest gate count on a clock path", f"{largest}", f"<= {MAX_GATE_LEVELS}", largest <= MAX_GATE_LEVELS),
        ("clock pins not traced to a clock port", f"{len(problems)}", "0", not problems),
    ]
    for item, value, limit, passed in verdicts:
        lines.append(f"{item:40s} {value:>10s} {limit:>10s} {'PASS' if passed else 'FAIL'}")
    lines.append(f"{'clock gate cells':40s} {gate_count:10d}")
    for port in clock_ports:
        lines.append(f"{f'flip-flops with a clock path from {port}':40s} {flop_ports[port]:10d}")
    for problem in problems[:20]:
        lines.append(f"NOT TRACED {problem}")
    if len(problems) > 20:
        lines.append(f"NOT TRACED ... and {len(problems) - 20} more")
    failed = not all(passed for *_, passed in verdicts)
    lines.append(f"GATED FLOPS {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
