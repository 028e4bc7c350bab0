# power and IR drop of a routed top configuration and its lanes in every mode, from netlist simulations at zero
# delay and with the routed delays

include tools/power.mk

# The top configuration: its results folder holds the final database, SPEF and netlist, and the sign-off
# command's figures of it are recorded under POWER_SIGNOFF_TOP. Another configuration runs the same targets
# with POWER_TOP set, in a folder of its own.
POWER_TOP ?= eco1
POWER_TOP_RESULTS ?= $(TOP)/results/asap7/txrs_top/$(POWER_TOP)
POWER_SIGNOFF_TOP ?= txrs_top_$(POWER_TOP)
POWER := $(BUILD)/power/$(POWER_TOP)

POWER_MODES := full reduced shift
POWER_TIMED_MODES := full reduced
POWER_CORNERS := tt ff
POWER_SUPPLY_tt := 0.70
POWER_SUPPLY_ff := 0.77
POWER_LANES := u_lane0 u_lane1 u_lane2 u_lane3
# Eight simulations of one thread each run side by side, because four threads make a lane's replay only 8%
# faster (make power-profile), and four sessions of two threads each.
POWER_SIM_THREADS := 1
POWER_SIM_JOBS := 8
POWER_THREADS := 2
POWER_JOBS := 4

# The lane, its views, the constraint folders and the bench are the released ones unless a configuration
# names others, as a speed grade does with its own lane, constraints and bench copy.
POWER_LANE_RESULTS ?= $(LANE_RESULTS)
POWER_LANE_VIEWS ?= $(LANE_VIEWS)
POWER_TOP_CONSTRAINTS ?= txrs_top
POWER_LANE_CONSTRAINTS ?= txrs_lane
POWER_TB ?= tb/txrs_tb_pkg.sv tb/txrs_tb.sv
POWER_PLUSARGS ?=

POWER_LANE_DB := $(POWER_LANE_RESULTS)/6_final.odb
POWER_LANE_SPEF := $(POWER_LANE_RESULTS)/6_final.spef
POWER_TOP_DB := $(POWER_TOP_RESULTS)/6_final.odb
POWER_TOP_SPEF := $(POWER_TOP_RESULTS)/6_final.spef
POWER_SETTINGS := signoff/txrs_top.power.toml
POWER_LANE_LIBS := $(foreach corner,$(sort $(POWER_CORNERS) tt),$(POWER_LANE_VIEWS)/txrs_lane_$(corner).lib)
# Liberty of a level at one corner: $(call power_libs,LEVEL,CORNER)
power_libs = $(call corner_libs,$(2)) $(if $(filter txrs_top,$(1)),$(POWER_LANE_VIEWS)/txrs_lane_$(2).lib $(MACRO_LIB))

# The routed files and the sign-off power settings are read where they stand and are never made here: a rule on
# them would start the layout's own stages. Their content is stamped instead, so that a new layout redoes every
# figure.
POWER_LAYOUT := $(POWER_LANE_DB) $(POWER_LANE_SPEF) $(POWER_TOP_DB) $(POWER_TOP_SPEF) $(POWER_LANE_LIBS) $(POWER_SETTINGS)
$(POWER)/layout.stamp: FORCE
	@flow/stamp.sh $@ "$(POWER_LAYOUT)" $(POWER_LAYOUT)

# The simulations take the typical corner's delays, and both corners' power takes their activity.
POWER_DELAY_CORNER := tt
POWER_TIMING := $(POWER)/timing_$(POWER_DELAY_CORNER)
POWER_CELLS := $(POWER)/cells/timed_cells.v

# Activity windows. The functional runs record from 600 ns, after the steady state of the bench's workload has
# begun (547 ns), and stop 1000 ns later, which is longer than one NCO interval at either rate. Each shift run
# starts from random flop contents and records from its 20th cycle.
POWER_FROM_NS := 600
POWER_LENGTH_NS := 1000
POWER_SHIFT_CYCLES := 1700
POWER_SHIFT_FROM_NS := 100
# a run that hangs or crawls is stopped and fails, with its last progress line
POWER_TIMEOUT := 3600

# The timed runs step at 1 ps (make power-profile). Each SDF value rounds to the nearest ps, and so does each
# clock phase of the top testbench: clk_dac_a runs at 740 ps instead of 740.74, clk_dac_b at 926 and clk_host
# at 714. A lane's replay rounds each recorded edge, so its period stays that of the record on average.
POWER_TIMED_PRECISION := 1ps

# Power-up of the timed runs. The top's register clock nets are held low for 0.5 ns: its trees settle from X by
# 0.45 ns (the latest leaf of clk_dac_a at TT), and the first clk_dac_a edge (0.370 ns) then reaches only the
# few leaves within 130 ps of the port, a little late. A lane's record is replayed 10 ns late with its clock
# nets held for 5 ns, so that its logic settles on the inputs of time 0 as in the zero-delay run.
POWER_TOP_HOLD_NS := 0.5
POWER_SETTLE_NS := 10
POWER_LANE_HOLD_NS := 5

