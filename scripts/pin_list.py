import argparse
import dataclasses
import fnmatch
import pathlib
import sys

# PAD RING
# Kermesite-CRIC specification, Pins: 38 signal pads, 12 core supply pads, 9 IO supply pads,
# pad instances named u_pad_ and the port or supply name.
PAD_COUNTS = {"signal": 38, "core supply": 12, "io supply": 9}
SUPPLY_KINDS = {"VDD": "core supply", "VSS": "core supply", "IOVDD": "io supply", "IOVSS": "io supply"}
PAD_PREFIX = "u_pad_"
BOND_PREFIX = "IO_BOND_"                        # OpenROAD's place_bondpad names a bond pad after its pad
SIDES = ("west", "north", "east", "south")
# Pad cell class in the LEF against the port's direction in the DEF
CLASS_DIRECTIONS = {"PAD INPUT": "input", "PAD OUTPUT": "output", "PAD INOUT": "inout", "PAD POWER": "supply"}
COLUMNS = ["Port", "Pad", "Side", "Order", "x (um)", "y (um)", "Cell", "Direction", "Clock", "Mode", "Budget",
           "Source"]

# CLOCKS
# flow/cric_func.sdc and flow/cric_shift.sdc; Kermesite-CRIC specification, Performance (P-1), ADC interface,
# Output link (O-1) and Port budgets.
CLK_PERIOD_NS = 8.333
SHIFT_PERIOD_NS = 50.0
HOST_PERIOD_NS = 40.0
ADC_SCLK_EDGES = (1, 5, 7)                      # clk edges of one period: rise, fall, rise
OLINK_CLK_EDGES = (1, 5, 9)
PORT_MULTICYCLE = 3                             # clk periods from launch to capture at adc_sdo, adc_cnv and olink


class PinError(Exception):
    pass


@dataclasses.dataclass(frozen=True)
class Budget:
    clock: str
    mode: str
    text: str
    source: str
    delay: tuple = None                         # (input or output, min ns, max ns) at the pin against the clock
    timed: bool = True                          # False where no mode constraint sets the delay


def mhz(period_ns):
    return f"{1000.0 / period_ns:.0f} MHz"


def delay_budget(kind, low_ns, high_ns, clock, mode, note, source, timed=True):
    """Input delay after, or output delay before, the clock's rise at the pins."""
    edge = "after" if kind == "input" else "before"
    text = f"{kind} delay {low_ns:g} to {high_ns:g} ns {edge} {clock} rises" + (f", {note}" if note else "")
    return Budget(clock, mode, text, source, (kind, low_ns, high_ns), timed)


def divide(edges):
    """Core clock periods in one period of a clock generated with these edges (two edges a period)."""
    return (edges[2] - edges[0]) // 2


def generated_clock(edges):
    period_ns = divide(edges) * CLK_PERIOD_NS
    return (f"generated clock clk / {divide(edges)}, edges {' '.join(map(str, edges))}, "
            f"{period_ns:.2f} ns ({mhz(period_ns)})")


NO_BUDGET = Budget("-", "-", "-", "Pins")

# BUDGETS
# Port pattern and budget; the first match holds. Source rows are those of the Kermesite-CRIC specification:
# PB in Port budgets, A in ADC interface, O in Output link, X in Reset, P in Performance.
# Delays are those of the mode constraints; scripts/tests/test_pin_check.py holds them to the SDC files.
BUDGETS = [
    ("clk", Budget("clk", "all", f"clock, {CLK_PERIOD_NS:g} ns ({mhz(CLK_PERIOD_NS)}) func, "
                   f"{SHIFT_PERIOD_NS:g} ns ({mhz(SHIFT_PERIOD_NS)}) shift and capture", "P-1, PB-5")),
    ("host_clk", Budget("host_clk", "func", f"clock, {HOST_PERIOD_NS:g} ns ({mhz(HOST_PERIOD_NS)}), "
                        "asynchronous to clk", "PB-2")),
    ("adc_sclk", Budget("clk", "func", generated_clock(ADC_SCLK_EDGES), "A-1")),
    ("olink_clk", Budget("clk", "func", generated_clock(OLINK_CLK_EDGES), "O-1")),
    ("adc_sdo[[]*]", delay_budget("input", 0.0, 11.0, "adc_sclk", "func",
                                  f"captured {PORT_MULTICYCLE} clk periods after launch", "PB-1, A-3, A-4")),
    ("adc_cnv", delay_budget("output", 0.0, 10.0, "adc_sclk", "func",
                             f"taken {PORT_MULTICYCLE} clk periods after launch", "PB-4, A-2")),
    ("host_frm", delay_budget("input", 0.0, 18.0, "host_clk", "func", "", "PB-2")),
    ("host_dat[[]*]", delay_budget("input", 0.0, 18.0, "host_clk", "func", "", "PB-2")),
    ("olink_frm", delay_budget("output", 0.0, 14.0, "olink_clk", "func",
                               f"taken {PORT_MULTICYCLE} clk periods after launch", "PB-3, O-2")),
    ("olink_dat[[]*]", delay_budget("output", 0.0, 14.0, "olink_clk", "func",
                                    f"taken {PORT_MULTICYCLE} clk periods after launch", "PB-3, O-2")),
    ("scan_in[[]*]", delay_budget("input", 0.0, 10.0, "clk", "shift", "", "PB-5")),
    ("scan_en", delay_budget("input", 0.0, 10.0, "clk", "capture", "case analysis 0 func, 1 shift", "PB-5")),
    ("scan_out[[]*]", delay_budget("output", 0.0, 10.0, "clk", "shift", "", "PB-6")),
    ("rst_n", Budget("none", "all", f"asynchronous assertion, release within one clk period "
                     f"(max delay {CLK_PERIOD_NS:g} ns func, {SHIFT_PERIOD_NS:g} ns shift and capture)", "PB-7, X-1")),
    ("test_mode", Budget("none", "all", "static, case analysis 0 func, 1 shift and capture", "PB-7")),
    ("VDD", NO_BUDGET),
    ("VSS", NO_BUDGET),
    ("IOVDD", NO_BUDGET),
    ("IOVSS", NO_BUDGET),
]


