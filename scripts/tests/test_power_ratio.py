"""Tests of scripts/power_ratio.py on small synthetic sign-off power runs."""
import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "power_ratio.py"
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


WINDOW = (1200772.8, 1237771.3)  # a load interval, ns
RUN_NS = 1475765.967  # the bench run's length, ns
CLOCK_SHARE = 0.25  # the clock buffer's and the clock gate's share of standard-cell power in write_run

# Final DEF of write_run's instances. The clock pad drives the clock buffer, which drives the register,
# one SRAM and the clock gate (connections over two lines); the gate drives another SRAM.
# Names are escaped as the flow's DEF writes them.
CLOCK_NETS = """\
    - clk_core ( u_pad_clk p2c ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_tree ( clkbuf_0_clk X ) ( u_core.a_reg CLK ) ( u_core.gen_station\\[0\\].u_bank.u_sram A_CLK )
      ( u_core.gen_gate\\[0\\].u_cell CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )
      NEW Metal1 ( 1000 2000 ) Via1_XY ;
    - clk_gated ( u_core.gen_station\\[1\\].u_bank.u_sram A_CLK ) ( u_core.gen_gate\\[0\\].u_cell GCLK )
      + USE CLOCK ;
"""
SIGNAL_NETS = """\
    - n_b ( u_core.a_reg D ) ( u_core.b Y ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 ) ;
    - n_gate ( u_core.gen_gate\\[0\\].u_cell GATE ) ( u_core.b Y ) + USE SIGNAL ;
"""


def write_def(folder, nets=CLOCK_NETS + SIGNAL_NETS, section="NETS"):
    """A final DEF with the given NETS section; section=None leaves the section out."""
    body = f"{section} {nets.count('    - ')} ;\n{nets}END {section}\n" if section else ""
    path = folder / "6_final.def"
    path.write_text(f"VERSION 5.8 ;\nDESIGN cric_chip ;\nSPECIALNETS 0 ;\nEND SPECIALNETS\n{body}END DESIGN\n")
    return path


def write_run(folder, run, cells_w, sram_w=1e-3, pad_w=2e-3, named=None, status="pass", window=WINDOW):
    """One run: a cell split over a register, a gate, a clock buffer and a clock gate, eight SRAMs, two pads
    and a bond pad."""
    rows = [("u_core.a_reg", "sg13g2_dfrbpq_1", cells_w / 2), ("u_core.b", "sg13g2_nand2_1", cells_w / 4),
            ("clkbuf_0_clk", "sg13g2_buf_16", cells_w * CLOCK_SHARE / 2),
            ("u_core.gen_gate[0].u_cell", "sg13g2_slgcp_1", cells_w * CLOCK_SHARE / 2)]
    rows += [(f"u_core.gen_station[{i}].u_bank.u_sram", SRAM, sram_w / 8) for i in range(8)]
    rows += [("u_pad_clk", "sg13g2_IOPadIn", pad_w / 2), ("u_pad_vdd_n0", "sg13g2_IOPadVdd", pad_w / 2),
             ("u_bond_clk", "bondpad_70x70", 0.0)]
    lines = [HEADER] + [f"{name}\t{cell}\t0\t0\t{watts:.9g}\t{watts:.9g}" for name, cell, watts in rows]
    (folder / run / "power").mkdir(parents=True)
    (folder / run / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    total_mw = (cells_w + sram_w + pad_w) * 1e3
    report = {"checks": {"power": {
        "status": status,
        "items": [{"name": "total", "status": status,
                   "text": f"{total_mw:.4g} mW on the run test={named or run}, mode func, corner typ_1p20V_25C"}],
        "notes": ["activity comes from a run without cell delays, so glitch power is left out"]
                 + ([f"activity is counted from {window[0]:g} to {window[1]:g} ns of the run's {RUN_NS:g}"] if window else []),
        "figures": {"power_mw": total_mw, "macro_power_mw": sram_w * 1e3, "pad_power_mw": pad_w * 1e3,
                    "workload_ns": (window[1] - window[0]) if window else RUN_NS}}}}
    (folder / run / "report.json").write_text(json.dumps(report))


def run_script(folder, *extra, def_path=None):
    def_path = def_path or write_def(folder)
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--def", str(def_path), *extra],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_passing_runs(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1.4e-3)
    write_run(tmp_path, "two", 3.4e-3)
    result = run_script(tmp_path, "--report", str(tmp_path / "out" / "power_ratio.rpt"))
    assert result.returncode == 0
    assert "POWER RATIO PASS" in result.stdout
    table = (tmp_path / "out" / "power_ratio.rpt").read_text()
    assert "idle" in table and "0.140" in table and "0.340" in table


def test_sram_and_pads_left_out(tmp_path):
    # Large SRAM and pad power must not count: standard cells alone are 10% and 30% of full load.
    write_run(tmp_path, "workload", 10e-3, sram_w=1e-3, pad_w=1e-3)
    write_run(tmp_path, "idle", 1e-3, sram_w=50e-3, pad_w=50e-3)
    write_run(tmp_path, "two", 3e-3, sram_w=50e-3, pad_w=50e-3)
    assert run_script(tmp_path).returncode == 0


def test_idle_over_limit_fails(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1.6e-3)
    write_run(tmp_path, "two", 3e-3)
    result = run_script(tmp_path)
    assert result.returncode != 0
    assert "POWER RATIO FAIL" in result.stdout
    assert any(line.startswith("idle") and line.endswith("FAIL") for line in result.stdout.splitlines())


def test_two_over_limit_fails(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3)
    write_run(tmp_path, "two", 3.6e-3)
    assert run_script(tmp_path).returncode != 0


def test_missing_run_fails(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3)
    result = run_script(tmp_path)
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_unparsable_line_fails(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3)
    write_run(tmp_path, "two", 3e-3)
    table = tmp_path / "idle" / "power" / "instances.tsv"
    table.write_text(table.read_text() + "u_core.c\tsg13g2_inv_1\t0\t0\tnan?\n")
    assert run_script(tmp_path).returncode != 0


def test_wrong_bench_run_fails(tmp_path):
    # A power run made without -D load=two measures the workload again.
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3)
    write_run(tmp_path, "two", 3e-3, named="workload")
    result = run_script(tmp_path)
    assert result.returncode != 0
    assert "not test=two" in result.stdout