.PHONY: power power-activity power-stability power-test

# cell models that take SDF delays
$(POWER_CELLS): tb/gate/cell_models.py tb/switch/timed_cells.py
	python3 tb/gate/cell_models.py --models $(ASAP7_DIR)/verilog/stdcell --output $(@D)/cells.v
	python3 tb/switch/timed_cells.py $(@D)/cells.v --liberty $(SLOW_CELL_LIBS) --output $@

# Netlist and delays of each level, written from its routed database with its own parasitics. The lanes'
# entries leave the top's file, because each lane's netlist runs with its own. A file whose content did not
# change keeps its date, so that the simulations are not run again for a new stamp alone.
# $(call power_timing,LEVEL,DATABASE,PARASITICS,CONSTRAINTS)
define power_timing
$(POWER_TIMING)/$(1).stamp: $(POWER)/layout.stamp flow/power/sdf.tcl flow/power/sim_sdf.py $(4)
	mkdir -p $(POWER_TIMING)
	TXRS_LEVEL=$(1) TXRS_LIBS="$(call power_libs,$(1),$(POWER_DELAY_CORNER))" TXRS_ODB=$(2) TXRS_SPEF=$(3) \
	  TXRS_NETLIST=$(POWER_TIMING)/$(1).v.new TXRS_SDF=$(POWER_TIMING)/$(1).sdf \
	  $(call PNR,$(POWER_THREADS)) flow/power/sdf.tcl > $(POWER_TIMING)/sdf_$(1).log 2>&1 \
	  || { tail -20 $(POWER_TIMING)/sdf_$(1).log; exit 1; }
	python3 flow/power/sim_sdf.py $(POWER_TIMING)/$(1).sdf --untimed txrs_lane --output $(POWER_TIMING)/$(1)_sim.sdf.new
	for file in $(POWER_TIMING)/$(1).v $(POWER_TIMING)/$(1)_sim.sdf; do \
	  if cmp -s $$$$file.new $$$$file; then rm $$$$file.new; else mv $$$$file.new $$$$file; fi; done
	touch $$@

$(POWER_TIMING)/$(1).v $(POWER_TIMING)/$(1)_sim.sdf: $(POWER_TIMING)/$(1).stamp
	test -f $$@
endef

$(eval $(call power_timing,txrs_lane,$(POWER_LANE_DB),$(POWER_LANE_SPEF),constraints/txrs_lane/drivers.sdc))
$(eval $(call power_timing,txrs_top,$(POWER_TOP_DB),$(POWER_TOP_SPEF),constraints/txrs_top/clocks.sdc constraints/txrs_top/drivers.sdc))

# clock nets of each level held low at power-up in its timed runs
$(POWER_TIMING)/txrs_lane_hold.sv: $(POWER_TIMING)/txrs_lane.v flow/power/clock_hold.py
	python3 flow/power/clock_hold.py $< --module txrs_lane --scope lane_replay_tb.dut --output $@

$(POWER_TIMING)/txrs_top_hold.sv: $(POWER_TIMING)/txrs_top.v flow/power/clock_hold.py
	python3 flow/power/clock_hold.py $< --module txrs_top --scope txrs_tb.dut --output $@

