import dataclasses
import fnmatch
import pathlib
import re
import subprocess
import sys

import pytest

SCRIPTS = pathlib.Path(__file__).resolve().parents[1]
REPOSITORY = SCRIPTS.parent
sys.path.insert(0, str(SCRIPTS))
import pin_check  # noqa: E402
import pin_list  # noqa: E402

# CASE
# Nine pads on a 1 mm die, written for these tests, with a corner, a filler, core cells and bond pads.
CASE = REPOSITORY / "tests" / "cases" / "pin_check"
DEF = CASE / "pins.def"
LEF = CASE / "pads.lef"
PIN_LIST = REPOSITORY / "doc" / "pins.rst"
SDC = {mode: REPOSITORY / "flow" / f"cric_{mode}.sdc" for mode in ("func", "shift", "capture")}

# Kermesite-CRIC specification, Pins: pads a side, signal and supply.
SIDE_COUNTS = {"west": 10, "north": 16, "east": 14, "south": 19}
# The 38 signal pads less the four clocks, rst_n and test_mode.
TIMED_PORTS = 32
WRONG_CNV_BUDGET = "output delay 0 to 12 ns before adc_sclk rises"


def case_ring():
    return pin_list.read_ring(DEF, [LEF])


def write_table(tmp_path, pads):
    table = tmp_path / "pins.rst"
    table.write_text(pin_list.render(dataclasses.replace(case_ring(), pads=pads)))
    return table


