"""Tests of scripts/bank_enable_check.py on synthetic VCDs judged against the model's states of real bench runs.

Station states of the run workload (model): station 0 is assigned from frame 41 and in window in frames 401 to 912.
The run idle assigns no station.
"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "bank_enable_check.py"
sys.path.insert(0, str(SCRIPT.parent))
import bank_enable_check  # noqa: E402

HALF_PS = 4167
FRAME = 60
RESET_CYCLES = 30


def synthetic_vcd(path, frames, enables=(), short_frame=None):
    """A VCD as the generated top writes it: enables holds (station, frame, cycle) with A_MEN = 1."""
    wanted = set(enables)
    lines = ["$timescale 1ps $end", " $scope module cric_vcd_top $end",
             '  $var wire 1 " clk $end', "  $var wire 1 # adc_cnv $end",
             "  $var wire 8 $ sram_men [7:0] $end", "  $var wire 8 % sram_clk [7:0] $end",
             " $upscope $end", "$enddefinitions $end", "#0", '0"', "0#", "b00000000 $", "b00000000 %"]
    time = HALF_PS
    cycles = [(-1, cycle) for cycle in range(RESET_CYCLES)]
    for frame in range(frames):
        length = FRAME - 1 if frame == short_frame else FRAME
        cycles += [(frame, cycle) for cycle in range(length)]
    cycles.append((frames, 0))
    for frame, cycle in cycles:
        men = sum(1 << station for station in range(8) if (station, frame, cycle) in wanted)
        lines += [f"#{time}", '1"', f"{int(frame >= 0 and cycle < 6):d}#", f"b{men:08b} $", f"b{men:08b} %"]
        lines += [f"#{time + HALF_PS}", '0"', "b00000000 %"]
        time += 2 * HALF_PS
    path.write_text("\n".join(lines) + "\n")
    return path


def judge(tmp_path, run, frames, enables=(), **options):
    vcd = synthetic_vcd(tmp_path / f"{run}.vcd", frames, enables, **options)
    result = subprocess.run([sys.executable, str(SCRIPT), "--runs", run, "--vcd", str(vcd)], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def force_enable(source, target, station, first_ps, last_ps):
    """Copy of a VCD with one bank's A_MEN held at 1 from first_ps to last_ps."""
    lines = source.read_text().splitlines()
    code = next(line.split()[3] for line in lines if line.split()[:1] == ["$var"] and line.split()[4] == "sram_men")
    output, actual, state, body = [], "0" * 8, "before", False
    mask = 1 << station

    def forced(value):
        return f"b{int(value, 2) | mask:08b} {code}"

    for line in lines:
        if line.startswith("$enddefinitions"):
            body = True
        if body and line.startswith("#"):
            time = int(line[1:])
            output.append(line)
            if state == "before" and time >= first_ps:
                state = "forcing"
                output.append(forced(actual))
            elif state == "forcing" and time >= last_ps:
                state = "after"
                output.append(f"b{actual} {code}")
            continue
        if body and line.startswith("b") and line.split()[1:] == [code]:
            actual = line.split()[0][1:].rjust(8, "0")
            if state == "forcing":
                line = forced(actual)
        output.append(line)
    target.write_text("\n".join(output) + "\n")
    return target


def test_enables_in_window_pass(tmp_path):
    result = judge(tmp_path, "workload", 403, [(0, 401, 0), (0, 401, 57), (0, 401, 58), (0, 402, 57)])
    assert result.returncode == 0
    assert "BANK ENABLE PASS" in result.stdout


def test_enable_outside_window_fails(tmp_path):
    result = judge(tmp_path, "workload", 403, [(0, 401, 0), (0, 300, 10)])
    assert result.returncode != 0
    assert "frame 300 cycle 10 (outside window)" in result.stdout


def test_enable_of_unassigned_bank_fails(tmp_path):
    result = judge(tmp_path, "workload", 403, [(0, 20, 3)])
    assert result.returncode != 0
    assert "(unassigned)" in result.stdout


def test_enable_in_idle_run_fails(tmp_path):
    result = judge(tmp_path, "idle", 50, [(3, 40, 57)])
    assert result.returncode != 0
    assert "bank 3" in result.stdout


def test_enable_during_reset_fails(tmp_path):
    result = judge(tmp_path, "idle", 5, [(2, -1, 7)])
    assert result.returncode != 0


def test_forced_copy_fails(tmp_path):
    passing = synthetic_vcd(tmp_path / "idle_pass.vcd", 20)
    forced = force_enable(passing, tmp_path / "idle.vcd", 6, 100 * 2 * HALF_PS, 110 * 2 * HALF_PS)
    for vcd, expected in ((passing, 0), (forced, 1)):
        result = subprocess.run([sys.executable, str(SCRIPT), "--runs", "idle", "--vcd", str(vcd)], capture_output=True, text=True)
        print(result.stdout)
        assert result.returncode == expected


def test_short_frame_fails(tmp_path):
    result = judge(tmp_path, "idle", 10, short_frame=4)
    assert result.returncode != 0
    assert "not 60" in result.stdout


def test_missing_vcd_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--runs", "idle", "--vcd", str(tmp_path / "none.vcd")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "missing" in result.stdout


def test_vcd_without_enables_fails(tmp_path):
    vcd = synthetic_vcd(tmp_path / "idle.vcd", 5)
    vcd.write_text(vcd.read_text().replace("sram_men", "other"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--runs", "idle", "--vcd", str(vcd)], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no sram_men" in result.stdout


def test_classes_of_enabled_cycles():
    states = object.__new__(bank_enable_check.StationStates)
    unassigned, assigned = [False] * 8, [False] + [True] * 7
    closed, open_1 = [False] * 8, [False, True] + [False] * 6
    states.frames = {0: (unassigned, closed, None), 1: (assigned, open_1, 1), 2: (assigned, open_1, None),
                     3: (assigned, closed, None), 4: (assigned, open_1, None), 5: (assigned, closed, None)}
    states.applied = {(5, 1)}
    states.last_frame = 5
    classify = states.classify
    assert classify(1, 0, 0) == bank_enable_check.UNASSIGNED
    assert classify(0, 2, 57) == bank_enable_check.UNASSIGNED
    assert classify(1, 1, 20) == bank_enable_check.REALIGN
    assert classify(1, 2, 57) == bank_enable_check.WINDOW
    assert classify(1, 3, 1) == bank_enable_check.REFRESH
    assert classify(1, 3, 2) == bank_enable_check.OUTSIDE
    assert classify(1, 5, 0) == bank_enable_check.CANCELLED
    assert classify(1, 6, 0) == bank_enable_check.UNMODELLED
    assert classify(1, -1, 0) == bank_enable_check.UNASSIGNED
