import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LANE_CLOCK = {"full": "clk_dac_a", "reduced": "clk_dac_b"}


def latency_block(clock, pins):
    rising = [pin for pin in pins if pin[1] == "register"]
    low = min(pin[2] for pin in rising)
    high = max(pin[3] for pin in rising)
    return [f"Clock {clock}", "rise -> rise", "    min     max", "  0.000   0.000 source latency",
            f"{low:.3f}         network latency a/CLK", f"        {high:.3f} network latency b/CLK",
            "---------------", f"{low:.3f} {high:.3f} latency", f"        {high - low:.3f} skew", "",
            "[INFO LPN-0015] Derates are set.", f"Clock {clock}", f"{high - low:.3f} setup skew"]


def lane_pins(spread=80.0, latest=500.0):
    earliest = latest - spread
    pins = [(f"u_top_reg{index}/CLK", "register", earliest + 10.0 * index - 15.0, earliest + 10.0 * index)
            for index in range(4)]
    for lane in LANES:
        pins += [(f"{lane}/reg{index}/CLK", "register", latest - 5.0 * index - 15.0, latest - 5.0 * index)
                 for index in range(3)]
    pins += [(f"u_bank{index // 4}.u_ram{index % 4}.u_macro/rclk", "macro", latest - 35.0, latest - 20.0)
             for index in range(16)]
    return pins


def host_pins(spread=40.0):
    pins = [(f"u_host.reg{index}/CLK", "register", 295.0 + spread * index / 3, 300.0 + spread * index / 3)
            for index in range(4)]
    pins += [(f"u_bank{index // 4}.u_ram{index % 4}.u_macro/wclk", "macro", 300.0, 305.0) for index in range(16)]
    return pins


def sinks_file(clock, pins, ahead=(), close=True):
    lines = [f"clock {clock}", "port rise 0.000 0.000", "port fall 370.370 370.370"]
    lines += [f"sink {name} {kind} rise {early:.3f} {late:.3f}" for name, kind, early, late in pins]
    lines += [f"ahead {name} {kind} rise {early:.3f} {late:.3f}" for name, kind, early, late in ahead]
    if close:
        lines.append(f"pins {len(pins) + len(ahead)}")
    return "\n".join(lines) + "\n"


def report_file(mode, corner, clock_sections, drop=(), end=True, extra_setup=()):
    sections = {
        "session": [f"mode {mode}", f"corner {corner}", "clocks propagated", "constraints txrs_top",
                    "top_netlist top.v", "top_spef top.spef", "lane_netlist lane.v", "lane_spef lane.spef",
                    f"lanes {' '.join(LANES)}", "instances 1000"],
        "parasitics": ["Found 3 unannotated drivers.", "Found 0 partially unannotated drivers."],
        "setup": ["[WARNING STA-3366] 3 nets have no parasitics.", "wns max -12.50", "tns max -40.25",
                  "worst slack max -12.50", *extra_setup],
        "hold": ["wns min 0.00", "tns min 0.00", "worst slack min 4.10"],
        "unconstrained": ["unconstrained endpoints 1"],
        "check_setup": ["Warning: There is 1 unconstrained endpoint."],
    }
    sections.update(clock_sections)
    lines = []
    for name, body in sections.items():
        if name in drop:
            continue
        lines.append(f"== {name}")
        lines += body
    if end:
        lines.append("== end")
    return "\n".join(lines) + "\n"


PATHS = """Startpoint: a/CLK (rising edge-triggered flip-flop clocked by clk_dac_a)
Endpoint: b/D (rising edge-triggered flip-flop clocked by clk_dac_a)
Path Group: clk_dac_a
Path Type: max

  -12.50   slack (VIOLATED)

Startpoint: c/CLK (rising edge-triggered flip-flop clocked by clk_dac_a)
Endpoint: d/D (rising edge-triggered flip-flop clocked by clk_dac_a)
Path Group: clk_dac_a
Path Type: min

    4.10   slack (MET)
"""


def session(run, mode, corner, lane=None, host=None, **options):
    folder = run / f"{mode}_{corner}"
    folder.mkdir(parents=True)
    lane = lane_pins() if lane is None else lane
    host = host_pins() if host is None else host
    clock = LANE_CLOCK.get(mode, "clk_dac_a")
    clock_sections = {}
    if mode in LANE_CLOCK:
        clock_sections = {"clock lane": [f"clock {clock} pins {len(lane)}"] + latency_block(clock, lane),
                          "clock host": [f"clock clk_host pins {len(host)}"] + latency_block("clk_host", host)}
        (folder / "sinks_lane.txt").write_text(sinks_file(clock, lane))
        (folder / "sinks_host.txt").write_text(sinks_file("clk_host", host))
    (folder / "report.txt").write_text(report_file(mode, corner, clock_sections, **options))
    (folder / "session.log").write_text("read lane.v\nElapsed time: 95.10 s, peak 1437544 kB\n")
    (folder / "inputs.txt").write_text("".join(f"{'0' * 63}{index}  {name}\n" for index, name in
                                               enumerate(["top.v", "top.spef", "lane.v", "lane.spef"])))
    (folder / "paths.txt").write_text(PATHS)
    for name in ("check_types.txt", "unconstrained.txt", "check_setup.txt", "unannotated.txt"):
        (folder / name).write_text("")
    return folder