# Delay of every lane input after the lane clock at the lane's pin, from the top's routed timing in each
# functional mode, for the lanes' replays.
$(POWER)/lane_delays_%/stamp: $(POWER)/layout.stamp $(POWER_TIMING)/txrs_lane.v flow/power/lane_inputs.tcl \
  flow/power/lane_delays.py constraints/txrs_top/%.sdc constraints/$(POWER_TOP_CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	TXRS_LIBS="$(call power_libs,txrs_top,$(POWER_DELAY_CORNER))" TXRS_ODB=$(POWER_TOP_DB) TXRS_SPEF=$(POWER_TOP_SPEF) \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/$(POWER_TOP_CONSTRAINTS)/$*.sdc \
	  TXRS_MODE=$* TXRS_LANES="$(POWER_LANES)" TXRS_OUT=$(@D)/arrivals.txt \
	  $(call PNR,$(POWER_THREADS)) flow/power/lane_inputs.tcl > $(@D)/arrivals.log 2>&1 \
	  || { tail -20 $(@D)/arrivals.log; exit 1; }
	python3 flow/power/lane_delays.py $(@D)/arrivals.txt --netlist $(POWER_TIMING)/txrs_lane.v --lanes $(POWER_LANES) \
	  --output $(@D) | tee $(@D)/delays.log
	touch $@

POWER_NETLISTS := $(POWER_CELLS) $(POWER_TIMING)/txrs_top.v $(POWER_TIMING)/txrs_lane.v macros/fakeregfile_128x64.sv
POWER_BENCH := $(PACKAGE) $(POWER_TB)

# The top's timed run: the top's netlist with its own delays, the lanes as their RTL. Only the top's own
# cells and the FIFO macros take their activity from it. The bench's run stops at the end of the window and
# checks the DAC output up to there. Without SDF the same run gives the window's activity at zero delay.
# $(call power_top_run,RUN,TEST,FROM_NS,TO_NS,SDF)
define power_top_run
POWER_TB_$(1) := txrs_tb
$(POWER)/$(1)/activity.saif: $(POWER_CELLS) $(POWER_TIMING)/txrs_top.v $(POWER_TIMING)/txrs_top_sim.sdf \
  $(POWER_TIMING)/txrs_top_hold.sv macros/fakeregfile_128x64.sv $(LANE_FILES) $(POWER_BENCH) tb/gate/timed_ports.sv
	mkdir -p $(POWER)/$(1)
	{ timeout $(POWER_TIMEOUT) env time -f 'wall %e s' $(call POWER_SIM,txrs_tb timed_ports clock_hold,,$(5),$$@.new,txrs_tb.dut,$(3),0,$(POWER_TIMED_PRECISION)) \
	  $(POWER_CELLS) $(POWER_TIMING)/txrs_top.v $(POWER_TIMING)/txrs_top_hold.sv macros/fakeregfile_128x64.sv \
	  $(PACKAGE) $(LANE_FILES) $(POWER_TB) tb/gate/timed_ports.sv \
	  +test=$(2) +window_from_ns=$(3) +window_to_ns=$(4) +clock_hold_ns=$(POWER_TOP_HOLD_NS) $(POWER_PLUSARGS); \
	  echo "exit $$$$?"; } \
	  > $(POWER)/$(1)/sim.log 2>&1
	$(call POWER_ANNOTATION,$(POWER)/$(1)/sim.log,$(POWER)/$(1)/annotation.txt)
	grep -h '^timed ports: window\|^run \|^BENCH\|^wall\|^exit' $(POWER)/$(1)/sim.log
	grep -qx 'exit 0' $(POWER)/$(1)/sim.log && grep -qx 'BENCH PASS' $(POWER)/$(1)/sim.log \
	  || { grep '^timed ports: at ' $(POWER)/$(1)/sim.log | tail -1; exit 1; }
	mv $$@.new $$@
endef

# A lane's timed run: its netlist with its own delays, driven by its ports as the zero-delay run of the whole
# top recorded them, each input bit at its delay after the lane clock. The replay checks every output against
# the record. Without SDF the same replay gives the window's activity at zero delay.
# $(call power_lane_run,RUN,MODE,RECORD_RUN,FROM_NS,TO_NS,LANE,SDF)
define power_lane_run
$(POWER)/$(1)/lanes/$(6)/activity.saif: $(POWER)/$(3)/activity.saif $(POWER)/lane_delays_$(2)/stamp $(POWER_CELLS) \
  $(POWER_TIMING)/txrs_lane.v $(POWER_TIMING)/txrs_lane_sim.sdf $(POWER_TIMING)/txrs_lane_hold.sv tb/gate/lane_replay_tb.sv
	mkdir -p $$(@D)
	{ timeout $(POWER_TIMEOUT) env time -f 'wall %e s' $(call POWER_SIM,lane_replay_tb clock_hold,,$(7),$$@.new,lane_replay_tb.dut,$(shell echo $$(($(4) + $(POWER_SETTLE_NS)))),0,$(POWER_TIMED_PRECISION)) \
	  $(POWER_CELLS) $(POWER_TIMING)/txrs_lane.v $(PACKAGE) tb/gate/lane_replay_tb.sv $(POWER_TIMING)/txrs_lane_hold.sv \
	  +lane=$(6) +ports=$(POWER)/$(3)/lanes/$(6).txt +delays=$(POWER)/lane_delays_$(2)/$(6).txt \
	  +window_from_ns=$(4) +window_to_ns=$(5) +settle_ns=$(POWER_SETTLE_NS) +clock_hold_ns=$(POWER_LANE_HOLD_NS); \
	  echo "exit $$$$?"; } > $$(@D)/sim.log 2>&1
	$(call POWER_ANNOTATION,$$(@D)/sim.log,$$(@D)/annotation.txt)
	grep -h '^lane replay: [^ ]*[,:] \|^LANE REPLAY\|^wall\|^exit' $$(@D)/sim.log
	grep -qx 'exit 0' $$(@D)/sim.log && grep -q '^LANE REPLAY PASS' $$(@D)/sim.log \
	  || { grep '^lane replay: .* at ' $$(@D)/sim.log | tail -1; exit 1; }
	mv $$@.new $$@

POWER_LANE_RUNS_$(1) += $(POWER)/$(1)/lanes/$(6)/activity.saif
endef

# $(call power_shift_run,RUN,CYCLES[,zero])
define power_shift_run
POWER_TB_$(1) := scan_shift_tb
$(POWER)/$(1)/chains.svh: $(POWER_TIMING)/txrs_top.v $(POWER_TIMING)/txrs_lane.v tb/gate/scan_chains.py
	mkdir -p $(POWER)/$(1)
	python3 tb/gate/scan_chains.py $(POWER_TIMING)/txrs_top.v $(POWER_TIMING)/txrs_lane.v --top txrs_top \
	  --chains $(GATE_TOP_CHAINS) --keep '$(GATE_TOP_UNSCANNED)' --header $$@ > $(POWER)/$(1)/chains.txt

$(POWER)/$(1)/activity.saif: $(POWER_NETLISTS) $(POWER)/$(1)/chains.svh tb/gate/scan_shift_tb.sv
	{ timeout $(POWER_TIMEOUT) env time -f 'wall %e s' $(call POWER_SIM,scan_shift_tb,$(POWER)/$(1),,$$@.new,scan_shift_tb.dut,$(POWER_SHIFT_FROM_NS),random:1) \
	  $(POWER_NETLISTS) tb/gate/scan_shift_tb.sv +cycles=$(2); echo "exit $$$$?"; } > $(POWER)/$(1)/sim.log 2>&1
	: > $(POWER)/$(1)/annotation.txt
	grep -h '^scan shift\|^SCAN SHIFT\|^wall\|^exit' $(POWER)/$(1)/sim.log
	grep -qx 'exit 0' $(POWER)/$(1)/sim.log && grep -q '^SCAN SHIFT PASS' $(POWER)/$(1)/sim.log
	mv $$@.new $$@
endef

# The sign-off command's own kind of run for the comparison: the whole workload at zero delay. It also records
# the lanes' ports for their timed runs.
# $(call power_zero_run,RUN,TEST)
define power_zero_run
POWER_TB_$(1) := txrs_tb
$(POWER)/$(1)/activity.saif: $(POWER_NETLISTS) $(POWER_BENCH) tb/gate/lane_ports.sv
	mkdir -p $(POWER)/$(1)/lanes
	{ timeout $(POWER_TIMEOUT) env time -f 'wall %e s' $(call POWER_SIM,txrs_tb lane_ports,,,$$@.new,txrs_tb.dut,0,0) \
	  $(POWER_NETLISTS) $(POWER_BENCH) tb/gate/lane_ports.sv +test=$(2) +lane_ports=$(POWER)/$(1)/lanes \
	  $(POWER_PLUSARGS); \
	  echo "exit $$$$?"; } > $(POWER)/$(1)/sim.log 2>&1
	: > $(POWER)/$(1)/annotation.txt
	grep -h '^run \|^BENCH\|^FIGURE\|^lane ports\|^wall\|^exit' $(POWER)/$(1)/sim.log
	grep -qx 'exit 0' $(POWER)/$(1)/sim.log && grep -qx 'BENCH PASS' $(POWER)/$(1)/sim.log
	test $$$$(grep -c '^lane ports: ' $(POWER)/$(1)/sim.log) -eq $(words $(POWER_LANES))
	mv $$@.new $$@
endef

POWER_TO_NS := $(shell echo $$(($(POWER_FROM_NS) + $(POWER_LENGTH_NS))))
POWER_LONG_TO_NS := $(shell echo $$(($(POWER_FROM_NS) + 2 * $(POWER_LENGTH_NS))))
$(eval $(call power_zero_run,full_zero,workload))
$(eval $(call power_zero_run,reduced_zero,reduced))
$(eval $(call power_shift_run,shift_zero,$(POWER_SHIFT_CYCLES),zero))
POWER_TOP_SDF := txrs_tb.dut=$(POWER_TIMING)/txrs_top_sim.sdf
POWER_LANE_SDF := lane_replay_tb.dut=$(POWER_TIMING)/txrs_lane_sim.sdf
TESTS_full := workload
TESTS_reduced := reduced
# $(call power_window_runs,MODE)
define power_window_runs
$(eval $(call power_top_run,$(1),$(TESTS_$(1)),$(POWER_FROM_NS),$(POWER_TO_NS),$(POWER_TOP_SDF)))
$(eval $(call power_top_run,$(1)_long,$(TESTS_$(1)),$(POWER_FROM_NS),$(POWER_LONG_TO_NS),$(POWER_TOP_SDF)))
$(eval $(call power_top_run,$(1)_window,$(TESTS_$(1)),$(POWER_FROM_NS),$(POWER_TO_NS),))
$(foreach lane,$(POWER_LANES),$(eval $(call power_lane_run,$(1),$(1),$(1)_zero,$(POWER_FROM_NS),$(POWER_TO_NS),$(lane),$(POWER_LANE_SDF))))
$(foreach lane,$(POWER_LANES),$(eval $(call power_lane_run,$(1)_long,$(1),$(1)_zero,$(POWER_FROM_NS),$(POWER_LONG_TO_NS),$(lane),$(POWER_LANE_SDF))))
$(foreach lane,$(POWER_LANES),$(eval $(call power_lane_run,$(1)_window,$(1),$(1)_zero,$(POWER_FROM_NS),$(POWER_TO_NS),$(lane),)))
endef
$(foreach mode,$(POWER_TIMED_MODES),$(eval $(call power_window_runs,$(mode))))

# activity of the cell pins of each level, from the activity of the nets
$(POWER)/%/pins/txrs_top.saif: $(POWER)/%/activity.saif $(POWER_TIMING)/txrs_top.v flow/power/pin_activity.py
	python3 flow/power/pin_activity.py $< --netlist $(POWER_TIMING)/txrs_top.v --module txrs_top \
	  --scope $(POWER_TB_$*)/dut=$@

# the zero-delay runs hold the lanes in the top's own run
$(POWER)/%_zero/pins/lanes.txt: $(POWER)/%_zero/activity.saif $(POWER_TIMING)/txrs_lane.v flow/power/pin_activity.py
	mkdir -p $(@D)
	python3 flow/power/pin_activity.py $< --netlist $(POWER_TIMING)/txrs_lane.v --module txrs_lane \
	  --scope $(foreach lane,$(POWER_LANES),$(POWER_TB_$*_zero)/dut/$(lane)=$(@D)/$(lane).saif) > $@.new
	mv $@.new $@

# the timed runs hold each lane in its replay, written under the name of its instance in the top
# $(call power_lane_pins,RUN)
define power_lane_pins
$(POWER)/$(1)/pins/lanes.txt: $(POWER_LANE_RUNS_$(1)) $(POWER_TIMING)/txrs_lane.v flow/power/pin_activity.py
	mkdir -p $$(@D)
	for lane in $(POWER_LANES); do \
	  python3 flow/power/pin_activity.py $(POWER)/$(1)/lanes/$$$$lane/activity.saif --netlist $(POWER_TIMING)/txrs_lane.v \
	    --module txrs_lane --scope lane_replay_tb/dut:$(POWER_TB_$(1))/dut/$$$$lane=$$(@D)/$$$$lane.saif || exit 1; done > $$@.new
	mv $$@.new $$@
endef

$(foreach mode,$(POWER_TIMED_MODES),$(foreach run,$(mode) $(mode)_long $(mode)_window,$(eval $(call power_lane_pins,$(run)))))

# the top's feed points and the FIFO macros' added power, from the sign-off settings
$(POWER)/sources_%/VDD.vsrc $(POWER)/sources_%/VSS.vsrc $(POWER)/sources_%/macro_mw.txt: $(POWER)/layout.stamp flow/power/sources.py
	python3 flow/power/sources.py $(POWER_SETTINGS) --supply $(POWER_SUPPLY_$*) --size 1.6 --output $(POWER)/sources_$*

# The top's grid in the full mode at TT once more, with the feed model changed alone: each bump as one source
# over its 16 um pad footprint on the M9 straps, as the specification places the bumps, instead of each feed
# point of the sign-off settings as a 1.6 um source. Activity, power and resistances are those of full_zero.
$(POWER)/sources_pad_%/VDD.vsrc $(POWER)/sources_pad_%/VSS.vsrc: $(POWER)/layout.stamp flow/power/sources.py
	python3 flow/power/sources.py $(POWER_SETTINGS) --supply $(POWER_SUPPLY_$*) --pad 16 --output $(POWER)/sources_pad_$*

$(POWER)/full_zero/tt/top_pad/facts.txt: $(POWER)/full_zero/tt/top/facts.txt $(POWER)/sources_pad_tt/VDD.vsrc
	mkdir -p $(@D)
	TXRS_LEVEL=txrs_top TXRS_MODE=full TXRS_CORNER=tt TXRS_SUPPLY=$(POWER_SUPPLY_tt) \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/$(POWER_TOP_CONSTRAINTS)/full.sdc \
	  TXRS_LIBS="$(call power_libs,txrs_top,tt)" TXRS_ODB=$(POWER_TOP_DB) TXRS_SPEF=$(POWER_TOP_SPEF) \
	  TXRS_ACTIVITY=$(POWER)/full_zero/pins TXRS_SCOPE=txrs_tb/dut TXRS_LANE_POWER=$(POWER)/full_zero/tt/lane/lanes.txt \
	  TXRS_MACRO_MW=$$(cat $(POWER)/sources_tt/macro_mw.txt) TXRS_SOURCES_VDD=$(POWER)/sources_pad_tt/VDD.vsrc \
	  TXRS_SOURCES_VSS=$(POWER)/sources_pad_tt/VSS.vsrc TXRS_OUT=$(@D) \
	  env time -f 'wall %e s' $(call PNR,$(POWER_THREADS)) flow/power/power.tcl > $(POWER)/full_zero/tt/top_pad.log 2>&1 \
	  || { tail -20 $(POWER)/full_zero/tt/top_pad.log; exit 1; }

.PHONY: power-feed
power-feed: $(POWER)/full_zero/tt/top_pad/facts.txt
	python3 flow/power/power_table.py --drops $(POWER)/full_zero/tt/top $(POWER)/full_zero/tt/top_pad | tee $(POWER)/feed.txt

# $(call power_sessions,RUN,MODE,CORNER)
# The lane's session reports every lane instance and analyses the grid at the one of highest power. The top's
# session takes the lanes' figures for its grid.
define power_sessions
$(POWER)/$(1)/$(3)/lane/facts.txt: $(POWER)/$(1)/pins/lanes.txt $(POWER)/layout.stamp flow/power/power.tcl \
  constraints/txrs_lane/$(2).sdc constraints/$(POWER_LANE_CONSTRAINTS)/$(2).sdc
	mkdir -p $$(@D)
	TXRS_LEVEL=txrs_lane TXRS_MODE=$(2) TXRS_CORNER=$(3) TXRS_SUPPLY=$(POWER_SUPPLY_$(3)) \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/$(POWER_LANE_CONSTRAINTS)/$(2).sdc \
	  TXRS_LIBS="$(call power_libs,txrs_lane,$(3))" TXRS_ODB=$(POWER_LANE_DB) TXRS_SPEF=$(POWER_LANE_SPEF) \
	  TXRS_ACTIVITY=$(POWER)/$(1)/pins TXRS_SCOPE=$(POWER_TB_$(1))/dut TXRS_LANES="$(POWER_LANES)" TXRS_OUT=$$(@D) \
	  env time -f 'wall %e s' $(call PNR,$(POWER_THREADS)) flow/power/power.tcl > $(POWER)/$(1)/$(3)/lane.log 2>&1 \
	  || { tail -20 $(POWER)/$(1)/$(3)/lane.log; exit 1; }

$(POWER)/$(1)/$(3)/top/facts.txt: $(POWER)/$(1)/$(3)/lane/facts.txt $(POWER)/$(1)/pins/txrs_top.saif \
  $(POWER)/layout.stamp $(POWER)/sources_$(3)/VDD.vsrc flow/power/power.tcl constraints/txrs_top/$(2).sdc \
  constraints/$(POWER_TOP_CONSTRAINTS)/$(2).sdc
	mkdir -p $$(@D)
	TXRS_LEVEL=txrs_top TXRS_MODE=$(2) TXRS_CORNER=$(3) TXRS_SUPPLY=$(POWER_SUPPLY_$(3)) \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/$(POWER_TOP_CONSTRAINTS)/$(2).sdc \
	  TXRS_LIBS="$(call power_libs,txrs_top,$(3))" TXRS_ODB=$(POWER_TOP_DB) TXRS_SPEF=$(POWER_TOP_SPEF) \
	  TXRS_ACTIVITY=$(POWER)/$(1)/pins TXRS_SCOPE=$(POWER_TB_$(1))/dut TXRS_LANE_POWER=$(POWER)/$(1)/$(3)/lane/lanes.txt \
	  TXRS_MACRO_MW=$$$$(cat $(POWER)/sources_$(3)/macro_mw.txt) TXRS_SOURCES_VDD=$(POWER)/sources_$(3)/VDD.vsrc \
	  TXRS_SOURCES_VSS=$(POWER)/sources_$(3)/VSS.vsrc TXRS_OUT=$$(@D) \
	  env time -f 'wall %e s' $(call PNR,$(POWER_THREADS)) flow/power/power.tcl > $(POWER)/$(1)/$(3)/top.log 2>&1 \
	  || { tail -20 $(POWER)/$(1)/$(3)/top.log; exit 1; }

POWER_SESSIONS_$(1) += $(POWER)/$(1)/$(3)/top/facts.txt
endef

$(foreach mode,$(POWER_TIMED_MODES),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_sessions,$(mode),$(mode),$(corner)))))
$(foreach mode,$(POWER_TIMED_MODES),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_sessions,$(mode)_window,$(mode),$(corner)))))
$(foreach mode,$(POWER_TIMED_MODES),$(eval $(call power_sessions,$(mode)_long,$(mode),tt)))
$(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_CORNERS),$(eval $(call power_sessions,$(mode)_zero,$(mode),$(corner)))))

