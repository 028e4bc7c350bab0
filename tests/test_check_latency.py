import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_latency.py"
# the testbench's latency run under Verilator, as it printed it
LOG = ROOT / "tests" / "cases" / "latency_run.log"


def run(tmp_path, *changes, pending=None):
    text = LOG.read_text()
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    path = tmp_path / "latency.log"
    path.write_text(text)
    command = [sys.executable, str(SCRIPT), "--log", str(path)]
    if pending:
        command += ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def every_lane(latency):
    return [(f"lane {lane}: latency 14 ", f"lane {lane}: latency {latency} ") for lane in range(4)] + \
        [("DAC offset 15 cycles", f"DAC offset {latency + 1} cycles")]


def test_logged_run_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "PASS equal: lane 0 14, lane 1 14, lane 2 14, lane 3 14 lane cycles" in output
    assert "PASS limit: at most 14 lane cycles, the specification's limit is 16" in output


def test_latency_at_the_limit_passes(tmp_path):
    code, output = run(tmp_path, *every_lane(16))
    assert code == 0, output
    assert "PASS limit: at most 16 lane cycles" in output


def test_latency_over_the_limit_fails(tmp_path):
    code, output = run(tmp_path, *every_lane(17))
    assert code == 1
    assert "PASS equal" in output
    assert "FAIL limit: at most 17 lane cycles" in output


def test_one_lane_different_fails(tmp_path):
    code, output = run(tmp_path, ("lane 2: latency 14 ", "lane 2: latency 15 "))
    assert code == 1
    assert "FAIL equal: lanes differ: lane 0 14, lane 1 14, lane 2 15, lane 3 14" in output


def test_lane_without_offset_fails(tmp_path):
    code, output = run(tmp_path, ("lane 1: latency 14 ", "lane 1: latency -1 "))
    assert code == 1
    assert "FAIL equal: no single offset explains lane 1" in output
    assert "FAIL limit: at most 14 lane cycles, none found in lane 1" in output


def test_ambiguous_offset_fails(tmp_path):
    code, output = run(tmp_path, ("lane 3: latency 14 lane cycles, 0 other", "lane 3: latency 14 lane cycles, 2 other"))
    assert code == 1
    assert "FAIL equal: lane 3 is also explained by 2 other offsets" in output


def test_cycles_lost_at_the_rate_switch_fail(tmp_path):
    code, output = run(tmp_path, (": 0 lane cycles not seen", ": 2 lane cycles not seen"))
    assert code == 1
    assert "FAIL equal: 2 lane cycles lost at the rate switch" in output


def test_run_at_one_rate_fails(tmp_path):
    code, output = run(tmp_path, ("  rate switch at lane cycle 4216: 0 lane cycles not seen by the bench\n", ""))
    assert code == 1
    assert "FAIL equal: no rate switch, so only one rate was run" in output


def test_second_epoch_fails(tmp_path):
    epoch = "  epoch at lane cycle 2: DAC offset 15 cycles from NCO cycle 0 (4 offsets fit 200 cycles), realign word 0\n"
    code, output = run(tmp_path, (epoch, epoch + epoch.replace("lane cycle 2:", "lane cycle 5000:")))
    assert code == 1
    assert "FAIL equal: 2 epochs, want one across both rates" in output


def test_wrong_output_fails(tmp_path):
    code, output = run(tmp_path, ("0 cycles wrong (0 samples)", "3 cycles wrong (40 samples)"))
    assert code == 1
    assert "FAIL equal: 3 of 7041 lane cycles wrong" in output


def test_listed_miss_stays_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("latency.txrs_top.limit  listed for the test\n")
    code, output = run(tmp_path, *every_lane(17), pending=pending)
    assert code == 0
    assert "OPEN limit" in output


def test_missing_lane_line_fails(tmp_path):
    code, output = run(tmp_path, ("  lane 3: latency 14 lane cycles, 0 other offsets fit\n", ""))
    assert code == 1
    assert "FAIL input: latency lines for lanes [0, 1, 2], want 0 to 3" in output


def test_unparsed_line_fails(tmp_path):
    code, output = run(tmp_path, ("  lane 3: latency 14 lane cycles", "  lane 3: latency 14 cycles"))
    assert code == 1
    assert "FAIL input" in output and ":12: cannot parse 'lane 3: latency 14 cycles, 0 other offsets fit'" in output


def test_unfinished_run_fails(tmp_path):
    text = LOG.read_text()
    cut = text[text.index("run latency: 27 checks"):]
    code, output = run(tmp_path, (cut, "BENCH FAIL watchdog after 100000 ns in run latency\n"))
    assert code == 1
    assert "FAIL input" in output and "no summary line" in output


def test_failing_run_fails(tmp_path):
    code, output = run(tmp_path, ("  output check:", "BENCH FAIL STEP_EFF read 0x0\n  output check:"))
    assert code == 1
    assert "FAIL input: the latency run reports failures, so its figures are not judged: STEP_EFF read 0x0" in output


def test_log_of_another_run_fails(tmp_path):
    code, output = run(tmp_path, ("run latency, seed 1", "run workload, seed 1"))
    assert code == 1
    assert "FAIL input" in output and "0 headers of a latency run" in output


def test_missing_log_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--log", str(tmp_path / "absent.log")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "FAIL input: cannot read" in result.stdout
