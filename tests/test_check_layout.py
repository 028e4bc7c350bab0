import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_layout.py"
CASES = ROOT / "tests" / "cases"

# the lane abstract of the small top cases, with two chains, and a block of
# test logic that stands for the top's cells so that few instances fill the area
BLOCK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO txrs_lane
  CLASS BLOCK ;
  SIZE 34 BY 75.54 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN dac_data[0]
    DIRECTION OUTPUT ;
  END dac_data[0]
END txrs_lane
MACRO txrs_test_logic
  CLASS CORE ;
  SIZE 21 BY 2.7 ;
END txrs_test_logic
END LIBRARY
"""

LANE_OPTIONS = ["--level", "txrs_lane", "--chains", "2", "--chain-length", "2", "3"]
TOP_OPTIONS = ["--level", "txrs_top", "--chains", "2", "--chain-length", "3", "5"]


@pytest.fixture
def setup(tmp_path):
    lane_lef = tmp_path / "txrs_lane.lef"
    lane_lef.write_text(BLOCK_LEF)
    configs = {}
    for name, layer in (("txrs_lane", "M6"), ("txrs_top", "M7"), ("wrong", "M8")):
        configs[name] = tmp_path / f"{name}.mk"
        configs[name].write_text(f"export MIN_ROUTING_LAYER = M2\nexport MAX_ROUTING_LAYER = {layer}\n")
    return {"lane_lef": lane_lef, "configs": configs, "tmp": tmp_path}


def run(arguments, environment=None):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True,
                            timeout=120, env=environment)
    checks = {}
    for line in result.stdout.splitlines():
        status, rest = line.split(" ", 1)
        name = rest.split(":", 1)[0]
        checks.setdefault(name, []).append(status)
    return result.returncode, checks, result.stdout


def lane(setup, case, *extra, config="txrs_lane"):
    return run([*LANE_OPTIONS, "--def", str(CASES / f"layout_lane_{case}.def"),
                "--config", str(setup["configs"][config]), *extra])


def top(setup, case, *extra, config="txrs_top", lane_lef=True):
    lefs = ["--lane-lef", str(setup["lane_lef"] if lane_lef else setup["tmp"] / "absent.lef")]
    return run([*TOP_OPTIONS, "--def", str(CASES / f"layout_top_{case}.def"),
                "--config", str(setup["configs"][config]), *lefs, *extra])


def statuses(checks):
    return {status for values in checks.values() for status in values}


def test_platform_lefs_exist():
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME must point at the flow with the asap7 platform"
    assert (Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef").is_file()


def test_lane_good_passes(setup):
    code, checks, output = lane(setup, "good")
    assert code == 0, output
    assert statuses(checks) == {"PASS", "SKIP"}
    assert checks["routed-layers"] == ["SKIP"]
    for name in ("utilization", "pins", "chains", "routing-layers"):
        assert checks[name] == ["PASS"], output


def test_top_good_passes(setup):
    code, checks, output = top(setup, "good")
    assert code == 0, output
    for name in ("utilization", "outline", "keepout-cells", "keepout-pins", "keepout-blockages", "keepout-grid",
                 "pins", "fifo-macros", "lanes", "channels", "chains", "routing-layers"):
        assert checks[name] == ["PASS"], output
    assert checks["keepout-wires"] == ["SKIP"]
    assert "8 through the lanes' scan ports" in output


def test_routed_cases_pass(setup):
    code, checks, output = lane(setup, "routed", "--stage", "routed")
    assert code == 0 and checks["routed-layers"] == ["PASS"], output
    assert checks["utilization"] == ["INFO"] and "routed" in output, output
    code, checks, output = top(setup, "routed", "--stage", "routed")
    assert code == 0, output
    assert checks["keepout-wires"] == ["PASS"] and checks["routed-layers"] == ["PASS"], output


def test_unstitched_chains_fail_unless_stage_says_so(setup):
    code, checks, output = lane(setup, "unstitched")
    assert code == 1 and checks["chains"] == ["FAIL"], output
    assert "not stitched" in output
    code, checks, output = lane(setup, "unstitched", "--stage", "placed-unstitched")
    assert code == 0, output
    assert checks["chains"] == ["SKIP"] and "not checked" in output


@pytest.mark.parametrize("case, check", [
    ("util_high", "utilization"),
    ("util_low", "utilization"),
    ("pin_edge", "pins"),
    ("clock_off", "pins"),
    ("dac_order", "pins"),
    ("chain_long", "chains"),
    ("no_nets", "input"),
])
def test_lane_bad_case_fails(setup, case, check):
    code, checks, output = lane(setup, case)
    assert code == 1, output
    assert "FAIL" in checks[check], output


@pytest.mark.parametrize("case, check", [
    ("outline", "outline"),
    ("keepout_macro", "keepout-cells"),
    ("keepout_pin", "keepout-pins"),
    ("no_blockages", "keepout-blockages"),
    ("pin_edge", "pins"),
    ("dac_order", "pins"),
    ("orient", "fifo-macros"),
    ("wide_channel", "lanes"),
    ("wide_route_channel", "channels"),
    ("sync_end", "chains"),
    ("chain_mixed", "chains"),
    ("clock_open", "chains"),
])
def test_top_bad_case_fails(setup, case, check):
    code, checks, output = top(setup, case)
    assert code == 1, output
    assert checks[check] == ["FAIL"], output


def test_top_chain_mixing_domains_is_named(setup):
    code, checks, output = top(setup, "chain_mixed")
    assert code == 1, output
    assert "chain 1 mixes clock domains: u_clocks.u_host_test_mux.u_select (1), " \
           "u_clocks.u_rx_test_mux.u_select (4)" in output, output


def test_top_chains_follow_the_clock_through_the_gate(setup):
    code, checks, output = top(setup, "good")
    assert code == 0, output
    assert "u_clocks.u_host_test_mux.u_select 5 flops on chain 0" in output, output
    assert "u_clocks.u_rx_test_mux.u_select 5 flops on chain 1" in output, output


def test_top_length_floor_binds_only_in_a_large_domain(setup):
    # two domains of 5 flops, below a floor of 6, so their chains of 5 may stay short and are listed
    code, checks, output = top(setup, "good", "--chain-length", "6", "8")
    assert code == 0 and checks["chains"] == ["PASS"], output
    assert "shorter than 6 in a domain of fewer flops: chain 0 of 5" in output, output
    # one domain of 10 flops in two chains of 5, which the floor of 6 binds
    code, checks, output = top(setup, "one_domain")
    assert code == 0 and checks["chains"] == ["PASS"], output
    code, checks, output = top(setup, "one_domain", "--chain-length", "6", "8")
    assert code == 1 and checks["chains"] == ["FAIL"], output
    assert "chain 0 has 5 flops, below 6, in u_clocks.u_host_test_mux.u_select of 10 flops" in output, output


def test_routed_faults_fail(setup):
    code, checks, output = lane(setup, "routed_m7", "--stage", "routed")
    assert code == 1 and checks["routed-layers"] == ["FAIL"], output
    code, checks, output = top(setup, "routed_bad", "--stage", "routed")
    assert code == 1, output
    for name in ("keepout-grid", "keepout-wires", "routed-layers"):
        assert checks[name] == ["FAIL"], output
    assert "VDD on M8" in output and "c0_1 on M8" in output


def test_routed_stage_without_wires_fails(setup):
    code, checks, output = lane(setup, "good", "--stage", "routed")
    assert code == 1 and checks["routed-layers"] == ["FAIL"], output


def test_wrong_or_missing_config_fails(setup):
    code, checks, output = lane(setup, "good", config="wrong")
    assert code == 1 and checks["routing-layers"] == ["FAIL"], output
    code, checks, output = run([*LANE_OPTIONS, "--def", str(CASES / "layout_lane_good.def")])
    assert code == 1 and checks["routing-layers"] == ["FAIL"], output


def test_missing_lef_fails(setup):
    code, checks, output = top(setup, "good", lane_lef=False)
    assert code == 1 and checks["input"] == ["FAIL"], output
    assert "absent.lef" in output
    code, checks, output = top(setup, "good", "--lane-lef", str(CASES / "layout_lane_good.def"))
    assert code == 1 and "no LEF for 2 masters: txrs_lane, txrs_test_logic" in output, output


def test_missing_flow_home_fails(setup):
    environment = {key: value for key, value in os.environ.items() if key != "FLOW_HOME"}
    code, checks, output = run([*LANE_OPTIONS, "--def", str(CASES / "layout_lane_good.def")], environment)
    assert code == 1 and checks["input"] == ["FAIL"], output


def test_missing_or_truncated_def_fails(setup):
    code, checks, output = run([*LANE_OPTIONS, "--def", str(setup["tmp"] / "absent.def")])
    assert code == 1 and checks["input"] == ["FAIL"], output
    truncated = setup["tmp"] / "truncated.def"
    truncated.write_text((CASES / "layout_lane_good.def").read_text().split("NETS 11 ;")[0])
    code, checks, output = run([*LANE_OPTIONS, "--def", str(truncated),
                                "--config", str(setup["configs"]["txrs_lane"])])
    assert code == 1 and checks["input"] == ["FAIL"], output


def cloned_root(tmp_path, clone_source):
    # the good top with f1 moved to a copy of the clk_host test mux, whose B2 comes from clone_source
    text = (CASES / "layout_top_good.def").read_text()
    original = "u_clocks.u_host_test_mux.u_select"
    clone = "clone_1_u_clocks_u_host_test_mux_u_select"
    text = text.replace("COMPONENTS 61 ;", "COMPONENTS 62 ;")
    text = text.replace("END COMPONENTS", f"    - {clone} AO22x2_ASAP7_75t_R + PLACED ( 171180 43200 ) N ;\nEND COMPONENTS")
    lines = []
    for line in text.splitlines():
        if line.lstrip().startswith("- ") and f"( {original} " in line and " Y )" not in line.split(original)[1][:4]:
            for pin in ("A1", "A2", "B1", "B2"):
                if f"( {original} {pin} )" in line and not (pin == "B2" and clone_source != "clk_host"):
                    line = line.replace(f"( {original} {pin} )", f"( {original} {pin} ) ( {clone} {pin} )")
        if line.lstrip().startswith(f"- {clone_source} ") and clone_source != "clk_host":
            line = line.replace(" + USE", f" ( {clone} B2 ) + USE")
        if line.lstrip().startswith("- clk_host_muxed "):
            line = line.replace(" ( f1 CLK )", "")
            line += f"\n    - clk_host_copy ( {clone} Y ) ( f1 CLK ) + USE CLOCK ;"
        lines.append(line)
    text = "\n".join(lines) + "\n"
    text = text.replace("NETS 39 ;", "NETS 40 ;")
    path = tmp_path / f"layout_top_clone_{clone_source}.def"
    path.write_text(text)
    return path


def test_top_copy_of_a_clock_root_stays_in_its_domain(setup):
    path = cloned_root(setup["tmp"], "clk_host")
    code, checks, output = run([*TOP_OPTIONS, "--def", str(path), "--config", str(setup["configs"]["txrs_top"]),
                                "--lane-lef", str(setup["lane_lef"])])
    assert code == 0, output
    assert "u_clocks.u_host_test_mux.u_select 5 flops on chain 0" in output, output


def test_top_copy_fed_by_another_clock_is_another_domain(setup):
    path = cloned_root(setup["tmp"], "clk_rx")
    code, checks, output = run([*TOP_OPTIONS, "--def", str(path), "--config", str(setup["configs"]["txrs_top"]),
                                "--lane-lef", str(setup["lane_lef"])])
    assert code == 1, output
    assert checks["chains"] == ["FAIL"], output
    # the copy now takes the receive clock's sources, so its flop joins the receive domain
    assert "chain 0 mixes clock domains: u_clocks.u_host_test_mux.u_select (4), " \
           "u_clocks.u_rx_test_mux.u_select (1)" in output, output