POWER_TABLE = python3 flow/power/power_table.py --power $(POWER) --corners $(POWER_CORNERS) --lanes $(POWER_LANES) \
  --signoff runs/signoff.csv --signoff-top $(POWER_SIGNOFF_TOP)

# Tables for chip integration with the routed delays, beside the zero-delay figures, and the comparison with the
# sign-off command's full-mode figures. The simulations run side by side, and then the sessions. The zero-delay
# runs come first, because they record the lanes' ports.
POWER_TIMED_SIMULATIONS := $(foreach mode,$(POWER_TIMED_MODES),$(foreach run,$(mode) $(mode)_window,\
  $(POWER)/$(run)/activity.saif $(POWER_LANE_RUNS_$(run))))
power:
	$(MAKE) --no-print-directory -j $(POWER_SIM_JOBS) $(foreach mode,$(POWER_TIMED_MODES),$(POWER)/$(mode)_zero/activity.saif)
	$(MAKE) --no-print-directory -k -j $(POWER_SIM_JOBS) $(POWER_TIMED_SIMULATIONS)
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(foreach mode,$(POWER_TIMED_MODES),$(foreach run,$(mode) $(mode)_window $(mode)_zero,\
	  $(POWER_SESSIONS_$(run))))
	$(POWER_TABLE) --modes $(POWER_TIMED_MODES) --compare full_zero --beside _zero _window --output $(POWER)/power.rst \
	  --summary $(POWER)/summary.txt
	cat $(POWER)/summary.txt