def test_failed_power_check_fails(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3, status="fail")
    write_run(tmp_path, "two", 3e-3)
    assert run_script(tmp_path).returncode != 0


def test_table_against_report_fails(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3)
    write_run(tmp_path, "two", 3e-3)
    report_path = tmp_path / "two" / "report.json"
    report = json.loads(report_path.read_text())
    report["checks"]["power"]["figures"]["power_mw"] *= 2
    report_path.write_text(json.dumps(report))
    assert run_script(tmp_path).returncode != 0


def test_whole_run_activity_fails(tmp_path):
    # A run without [power] from_ns and to_ns averages setup and gaps into full load.
    write_run(tmp_path, "workload", 10e-3, window=None)
    write_run(tmp_path, "idle", 1e-3)
    write_run(tmp_path, "two", 3e-3)
    result = run_script(tmp_path)
    assert result.returncode != 0
    assert "whole run workload" in result.stdout


def test_interval_in_table(tmp_path):
    write_run(tmp_path, "workload", 10e-3)
    write_run(tmp_path, "idle", 1e-3)
    write_run(tmp_path, "two", 3e-3)
    result = run_script(tmp_path)
    assert result.returncode == 0
    assert "1.20077e+06" in result.stdout and "36998.5" in result.stdout


# CLOCK NETWORK
CLOCK_COLUMN = 8  # run, from ns, to ns, length ns, total, SRAM, pad, cells mW, clock mW


def write_three_runs(folder):
    write_run(folder, "workload", 10e-3)
    write_run(folder, "idle", 1.4e-3)
    write_run(folder, "two", 3.4e-3)


def test_clock_column(tmp_path):
    print("CHECK clock mW is the clock buffer and the clock gate: a quarter of cells mW; the pad is left out")
    write_three_runs(tmp_path)
    result = run_script(tmp_path)
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert any(line.startswith("run ") and "cells mW   clock mW" in line for line in lines)
    rows = [line.split() for line in lines if line.split()[:1] in (["workload"], ["idle"], ["two"])]
    clock = {row[0]: float(row[CLOCK_COLUMN]) for row in rows}
    print(clock)
    assert clock == {"workload": 2.5, "idle": 0.35, "two": 0.85}
    assert any("2 instances driving 2 of the 3 + USE CLOCK nets" in line for line in lines)
    assert any("register clock pins not counted" in line for line in lines)


def test_def_without_clock_net_fails(tmp_path):
    print("CHECK a final DEF whose nets are all + USE SIGNAL fails")
    write_three_runs(tmp_path)
    result = run_script(tmp_path, def_path=write_def(tmp_path, nets=SIGNAL_NETS))
    assert result.returncode != 0
    assert "no net marked + USE CLOCK" in result.stdout


def test_missing_def_fails(tmp_path):
    print("CHECK a missing final DEF fails")
    write_three_runs(tmp_path)
    result = run_script(tmp_path, def_path=tmp_path / "none.def")
    assert result.returncode != 0
    assert "none.def: missing" in result.stdout


def test_def_without_nets_section_fails(tmp_path):
    print("CHECK a final DEF without a NETS section fails")
    write_three_runs(tmp_path)
    result = run_script(tmp_path, def_path=write_def(tmp_path, section=None))
    assert result.returncode != 0
    assert "no NETS section" in result.stdout


def test_clock_driver_not_in_table_fails(tmp_path):
    print("CHECK a clock-net driver of the DEF that no instance table holds fails")
    write_three_runs(tmp_path)
    nets = CLOCK_NETS + "    - clk_spare ( clkbuf_spare X ) ( u_core.a_reg CLK ) + USE CLOCK ;\n" + SIGNAL_NETS
    result = run_script(tmp_path, def_path=write_def(tmp_path, nets=nets))
    assert result.returncode != 0
    assert "not in the table, first clkbuf_spare" in result.stdout


def test_clock_net_without_driver_fails(tmp_path):
    print("CHECK a clock net with no connection on X, Y, GCLK, Q or a pad's p2c fails")
    write_three_runs(tmp_path)
    loads_only = "    - clk_odd ( u_core.a_reg CLK ) ( u_core.gen_station\\[2\\].u_bank.u_sram A_CLK ) + USE CLOCK ;\n"
    nets = CLOCK_NETS + loads_only + SIGNAL_NETS
    result = run_script(tmp_path, def_path=write_def(tmp_path, nets=nets))
    assert result.returncode != 0
    assert "clock net clk_odd has 0 drivers" in result.stdout
