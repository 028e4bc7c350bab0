import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_cells.py"


def placed_def(path, masters, declared=None, end=True):
    rows = [f"    - cell_{index} {master} + PLACED ( {1080 + 54 * index} 1080 ) N ;"
            for index, master in enumerate(masters)]
    text = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN txrs_lane ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
        f"COMPONENTS {len(masters) if declared is None else declared} ;", *rows, "END COMPONENTS",
        *(["END DESIGN"] if end else []), ""])
    path.write_text(text)
    return path


def run(path, level="txrs_lane", pending=None):
    command = [sys.executable, str(SCRIPT), "--level", level, "--def", str(path)]
    if pending:
        command += ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout


def mix(slvt, rvt, lvt=0, extra=()):
    return (["INVx1_ASAP7_75t_SL"] * slvt + ["NAND2xp33_ASAP7_75t_R"] * rvt + ["BUFx2_ASAP7_75t_L"] * lvt
            + list(extra))


def test_low_share_passes(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", mix(2, 6, 2)))
    assert code == 0, output
    assert "cells: RVT 6 (60.0%), LVT 2 (20.0%), SLVT 2 (20.0%), 10 in all" in output
    assert "PASS slvt: 2 of 10 cells are SLVT (20.0%)" in output


def test_share_at_the_limit_passes(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", mix(7, 18)))
    assert code == 0, output
    assert "PASS slvt: 7 of 25 cells are SLVT (28.0%)" in output


def test_share_over_the_limit_fails(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", mix(3, 7)))
    assert code == 1
    assert "FAIL slvt: 3 of 10 cells are SLVT (30.0%)" in output


def test_fill_tap_and_decap_are_not_counted(tmp_path):
    # counted with the fill, the share would be 15%
    extra = ["FILLERxp5_ASAP7_75t_R"] * 6 + ["DECAPx1_ASAP7_75t_R"] * 2 + ["TAPCELL_ASAP7_75t_R"] * 2
    code, output = run(placed_def(tmp_path / "a.def", mix(3, 7, extra=extra)))
    assert code == 1
    assert "not counted: 6 fill, 2 decap, 2 tap cells" in output
    assert "FAIL slvt: 3 of 10 cells are SLVT (30.0%)" in output


def test_macros_and_partitions_are_not_counted(tmp_path):
    extra = ["fakeregfile_128x64"] * 2 + ["txrs_lane"] * 4
    code, output = run(placed_def(tmp_path / "a.def", mix(2, 8, extra=extra)), level="txrs_top")
    assert code == 0, output
    assert ", 2 fakeregfile_128x64, 4 txrs_lane" in output
    assert "PASS slvt: 2 of 10 cells" in output


def test_listed_miss_stays_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("cells.txrs_lane.slvt  listed for the test\n")
    code, output = run(placed_def(tmp_path / "a.def", mix(3, 7)), pending=pending)
    assert code == 0
    assert "OPEN slvt" in output


def test_kit_cell_without_lef_fails(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", mix(1, 7, extra=["INVx1_ASAP7_75t_SRAM"])))
    assert code == 1
    assert "FAIL input: INVx1_ASAP7_75t_SRAM is in no LEF" in output


def test_only_fill_fails(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", ["FILLERxp5_ASAP7_75t_R"] * 4))
    assert code == 1
    assert "FAIL input" in output and "holds no standard cells" in output


def test_short_component_list_fails(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", mix(1, 7), declared=9))
    assert code == 1
    assert "FAIL input: COMPONENTS declares 9 instances and lists 8" in output


def test_truncated_def_fails(tmp_path):
    code, output = run(placed_def(tmp_path / "a.def", mix(1, 7), end=False))
    assert code == 1
    assert "FAIL input: the DEF ends without END DESIGN" in output


def test_missing_def_fails(tmp_path):
    code, output = run(tmp_path / "absent.def")
    assert code == 1
    assert "FAIL input" in output


def test_component_without_master_fails(tmp_path):
    path = placed_def(tmp_path / "a.def", mix(1, 7))
    path.write_text(path.read_text().replace("- cell_3 NAND2xp33_ASAP7_75t_R +", "- cell_3 +"))
    code, output = run(path)
    assert code == 1
    assert "FAIL input: cannot parse component '- cell_3 + PLACED" in output