power-activity: $(POWER_TIMED_SIMULATIONS)

# Each functional mode again with the window doubled, at TT. The total of each level must stay within
# POWER_STABLE_PCT of the single window's.
POWER_STABLE_PCT := 2.0
power-stability:
	$(MAKE) --no-print-directory -j $(POWER_SIM_JOBS) $(foreach mode,$(POWER_TIMED_MODES),$(POWER)/$(mode)_zero/activity.saif)
	$(MAKE) --no-print-directory -k -j $(POWER_SIM_JOBS) $(POWER_TIMED_SIMULATIONS) \
	  $(foreach mode,$(POWER_TIMED_MODES),$(POWER)/$(mode)_long/activity.saif $(POWER_LANE_RUNS_$(mode)_long))
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(foreach mode,$(POWER_TIMED_MODES),$(POWER_SESSIONS_$(mode)_long) $(POWER_SESSIONS_$(mode)))
	$(POWER_TABLE) --modes $(POWER_TIMED_MODES) --corners tt --stability long --stability-pct $(POWER_STABLE_PCT) \
	  --output $(POWER)/stability.rst --summary $(POWER)/stability.txt
	cat $(POWER)/stability.txt

# The same tables from zero-delay runs of every mode: the whole workload of each bench run, and the shift
# pattern without delays. Glitches are not counted, as in the sign-off command's own power.
POWER_ZERO_RUNS := $(addsuffix _zero,$(POWER_MODES))
# A configuration that the sign-off command has not judged has no figures to compare, and sets this empty.
POWER_ZERO_COMPARE ?= --compare full_zero
.PHONY: power-zero
power-zero:
	$(MAKE) --no-print-directory -j $(POWER_SIM_JOBS) $(foreach run,$(POWER_ZERO_RUNS),$(POWER)/$(run)/activity.saif)
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(foreach run,$(POWER_ZERO_RUNS),$(POWER_SESSIONS_$(run)))
	$(POWER_TABLE) --modes $(POWER_MODES) --run-suffix _zero $(POWER_ZERO_COMPARE) --output $(POWER)/power_zero.rst \
	  --summary $(POWER)/summary_zero.txt
	cat $(POWER)/summary_zero.txt

