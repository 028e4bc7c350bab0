# the speed grade's own reports on its routed lane and top, each in a folder of its own under build/g15/reports

G15_REPORTS := $(G15)/reports
G15_PERIOD_PS := 666.67
G15_LANE_NETLIST := $(G15_LANE_FINAL)/6_final.v
G15_LANE_SPEF := $(G15_LANE_FINAL)/6_final.spef
G15_TOP_NETLIST := $(G15_TOP_FINAL)/6_final.v
G15_TOP_SPEF := $(G15_TOP_FINAL)/6_final.spef
G15_LANE_LIBS := $(foreach corner,ss ff tt,$(G15_LANE_VIEWS)/txrs_lane_$(corner).lib)
G15_BENCH := $(G15)/tb/txrs_tb_pkg.sv $(G15)/tb/txrs_tb.sv

# The routed files and the lane views are made by the targets that name them, and each sub-make below takes them
# as they stand (-o), because a sub-make does not inherit the caller's -o and would check the whole flow again.
G15_ROUTED := $(foreach file,odb v spef,$(G15_LANE_FINAL)/6_final.$(file) $(G15_TOP_FINAL)/6_final.$(file)) \
  $(G15_LANE_LIBS) $(G15_LANE_VIEWS)/txrs_lane.lef
G15_KEEP := $(addprefix -o ,$(G15_ROUTED))

.PHONY: g15-reports g15-flat g15-switch g15-gate g15-equiv g15-checks g15-latency g15-power
g15-reports: g15-checks g15-equiv g15-flat g15-gate g15-switch g15-latency g15-power

# flat timing

# The sessions are made here rather than through flat-sessions, whose own sub-make would not take the -o.
G15_FLAT := $(G15_REPORTS)/flat
G15_FLAT_VARIABLES := FLAT_RUN=$(G15_FLAT) FLAT_CONSTRAINTS=txrs_top_g15 TOP_FINAL_NETLIST=$(G15_TOP_NETLIST) \
  TOP_FINAL_SPEF=$(G15_TOP_SPEF) LANE_FINAL_NETLIST=$(G15_LANE_NETLIST) LANE_FINAL_SPEF=$(G15_LANE_SPEF)
G15_FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(G15_FLAT)/$(mode)_$(corner)/report.txt))