def run_check(table, def_path=DEF):
    result = subprocess.run([sys.executable, str(SCRIPTS / "pin_check.py"), "--table", str(table),
                             "--def", str(def_path), "--lef", str(LEF)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def with_one_wrong_row(pad_name, **change):
    pads = case_ring().pads
    assert any(pad.pad == pad_name for pad in pads), f"the case has no pad {pad_name}"
    return [dataclasses.replace(pad, **change) if pad.pad == pad_name else pad for pad in pads]


# READER
def test_case_pads_sides_order_and_centres():
    print("CHECK the case's nine pads: side, order, centre, port, direction and clock")
    ring = case_ring()
    pads = {pad.pad: pad for pad in ring.pads}
    print(sorted(pads))
    assert ring.die == (1000.0, 1000.0)
    assert len(pads) == 9
    assert (pads["u_pad_adc_cnv"].side, pads["u_pad_adc_cnv"].order) == ("west", 3)
    assert (pads["u_pad_adc_cnv"].x, pads["u_pad_adc_cnv"].y) == (100.0, 540.0)
    assert (pads["u_pad_iovss_n"].side, pads["u_pad_iovss_n"].order) == ("north", 2)
    assert (pads["u_pad_vdd_w"].port, pads["u_pad_vdd_w"].direction) == ("VDD", "supply")
    assert pads["u_pad_vdd_w"].budget.clock == "-"
    assert pads["u_pad_olink_dat0"].port == "olink_dat[0]"
    assert pads["u_pad_olink_dat0"].budget.clock == "olink_clk"


def test_generator_fails_on_pad_counts(tmp_path):
    print("CHECK pin_list.py refuses a ring of 9 pads: the specification asks for 38 signal pads")
    result = subprocess.run([sys.executable, str(SCRIPTS / "pin_list.py"), "--def", str(DEF), "--lef", str(LEF),
                             "--output", str(tmp_path / "pins.rst")], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode != 0
    assert "5 signal pads, not 38" in result.stdout
    assert not (tmp_path / "pins.rst").exists()


# CHECK
def test_right_table_passes(tmp_path):
    print("CHECK a table written from the case passes against the case")
    result = run_check(write_table(tmp_path, case_ring().pads))
    assert result.returncode == 0
    assert "PIN CHECK PASS: 9 pads match" in result.stdout


def test_position_within_tolerance_passes(tmp_path):
    print(f"CHECK a centre {pin_check.POSITION_TOLERANCE_UM - 0.1:.1f} um off passes")
    result = run_check(write_table(tmp_path, with_one_wrong_row("u_pad_clk", x=340.4)))
    assert result.returncode == 0


@pytest.mark.parametrize("change, says", [
    ({"side": "east"}, "Side is 'east' in the table, 'west' in the DEF"),
    ({"order": 2}, "Order is '2' in the table, '3' in the DEF"),
    ({"y": 541.0}, "y (um) is 541.000 in the table, 540.000 in the DEF"),
    ({"x": 99.4}, "x (um) is 99.400 in the table, 100.000 in the DEF"),
    ({"cell": "sg13g2_IOPadOut4mA"}, "Cell is 'sg13g2_IOPadOut4mA'"),
    ({"direction": "input"}, "Direction is 'input' in the table, 'output' in the DEF"),
    ({"port": "adc_sclk"}, "Port is 'adc_sclk'"),
    ({"budget": dataclasses.replace(pin_list.budget_of("adc_cnv"), text=WRONG_CNV_BUDGET)},
     "Budget is 'output delay 0 to 12 ns before adc_sclk rises' in the table, 'output delay 0 to 10 ns"),
])
def test_one_wrong_row_fails(tmp_path, change, says):
    print(f"CHECK one row altered ({', '.join(change)} of u_pad_adc_cnv) fails and names the pad and column")
    result = run_check(write_table(tmp_path, with_one_wrong_row("u_pad_adc_cnv", **change)))
    assert result.returncode != 0
    assert f"u_pad_adc_cnv: {says}" in result.stdout
    assert "PIN CHECK FAIL: 1 differences" in result.stdout


def test_missing_row_fails(tmp_path):
    print("CHECK a table without u_pad_vss_e fails")
    pads = [pad for pad in case_ring().pads if pad.pad != "u_pad_vss_e"]
    result = run_check(write_table(tmp_path, pads))
    assert result.returncode != 0
    assert "u_pad_vss_e: in the DEF, not in the table" in result.stdout


def test_unparsed_line_fails(tmp_path):
    print("CHECK a table with a stray line inside fails")
    table = write_table(tmp_path, case_ring().pads)
    lines = table.read_text().splitlines()
    row = next(index for index, line in enumerate(lines) if line.startswith("clk "))
    lines.insert(row + 1, "           stray text")
    table.write_text("\n".join(lines) + "\n")
    result = run_check(table)
    assert result.returncode != 0
    assert "unparsed line" in result.stdout


def test_table_without_generator_line_fails(tmp_path):
    print("CHECK a table that does not name its generator fails")
    table = write_table(tmp_path, case_ring().pads)
    table.write_text(table.read_text().replace(pin_list.GENERATED_LINE, "Pin table."))
    result = run_check(table)
    assert result.returncode != 0
    assert "no line naming the script that writes it" in result.stdout


def test_missing_def_fails(tmp_path):
    print("CHECK a DEF that is not there fails")
    result = run_check(write_table(tmp_path, case_ring().pads), def_path=tmp_path / "none.def")
    assert result.returncode != 0
    assert "missing DEF file" in result.stdout


# COMMITTED PIN LIST
def test_committed_pin_list_reads_and_counts():
    print(f"CHECK doc/pins.rst reads whole: {sum(SIDE_COUNTS.values())} rows, pads a side {SIDE_COUNTS}")
    rows = pin_check.read_table(PIN_LIST)
    sides = {side: sum(row["Side"] == side for row in rows) for side in SIDE_COUNTS}
    print(sides)
    assert sides == SIDE_COUNTS
    assert sorted(int(row["Order"]) for row in rows if row["Side"] == "south") == list(range(1, 20))


def test_committed_pin_list_has_the_scripts_budgets():
    print("CHECK every row of doc/pins.rst carries the budget that pin_list.py gives its port")
    wrong = []
    for row in pin_check.read_table(PIN_LIST):
        budget = pin_list.budget_of(row["Port"])
        listed = (row["Clock"], row["Mode"], row["Budget"], row["Source"])
        if listed != (budget.clock, budget.mode, budget.text, budget.source):
            wrong.append(f"{row['Pad']}: {listed}")
    assert not wrong, "rows differ from pin_list.BUDGETS (make pin-list):\n" + "\n".join(wrong)


# BUDGETS AGAINST THE MODE CONSTRAINTS
def sdc_port_sets(text):
    """SDC variables set to [get_ports ...], as lists of port patterns."""
    return {name: patterns.split() for name, patterns in
            re.findall(r"^set (\w+) \[get_ports \{?([^}\]]*)\}?\]", text, re.M)}


def sdc_targets(target, sets):
    if target.startswith("$"):
        return sets[target[1:]]
    match = re.fullmatch(r"\[get_ports \{?([^}\]]*)\}?\]", target)
    assert match, f"unread SDC target {target}"
    return match.group(1).split()


def sdc_port_delays(mode):
    """(pattern, input or output, clock, max or min, ns) of each set_input_delay and set_output_delay."""
    text = SDC[mode].read_text()
    sets = sdc_port_sets(text)
    pattern = r"^set_(input|output)_delay -clock (\S+) -(max|min) (\S+) (.+)$"
    return [(port, kind, clock, bound, float(value))
            for kind, clock, bound, value, target in re.findall(pattern, text, re.M)
            for port in sdc_targets(target.strip(), sets)]


def sdc_numbers(mode):
    return {name: float(value) for name, value in re.findall(r"^set (\w+) ([0-9.]+)", SDC[mode].read_text(), re.M)}


def sdc_clock_period(mode, clock):
    text = SDC[mode].read_text()
    match = re.search(rf"^create_clock -name {clock} -period (\S+)", text, re.M)
    assert match, f"{SDC[mode].name} creates no clock {clock}"
    value = match.group(1)
    return sdc_numbers(mode)[value[1:]] if value.startswith("$") else float(value)


def test_timed_budgets_match_the_mode_constraints():
    print("CHECK each timed delay of doc/pins.rst against set_input_delay and set_output_delay "
          "in flow/cric_<mode>.sdc: clock, min and max")
    checked, wrong = 0, []
    for row in pin_check.read_table(PIN_LIST):
        budget = pin_list.budget_of(row["Port"])
        if budget.delay is None or not budget.timed:
            continue
        kind, low_ns, high_ns = budget.delay
        found = {(found_kind, clock, bound, value) for pattern, found_kind, clock, bound, value
                 in sdc_port_delays(budget.mode) if fnmatch.fnmatchcase(row["Port"], pattern)}
        expected = {(kind, budget.clock, "min", low_ns), (kind, budget.clock, "max", high_ns)}
        checked += 1
        if found != expected:
            wrong.append(f"{row['Port']} ({budget.mode}): table {sorted(expected)}, SDC {sorted(found)}")
    print(f"{checked} ports checked")
    assert checked == TIMED_PORTS, f"{checked} timed ports, not {TIMED_PORTS}"
    assert not wrong, "budgets differ from the SDC:\n" + "\n".join(wrong)


def test_clocks_match_the_mode_constraints():
    print("CHECK clock periods, generated clock edges and port multicycles of pin_list.py against the SDC files")
    assert sdc_clock_period("func", "clk") == pin_list.CLK_PERIOD_NS
    assert sdc_clock_period("func", "host_clk") == pin_list.HOST_PERIOD_NS
    assert sdc_clock_period("shift", "clk") == pin_list.SHIFT_PERIOD_NS
    assert sdc_clock_period("capture", "clk") == pin_list.SHIFT_PERIOD_NS
    func = SDC["func"].read_text()
    for clock, edges in (("adc_sclk", pin_list.ADC_SCLK_EDGES), ("olink_clk", pin_list.OLINK_CLK_EDGES)):
        line = f"-edges {{{' '.join(map(str, edges))}}} [get_ports {clock}]"
        assert line in func, f"cric_func.sdc: no generated clock {clock} {line}"
    setups = re.findall(r"^set_multicycle_path -setup -\w+ (\d+)", func, re.M)
    print(f"setup multicycles {setups}")
    assert setups and all(int(value) == pin_list.PORT_MULTICYCLE for value in setups)


def test_untimed_inputs_match_the_mode_constraints():
    print("CHECK rst_n has a max delay of one clk period and test_mode is set by case analysis in every mode; "
          "scan_en is set by case analysis in func and shift, and left free with port delays in capture")
    case_values = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("1", None)}
    for mode, (test_mode, scan_en) in case_values.items():
        text = SDC[mode].read_text()
        assert "set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period" in text, mode
        assert f"set_case_analysis {test_mode} [get_ports test_mode]" in text, mode
        delayed = "scan_en" in " ".join(port for port, *_ in sdc_port_delays(mode))
        if scan_en is None:
            assert not re.search(r"^set_case_analysis \S+ \[get_ports scan_en\]", text, re.M), mode
            assert delayed, mode
        else:
            assert f"set_case_analysis {scan_en} [get_ports scan_en]" in text, mode
            assert not delayed, mode