# Profile of the timed runs: the full mode's workload of the whole top, or a lane's replay of it, in each
# configuration to POWER_PROFILE_TO_NS with the simulator's statistics, on one thread unless named. The table gives the wall time per 100 ns
# from POWER_PROFILE_FROM_NS. The whole top runs with the lanes' netlists, each lane's netlist with its SDF or
# none, or with the lanes' RTL; "activity" runs record it, as the power runs do.
POWER_PROFILE := $(POWER)/profile
POWER_PROFILE_FROM_NS := 50
POWER_PROFILE_TO_NS := 100
# a profile run stopped by its time-out stays in the table with the time it reached
POWER_PROFILE_TIMEOUT := 1200
POWER_PROFILE_TOP_SDF := txrs_tb.dut=$(POWER_TIMING)/txrs_top_sim.sdf
POWER_PROFILE_LANE_SDF := $(foreach lane,$(POWER_LANES),txrs_tb.dut.$(lane)=$(POWER_TIMING)/txrs_lane_sim.sdf)
POWER_PROFILE_BENCH := $(POWER_TB) tb/gate/timed_ports.sv \
  $(POWER_TIMING)/txrs_top_hold.sv +test=workload +window_from_ns=0 +window_to_ns=$(POWER_PROFILE_TO_NS) \
  +clock_hold_ns=$(POWER_TOP_HOLD_NS)