# With the routed files held old (-o), a session is not redone when they change, so a session whose recorded
# inputs no longer match the files is removed first.
g15-flat: $(G15_TOP_NETLIST) $(G15_TOP_SPEF) $(G15_LANE_NETLIST) $(G15_LANE_SPEF)
	for session in $(dir $(G15_FLAT_SESSIONS)); do \
	  if test -f $$session/inputs.txt && ! sha256sum --check --status $$session/inputs.txt; then \
	    echo "g15-flat: $$session was timed on other inputs and is timed again"; rm -f $$session/report.txt; \
	  fi; \
	done
	-$(MAKE) --no-print-directory $(G15_KEEP) -k -j $(FLAT_JOBS) $(G15_FLAT_VARIABLES) $(G15_FLAT_SESSIONS)
	status=0; \
	python3 scripts/flat_summary.py --run $(G15_FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --constraints txrs_top_g15 --output $(G15_FLAT)/summary.txt --pending signoff/pending || status=1; \
	python3 scripts/clock_report.py --run $(G15_FLAT) --modes $(FLAT_CLOCK_MODES) --corners $(FLAT_CORNERS) \
	  --constraints txrs_top_g15 --output $(G15_FLAT)/clocks.txt || status=1; \
	exit $$status

# rate switch

# The bench's copy runs clk_dac_a at the grade's period. The report and table scripts round half of 666.67 ps apart
# (333.33 and 333.34 ps), and the monitor must hold the one that both accept, so every phase is held to 333.34 ps.
G15_SWITCH := $(G15_REPORTS)/switch
G15_SWITCH_SEEDS := 1 2 3
G15_SWITCH_JOBS := 2
G15_SWITCH_MIN_PHASE_PS := 333.34
G15_SWITCH_CELLS := $(G15_SWITCH)/cells/timed_cells.v
G15_SWITCH_MONITOR := $(G15_SWITCH)/tb/switch/switch_monitor.sv
G15_SWITCH_BENCH := $(G15_BENCH) $(G15_SWITCH_MONITOR)

# The locked monitor prints its bound before the mux probe has read +min_phase_ps, so its first line gives the
# default of 370.37 ps while 333.34 ps is checked. The copy reads the plusarg where it prints the bound.
$(G15_SWITCH_MONITOR): tb/switch/switch_monitor.sv eco/g15/switch_monitor.patch
	rm -rf $(G15_SWITCH)/tb
	mkdir -p $(G15_SWITCH)
	cp --parents tb/switch/switch_monitor.sv $(G15_SWITCH)/
	patch -d $(G15_SWITCH) -p1 --fuzz=0 --no-backup-if-mismatch < eco/g15/switch_monitor.patch > $(G15_SWITCH)/patch.log 2>&1 \
	  || { cat $(G15_SWITCH)/patch.log; exit 1; }
	! grep -v '^patching file ' $(G15_SWITCH)/patch.log

$(G15_SWITCH_CELLS): tb/gate/cell_models.py tb/switch/timed_cells.py
	python3 tb/gate/cell_models.py --models $(ASAP7_DIR)/verilog/stdcell --output $(@D)/cells.v
	python3 tb/switch/timed_cells.py $(@D)/cells.v --liberty $(SLOW_CELL_LIBS) --output $@

# netlist, SDF and clock slews of the routed top at one corner, read where the top's results stand
# $(call g15_switch_timing,CORNER)
define g15_switch_timing
$(G15_SWITCH)/$(1)/txrs_top.sdf $(G15_SWITCH)/$(1)/txrs_top.v $(G15_SWITCH)/$(1)/slews.txt &: $(G15_TOP_FINAL)/6_final.odb \
  $(G15_TOP_SPEF) $(G15_LANE_VIEWS)/txrs_lane_$(1).lib tb/switch/sdf.tcl constraints/txrs_top/clocks.sdc \
  constraints/txrs_top/drivers.sdc
	mkdir -p $(G15_SWITCH)/$(1)
	test ! $(G15_TOP_SPEF) -ot $(G15_TOP_FINAL)/6_final.odb
	sha256sum $(G15_TOP_FINAL)/6_final.odb > $(G15_SWITCH)/$(1)/database.txt
	sha256sum $(G15_TOP_SPEF) > $(G15_SWITCH)/$(1)/parasitics.txt
	TXRS_ODB=$(G15_TOP_FINAL)/6_final.odb TXRS_LIBS="$(call corner_libs,$(1)) $(call G15_TOP_LIBS,$(1))" \
	  TXRS_SPEF=$(G15_TOP_SPEF) TXRS_EXTRACTED=$(G15_SWITCH)/$(1)/txrs_top.spef \
	  TXRS_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules TXRS_NETLIST=$(G15_SWITCH)/$(1)/txrs_top.v \
	  TXRS_FACTS=$(G15_SWITCH)/$(1)/slews.txt TXRS_SDF=$(G15_SWITCH)/$(1)/txrs_top.sdf \
	  $(call PNR,$(SWITCH_THREADS)) tb/switch/sdf.tcl > $(G15_SWITCH)/$(1)/sdf.log 2>&1 \
	  || { tail -20 $(G15_SWITCH)/$(1)/sdf.log; exit 1; }

$(G15_SWITCH)/$(1)/txrs_lane_shell.sv: rtl/txrs_lane.sv $(G15_LANE_VIEWS)/txrs_lane_$(1).lib $(G15_SWITCH)/$(1)/slews.txt \
  tb/switch/lane_shell.py
	python3 tb/switch/lane_shell.py $$< --liberty $(G15_LANE_VIEWS)/txrs_lane_$(1).lib --slews $(G15_SWITCH)/$(1)/slews.txt \
	  --output $$@
endef

# One run of switch20 at one corner and seed. A run that misses the rule still leaves its report for the table,
# and only a run without a report fails here.
# $(call g15_switch_run,CORNER,SEED)
define g15_switch_run
G15_SWITCH_RUN_$(1)_$(2) := $(G15_SWITCH)/run_$(1)_seed$(2)
$(G15_SWITCH)/run_$(1)_seed$(2)/report.txt: $(G15_SWITCH)/$(1)/txrs_top.sdf $(G15_SWITCH)/$(1)/txrs_top.v \
  $(G15_SWITCH)/$(1)/txrs_lane_shell.sv $(G15_SWITCH_CELLS) $(SWITCH_LANE_RTL) $(G15_SWITCH_BENCH) $(SWITCH_MACRO) \
  tb/switch/clock_unit.py tb/switch/switch_report.py
	mkdir -p $$(@D)
	rm -f $$(@D)/sim.log $$@
	python3 tb/switch/clock_unit.py probe $(G15_SWITCH)/$(1)/txrs_top.v --output $$(@D)/probes.svh --paths $$(@D)/paths.json
	python3 tb/switch/clock_unit.py sdf $(G15_SWITCH)/$(1)/txrs_top.sdf --paths $$(@D)/paths.json \
	  --output $$(@D)/txrs_top_sim.sdf --delays $$(@D)/clock_delays.txt
	{ timeout $(SWITCH_TIMEOUT) $$(call SWITCH_SIM,txrs_tb switch_monitor,SWITCH_NETLIST,$$(@D),txrs_tb.dut,$$(@D)/txrs_top_sim.sdf) \
	  $(G15_SWITCH_CELLS) $(G15_SWITCH)/$(1)/txrs_top.v $(SWITCH_LANE_RTL) $(G15_SWITCH)/$(1)/txrs_lane_shell.sv \
	  $(SWITCH_MACRO) $(G15_SWITCH_BENCH) +test=switch20 +handovers=$(SWITCH_HANDOVERS) +seed=$(2) \
	  +period_ns=$(G15_PERIOD) +min_phase_ps=$(G15_SWITCH_MIN_PHASE_PS); echo "exit $$$$?"; } > $$(@D)/sim.log 2>&1
	$$(call SWITCH_ANNOTATION,$$(@D)/sim.log,$$(@D)/annotation.txt)
	python3 tb/switch/switch_report.py $$(@D)/sim.log --annotation $$(@D)/annotation.txt \
	  --netlist $(G15_SWITCH)/$(1)/txrs_top.v --database $(G15_SWITCH)/$(1)/database.txt \
	  --parasitics $(G15_SWITCH)/$(1)/parasitics.txt --corner $(1) --lane $(G15_SWITCH)/$(1)/txrs_lane_shell.sv \
	  --delays $$(@D)/clock_delays.txt --period $(G15_PERIOD_PS) --output $$@
	head -1 $$@
endef

$(foreach corner,ss ff,$(eval $(call g15_switch_timing,$(corner))))
$(foreach seed,$(G15_SWITCH_SEEDS),$(foreach corner,ss ff,$(eval $(call g15_switch_run,$(corner),$(seed)))))
G15_SWITCH_REPORTS := $(foreach seed,$(G15_SWITCH_SEEDS),$(foreach corner,ss ff,$(G15_SWITCH)/run_$(corner)_seed$(seed)/report.txt))

# a table for each seed, then the verdict: the target fails unless every run passes. The monitor's copy is a
# prerequisite here too, since the runs' status is ignored and a failed copy would leave earlier reports judged.
# As for the flat sessions, a corner's timing and runs from another database or extraction are removed first.
g15-switch: $(G15_TOP_FINAL)/6_final.odb $(G15_TOP_SPEF) $(G15_LANE_LIBS) $(G15)/tb.stamp $(G15_SWITCH_MONITOR)
	for corner in ss ff; do \
	  if test -d $(G15_SWITCH)/$$corner && ! { sha256sum --check --status $(G15_SWITCH)/$$corner/database.txt \
	      && sha256sum --check --status $(G15_SWITCH)/$$corner/parasitics.txt; }; then \
	    echo "g15-switch: the $$corner timing is of another layout and is made again"; \
	    rm -rf $(G15_SWITCH)/$$corner $(G15_SWITCH)/run_$${corner}_seed*; \
	  fi; \
	done
	-$(MAKE) --no-print-directory $(G15_KEEP) -k -j $(G15_SWITCH_JOBS) $(G15_SWITCH_REPORTS)
	status=0; \
	for seed in $(G15_SWITCH_SEEDS); do \
	  python3 tb/switch/switch_table.py --ss $(G15_SWITCH)/run_ss_seed$$seed --ff $(G15_SWITCH)/run_ff_seed$$seed \
	    --period $(G15_PERIOD_PS) --output $(G15_SWITCH)/switch_test_seed$$seed.rst || status=1; \
	done; \
	for seed in $(G15_SWITCH_SEEDS); do for corner in ss ff; do \
	  report=$(G15_SWITCH)/run_$${corner}_seed$$seed/report.txt; \
	  if head -1 $$report 2>/dev/null | grep -qx 'SWITCH PASS'; then echo "$$corner seed $$seed: SWITCH PASS"; \
	  else echo "$$corner seed $$seed: no SWITCH PASS"; status=1; fi; \
	done; done; \
	exit $$status

# scan flush and four-state runs

G15_GATE_VARIABLES := GATE_DIR=$(G15_REPORTS)/gate TOP_NETLIST=$(G15_TOP_NETLIST) LANE_FINAL_NETLIST=$(G15_LANE_NETLIST)

g15-gate: $(G15_TOP_NETLIST) $(G15_LANE_NETLIST) $(ECO3)/rtl.stamp
	$(MAKE) --no-print-directory $(G15_KEEP) -k scan-flush-lane scan-flush-top fourstate $(G15_GATE_VARIABLES) TOP_RTL="$(ECO3_TOP_RTL)"

# equivalence: the top against the synthesis of ECO 3's RTL, the lane against the lane's synthesis

g15-equiv: $(G15_TOP_NETLIST) $(G15_LANE_NETLIST) $(ECO3)/synth.v
	status=0; \
	$(MAKE) --no-print-directory $(G15_KEEP) top-equiv TOP_RTL="$(ECO3_TOP_RTL)" TOP_STAGES=$(ECO3_STAGES) TOP_EQUIV_NETLIST=$(G15_TOP_NETLIST) \
	  TOP_EQUIV_WORK=$(G15_REPORTS)/equiv_top || status=1; \
	$(MAKE) --no-print-directory $(G15_KEEP) lane-equiv LANE_EQUIV_NETLIST=$(G15_LANE_NETLIST) LANE_EQUIV_WORK=$(G15_REPORTS)/equiv_lane || status=1; \
	exit $$status

# cells, layout and the shift-mode exception proof

g15-checks: $(G15_LANE)/final.def $(G15_TOP)/final.def $(G15_LANE_NETLIST) $(G15_TOP_NETLIST) $(G15_LANE_VIEWS)/txrs_lane.lef
	status=0; \
	python3 scripts/check_layout.py --level txrs_lane --def $(G15_LANE)/final.def --config flow/txrs_lane/config.mk \
	  --stage routed --pending signoff/pending || status=1; \
	python3 scripts/check_layout.py --level txrs_top --def $(G15_TOP)/final.def --config flow/txrs_top/config.mk \
	  --stage routed --lane-lef $(G15_LANE_VIEWS)/txrs_lane.lef --pending signoff/pending || status=1; \
	python3 scripts/check_cells.py --level txrs_lane --def $(G15_LANE)/final.def --pending signoff/pending || status=1; \
	python3 scripts/check_cells.py --level txrs_top --def $(G15_TOP)/final.def --pending signoff/pending || status=1; \
	python3 scripts/check_shift_exceptions.py --module txrs_lane --netlist $(G15_LANE_NETLIST) --liberty $(SEQ_LIBS) \
	  || status=1; \
	python3 scripts/check_shift_exceptions.py --module txrs_top --netlist $(G15_TOP_NETLIST) --liberty $(SEQ_LIBS) \
	  || status=1; \
	exit $$status

# latency, from the latency run of the grade's sign-off bench

G15_LATENCY_LOG := $(BUILD)/signoff/txrs_top_g15/bench/run.test=latency.log
g15-latency:
	@test -f "$(G15_LATENCY_LOG)" || { echo "g15-latency: no latency log of the grade's sign-off bench"\
	  "($(G15_LATENCY_LOG)), so the sign-off command has not run signoff/txrs_top_g15.toml into"\
	  "$(BUILD)/signoff/txrs_top_g15" >&2; exit 1; }
	python3 scripts/check_latency.py --log "$(G15_LATENCY_LOG)" --pending signoff/pending

# Power and IR drop by mode at zero delay, with the grade's lane, constraints and bench copy. The grade has no
# sign-off figures yet, so the tables go without the comparison. The table script lists a drop above its share
# without failing, so the target fails on such a line unless the pending list names it.
G15_POWER := $(BUILD)/power/g15
G15_POWER_VARIABLES := POWER_TOP=g15 POWER_SIGNOFF_TOP=txrs_top_g15 POWER_LANE_RESULTS=$(G15_LANE_FINAL) \
  POWER_LANE_VIEWS=$(G15_LANE_VIEWS) POWER_TOP_CONSTRAINTS=txrs_top_g15 POWER_LANE_CONSTRAINTS=txrs_lane_g15 \
  POWER_TB="$(G15_BENCH)" POWER_PLUSARGS=+period_ns=$(G15_PERIOD) POWER_ZERO_COMPARE=

g15-power: $(G15_TOP_FINAL)/6_final.odb $(G15_TOP_SPEF) $(G15_LANE_FINAL)/6_final.odb $(G15_LANE_SPEF) $(G15_LANE_LIBS) \
  $(G15)/tb.stamp
	$(MAKE) --no-print-directory $(G15_KEEP) power-zero $(G15_POWER_VARIABLES)
	python3 scripts/power_misses.py --summary $(G15_POWER)/summary_zero.txt --suffix _g15 --pending signoff/pending

# hand-off of the grade: the views of both levels from the grade's layouts and constraints, written and read back
# as the release's are, with the clock reports of the grade's flat sessions and the rate-switch table of seed 1.
# The hand-off's own sub-make times the flat sessions that its clock reports need, as the release's does, so the
# flat slack verdict (g15-flat) stays a report of its own and does not hold back the views.
G15_HANDOFF := $(G15)/handoff
G15_HANDOFF_SWITCH := $(G15)/handoff_switch
G15_HANDOFF_VARIABLES = HANDOFF=$(G15_HANDOFF) HANDOFF_TOP_RESULTS=$(G15_TOP_FINAL) HANDOFF_LANE_RESULTS=$(G15_LANE_FINAL) \
  HANDOFF_LANE_VIEWS=$(G15_LANE_VIEWS) HANDOFF_GRADE=_g15 HANDOFF_PERIOD=$(G15_PERIOD_PS) $(G15_FLAT_VARIABLES) \
  SWITCH=$(G15_HANDOFF_SWITCH) SWITCH_DB=$(G15_TOP_FINAL)/6_final.odb HANDOFF_SWITCH_PENDING=switch.txrs_top_g15.phase
.PHONY: g15-handoff
# With the routed files held old, views written from an earlier layout would stand, so the folder is written
# anew each time.
g15-handoff: g15-switch
	rm -rf $(G15_HANDOFF)
	mkdir -p $(G15_HANDOFF_SWITCH)
	for corner in ss ff; do \
	  test -s $(G15_SWITCH)/run_$${corner}_seed1/report.txt || exit 1; \
	  ln -sfn $(abspath $(G15_SWITCH))/run_$${corner}_seed1 $(G15_HANDOFF_SWITCH)/run_$$corner; \
	done
	$(MAKE) --no-print-directory $(G15_KEEP) handoff-views $(G15_HANDOFF_VARIABLES)

# the grade's own reports in a release: every report above, the mux path's arcs, the seed campaign on the grade's
# bench and the violation classes of both layouts
.PHONY: g15-scripts
g15-scripts: g15-reports g15-mux bench-seeds-g15 $(G15)/classes/lane_eco.txt $(G15)/classes/top_eco.txt
