import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_shift_exceptions.py"

NETLIST = """module txrs_top (scan_en, scan_in, clk, d, q);
  input scan_en;
  input scan_in;
  input clk;
  input d;
  output q;
  wire se_buffered;
  wire se_inverted;
  wire se_pair_a;
  wire se_pair_b;
  wire gclk;
  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se_buffered));
  INVx1_ASAP7_75t_R se_inverter (.A(scan_en), .Y(se_inverted));
  CKINVDCx20_ASAP7_75t_R se_clock_inverter (.A(scan_en), .Y(se_pair_a));
  INVx2_ASAP7_75t_R se_pair_inverter (.A(se_pair_a), .Y(se_pair_b));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(d), .SE(se_buffered), .GCLK(gclk));
  SDFHx1_ASAP7_75t_L flop (.CLK(gclk), .D(d), .SE(SE_NET), .SI(scan_in), .QN(q));
endmodule
"""


def liberty():
    home = os.environ.get("FLOW_HOME")
    assert home, "FLOW_HOME must point at the flow with the asap7 platform"
    folder = Path(home) / "platforms" / "asap7" / "lib" / "NLDM"
    return [str(folder / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib") for vt in ("LVT", "RVT")]


def run(tmp_path, se_net):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST.replace("SE_NET", se_net))
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--liberty", *liberty()],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_enable_through_buffers_passes(tmp_path):
    code, output = run(tmp_path, "se_buffered")
    assert code == 0, output
    assert "2 SE pins reached from scan_en through buffers and inverter pairs" in output, output


def test_enable_through_an_inverter_fails(tmp_path):
    code, output = run(tmp_path, "se_inverted")
    assert code == 1, output
    assert "FAIL flop (SDFHx1_ASAP7_75t_L): SE is not driven from scan_en" in output, output


def test_missing_liberty_cell_fails(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST.replace("SE_NET", "se_buffered").replace("SDFHx1_ASAP7_75t_L", "SDFHx9_ASAP7_75t_L"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--liberty", *liberty()],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout
    assert "SDFHx9_ASAP7_75t_L: not found in the Liberty files" in result.stdout


def test_enable_through_a_clock_inverter_pair_passes(tmp_path):
    code, output = run(tmp_path, "se_pair_b")
    assert code == 0, output


def test_enable_through_one_clock_inverter_fails(tmp_path):
    code, output = run(tmp_path, "se_pair_a")
    assert code == 1, output
    assert "FAIL flop (SDFHx1_ASAP7_75t_L): SE is not driven from scan_en" in output, output