def run_script(script, run, modes, corners=("ss",), extra=()):
    command = [sys.executable, str(ROOT / "scripts" / script), "--run", str(run), "--modes", *modes,
               "--corners", *corners, *extra]
    return subprocess.run(command, capture_output=True, text=True)


def clock_report(run, modes=("full",), corners=("ss",), constraints=None):
    extra = ("--constraints", constraints) if constraints else ()
    return run_script("clock_report.py", run, modes, corners, extra)


def flat_summary(run, modes=("full",), corners=("ss",), pending=None, constraints=None):
    extra = ("--pending", str(pending)) if pending else ()
    extra += ("--constraints", constraints) if constraints else ()
    return run_script("flat_summary.py", run, modes, corners, extra)


# flat timing summary

def test_summary_of_complete_sessions_passes(tmp_path):
    # the sessions' setup slack is negative, so it passes only as listed
    for mode in ("full", "shift"):
        session(tmp_path, mode, "ss")
    pending = tmp_path / "pending"
    pending.write_text("flat.txrs_top.full_ss.setup  listed\nflat.txrs_top.shift_ss.setup  listed\n")
    result = flat_summary(tmp_path, modes=("full", "shift"), pending=pending)
    assert result.returncode == 0, result.stdout
    assert "-12.50" in result.stdout and "-40.25" in result.stdout
    assert "FAIL" not in result.stdout
    assert "OPEN flat.txrs_top.full_ss.setup: worst slack -12.50 ps" in result.stdout


def test_summary_fails_on_unlisted_negative_slack(tmp_path):
    for mode in ("full", "shift"):
        session(tmp_path, mode, "ss")
    pending = tmp_path / "pending"
    pending.write_text("flat.txrs_top.full_ss.setup  listed\n")
    result = flat_summary(tmp_path, modes=("full", "shift"), pending=pending)
    assert result.returncode == 1, result.stdout
    assert "FAIL flat.txrs_top.shift_ss.setup: worst slack -12.50 ps" in result.stdout


def test_summary_fails_on_a_row_of_other_constraints(tmp_path):
    # a row for the grade's sessions leaves the released sessions' miss failing, and the other way round
    session(tmp_path, "full", "ss")
    pending = tmp_path / "pending"
    pending.write_text("flat.txrs_top_g15.full_ss.setup  listed\n")
    result = flat_summary(tmp_path, pending=pending)
    assert result.returncode == 1, result.stdout
    assert "FAIL flat.txrs_top.full_ss.setup: worst slack -12.50 ps" in result.stdout


def test_summary_fails_on_missing_section(tmp_path):
    session(tmp_path, "full", "ss", drop=("hold",))
    result = flat_summary(tmp_path)
    assert result.returncode == 1
    assert "section 'hold' is missing" in result.stdout


def test_summary_fails_on_missing_clock_section(tmp_path):
    session(tmp_path, "reduced", "ff", drop=("clock host",))
    result = flat_summary(tmp_path, modes=("reduced",), corners=("ff",))
    assert result.returncode == 1
    assert "section 'clock host' is missing" in result.stdout


def test_summary_fails_on_truncated_report(tmp_path):
    session(tmp_path, "full", "ss", end=False)
    result = flat_summary(tmp_path)
    assert result.returncode == 1
    assert "stopped early" in result.stdout


def test_summary_fails_on_missing_session(tmp_path):
    session(tmp_path, "full", "ss")
    result = flat_summary(tmp_path, corners=("ss", "ff"))
    assert result.returncode == 1
    assert "full_ff: missing" in result.stdout


def test_summary_fails_on_session_error(tmp_path):
    folder = session(tmp_path, "full", "ss")
    with (folder / "session.log").open("a") as log:
        log.write("[ERROR STA-0123] txrs_top: no single pin matches u_clocks/u_lane_mux/u_nand/B\n")
    result = flat_summary(tmp_path)
    assert result.returncode == 1
    assert "reports a failure" in result.stdout


def test_summary_fails_on_unparsed_line(tmp_path):
    session(tmp_path, "full", "ss", extra_setup=("wns max nan",))
    result = flat_summary(tmp_path)
    assert result.returncode == 1
    assert "unparsed line in section 'setup'" in result.stdout