@dataclasses.dataclass(frozen=True)
class Pad:
    port: str
    pad: str
    side: str
    order: int
    x: float
    y: float
    cell: str
    direction: str
    budget: Budget

    def fields(self):
        return [self.port, self.pad, self.side, str(self.order), f"{self.x:.3f}", f"{self.y:.3f}", self.cell,
                self.direction, self.budget.clock, self.budget.mode, self.budget.text, self.budget.source]


# LEF
def read_lef(paths):
    """Class and size (um) of each macro in the LEF files."""
    macros = {}
    for path in paths:
        path = pathlib.Path(path)
        if not path.is_file():
            raise PinError(f"missing LEF file {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    for name, macro in macros.items():
        if macro["class"] is None or macro["size"] is None:
            raise PinError(f"LEF macro {name} has no CLASS or SIZE")
    return macros


# DEF
DEF_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")

def net_connections(head):
    """(instance, pin) pairs of a net statement's head, up to its first '+'."""
    pairs, index = [], 2
    while index < len(head):
        if head[index] != "(" or index + 3 >= len(head) or head[index + 3] != ")":
            raise PinError(f"net {head[1]}: unread connection at {' '.join(head[index:index + 4])}")
        pairs.append((head[index + 1], head[index + 2]))
        index += 4
    return pairs


def read_header_line(design, words, where):
    """UNITS and DIEAREA outside the sections; returns the section that the line opens, if any."""
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        design["units"] = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
        if len(numbers) != 4:
            raise PinError(f"{where}: DIEAREA is not a rectangle")
        design["die"] = numbers
    elif words[0] in DEF_SECTIONS:
        return words[0]
    return None


def read_def(path):
    """Units, die box, components, ports and the ports that nets join to instances."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise PinError(f"missing DEF file {path}")
    design = {"units": None, "die": None, "components": {}, "ports": {}, "port_of": {}}
    section, statement, in_tail = None, [], False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                section = read_header_line(design, words, f"{path}:{number}")
                continue
            if words == ["END", section]:
                section = None
                continue
            if words[0] == "-":
                if statement:
                    raise PinError(f"{path}:{number}: statement before it has no ';'")
                in_tail = False
            if section in ("SPECIALNETS", "NETS") and not in_tail:
                head = [word for word in words if word != ";"]
                if "+" in head:
                    head, in_tail = head[:head.index("+")], True
                statement.extend(head)
            elif section in ("COMPONENTS", "PINS"):
                statement.extend(words)
            if words[-1] == ";" or line.rstrip().endswith(";"):
                take_statement(design, section, statement, path, number)
                statement, in_tail = [], False
    if design["units"] is None or design["die"] is None:
        raise PinError(f"{path}: no UNITS or DIEAREA")
    if not design["components"] or not design["ports"]:
        raise PinError(f"{path}: no COMPONENTS or PINS read")
    return design


def take_statement(design, section, words, path, number):
    words = [word for word in words if word != ";"]
    if not words or words[0] != "-":
        raise PinError(f"{path}:{number}: unread {section} statement {' '.join(words[:6])}")
    if section == "COMPONENTS":
        if "FIXED" in words or "PLACED" in words:
            at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            design["components"][words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
    elif section == "PINS":
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["ports"][words[1]] = (direction, use)
    else:
        pairs = net_connections(words)
        ports = [pin for instance, pin in pairs if instance == "PIN"]
        for instance, _ in pairs:
            for port in ports:
                design["port_of"].setdefault(instance.removeprefix(BOND_PREFIX), set()).add(port)


# PADS
@dataclasses.dataclass(frozen=True)
class Ring:
    die: tuple                                  # width and height in um
    pads: list


def pad_direction(port, design):
    direction, use = design["ports"][port]
    if use in ("POWER", "GROUND"):
        return "supply"
    if direction is None:
        raise PinError(f"port {port} has no DIRECTION")
    return direction.lower()


def pad_port(name, design):
    ports = design["port_of"].get(name, set())
    if len(ports) != 1:
        raise PinError(f"pad {name} joins {len(ports)} ports ({', '.join(sorted(ports))}), not one")
    return next(iter(ports))


def budget_of(port):
    for pattern, budget in BUDGETS:
        if fnmatch.fnmatchcase(port, pattern):
            return budget
    raise PinError(f"port {port} has no budget in scripts/pin_list.py")


def pad_centre(x, y, orientation, size, units):
    """Centre in um of a cell whose DEF location is its lower-left corner after rotation."""
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def side_of(x, y, die):
    """Die edge nearest to the pad's centre."""
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "north": y1 - y, "east": x1 - x, "south": y - y0}
    return min(distances, key=distances.get)


