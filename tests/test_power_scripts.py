import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
POWER = ROOT / "flow" / "power"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def run(script, *arguments):
    return subprocess.run([sys.executable, str(POWER / script), *map(str, arguments)], capture_output=True, text=True)


# pin activity

SAIF = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "simulator")
(DIVIDER / )
(TIMESCALE 10 fs)
(DURATION 1000)
(INSTANCE tb
(INSTANCE dut
(NET
(a (T0 600) (T1 400) (TX 0) (TC 10))
(y\\[0\\] (T0 500) (T1 500) (TX 0) (TC 4))
(u_x\\.n1 (T0 100) (T1 900) (TX 0) (TC 2))
)
)
)
)
"""

NETLIST = """module top (a,
    y);
 input a;
 output [0:0] y;

 wire \\u_x.n1 ;

 INVx1_ASAP7_75t_R \\u_x.inv  (.A(a),
    .Y(\\u_x.n1 ));
 BUFx2_ASAP7_75t_R out (.A(\\u_x.n1 ),
    .Y(y[0]));
endmodule
"""


def test_pin_activity_gives_each_pin_its_net(tmp_path):
    (tmp_path / "in.saif").write_text(SAIF)
    (tmp_path / "top.v").write_text(NETLIST)
    result = run("pin_activity.py", tmp_path / "in.saif", "--netlist", tmp_path / "top.v", "--module", "top",
                 "--scope", f"tb/dut={tmp_path / 'out.saif'}")
    assert result.returncode == 0, result.stderr
    assert "3 nets, 2 of 2 ports and 4 cell pins given activity, 0 pins on nets without activity" in result.stdout
    text = (tmp_path / "out.saif").read_text()
    assert "(INSTANCE u_x\\.inv\n(NET\n(A (T0 600) (T1 400) (TX 0) (TC 10))\n(Y (T0 100) (T1 900) (TX 0) (TC 2))" in text
    assert "(y\\[0\\] (T0 500) (T1 500) (TX 0) (TC 4))" in text


def test_pin_activity_fails_on_a_line_it_cannot_read(tmp_path):
    (tmp_path / "in.saif").write_text(SAIF.replace("(TC 4))", "(TC four))"))
    (tmp_path / "top.v").write_text(NETLIST)
    result = run("pin_activity.py", tmp_path / "in.saif", "--netlist", tmp_path / "top.v", "--module", "top",
                 "--scope", f"tb/dut={tmp_path / 'out.saif'}")
    assert result.returncode != 0
    assert "cannot read" in result.stderr
    assert not (tmp_path / "out.saif").exists()


def test_pin_activity_fails_on_a_scope_the_file_lacks(tmp_path):
    (tmp_path / "in.saif").write_text(SAIF)
    (tmp_path / "top.v").write_text(NETLIST)
    result = run("pin_activity.py", tmp_path / "in.saif", "--netlist", tmp_path / "top.v", "--module", "top",
                 "--scope", f"tb/other={tmp_path / 'out.saif'}")
    assert result.returncode != 0
    assert "no nets in scope tb/other" in result.stderr


# simulator's SDF

SDF = """(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "top")
 (DIVIDER .)
 (TIMESCALE 1ps)
 (CELL
  (CELLTYPE "top")
  (INSTANCE)
  (DELAY
   (ABSOLUTE
    (INTERCONNECT a u_x\\.inv.A (1.00::1.10) (1.00::1.10))
    (INTERCONNECT out.Y u_lane0.rd_data[3] (2.00::2.20) (2.00::2.20))
   )
  )
 )
 (CELL
  (CELLTYPE "NAND2xp5_ASAP7_75t_R")
  (INSTANCE u_x\\.inv)
  (DELAY
   (ABSOLUTE
    (COND B
     (IOPATH A Y (5.00::6.00) (4.00::5.00)))
    (COND ~B
     (IOPATH A Y (5.00::7.00) (4.00::4.50)))
    (IOPATH B Y (3.00::3.50) (2.00::2.50))
   )
  )
  (TIMINGCHECK
   (SETUPHOLD (posedge D) (posedge CLK) (1::1) (2::2))
  )
 )
 (CELL
  (CELLTYPE "txrs_lane")
  (INSTANCE u_lane0)
  (DELAY
   (ABSOLUTE
    (IOPATH clk_lane dac_data[0] (100.00::110.00) (100.00::110.00))
   )
  )
 )
)
"""


def test_sim_sdf_folds_conditions_and_leaves_the_lanes_out(tmp_path):
    (tmp_path / "in.sdf").write_text(SDF)
    result = run("sim_sdf.py", tmp_path / "in.sdf", "--untimed", "txrs_lane", "--output", tmp_path / "out.sdf")
    assert result.returncode == 0, result.stderr
    assert "1 cells with 2 arcs (2 conditional entries folded), 1 wires, 1 cells left to their own files with 1 wires" \
        in result.stdout
    text = (tmp_path / "out.sdf").read_text()
    assert "(IOPATH A Y (5.00::7.00) (4.00::5.00))" in text
    assert "COND" not in text and "TIMINGCHECK" not in text and "u_lane0" not in text


def test_sim_sdf_fails_on_an_entry_it_cannot_read(tmp_path):
    (tmp_path / "in.sdf").write_text(SDF.replace("(IOPATH B Y (3.00::3.50) (2.00::2.50))", "(PORT B (3.00::3.50))"))
    result = run("sim_sdf.py", tmp_path / "in.sdf", "--output", tmp_path / "out.sdf")
    assert result.returncode != 0
    assert "cannot read" in result.stderr


# feed points

SETTINGS = """[power]
macro_mw.fakeregfile_128x64 = 4.0
sources.VDD = [["M9", 25.480, 17.500], ["M9", 20.280, 25.000]]
sources.VSS = [["M9", 48.880, 17.500]]
"""


def test_sources_writes_one_file_a_net(tmp_path):
    (tmp_path / "power.toml").write_text(SETTINGS)
    result = run("sources.py", tmp_path / "power.toml", "--supply", "0.7", "--size", "1.6", "--output", tmp_path / "out")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "out" / "VDD.vsrc").read_text() == "25.480, 17.500, 1.600, 0.700\n20.280, 25.000, 1.600, 0.700\n"
    assert (tmp_path / "out" / "VSS.vsrc").read_text() == "48.880, 17.500, 1.600, 0.000\n"
    assert (tmp_path / "out" / "macro_mw.txt").read_text() == "4.0\n"


def test_sources_fails_on_a_point_off_the_top_layer(tmp_path):
    (tmp_path / "power.toml").write_text(SETTINGS.replace('["M9", 48.880', '["M8", 48.880'))
    result = run("sources.py", tmp_path / "power.toml", "--supply", "0.7", "--output", tmp_path / "out")
    assert result.returncode != 0
    assert "not a point on M9" in result.stderr


# tables

def groups(clock, registers, combinational, macro=0.0, leakage=0.0):
    def entry(total, leak):
        return {"internal": total * 0.6e-3, "switching": total * 0.4e-3 - leak * 1e-3, "leakage": leak * 1e-3,
                "total": total * 1e-3}
    total = clock + registers + combinational + macro
    return {"Sequential": entry(registers, leakage / 2), "Combinational": entry(combinational, leakage / 2),
            "Clock": entry(clock, 0.0), "Macro": entry(macro, 0.0), "Pad": entry(0.0, 0.0),
            "Total": entry(total, leakage)}


def write_voltages(path, supply, worst):
    rows = ["Instance,Terminal,Layer,X location,Y location,Voltage", f"a,VDD,M1,1.0,1.0,{supply - 0.001:.6f}",
            f"b,VDD,M1,2.0,2.0,{supply - worst:.6f}"]
    path.write_text("\n".join(rows) + "\n")


def make_replay(folder, lane, period, window=(600.0, 1600.0), timed=True):
    folder.mkdir(parents=True, exist_ok=True)
    log = [f"lane replay: {lane}, window ended",
           f"lane replay: {lane}: window {window[0]:.1f} to {window[1]:.1f} ns, 1350 lane clock cycles, period "
           f"{period:.5f} to {period:.5f} ns",
           f"lane replay: {lane}, 0 changes of input bits without a timed path",
           f"LANE REPLAY PASS: {lane}, 2168 cycles compared", "wall 300.00 s", "exit 0"]
    (folder / "sim.log").write_text("\n".join(log) + "\n")
    (folder / "annotation.txt").write_text(
        "scope lane_replay_tb.dut cells 10 10 arcs 20 20 wires 30 30 unresolved 0\n" if timed else "")
    ticks = int((window[1] - window[0]) * 100000)
    (folder / "activity.saif").write_text(f"(SAIFILE\n(TIMESCALE 10 fs)\n(DURATION {ticks})\n")


def make_run(root, run, mode, corner, lane_drop=0.005, top_drop=0.012, timed=True, lane_power=8.0, windowed=None):
    windowed = timed if windowed is None else windowed
    folder = root / run
    folder.mkdir(parents=True, exist_ok=True)
    bench = "scan_shift_tb" if mode == "shift" else "txrs_tb"
    log = []
    if bench == "txrs_tb" and windowed:
        period = {"full": 0.74074, "reduced": 0.92592}[mode]
        log.append(f"timed ports: window 600.0 to 1600.0 ns, 1350 lane clock cycles, period {period:.5f} to "
                   f"{period:.5f} ns")
    log += ["BENCH PASS" if bench == "txrs_tb" else "SCAN SHIFT PASS: 40 chains", "wall 900.00 s", "exit 0"]
    (folder / "sim.log").write_text("\n".join(log) + "\n")
    (folder / "annotation.txt").write_text(
        f"scope {bench}.dut cells 10 10 arcs 20 20 wires 30 30 unresolved 0\n" if timed else "")
    (folder / "activity.saif").write_text(f"(SAIFILE\n(TIMESCALE 10 fs)\n(DURATION {100000000 if windowed else 596657100})\n")
    if bench == "txrs_tb" and windowed:
        for lane in LANES:
            make_replay(folder / "lanes" / lane, lane, period, timed=timed)
    (folder / "pins").mkdir(exist_ok=True)
    (folder / "pins" / "lanes.txt").write_text("".join(
        f"pin_activity: {bench}/dut/{lane}: 68910 nets, 763 of 763 ports and 258721 cell pins given activity, "
        "0 pins on nets without activity; written to x\n" for lane in LANES))
    supply = {"tt": 0.7, "ff": 0.77}[corner]

    lane_folder = folder / corner / "lane"
    lane_folder.mkdir(parents=True, exist_ok=True)
    totals = {}
    for index, lane in enumerate(LANES):
        report = groups(lane_power, 38.0, 30.0 + index * 0.1, leakage=0.07)
        (lane_folder / f"power_{lane}.json").write_text(json.dumps(report))
        totals[lane] = report["Total"]["total"]
    facts = ["level txrs_lane", f"mode {mode}", f"corner {corner}", f"supply_v {supply}"]
    facts += [f"annotation {bench}/dut/{lane} saif 259484" for lane in LANES]
    facts += ["grid_activity u_lane3", f"annotation {bench}/dut/u_lane3 saif 259484",
              "grid VDD x", "grid VSS x"]
    (lane_folder / "facts.txt").write_text("\n".join(facts) + "\n")
    write_voltages(lane_folder / "VDD.voltage.csv", supply, lane_drop)
    write_voltages(lane_folder / "VSS.voltage.csv", 0.0, -lane_drop)

    top_folder = folder / corner / "top"
    top_folder.mkdir(parents=True, exist_ok=True)
    macros = [f"u_bank{bank}.u_ram{ram}.u_macro" for bank in range(4) for ram in range(4)]
    instances = [{"name": name, "internal": 7.0e-3, "switching": 0.5e-3, "leakage": 0.05e-3, "total": 7.55e-3}
                 for name in macros]
    instances += [{"name": lane, "internal": 0.3e-3, "switching": 0.09e-3, "leakage": 0.0, "total": 0.39e-3}
                  for lane in LANES]
    (top_folder / "power_macros.json").write_text(json.dumps(instances))
    (top_folder / "power_top.json").write_text(json.dumps(groups(4.4, 8.3, 17.0, macro=16 * 7.55 + 4 * 0.39,
                                                                 leakage=2.0)))
    facts = ["level txrs_top", f"mode {mode}", f"corner {corner}", f"supply_v {supply}",
             f"annotation {bench}/dut saif 141789"]
    facts += [f"grid_power {lane} {totals[lane]}" for lane in LANES]
    facts += [f"grid_power {name} {7.55e-3 + 4e-3}" for name in macros]
    facts += ["grid VDD x", "grid VSS x"]
    (top_folder / "facts.txt").write_text("\n".join(facts) + "\n")
    write_voltages(top_folder / "VDD.voltage.csv", supply, top_drop)
    write_voltages(top_folder / "VSS.voltage.csv", 0.0, -top_drop)


def tables(root, *extra):
    return run("power_table.py", "--power", root, "--modes", "full", "reduced", "shift", "--corners", "tt", "ff",
               "--lanes", *LANES, "--output", root / "power.rst", "--summary", root / "summary.txt", *extra)


def all_runs(root, **drops):
    for mode in ("full", "reduced", "shift"):
        for corner in ("tt", "ff"):
            make_run(root, mode, mode, corner, **drops.get(mode, {}))


def test_tables_from_complete_runs(tmp_path):
    all_runs(tmp_path, shift={"top_drop": 0.0161})
    result = tables(tmp_path)
    assert result.returncode == 0, result.stderr
    summary = (tmp_path / "summary.txt").read_text()
    assert "IR txrs_lane full tt VDD 5.00 mV 0.71% of 0.70 V, share 1%: met" in summary
    assert "IR txrs_top shift tt VDD 16.10 mV 2.30% of 0.70 V, share 2%: MISS" in summary
    assert "WORST MODE txrs_top tt: shift" in summary
    assert summary.splitlines()[-1].startswith("POWER TABLES WRITTEN: 4 IR misses")
    text = (tmp_path / "power.rst").read_text()
    assert "     - 76.3\n" in text
    # top: 29.7 of own cells, 16 macros at 7.55 and at 4, four lanes
    assert f"     - {29.7 + 16 * 7.55 + 64 + 76.0 + 76.1 + 76.2 + 76.3:.1f} (estimate)" in text


def test_tables_compare_with_the_signoff_command(tmp_path):
    all_runs(tmp_path)
    make_run(tmp_path, "full_zero", "full", "tt", timed=False)
    make_run(tmp_path, "full_zero", "full", "ff", timed=False)
    (tmp_path / "signoff.csv").write_text("name,figure,value\ntxrs_lane,power_mw,76.2013\n"
                                          "txrs_top_eco1,power_mw,519.435\n")
    result = tables(tmp_path, "--compare", "full_zero", "--signoff", tmp_path / "signoff.csv")
    assert result.returncode == 0, result.stderr
    summary = (tmp_path / "summary.txt").read_text()
    assert "COMPARE txrs_lane total zero delay, whole workload: 76.30 mW against the sign-off command's 76.20 mW, " \
        "+0.1%" in summary


def test_tables_fail_on_a_failed_simulation(tmp_path):
    all_runs(tmp_path)
    log = tmp_path / "reduced" / "sim.log"
    log.write_text(log.read_text().replace("BENCH PASS", "BENCH FAIL 3 failures in run reduced"))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "no BENCH PASS line" in result.stderr
    assert (tmp_path / "summary.txt").read_text().startswith("POWER TABLES FAIL")


def test_tables_fail_on_a_window_at_the_wrong_rate(tmp_path):
    all_runs(tmp_path)
    log = tmp_path / "reduced" / "sim.log"
    log.write_text(log.read_text().replace("period 0.92592 to 0.92592", "period 0.74074 to 0.92592"))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "not at the reduced mode's 0.92592 ns" in result.stderr


def test_tables_fail_on_a_partial_annotation(tmp_path):
    all_runs(tmp_path)
    annotation = tmp_path / "full" / "annotation.txt"
    annotation.write_text(annotation.read_text().replace("wires 30 30 unresolved 0\n", "wires 28 30 unresolved 2\n", 1))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "is not fully annotated" in result.stderr


def test_tables_fail_on_unannotated_pins(tmp_path):
    all_runs(tmp_path)
    facts = tmp_path / "shift" / "ff" / "top" / "facts.txt"
    facts.write_text(facts.read_text().replace("saif 141789", "saif 141789\nannotation scan_shift_tb/dut unannotated 12"))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "12 pins of scan_shift_tb/dut have no activity of their own" in result.stderr


def test_tables_fail_on_a_missing_voltage_file(tmp_path):
    all_runs(tmp_path)
    (tmp_path / "full" / "ff" / "lane" / "VSS.voltage.csv").unlink()
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "VSS.voltage.csv: cannot be read" in result.stderr


def test_tables_fail_on_an_unreadable_voltage(tmp_path):
    all_runs(tmp_path)
    path = tmp_path / "full" / "tt" / "top" / "VDD.voltage.csv"
    path.write_text(path.read_text().replace("0.688000", "nan?"))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def test_tables_fail_when_the_grid_took_another_lane(tmp_path):
    all_runs(tmp_path)
    facts = tmp_path / "full" / "tt" / "lane" / "facts.txt"
    facts.write_text(facts.read_text().replace("grid_activity u_lane3", "grid_activity u_lane0"))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "not u_lane3 of highest power" in result.stderr


def test_tables_fail_on_a_lane_replay_that_left_the_record(tmp_path):
    all_runs(tmp_path)
    log = tmp_path / "full" / "lanes" / "u_lane2" / "sim.log"
    log.write_text(log.read_text().replace("LANE REPLAY PASS: u_lane2, 2168 cycles compared",
                                           "LANE REPLAY FAIL: u_lane2, 3 failures in 2168 cycles compared"))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "u_lane2/sim.log: no LANE REPLAY PASS line" in result.stderr


def test_tables_fail_on_a_lane_replay_of_another_window(tmp_path):
    all_runs(tmp_path)
    make_replay(tmp_path / "reduced" / "lanes" / "u_lane1", "u_lane1", 0.92592, window=(600.0, 2600.0))
    result = tables(tmp_path)
    assert result.returncode != 0
    assert "window (600.0, 2600.0), the top's run has (600.0, 1600.0)" in result.stderr


def stability_runs(root, lane_power):
    for mode in ("full", "reduced"):
        make_run(root, mode, mode, "tt")
        make_run(root, f"{mode}_long", mode, "tt", lane_power=lane_power)
        for lane in LANES:
            make_replay(root / f"{mode}_long" / "lanes" / lane, lane, {"full": 0.74074, "reduced": 0.92592}[mode],
                        window=(600.0, 1600.0))


def stability_tables(root):
    return run("power_table.py", "--power", root, "--modes", "full", "reduced", "--corners", "tt", "--lanes", *LANES,
               "--stability", "long", "--stability-pct", "2.0", "--output", root / "stability.rst",
               "--summary", root / "stability.txt")


def test_stability_within_its_tolerance(tmp_path):
    stability_runs(tmp_path, lane_power=8.5)
    result = stability_tables(tmp_path)
    assert result.returncode == 0, result.stderr
    summary = (tmp_path / "stability.txt").read_text()
    assert "STABILITY full txrs_lane: 76.30 mW over 1000 ns, 76.80 mW over 1000 ns, +0.66%, within 2.0%: met" in summary
    assert summary.splitlines()[-1] == "POWER TABLES WRITTEN: 0 IR misses; 0 stability misses"


def test_stability_beyond_its_tolerance_is_a_miss(tmp_path):
    stability_runs(tmp_path, lane_power=10.0)
    result = stability_tables(tmp_path)
    assert result.returncode == 0, result.stderr
    summary = (tmp_path / "stability.txt").read_text()
    assert "+2.62%, within 2.0%: MISS" in summary
    assert "; 2 stability misses, full txrs_lane, reduced txrs_lane" in summary.splitlines()[-1]


def test_tables_list_the_timed_figures_beside_the_zero_delay_ones(tmp_path):
    all_runs(tmp_path)
    for mode in ("full", "reduced", "shift"):
        for corner in ("tt", "ff"):
            make_run(tmp_path, f"{mode}_zero", mode, corner, timed=False, lane_power=7.0)
            make_run(tmp_path, f"{mode}_window", mode, corner, timed=False, windowed=True, lane_power=7.5)
    result = tables(tmp_path, "--beside", "_zero", "_window")
    assert result.returncode == 0, result.stderr
    summary = (tmp_path / "summary.txt").read_text()
    assert "DELAYS txrs_lane full tt: 76.30 mW with the routed delays, 75.30 mW at zero delay, whole run, +1.3%" \
        in summary
    assert "DELAYS txrs_lane full tt: 76.30 mW with the routed delays, 75.80 mW at zero delay, window, +0.7%" in summary
    assert "RUN full u_lane0: LANE REPLAY PASS: u_lane0, 2168 cycles compared, window 600 to 1600 ns, wall 300 s, " \
        "0 changes of untimed inputs" in summary


def test_tables_compare_with_the_named_top_configuration(tmp_path):
    all_runs(tmp_path)
    make_run(tmp_path, "full_zero", "full", "tt", timed=False)
    make_run(tmp_path, "full_zero", "full", "ff", timed=False)
    (tmp_path / "signoff.csv").write_text("name,figure,value\ntxrs_lane,power_mw,76.2013\n"
                                          "txrs_top_eco1,power_mw,519.435\n")
    result = tables(tmp_path, "--compare", "full_zero", "--signoff", tmp_path / "signoff.csv",
                    "--signoff-top", "txrs_top_eco2")
    assert result.returncode != 0
    assert "no power_mw of txrs_top_eco2" in result.stderr


# pin activity under another name

def test_pin_activity_writes_a_scope_under_another_name(tmp_path):
    (tmp_path / "in.saif").write_text(SAIF)
    (tmp_path / "top.v").write_text(NETLIST)
    result = run("pin_activity.py", tmp_path / "in.saif", "--netlist", tmp_path / "top.v", "--module", "top",
                 "--scope", f"tb/dut:bench/top/u_lane0={tmp_path / 'out.saif'}")
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith("pin_activity: bench/top/u_lane0: 3 nets")
    assert "(INSTANCE bench\n(INSTANCE top\n(INSTANCE u_lane0\n(NET" in (tmp_path / "out.saif").read_text()


# lane input delays

LANE_NETLIST = """module txrs_lane (clk_lane, rst_lane_n, rd_valid, ph_realign, scan_en, scan_in, ph_adv, ph_mu, rd_data,
    dac_data);
 input clk_lane;
 input rst_lane_n;
 input rd_valid;
 input ph_realign;
 input scan_en;
 input [1:0] scan_in;
 input [1:0] ph_adv;
 input [1:0] ph_mu;
 input [1:0] rd_data;
 output [1:0] dac_data;
