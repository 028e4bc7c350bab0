import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run(drc="route_drc_none.rpt", log="route_grt.log", final="route_final.rpt", pending=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_route.py"), "--level", "txrs_lane",
               "--drc", str(CASES / drc), "--global-route-log", str(CASES / log), "--final-report", str(CASES / final)]
    if pending:
        command += ["--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_route_passes():
    result = run()
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


def test_drc_marker_fails():
    result = run(drc="route_drc_one.rpt")
    assert result.returncode == 1
    assert "FAIL drc: 1 router DRC markers" in result.stdout


def test_overflow_fails():
    result = run(log="route_grt_overflow.log")
    assert result.returncode == 1
    assert "FAIL overflow" in result.stdout


def test_negative_slack_fails():
    result = run(final="route_final_setup.rpt")
    assert result.returncode == 1
    assert "FAIL setup" in result.stdout


def test_missing_report_line_fails():
    result = run(final="route_final_truncated.rpt")
    assert result.returncode != 0
    assert "no line for hold" in (result.stdout + result.stderr)


def test_listed_miss_stays_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("route.txrs_lane.overflow  listed for the test\n")
    result = run(log="route_grt_overflow.log", pending=pending)
    assert result.returncode == 0
    assert "OPEN overflow" in result.stdout


def test_last_route_of_the_stage_decides():
    result = run(log="route_grt_stages.log")
    assert result.returncode == 0, result.stdout
    assert "PASS overflow: 0 tracks" in result.stdout


def test_overflow_after_incremental_route_fails():
    result = run(log="route_grt_stages_overflow.log")
    assert result.returncode == 1
    assert "FAIL overflow: 6 tracks" in result.stdout


def test_route_without_outcome_fails():
    result = run(log="route_grt_stages_undecided.log")
    assert result.returncode != 0
    assert "shows no overflow figure" in (result.stdout + result.stderr)
