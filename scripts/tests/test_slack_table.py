"""Tests of scripts/slack_table.py on small synthetic sign-off reports."""
import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "slack_table.py"


def run_table(tmp_path, report):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def slack_report(items):
    return {"name": "cric", "verdict": "OPEN", "checks": {"slack": {"status": "open", "items": items}}}


def test_rows_by_mode_and_corner(tmp_path):
    result = run_table(tmp_path, slack_report([
        {"name": "setup/func/slow", "status": "fail",
         "text": "-0.092922 ns (at least 0), a/Q to b/D; 21 of 18608 endpoints miss, by 0.6911 ns in all"},
        {"name": "hold/shift/fast", "status": "pass", "text": "0.030283 ns (at least 0), c/Q to d/D"},
        {"name": "recovery/func/slow", "status": "pass", "text": "1.0 ns (at least 0), e/Q to f/RESET_B"}]))
    print(result.stdout)
    assert result.returncode == 0
    rows = result.stdout.splitlines()[2:]
    assert len(rows) == 2, "only setup and hold items become rows"
    # rows sort by mode, then corner, then kind
    assert rows[0].split()[:5] == ["setup", "func", "slow", "-0.093", "fail"]
    assert "21 of 18608 endpoints miss" in rows[0]
    assert rows[1].split()[:5] == ["hold", "shift", "fast", "0.030", "pass"]


def test_fails_on_unparsed_item(tmp_path):
    result = run_table(tmp_path, slack_report([{"name": "setup/func/slow", "status": "pass", "text": "garbage"}]))
    print(result.stderr)
    assert result.returncode != 0
    assert "unparsed item text" in result.stderr


def test_fails_without_slack_check(tmp_path):
    result = run_table(tmp_path, {"name": "cric", "checks": {}})
    assert result.returncode != 0
    assert "no slack check" in result.stderr


def test_fails_without_setup_or_hold(tmp_path):
    result = run_table(tmp_path, slack_report([
        {"name": "recovery/func/slow", "status": "pass", "text": "1.0 ns (at least 0), e/Q to f/RESET_B"}]))
    assert result.returncode != 0
    assert "no setup or hold item" in result.stderr