POWER_PROFILE_WHOLE := $(POWER_NETLISTS) $(PACKAGE) $(POWER_PROFILE_BENCH)
POWER_PROFILE_TOP_RTL := $(POWER_CELLS) $(POWER_TIMING)/txrs_top.v macros/fakeregfile_128x64.sv $(PACKAGE) $(LANE_FILES) \
  $(POWER_PROFILE_BENCH)
POWER_PROFILE_REPLAY := $(POWER_CELLS) $(POWER_TIMING)/txrs_lane.v $(PACKAGE) tb/gate/lane_replay_tb.sv \
  $(POWER_TIMING)/txrs_lane_hold.sv +lane=u_lane0 +ports=$(POWER)/full_zero/lanes/u_lane0.txt \
  +delays=$(POWER)/lane_delays_full/u_lane0.txt +window_to_ns=$(POWER_PROFILE_TO_NS) +settle_ns=$(POWER_SETTLE_NS) \
  +clock_hold_ns=$(POWER_LANE_HOLD_NS)
POWER_PROFILE_TOPS := txrs_tb timed_ports clock_hold
POWER_PROFILE_LANE := lane_replay_tb clock_hold

# $(call power_profile_run,NAME,TOPS,SDF,PRECISION,ACTIVITY,FILES[,THREADS])
define power_profile_run
$(POWER_PROFILE)/$(1)/sim.log: $(POWER_NETLISTS) $(POWER_TIMING)/txrs_top_sim.sdf $(POWER_TIMING)/txrs_lane_sim.sdf \
  $(POWER)/full_zero/activity.saif $(POWER)/lane_delays_full/stamp $(POWER_TIMING)/txrs_lane_hold.sv $(POWER_TIMING)/txrs_top_hold.sv
	mkdir -p $$(@D)
	{ timeout $(POWER_PROFILE_TIMEOUT) env time -f 'wall %e s' $(call POWER_PROFILE_SIM,$(2),$(3),$(4),$(if $(5),$$(@D)/activity.saif),$(firstword $(2)).dut,$(7)) \
	  $(6); echo "exit $$$$?"; } > $$@.new 2>&1
	grep -qx 'exit 0\|exit 124' $$@.new || { tail -5 $$@.new; exit 1; }
	mv $$@.new $$@

