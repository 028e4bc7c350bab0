import subprocess
import sys
from pathlib import Path

import docutils.core
import docutils.nodes

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tb" / "switch" / "switch_table.py"
CASES = ROOT / "tests" / "cases"


# the mux output's lines of the rate-switch runs at SS and FF, with the bench's switch lines and summaries
def fixture(corner, name):
    return (CASES / f"switch_{corner}_{name}").read_text()


def replace(text, changes):
    for old, new in changes:
        assert old in text, old
        text = text.replace(old, new)
    return text


def run(tmp_path, ss=(), ff=(), ss_report=(), ff_report=(), corners=("ss", "ff")):
    for corner, changes, report in (("ss", ss, ss_report), ("ff", ff, ff_report)):
        if corner not in corners:
            continue
        folder = tmp_path / f"run_{corner}"
        folder.mkdir()
        (folder / "sim.log").write_text(replace(fixture(corner, "sim.log"), changes))
        (folder / "report.txt").write_text(replace(fixture(corner, "report.txt"), report))
    output = tmp_path / "switch_test.rst"
    command = [sys.executable, str(SCRIPT), "--ss", str(tmp_path / "run_ss"), "--ff", str(tmp_path / "run_ff"),
               "--output", str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, output


def line_of(corner, start):
    return next(line for line in fixture(corner, "sim.log").splitlines() if line.startswith(start))


def assert_fails(code, output, table, *messages):
    assert code == 1, output
    assert "no table written" in output
    assert not table.exists()
    for message in messages:
        assert message in output, output


def test_complete_runs_write_the_table(tmp_path):
    code, output, table = run(tmp_path)
    assert code == 0, output
    text = table.read_text()
    rows = [line for line in text.splitlines() if line.startswith("   * - ")]
    assert len(rows) == 1 + 20 + 1
    assert rows[-1] == "   * - steady running"
    assert "   * - 0\n     - clk_dac_b\n" in text
    assert "   * - 19\n     - clk_dac_a\n" in text
    for corner in ("ss", "ff"):
        for line in fixture(corner, "report.txt").splitlines():
            if line.startswith(("Netlist: ", "Parasitics: ", "Delays: ", "Annotation: ")):
                assert f"* {line}\n" in text

    # the table reads as reStructuredText without a warning
    parsed = docutils.core.publish_doctree(text, settings_overrides={"report_level": 5, "halt_level": 5})
    messages = [node.astext() for node in parsed.findall(docutils.nodes.system_message) if node["level"] >= 2]
    assert not messages, messages


def test_truncated_log_fails(tmp_path):
    text = fixture("ss", "sim.log")
    cut = text.index("  switch 12 ")
    code, output, table = run(tmp_path, ss=((text[cut:], ""),))
    assert_fails(code, output, table, "ss: sim.log does not end with exit 0", "ss: no 'SWITCH MONITOR PASS' in sim.log",
                 "ss: 0 lines of the mux output summary in sim.log")


def test_missing_switch_fails(tmp_path):
    code, output, table = run(tmp_path, ff=((line_of("ff", "  switch 7 ") + "\n", ""),))
    assert_fails(code, output, table, "ff: switch lines for 0 1 2 3 4 5 6 8 9")


def test_missing_corner_fails(tmp_path):
    code, output, table = run(tmp_path, corners=("ss",))
    assert_fails(code, output, table, "run_ff/sim.log is missing", "run_ff/report.txt is missing")


def test_unparsed_line_fails(tmp_path):
    line = line_of("ss", "  mux output near hand-over 3 ")
    code, output, table = run(tmp_path, ss=((line, line.replace("shortest low ", "shortest low  ")),))
    assert_fails(code, output, table, "ss: sim.log line", "not read:   mux output near hand-over 3 ")


def test_failing_report_fails(tmp_path):
    code, output, table = run(tmp_path, ff_report=(("SWITCH PASS\n", "SWITCH FAIL\nfault: the monitor did not pass\n"),))
    assert_fails(code, output, table, "ff: report.txt starts with 'SWITCH FAIL', not SWITCH PASS")


def test_report_of_the_other_corner_fails(tmp_path):
    code, output, table = run(tmp_path, ss_report=((" at the ss corner,", " at the ff corner,"),))
    assert_fails(code, output, table, "ss: report.txt is not of the ss corner")


def test_short_phase_near_a_switch_fails(tmp_path):
    line = line_of("ff", "  mux output near hand-over 5 ")
    summary = line_of("ff", "SWITCH MONITOR mux output near hand-overs")
    shorter = line.replace("shortest low 371 ps", "shortest low 369 ps")
    code, output, table = run(tmp_path, ff=((line, shorter), (summary, summary.replace("shortest low 371", "shortest low 369"))))
    assert_fails(code, output, table, "ff: switch 5: low phase of 369 ps near the hand-over, limit 370 ps")


def test_short_steady_phase_fails(tmp_path):
    line = line_of("ss", "SWITCH MONITOR mux output steady running")
    code, output, table = run(tmp_path, ss=((line, line.replace("shortest high 371 ps", "shortest high 360 ps")),))
    assert_fails(code, output, table, "ss: steady high phase of 360 ps, limit 370 ps")


def test_late_alignment_fails(tmp_path):
    line = line_of("ss", "  switch 11 ")
    code, output, table = run(tmp_path, ss=((line, line.replace("aligned from 0 lane", "aligned from 201 lane")),))
    assert_fails(code, output, table, "ss: switch 11: aligned output after 201 lane cycles, limit 200")


def test_short_window_fails(tmp_path):
    line = line_of("ff", "  mux output near hand-over 19 ")
    code, output, table = run(tmp_path, ff=((line, line.replace(" and 32 after", " and 20 after")),))
    assert_fails(code, output, table, "ff: hand-over 19: 32 phases before and 20 after, 32 expected on each side")


def test_phases_that_do_not_add_up_fail(tmp_path):
    line = line_of("ss", "SWITCH MONITOR mux output steady running")
    count = line.split(": ")[1].split(" ")[0]
    code, output, table = run(tmp_path, ss=((line, line.replace(f": {count} phases", f": {int(count) - 2} phases")),))
    assert_fails(code, output, table, "do not make the")


def test_runs_of_two_databases_fail(tmp_path):
    line = next(line for line in fixture("ff", "report.txt").splitlines() if line.startswith("Netlist: "))
    sha = line.split("(sha256 ")[1][:16]
    code, output, table = run(tmp_path, ff_report=((sha, "0" * 16),))
    assert_fails(code, output, table, "the runs are not of one database")


def test_failing_run_removes_an_earlier_table(tmp_path):
    (tmp_path / "switch_test.rst").write_text("an earlier table\n")
    code, output, table = run(tmp_path, ss_report=(("SWITCH PASS\n", "SWITCH FAIL\n"),))
    assert_fails(code, output, table)
