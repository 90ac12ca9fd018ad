"""Tests of scripts/stage_inputs_check.py: the flow's stamps pass; a stamp without a sourced file fails."""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "stage_inputs_check.py"


def run(flow_mk):
    return subprocess.run([sys.executable, str(SCRIPT), "--flow-mk", str(flow_mk), "--flow-dir", str(ROOT / "flow")],
                          capture_output=True, text=True)


def test_flow_stamps_list_every_sourced_script():
    result = run(ROOT / "flow" / "flow.mk")
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "STAGE INPUTS PASS" in result.stdout


def test_stamp_without_sourced_script_fails(tmp_path):
    text = (ROOT / "flow" / "flow.mk").read_text()
    hold = text.index("HOLD_INPUTS :=")
    bad = text[:hold] + text[hold:].replace("$(FLOW_DIR)/eco_common.tcl ", "", 1)
    assert bad != text, "flow.mk's HOLD_INPUTS no longer lists eco_common.tcl: test input not made"
    flow_mk = tmp_path / "flow.mk"
    flow_mk.write_text(bad)
    result = run(flow_mk)
    print(result.stdout)
    assert result.returncode != 0
    assert "MISSING HOLD_INPUTS: eco_common.tcl" in result.stdout


def test_no_inputs_definition_fails(tmp_path):
    flow_mk = tmp_path / "flow.mk"
    flow_mk.write_text("# no stage stamps\n")
    result = run(flow_mk)
    assert result.returncode != 0
    assert "no *_INPUTS definition" in result.stderr
