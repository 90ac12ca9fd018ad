"""Tests of scripts/signoff_then_checks.sh with a stand-in for make.

The stand-in's sign-off run prints a lock line, then (optionally) an rtl line 2 s later, then ends 4 s
after that; its own checks and views print the time at which they start.
"""
import os
import pathlib
import subprocess

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "signoff_then_checks.sh"

FAKE_MAKE = """#!/bin/sh
case "$*" in
  signoff-record)
    echo "PASS  lock         2 of 2 items passed, 0 s"; sleep 2
    if [ "$FAKE_RTL" = 1 ]; then echo "PASS  rtl          7 of 7 items passed, 2 s"; fi
    sleep 4; echo "signoff ended $(date +%s)"
    exit $FAKE_SIGNOFF_RC ;;
  "-k -j 2 own-checks views") echo "checks started $(date +%s)"; exit $FAKE_CHECKS_RC ;;
  *) echo "unexpected arguments: $*"; exit 3 ;;
esac
"""


def run(tmp_path, rtl, signoff_rc, checks_rc):
    fake = tmp_path / "fake_make"
    fake.write_text(FAKE_MAKE)
    fake.chmod(0o755)
    env = dict(os.environ, FAKE_RTL=str(rtl), FAKE_SIGNOFF_RC=str(signoff_rc), FAKE_CHECKS_RC=str(checks_rc),
               POLL_SECONDS="1")
    result = subprocess.run([str(SCRIPT), str(fake), str(tmp_path / "signoff.log")], env=env,
                            capture_output=True, text=True, timeout=60)
    print(f"rtl line {rtl}, sign-off status {signoff_rc}, checks status {checks_rc}: exit {result.returncode}")
    print(result.stdout)
    return result


def stamp(output, word):
    for line in output.splitlines():
        if line.startswith(word):
            return int(line.split()[-1])
    raise AssertionError(f"no line starting with {word!r} in the output")


def test_checks_start_after_rtl_before_signoff_ends(tmp_path):
    result = run(tmp_path, rtl=1, signoff_rc=0, checks_rc=0)
    assert result.returncode == 0
    assert stamp(result.stdout, "checks started") < stamp(result.stdout, "signoff ended")


def test_no_rtl_line_checks_start_after_signoff(tmp_path):
    result = run(tmp_path, rtl=0, signoff_rc=2, checks_rc=0)
    assert result.returncode == 1
    assert "sign-off run ended with no rtl line" in result.stdout
    assert stamp(result.stdout, "checks started") >= stamp(result.stdout, "signoff ended")


def test_signoff_failure_fails_target(tmp_path):
    result = run(tmp_path, rtl=1, signoff_rc=1, checks_rc=0)
    assert result.returncode == 1
    assert "sign-off run status 1" in result.stdout


def test_checks_failure_fails_target(tmp_path):
    result = run(tmp_path, rtl=1, signoff_rc=0, checks_rc=1)
    assert result.returncode == 1
    assert "own checks and views status 1" in result.stdout