endmodule
"""

ARRIVALS = """clock u_lane0 100.00
pin u_lane0/rst_lane_n 400.00
pin u_lane0/rd_valid 380.00
pin u_lane0/ph_realign 420.00
pin u_lane0/scan_in[1] 60.00
pin u_lane0/ph_adv[1] 450.00
pin u_lane0/ph_adv[0] 460.00
pin u_lane0/ph_mu[1] 500.00
pin u_lane0/ph_mu[0] 510.00
pin u_lane0/rd_data[1] 390.00
pin u_lane0/rd_data[0] 395.00
"""


def test_lane_delays_follow_the_record_and_mark_untimed_bits(tmp_path):
    (tmp_path / "lane.v").write_text(LANE_NETLIST)
    (tmp_path / "arrivals.txt").write_text(ARRIVALS)
    result = run("lane_delays.py", tmp_path / "arrivals.txt", "--netlist", tmp_path / "lane.v", "--lanes", "u_lane0",
                 "--output", tmp_path / "out")
    assert result.returncode == 0, result.stderr
    assert "u_lane0: 9 of 12 input bits timed, 280.0 to 410.0 ps after the lane clock, median 320.0 ps; 3 untimed " \
        "bits at the median: scan_en scan_in[1] scan_in[0]" in result.stdout
    rows = (tmp_path / "out" / "u_lane0.txt").read_text().splitlines()
    assert rows == ["300.00 1", "280.00 1", "320.00 1", "320.00 0", "320.00 0", "320.00 0", "350.00 1", "360.00 1",
                    "400.00 1", "410.00 1", "290.00 1", "295.00 1"]


def test_lane_delays_fail_without_the_lane_clock(tmp_path):
    (tmp_path / "lane.v").write_text(LANE_NETLIST)
    (tmp_path / "arrivals.txt").write_text(ARRIVALS.replace("clock u_lane0 100.00\n", ""))
    result = run("lane_delays.py", tmp_path / "arrivals.txt", "--netlist", tmp_path / "lane.v", "--lanes", "u_lane0",
                 "--output", tmp_path / "out")
    assert result.returncode != 0
    assert "no clock arrival of u_lane0" in result.stderr
    assert not (tmp_path / "out").exists()


def test_lane_delays_fail_on_a_pin_the_record_lacks(tmp_path):
    (tmp_path / "lane.v").write_text(LANE_NETLIST)
    (tmp_path / "arrivals.txt").write_text(ARRIVALS + "pin u_lane0/rd_data[2] 395.00\n")
    result = run("lane_delays.py", tmp_path / "arrivals.txt", "--netlist", tmp_path / "lane.v", "--lanes", "u_lane0",
                 "--output", tmp_path / "out")
    assert result.returncode != 0
    assert "u_lane0/rd_data[2] is not a lane input of the record" in result.stderr


def test_lane_delays_fail_on_a_line_they_cannot_read(tmp_path):
    (tmp_path / "lane.v").write_text(LANE_NETLIST)
    (tmp_path / "arrivals.txt").write_text(ARRIVALS.replace("pin u_lane0/rd_valid 380.00", "pin u_lane0/rd_valid late"))
    result = run("lane_delays.py", tmp_path / "arrivals.txt", "--netlist", tmp_path / "lane.v", "--lanes", "u_lane0",
                 "--output", tmp_path / "out")
    assert result.returncode != 0
    assert "line 3: cannot read" in result.stderr


# clock nets held at power-up

HOLD_NETLIST = """module txrs_lane (clk_lane, d, q);
 input clk_lane;
 input d;
 output q;

 wire \\u_a.n1 ;

 ICGx1_ASAP7_75t_R gate (.CLK(clknet_0_clk_lane), .ENA(d), .SE(d), .GCLK(\\u_a.n1 ));
 SDFHx1_ASAP7_75t_L \\q_reg$_DFF_P_  (.CLK(\\u_a.n1 ), .QN(q), .D(d), .SE(d), .SI(d));
 SDFHx1_ASAP7_75t_L second (.CLK(\\u_a.n1 ), .QN(), .D(d), .SE(d), .SI(d));
 BUFx2_ASAP7_75t_R clkbuf (.A(clk_lane), .Y(clknet_0_clk_lane));