def test_summary_fails_on_different_inputs(tmp_path):
    session(tmp_path, "full", "ss")
    other = session(tmp_path, "full", "ff")
    (other / "inputs.txt").write_text((other / "inputs.txt").read_text().replace("0" * 63 + "1", "f" * 64))
    result = flat_summary(tmp_path, corners=("ss", "ff"))
    assert result.returncode == 1
    assert "same inputs" in result.stdout


def test_summary_fails_on_other_constraints(tmp_path):
    session(tmp_path, "full", "ss")
    pending = tmp_path / "pending"
    pending.write_text("flat.full_ss.setup  listed\n")
    result = flat_summary(tmp_path, pending=pending, constraints="txrs_top_g15")
    assert result.returncode == 1
    assert "read the constraints of txrs_top, not txrs_top_g15" in result.stdout


# clock report

def test_clocks_within_limits_pass(tmp_path):
    for mode in ("full", "reduced"):
        for corner in ("ss", "ff"):
            session(tmp_path, mode, corner)
    result = clock_report(tmp_path, modes=("full", "reduced"), corners=("ss", "ff"))
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout
    assert "u_top_reg0/CLK" in result.stdout


def test_clocks_of_other_constraints_fail(tmp_path):
    session(tmp_path, "full", "ss")
    result = clock_report(tmp_path, constraints="txrs_top_g15")
    assert result.returncode == 2
    assert "read the constraints of txrs_top, not txrs_top_g15" in result.stdout


def test_lane_skew_over_limit_fails(tmp_path):
    session(tmp_path, "full", "ss", lane=lane_pins(spread=130.0))
    result = clock_report(tmp_path)
    assert result.returncode == 1
    assert "MISS lane clock skew, full ss" in result.stdout


def test_insertion_over_limit_fails(tmp_path):
    session(tmp_path, "reduced", "ss", lane=lane_pins(latest=660.0))
    result = clock_report(tmp_path, modes=("reduced",))
    assert result.returncode == 1
    assert "MISS lane clock insertion from clk_dac_b, reduced ss: 660.0 ps" in result.stdout


def test_host_skew_over_limit_fails(tmp_path):
    session(tmp_path, "full", "ff", host=host_pins(spread=70.0))
    result = clock_report(tmp_path, corners=("ff",))
    assert result.returncode == 1
    assert "MISS clk_host skew, full ff" in result.stdout


def test_missing_clock_section_fails(tmp_path):
    session(tmp_path, "full", "ss", drop=("clock lane",))
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "section 'clock lane' is missing" in result.stdout


def test_missing_sinks_file_fails(tmp_path):
    folder = session(tmp_path, "full", "ss")
    (folder / "sinks_host.txt").unlink()
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "missing" in result.stdout


def test_unclosed_sinks_file_fails(tmp_path):
    folder = session(tmp_path, "full", "ss")
    (folder / "sinks_lane.txt").write_text(sinks_file("clk_dac_a", lane_pins(), close=False))
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "no closing pin count" in result.stdout


def test_lane_without_sinks_fails(tmp_path):
    pins = [pin for pin in lane_pins() if not pin[0].startswith("u_lane2/")]
    session(tmp_path, "full", "ss", lane=pins)
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "reaches no register in u_lane2" in result.stdout


def test_missing_macro_fails(tmp_path):
    session(tmp_path, "full", "ss", host=host_pins()[:-1])
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "15 FIFO macro clock pins" in result.stdout


def test_sinks_that_disagree_with_the_timer_fail(tmp_path):
    folder = session(tmp_path, "full", "ss")
    (folder / "sinks_lane.txt").write_text(sinks_file("clk_dac_a", lane_pins()[1:]))
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "report_clock_latency gives" in result.stdout


def test_unparsed_sink_line_fails(tmp_path):
    folder = session(tmp_path, "full", "ss")
    text = (folder / "sinks_host.txt").read_text().replace(" rise 295.000 ", " rise 295,000 ", 1)
    (folder / "sinks_host.txt").write_text(text)
    result = clock_report(tmp_path)
    assert result.returncode == 2
    assert "unparsed line" in result.stdout


def test_pins_ahead_of_the_mux_are_left_out(tmp_path):
    folder = session(tmp_path, "full", "ss")
    ahead = [("u_clocks.u_lane_mux.enable_a/CLK", "register", 100.0, 120.0)]
    (folder / "sinks_lane.txt").write_text(sinks_file("clk_dac_a", lane_pins(), ahead=ahead))
    report = (folder / "report.txt").read_text()
    (folder / "report.txt").write_text(report.replace(latency_block("clk_dac_a", lane_pins())[4],
                                                      "100.000         network latency a/CLK")
                                       .replace(latency_block("clk_dac_a", lane_pins())[7],
                                                f"100.000 {max(pin[3] for pin in lane_pins()):.3f} latency"))
    result = clock_report(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "ahead of the mux, left out: 1" in result.stdout