def is_pad_cell(macro):
    return macro is not None and macro["class"].startswith("PAD") and macro["class"] != "PAD SPACER"


def placed_pads(design, macros):
    """Port, pad, side, centre, cell and direction of every pad cell; bond pads, corners and fillers are left out."""
    units, die = design["units"], [value / design["units"] for value in design["die"]]
    placed = []
    for name, (master, x, y, orientation) in design["components"].items():
        if not is_pad_cell(macros.get(master)):
            continue
        if not name.startswith(PAD_PREFIX):
            raise PinError(f"pad {name} ({master}) is not named {PAD_PREFIX}*")
        port = pad_port(name, design)
        direction = pad_direction(port, design)
        pad_class = macros[master]["class"]
        if CLASS_DIRECTIONS.get(pad_class) != direction:
            raise PinError(f"pad {name}: cell {master} ({pad_class}) on a port of direction {direction}")
        centre_x, centre_y = pad_centre(x, y, orientation, macros[master]["size"], units)
        placed.append((port, name, side_of(centre_x, centre_y, die), centre_x, centre_y, master, direction))
    return placed


def number_by_side(placed):
    """Pads side by side, each side counted from its south or west end."""
    pads = []
    for side in SIDES:
        along = 3 if side in ("north", "south") else 4
        row = sorted((item for item in placed if item[2] == side), key=lambda item: item[along])
        for order, (port, name, _, x, y, master, direction) in enumerate(row, 1):
            pads.append(Pad(port, name, side, order, round(x, 3), round(y, 3), master, direction, budget_of(port)))
    return pads


def read_ring(def_path, lef_paths):
    macros = read_lef(lef_paths)
    design = read_def(def_path)
    x0, y0, x1, y1 = [value / design["units"] for value in design["die"]]
    return Ring((x1 - x0, y1 - y0), number_by_side(placed_pads(design, macros)))


def read_pads(def_path, lef_paths):
    return read_ring(def_path, lef_paths).pads


def check_counts(pads):
    counts = {kind: 0 for kind in PAD_COUNTS}
    for pad in pads:
        counts[SUPPLY_KINDS.get(pad.port, "signal")] += 1
    wrong = [f"{counts[kind]} {kind} pads, not {PAD_COUNTS[kind]}" for kind in PAD_COUNTS
             if counts[kind] != PAD_COUNTS[kind]]
    if wrong:
        raise PinError("; ".join(wrong))


# TABLE
GENERATED_LINE = "This file is generated by scripts/pin_list.py (make pin-list) from the layout's DEF."


def table_line(fields, widths):
    return " ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip()


def table_lines(pads):
    rows = [COLUMNS] + [pad.fields() for pad in pads]
    widths = [max(len(row[column]) for row in rows) for column in range(len(COLUMNS))]
    border = " ".join("=" * width for width in widths)
    return [border, table_line(rows[0], widths), border] + [table_line(row, widths) for row in rows[1:]] + [border]


def render(ring):
    width, height = ring.die
    lines = ["==========================================",
             "Kermesite-CRIC pin list",
             "==========================================",
             "",
             GENERATED_LINE,
             "Its budgets are typed in that script from the mode constraints and the Kermesite-CRIC specification.",
             "",
             f"The die is {width:.3f} um by {height:.3f} um. The ring holds {len(ring.pads)} pads.",
             "Pads are fixed at the floorplan and do not move after it.",
             "Sides are listed west, north, east, south.",
             "Order counts from the south end of the west and east sides and from the west end of the north and "
             "south sides.",
             "x and y are the pad cell's centre in um from the die's lower-left corner.",
             "Delays are at the pins, against the clock named, in the mode named.",
             "Source rows are those of the Kermesite-CRIC specification: PB in Port budgets, A in ADC interface, "
             "O in Output link, X in Reset, P in Performance.",
             ""]
    return "\n".join(lines + table_lines(ring.pads)) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin list from a DEF of the layout.")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    try:
        ring = read_ring(arguments.def_path, arguments.lef)
        check_counts(ring.pads)
    except PinError as error:
        print(f"PIN LIST FAIL: {error}")
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(render(ring))
    print(f"PIN LIST: {len(ring.pads)} pads of {arguments.def_path} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
