"""Tests of scripts/utilisation.py with a stand-in for OpenROAD that prints a synthetic database dump."""
import os
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "utilisation.py"
sys.path.insert(0, str(SCRIPT.parent))
import utilisation  # noqa: E402

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def dump(core=1000.0, srams=8, extra=()):
    """Core 1000 um2; 100 cells of 2 um2; SRAMs of 40 um2; fill, decap, pads and bond pads that must not count."""
    rows = [("core", f"{core}"),
            ("master", "sg13g2_nand2_1", "CORE", "0", "2.0", "100"),
            ("master", SRAM, "BLOCK", "1", "40.0", f"{srams}"),
            ("master", "sg13g2_fill_1", "CORE_SPACER", "0", "1.0", "300"),
            ("master", "sg13g2_decap_8", "CORE_SPACER", "0", "8.0", "30"),
            ("master", "sg13g2_IOPadIn", "PAD_INPUT", "0", "5000.0", "22"),
            ("master", "bondpad_70x70", "COVER", "0", "4900.0", "59"), *extra]
    return "".join("UTILISATION\t" + "\t".join(row) + "\n" for row in rows)


def run_with_dump(tmp_path, text, exit_code=0):
    """Runs the script with OPENROAD set to a stand-in that prints text."""
    (tmp_path / "dump.txt").write_text(text)
    fake = tmp_path / "openroad"
    fake.write_text(f"#!/bin/sh\ncat {tmp_path / 'dump.txt'}\nexit {exit_code}\n")
    fake.chmod(0o755)
    (tmp_path / "chip.odb").write_text("stand-in")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "chip.odb")], capture_output=True, text=True,
                            env={**os.environ, "OPENROAD": str(fake)})
    print(result.stdout, result.stderr)
    return result


def test_summary_leaves_out_fill_decap_and_pads():
    summary = utilisation.summarise(*utilisation.read_dump(dump()))
    assert summary["cells"] == 100
    assert summary["cell_area"] == 200.0
    assert summary["sram_area"] == 320.0
    assert abs(summary["utilisation"] - 52.0) < 1e-9


def test_script_prints_utilisation(tmp_path):
    result = run_with_dump(tmp_path, dump())
    assert result.returncode == 0
    assert "52.0" in result.stdout and "UTILISATION PASS" in result.stdout


def test_missing_database_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.odb")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_openroad_failure_fails(tmp_path):
    result = run_with_dump(tmp_path, dump(), exit_code=3)
    assert result.returncode != 0
    assert "OpenROAD failed" in result.stdout


def test_unreadable_dump_fails(tmp_path):
    result = run_with_dump(tmp_path, dump() + "UTILISATION\tmaster\tbroken\n")
    assert result.returncode != 0


def test_empty_dump_fails(tmp_path):
    result = run_with_dump(tmp_path, "nothing\n")
    assert result.returncode != 0


def test_wrong_sram_count_fails(tmp_path):
    result = run_with_dump(tmp_path, dump(srams=6))
    assert result.returncode != 0
    assert "not 8" in result.stdout


def test_other_macro_fails(tmp_path):
    result = run_with_dump(tmp_path, dump(extra=[("master", "RM_IHPSG13_1P_64x64_c2_bm_bist", "BLOCK", "1", "9.0", "1")]))
    assert result.returncode != 0