endmodule
"""


def test_clock_hold_forces_each_register_clock_net(tmp_path):
    (tmp_path / "lane.v").write_text(HOLD_NETLIST)
    result = run("clock_hold.py", tmp_path / "lane.v", "--module", "txrs_lane", "--scope", "bench.dut",
                 "--output", tmp_path / "hold.sv")
    assert result.returncode == 0, result.stderr
    assert "2 clock nets of 3 registers and clock gates" in result.stdout
    text = (tmp_path / "hold.sv").read_text()
    assert "    force bench.dut.\\u_a.n1  = 1'b0;\n    force bench.dut.clknet_0_clk_lane = 1'b0;\n    #(hold_ns);\n" in text
    assert "    release bench.dut.clknet_0_clk_lane;\n" in text


def test_clock_hold_fails_on_a_register_without_its_clock(tmp_path):
    (tmp_path / "lane.v").write_text(HOLD_NETLIST.replace(".CLK(\\u_a.n1 ), .QN()", ".QN()"))
    result = run("clock_hold.py", tmp_path / "lane.v", "--module", "txrs_lane", "--scope", "bench.dut",
                 "--output", tmp_path / "hold.sv")
    assert result.returncode != 0
    assert "second (SDFHx1_ASAP7_75t_L) has no CLK connection" in result.stderr
    assert not (tmp_path / "hold.sv").exists()


def test_clock_hold_fails_without_registers(tmp_path):
    (tmp_path / "lane.v").write_text(HOLD_NETLIST)
    result = run("clock_hold.py", tmp_path / "lane.v", "--module", "txrs_lane", "--scope", "bench.dut",
                 "--cells", "DFFASRHQN", "--output", tmp_path / "hold.sv")
    assert result.returncode != 0
    assert "no cell of DFFASRHQN in module txrs_lane" in result.stderr


# the simulator's statistics

PROFILE_LOG = ROOT / "tools" / "logs" / "sim_profile.txt"


def profile(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "tools" / "sim_profile.py"), *map(str, arguments)],
                          capture_output=True, text=True)


def test_profile_reads_slots_and_rate(tmp_path):
    folder = tmp_path / "lane_sdf_10fs"
    folder.mkdir()
    (folder / "sim.log").write_text(PROFILE_LOG.read_text())
    result = profile(folder / "sim.log", "--tick-fs", "10", "--from-ns", "100", "--to-ns", "190")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[1] == "lane_sdf_10fs | 210.0 | 13.9 | 0.0 | 4,658,958 | 79,915 | event 12.8 s | " \
        "other:rest 100% | 8.9"


def test_profile_fails_on_a_run_that_ends_early(tmp_path):
    (tmp_path / "sim.log").write_text(PROFILE_LOG.read_text())
    result = profile(tmp_path / "sim.log", "--tick-fs", "10", "--from-ns", "100", "--to-ns", "300")
    assert result.returncode != 0
    assert "the run ends before 300.0 ns" in result.stderr


def test_profile_lists_a_run_stopped_by_its_time_out(tmp_path):
    folder = tmp_path / "whole"
    folder.mkdir()
    lines = [line for line in PROFILE_LOG.read_text().splitlines()
             if line.split()[1:2] not in (["total"], ["prof"]) and "name=run" not in line]
    (folder / "sim.log").write_text("\n".join(lines[:-1] + ["exit 124"]) + "\n")
    result = profile(folder / "sim.log", "--tick-fs", "10", "--from-ns", "100", "--to-ns", "300")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[1].startswith("whole | 205.5 | 13.5 |")
    assert result.stdout.splitlines()[1].endswith("| 7.6 (stopped at 205.5 ns)")


def test_profile_fails_on_a_run_that_failed(tmp_path):
    (tmp_path / "sim.log").write_text(PROFILE_LOG.read_text().replace("exit 0", "exit 1"))
    result = profile(tmp_path / "sim.log", "--tick-fs", "10", "--from-ns", "100", "--to-ns", "190")
    assert result.returncode != 0
    assert "the run failed (exit 1)" in result.stderr


def test_profile_fails_on_a_log_without_statistics(tmp_path):
    (tmp_path / "sim.log").write_text("lane replay: u_lane0, window ended\nLANE REPLAY PASS: u_lane0, 269 cycles compared\n"
                                      "exit 0\n")
    result = profile(tmp_path / "sim.log", "--tick-fs", "10", "--from-ns", "100", "--to-ns", "190")
    assert result.returncode != 0
    assert "no statistics" in result.stderr


def test_tables_take_a_lane_clock_rounded_to_the_ps(tmp_path):
    all_runs(tmp_path)
    log = tmp_path / "full" / "sim.log"
    log.write_text(log.read_text().replace("period 0.74074 to 0.74074", "period 0.74000 to 0.74000"))
    log = tmp_path / "full" / "lanes" / "u_lane0" / "sim.log"
    log.write_text(log.read_text().replace("period 0.74074 to 0.74074", "period 0.74000 to 0.74100"))
    result = tables(tmp_path)
    assert result.returncode == 0, result.stderr


PAD_SETTINGS = """[power]
macro_mw.fakeregfile_128x64 = 4.0
sources.VDD = [["M9", 15.080, 17.500], ["M9", 15.080, 25.000], ["M9", 15.080, 32.500], ["M9", 20.280, 17.500], ["M9", 20.280, 25.000], ["M9", 20.280, 32.500], ["M9", 25.480, 17.500], ["M9", 25.480, 32.500], ["M9", 67.080, 17.500], ["M9", 72.280, 32.500]]
sources.VSS = [["M9", 44.880, 67.500], ["M9", 44.880, 82.500]]
"""


def test_sources_take_the_points_of_each_bump_together(tmp_path):
    (tmp_path / "power.toml").write_text(PAD_SETTINGS)
    result = run("sources.py", tmp_path / "power.toml", "--supply", "0.7", "--pad", "16", "--output", tmp_path / "out")
    assert result.returncode == 0, result.stderr
    assert "2 VDD and 1 VSS bumps of 16.0 um on M9" in result.stdout
    assert (tmp_path / "out" / "VDD.vsrc").read_text() == "20.280, 25.000, 16.000, 0.700\n69.680, 25.000, 16.000, 0.700\n"
    assert (tmp_path / "out" / "VSS.vsrc").read_text() == "44.880, 75.000, 16.000, 0.000\n"


def test_drops_of_two_feed_models(tmp_path):
    make_run(tmp_path, "full_zero", "full", "tt", timed=False)
    result = run("power_table.py", "--drops", tmp_path / "full_zero" / "tt" / "top")
    assert result.returncode == 0, result.stderr
    assert f"DROP {tmp_path / 'full_zero' / 'tt' / 'top'} VDD 12.00 mV 1.71% of 0.70 V at b, 2 pins" in result.stdout


def test_drops_fail_on_a_missing_voltage_file(tmp_path):
    make_run(tmp_path, "full_zero", "full", "tt", timed=False)
    (tmp_path / "full_zero" / "tt" / "top" / "VSS.voltage.csv").unlink()
    result = run("power_table.py", "--drops", tmp_path / "full_zero" / "tt" / "top")
    assert result.returncode != 0
    assert "VSS.voltage.csv: cannot be read" in result.stderr


def test_tables_fail_on_a_zero_delay_window_with_an_annotation(tmp_path):
    all_runs(tmp_path)
    for mode in ("full", "reduced", "shift"):
        for corner in ("tt", "ff"):
            make_run(tmp_path, f"{mode}_window", mode, corner, timed=False, windowed=True)
    make_replay(tmp_path / "full_window" / "lanes" / "u_lane2", "u_lane2", 0.74074, timed=True)
    result = tables(tmp_path, "--beside", "_window")
    assert result.returncode != 0
    assert "full_window/lanes/u_lane2/annotation.txt: 1 SDF files annotated, 0 expected" in result.stderr


# the verdict of a power summary against the pending list

MISSES = ROOT / "scripts" / "power_misses.py"
SUMMARY = """POWER txrs_top full tt 508.20 mW (estimate)
IR txrs_top full tt VDD 14.04 mV 2.01% of 0.70 V, share 2%: MISS
IR txrs_top full tt VSS 13.10 mV 1.87% of 0.70 V, share 2%: met
IR txrs_lane full tt VDD 4.10 mV 0.59% of 0.70 V, share 1%: met
POWER TABLES WRITTEN: 1 IR misses, txrs_top full tt VDD
"""


def misses(tmp_path, summary, rows, suffix="_g15"):
    (tmp_path / "summary.txt").write_text(summary)
    (tmp_path / "pending").write_text(rows)
    return subprocess.run([sys.executable, str(MISSES), "--summary", str(tmp_path / "summary.txt"), "--suffix", suffix,
                           "--pending", str(tmp_path / "pending")], capture_output=True, text=True)


def test_power_misses_pass_when_listed(tmp_path):
    result = misses(tmp_path, SUMMARY, "ir.txrs_top_g15.full_tt.VDD  listed\n")
    assert result.returncode == 0, result.stdout
    assert "OPEN ir.txrs_top_g15.full_tt.VDD" in result.stdout
    assert "POWER MISSES PASS: 1 misses, 1 on the pending list" in result.stdout


def test_power_misses_fail_when_not_listed(tmp_path):
    result = misses(tmp_path, SUMMARY, "ir.txrs_top_g15.full_tt.VSS  listed\n")
    assert result.returncode == 1
    assert "FAIL ir.txrs_top_g15.full_tt.VDD" in result.stdout


def test_power_misses_fail_on_a_row_of_another_configuration(tmp_path):
    # the released top's row does not cover the grade's miss
    result = misses(tmp_path, SUMMARY, "ir.txrs_top.full_tt.VDD  listed\n")
    assert result.returncode == 1
    assert "FAIL ir.txrs_top_g15.full_tt.VDD" in result.stdout


def test_power_misses_fail_without_the_closing_line(tmp_path):
    result = misses(tmp_path, SUMMARY.replace("POWER TABLES WRITTEN", "POWER TABLES FAIL"),
                    "ir.txrs_top_g15.full_tt.VDD  listed\n")
    assert result.returncode == 1
    assert "no closing line" in result.stdout


def test_power_misses_fail_on_a_line_of_no_known_form(tmp_path):
    result = misses(tmp_path, SUMMARY.replace("POWER txrs_top full tt 508.20 mW (estimate)", "DROP txrs_top: MISS"),
                    "ir.txrs_top_g15.full_tt.VDD  listed\n")
    assert result.returncode == 1
    assert "no known form" in result.stdout


def test_power_misses_fail_when_the_count_differs(tmp_path):
    result = misses(tmp_path, SUMMARY.replace("VSS 13.10 mV 1.87% of 0.70 V, share 2%: met",
                                              "VSS 14.20 mV 2.03% of 0.70 V, share 2%: MISS"),
                    "ir.txrs_top_g15.full_tt.VDD  listed\nir.txrs_top_g15.full_tt.VSS  listed\n")
    assert result.returncode == 1
    assert "states 1 IR misses and 2 lines read MISS" in result.stdout


def test_power_misses_fail_on_a_missing_summary(tmp_path):
    (tmp_path / "pending").write_text("")
    result = subprocess.run([sys.executable, str(MISSES), "--summary", str(tmp_path / "none.txt"),
                             "--pending", str(tmp_path / "pending")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "is missing" in result.stdout


def test_power_misses_read_stability_lines(tmp_path):
    summary = SUMMARY.replace("POWER TABLES WRITTEN: 1 IR misses, txrs_top full tt VDD",
                              "STABILITY full txrs_lane: 8.00 mW over 1000 ns, 8.60 mW over 2000 ns, +7.50%, "
                              "within 5.0%: MISS\nPOWER TABLES WRITTEN: 1 IR misses, txrs_top full tt VDD; "
                              "1 stability misses, full txrs_lane")
    result = misses(tmp_path, summary, "ir.txrs_top_g15.full_tt.VDD  listed\n")
    assert result.returncode == 1
    assert "FAIL stability.txrs_lane_g15.full" in result.stdout
    result = misses(tmp_path, summary, "ir.txrs_top_g15.full_tt.VDD  listed\nstability.txrs_lane_g15.full  listed\n")
    assert result.returncode == 0, result.stdout