POWER_PROFILE_RUNS += $(POWER_PROFILE)/$(1)/sim.log
POWER_PROFILE_TICKS += $(if $(filter 1ps,$(4)),1000,10)
endef

$(eval $(call power_profile_run,whole_sdf_10fs_activity,$(POWER_PROFILE_TOPS),$(POWER_PROFILE_TOP_SDF) $(POWER_PROFILE_LANE_SDF),10fs,activity,$(POWER_PROFILE_WHOLE)))
$(eval $(call power_profile_run,whole_sdf_10fs,$(POWER_PROFILE_TOPS),$(POWER_PROFILE_TOP_SDF) $(POWER_PROFILE_LANE_SDF),10fs,,$(POWER_PROFILE_WHOLE)))
$(eval $(call power_profile_run,whole_sdf_1ps_activity,$(POWER_PROFILE_TOPS),$(POWER_PROFILE_TOP_SDF) $(POWER_PROFILE_LANE_SDF),1ps,activity,$(POWER_PROFILE_WHOLE)))
$(eval $(call power_profile_run,whole_zero_activity,$(POWER_PROFILE_TOPS),,10fs,activity,$(POWER_PROFILE_WHOLE)))
$(eval $(call power_profile_run,top_sdf_lanes_zero,$(POWER_PROFILE_TOPS),$(POWER_PROFILE_TOP_SDF),10fs,,$(POWER_PROFILE_WHOLE)))
$(eval $(call power_profile_run,top_sdf_lanes_rtl_1ps_activity,$(POWER_PROFILE_TOPS),$(POWER_PROFILE_TOP_SDF),1ps,activity,$(POWER_PROFILE_TOP_RTL)))
$(eval $(call power_profile_run,lane_sdf_10fs_activity,$(POWER_PROFILE_LANE),lane_replay_tb.dut=$(POWER_TIMING)/txrs_lane_sim.sdf,10fs,activity,$(POWER_PROFILE_REPLAY)))
$(eval $(call power_profile_run,lane_sdf_10fs,$(POWER_PROFILE_LANE),lane_replay_tb.dut=$(POWER_TIMING)/txrs_lane_sim.sdf,10fs,,$(POWER_PROFILE_REPLAY)))
$(eval $(call power_profile_run,lane_sdf_1ps_activity,$(POWER_PROFILE_LANE),lane_replay_tb.dut=$(POWER_TIMING)/txrs_lane_sim.sdf,1ps,activity,$(POWER_PROFILE_REPLAY)))
$(eval $(call power_profile_run,lane_sdf_1ps,$(POWER_PROFILE_LANE),lane_replay_tb.dut=$(POWER_TIMING)/txrs_lane_sim.sdf,1ps,,$(POWER_PROFILE_REPLAY)))
$(eval $(call power_profile_run,lane_sdf_1ps_activity_4_threads,$(POWER_PROFILE_LANE),lane_replay_tb.dut=$(POWER_TIMING)/txrs_lane_sim.sdf,1ps,activity,$(POWER_PROFILE_REPLAY),4))

.PHONY: power-profile
power-profile:
	$(MAKE) --no-print-directory -k -j $(POWER_SIM_JOBS) $(POWER_PROFILE_RUNS)
	$(POWER_SIM_PROFILE) $(POWER_PROFILE_RUNS) --tick-fs $(POWER_PROFILE_TICKS) --from-ns $(POWER_PROFILE_FROM_NS) \
	  --to-ns $(POWER_PROFILE_TO_NS) | tee $(POWER_PROFILE)/profile.txt

power-test:
	python3 -m pytest -q tests/test_power_scripts.py
