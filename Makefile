ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow scripts' folder)
endif

include tools/tools.mk
include flow/common/asap7.mk

.DELETE_ON_ERROR:
.PHONY: FORCE

BUILD := build
SIGNOFF ?= signoff
export TXRS_CONSTRAINTS := $(CURDIR)/constraints

LANE_THREADS := 8
# on-chip variation that synthesis plans for, as the constraints' derate
PLANNED_DERATE := 0.05
# The top's lane-clock logic sits in the middle of a die 360 um wide, and its loop adders missed by 59 ps
# after placement where synthesis had them met, so synthesis keeps 15% of the period for those wires.
TOP_DIE_MARGIN := 0.15
TOP_THREADS := 8

# a trial FARROW_ORDER builds from a copy of the package, which keeps the committed order
PACKAGE := rtl/txrs_pkg.sv
ifdef FARROW_ORDER
PACKAGE := $(BUILD)/trial/farrow_order_$(FARROW_ORDER)/txrs_pkg.sv
$(PACKAGE): rtl/txrs_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int FARROW_ORDER = )[0-9]+;/\1$(FARROW_ORDER);/' $< > $@
	grep -q 'parameter int FARROW_ORDER = $(FARROW_ORDER);' $@
endif

# lane_regs holds the top's lane-domain registers, not part of the partition
LANE_FILES := rtl/clock_gate.sv $(sort $(filter-out rtl/lane_regs.sv,$(wildcard rtl/lane_*.sv))) \
  rtl/farrow_interp.sv rtl/txrs_lane.sv
TOP_FILES := $(sort $(filter-out rtl/txrs_pkg.sv $(LANE_FILES),$(wildcard rtl/*.sv)))
LANE_RTL := $(PACKAGE) $(LANE_FILES)
# TOP_RTL is given another RTL set on the command line of the ECOs' sub-makes, so each ECO's files are
# derived from TOP_RTL_FILES, which no command line changes.
TOP_RTL_FILES := $(PACKAGE) $(TOP_FILES) $(LANE_FILES) macros/fakeregfile_128x64.sv
TOP_RTL := $(TOP_RTL_FILES)

.PHONY: help
help:
	@echo "model-test bench ci"
	@echo "lane-synth lane-floorplan lane-place lane-abstract top-synth top-place place early"
	@echo "lane-equiv top-equiv equiv"
	@echo "signoff gds lef lib netlist spef sdc"

# model and testbench

.PHONY: model-test bench
model-test:
	python3 -m pytest -q model/tests

# pull-in of plus and minus 100 ppm at 1 and 10 Hz at both rates, bit-exact, about 7 minutes on 8 processes
.PHONY: model-pullin
model-pullin:
	python3 -m model.pullin --jobs 8

# the same runs with the speed grade g15's lane clocks and gain table
.PHONY: model-pullin-g15
model-pullin-g15:
	python3 -m model.pullin --grade g15 --jobs 4

# the sign-off bench of the hand-off's RTL (ECO 3, whose design description flow/txrs_top/eco3.mk adds as a
# prerequisite), and the lane's coverage
bench:
	$(SIGNOFF) run signoff/txrs_top_eco3.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/bench
	$(SIGNOFF) run signoff/txrs_lane.toml --only coverage -j 8 --out $(BUILD)/signoff/bench_lane
	python3 scripts/check_latency.py --log "$(BUILD)/signoff/bench/bench/run.test=latency.log" --pending signoff/pending

# lane: synthesis

LANE := $(BUILD)/txrs_lane
LANE_RESULTS := $(LANE)/results/asap7/txrs_lane/base
LANE_SDC := $(wildcard constraints/txrs_lane/*.sdc)
LANE_STAGES := $(LANE)/synth/stages

.PHONY: lane-synth
lane-synth: $(LANE)/synth/stats.json

$(LANE)/synth.stamp: $(LANE_RTL) FORCE
	@flow/stamp.sh $@ "$(SLOW_CELL_LIBS) | $(SYNTH_DONT_USE_CELLS) | $(LANE_THREADS) | $(PLANNED_DERATE)" \
	  $(LANE_RTL) $(LANE_SDC) /opt/signoff/sdc.tcl tools/synth.tcl

$(LANE)/synth.v: export SYNTH_TOP = txrs_lane
$(LANE)/synth.v: export SYNTH_SOURCES = $(LANE_RTL)
$(LANE)/synth.v: export SYNTH_SDC = constraints/txrs_lane/flow.sdc
$(LANE)/synth.v: export SYNTH_LIBERTY = $(SLOW_CELL_LIBS)
$(LANE)/synth.v: export SYNTH_LEFS = $(CELL_LEFS)
$(LANE)/synth.v: export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)
$(LANE)/synth.v: export SYNTH_TIE_HIGH = $(TIE_HIGH)
$(LANE)/synth.v: export SYNTH_TIE_LOW = $(TIE_LOW)
$(LANE)/synth.v: export SYNTH_THREADS = $(LANE_THREADS)
$(LANE)/synth.v: export SYNTH_DERATE = $(PLANNED_DERATE)
$(LANE)/synth.v: export SYNTH_REPORTS = $(LANE)/synth
$(LANE)/synth.v: export SYNTH_NETLIST = $(LANE)/synth.v
$(LANE)/synth.v: export SYNTH_STAGES = $(LANE_STAGES)
$(LANE)/synth.v: $(LANE)/synth.stamp
	mkdir -p $(LANE)/synth
	env time -f 'Elapsed time: %e s' $(SYNTH) > $(LANE)/synth/synth.log 2>&1 || { tail -20 $(LANE)/synth/synth.log; exit 1; }
	@grep -h 'Elapsed time' $(LANE)/synth/synth.log

$(LANE)/synth/stats.json: $(LANE)/synth.v flow/netlist_stats.py
	python3 flow/netlist_stats.py $< --lef $(CELL_LEFS) --json $@

# lane: layout

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/txrs_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE) \
  NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_VARS) \
  -o $(CURDIR)/$(LANE_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(LANE_RESULTS)/1_2_yosys.sdc

# cell area of the placed lane, taps, scan flops and repair buffers included (run lane_02); the layout check
# holds the placed lane within half a point of 68%
LANE_PLACED_AREA := 9744
$(LANE)/size.mk: $(LANE)/synth/stats.json flow/txrs_lane/size.py
	python3 flow/txrs_lane/size.py $< --placed-area $(LANE_PLACED_AREA) --output $@

$(LANE)/floorplan.stamp: $(LANE)/synth.v $(LANE)/size.mk FORCE
	@flow/stamp.sh $@ "$(FLOW_DONT_USE)" $(LANE)/synth.v $(LANE)/size.mk $(LANE_SDC) /opt/signoff/sdc.tcl \
	  flow/txrs_lane/config.mk flow/txrs_lane/pins.tcl flow/txrs_lane/pdn.tcl \
	  flow/common/scan.tcl flow/common/scan_swap.tcl flow/common/parasitics.tcl -- $(LANE_RESULTS)/1_synth.odb

$(LANE)/place.stamp: FORCE
	@flow/stamp.sh $@ "" flow/common/scan.tcl flow/common/scan_stitch.tcl flow/common/repair.tcl \
	  flow/common/place_repair.tcl flow/txrs_lane/pre_global_place.tcl -- $(LANE_RESULTS)/3_1_place_gp_skip_io.odb

.PHONY: lane-floorplan lane-place lane-place-reports lane-abstract
lane-floorplan: $(LANE)/floorplan.stamp
	mkdir -p $(LANE_RESULTS)
	cmp -s $(LANE)/synth.v $(LANE_RESULTS)/1_2_yosys.v || cp $(LANE)/synth.v $(LANE_RESULTS)/1_2_yosys.v
	cmp -s $(TXRS_CONSTRAINTS)/txrs_lane/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc || \
	  cp $(TXRS_CONSTRAINTS)/txrs_lane/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) floorplan

lane-place: lane-floorplan $(LANE)/place.stamp
	$(LANE_FLOW) place
	$(MAKE) --no-print-directory lane-place-reports

lane-place-reports: $(LANE)/placed.def $(LANE)/reports/place_timing.txt $(LANE)/reports/stage_times.txt \
  $(LANE)/reports/placed.png

$(LANE)/placed.def: $(LANE_RESULTS)/3_place.odb flow/common/def.tcl
	mkdir -p $(LANE)/reports
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,$(LANE_THREADS)) flow/common/def.tcl > $(LANE)/reports/def.log 2>&1 || { tail $(LANE)/reports/def.log; exit 1; }

$(LANE)/reports/place_timing.txt: $(LANE_RESULTS)/3_place.odb flow/common/timing.tcl $(LANE_SDC)
	mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$< TXRS_LIBS="$(SLOW_CELL_LIBS)" TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_lane/full.sdc \
	  TXRS_REPORT=$@ $(call PNR,$(LANE_THREADS)) flow/common/timing.tcl > $(@:.txt=.log) 2>&1 || { tail $(@:.txt=.log); exit 1; }
	@cat $@

%/reports/placed.png: %/placed.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen TXRS_LEFS="$(CELL_LEFS) $(wildcard $(LANE_VIEWS)/txrs_lane.lef) $(MACRO_LEF)" \
	  TXRS_DEF=$< TXRS_PICTURE=$(CURDIR)/$@ openroad -no_init -gui -exit flow/common/picture.tcl > $(@:.png=.log) 2>&1 \
	  || { tail $(@:.png=.log); exit 1; }
	test -s $@

# the routed levels with every routing layer shown
%/reports/routed.png: %/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TXRS_LEFS="$(CELL_LEFS) $(wildcard $(LANE_VIEWS)/txrs_lane.lef) $(MACRO_LEF)" \
	  TXRS_DEF=$< TXRS_PICTURE=$(CURDIR)/$@ TXRS_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	  openroad -no_init -gui -exit flow/common/picture.tcl > $(@:.png=.log) 2>&1 || { tail $(@:.png=.log); exit 1; }
	test -s $@

# the glitch-free mux and its neighbours on a routed top, on the lower layers
%/reports/mux.png: %/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TXRS_LEFS="$(CELL_LEFS) $(wildcard $(LANE_VIEWS)/txrs_lane.lef) $(MACRO_LEF)" \
	  TXRS_DEF=$< TXRS_PICTURE=$(CURDIR)/$@ TXRS_LAYERS="M1 M2 M3 M4" TXRS_AREA="315.0 0.8 321.5 3.2" \
	  openroad -no_init -gui -exit flow/common/picture.tcl > $(@:.png=.log) 2>&1 || { tail $(@:.png=.log); exit 1; }
	test -s $@

# the north band east of the middle gap on a routed top, where the FIFO control and ECO 3's logic stand
%/reports/fifo.png: %/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen TXRS_LEFS="$(CELL_LEFS) $(wildcard $(LANE_VIEWS)/txrs_lane.lef) $(MACRO_LEF)" \
	  TXRS_DEF=$< TXRS_PICTURE=$(CURDIR)/$@ TXRS_LAYERS="M1 M2 M3 M4 M5 M6 M7" TXRS_AREA="250.0 198.0 371.8 248.1" \
	  openroad -no_init -gui -exit flow/common/picture.tcl > $(@:.png=.log) 2>&1 || { tail $(@:.png=.log); exit 1; }
	test -s $@

$(LANE)/reports/stage_times.txt: $(LANE_RESULTS)/3_place.odb flow/stage_times.sh
	flow/stage_times.sh $(LANE) > $@
	@cat $@

# one corner per session, so that no view takes another corner's delays
# The views are written from the routed lane, so that the top's clock tree sees the lane's own tree
# (its clock pin load and insertion delay) and the top times against extracted arcs.
LANE_VIEWS := $(LANE)/views
lane-abstract: lane-route
	$(MAKE) --no-print-directory $(LANE_VIEWS)/txrs_lane.lef

define lane_view
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$< TXRS_SPEF=$(LANE_RESULTS)/6_final.spef TXRS_CORNER=$(1) \
	  TXRS_LIBS="$(call corner_libs,$(1))" \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_lane/full.sdc TXRS_VIEWS=$(LANE_VIEWS) TXRS_DESIGN=txrs_lane \
	  $(call PNR,$(LANE_THREADS)) flow/common/abstract.tcl > $(LANE_VIEWS)/abstract_$(1).log 2>&1 \
	  || { tail $(LANE_VIEWS)/abstract_$(1).log; exit 1; }
endef

$(LANE_VIEWS)/txrs_lane.lef: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef flow/common/abstract.tcl \
  flow/common/abstract_edges.py $(LANE_SDC)
	mkdir -p $(@D)
	$(call lane_view,ss)
	$(call lane_view,ff)
	$(call lane_view,tt)
	python3 flow/common/abstract_edges.py --grown $(LANE_VIEWS)/txrs_lane_grown.lef --exact $(LANE_VIEWS)/txrs_lane_exact.lef --out $@ $(ABSTRACT_EDGE_ARGS)
$(LANE_VIEWS)/txrs_lane_ss.lib $(LANE_VIEWS)/txrs_lane_ff.lib $(LANE_VIEWS)/txrs_lane_tt.lib: $(LANE_VIEWS)/txrs_lane.lef

# lane: clock tree, routing and the final report

.PHONY: lane-route
lane-route: lane-place
	$(LANE_FLOW) finish
	python3 scripts/check_route.py --level txrs_lane --drc $(LANE)/reports/asap7/txrs_lane/base/5_route_drc.rpt \
	  --global-route-log $(LANE)/logs/asap7/txrs_lane/base/5_1_grt.log \
	  --final-report $(LANE)/reports/asap7/txrs_lane/base/6_finish.rpt --pending signoff/pending

# top

TOP := $(BUILD)/txrs_top
TOP_RESULTS := $(TOP)/results/asap7/txrs_top/base
TOP_SDC := $(wildcard constraints/txrs_top/*.sdc)
TOP_STAGES := $(TOP)/synth/stages

.PHONY: top-synth top-floorplan top-place top-place-reports
top-synth: lane-abstract
	$(MAKE) --no-print-directory $(TOP)/synth/stats.json

$(TOP)/synth.stamp: $(TOP_RTL) $(LANE_VIEWS)/txrs_lane.lef FORCE
	@flow/stamp.sh $@ "$(SLOW_CELL_LIBS) $(MACRO_LIB) | $(SYNTH_DONT_USE_CELLS) | $(TOP_THREADS) | $(TOP_FLOW_MODE) | $(PLANNED_DERATE) $(TOP_DIE_MARGIN)" \
	  $(TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(LANE_VIEWS)/txrs_lane_ss.lib

$(TOP)/synth.v: export SYNTH_TOP = txrs_top
$(TOP)/synth.v: export SYNTH_SOURCES = $(TOP_RTL)
$(TOP)/synth.v: export SYNTH_BLACKBOXES = txrs_lane fakeregfile_128x64
$(TOP)/synth.v: export SYNTH_SDC = constraints/txrs_top/$(TOP_FLOW_MODE).sdc
$(TOP)/synth.v: export SYNTH_LIBERTY = $(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB)
$(TOP)/synth.v: export SYNTH_LEFS = $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF)
$(TOP)/synth.v: export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)
$(TOP)/synth.v: export SYNTH_TIE_HIGH = $(TIE_HIGH)
$(TOP)/synth.v: export SYNTH_TIE_LOW = $(TIE_LOW)
$(TOP)/synth.v: export SYNTH_THREADS = $(TOP_THREADS)
$(TOP)/synth.v: export SYNTH_DERATE = $(PLANNED_DERATE)
$(TOP)/synth.v: export SYNTH_DIE_MARGIN = $(TOP_DIE_MARGIN)
$(TOP)/synth.v: export SYNTH_REPORTS = $(TOP)/synth
$(TOP)/synth.v: export SYNTH_NETLIST = $(TOP)/synth.v
$(TOP)/synth.v: export SYNTH_STAGES = $(TOP_STAGES)
$(TOP)/synth.v: export SYNTH_MODULE_NAMES = 1
$(TOP)/synth.v: $(TOP)/synth.stamp
	mkdir -p $(TOP)/synth
	env time -f 'Elapsed time: %e s' $(SYNTH) > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }
	@grep -h 'Elapsed time' $(TOP)/synth/synth.log

# The reset synchronizers instantiate DFFASRHQNx1_ASAP7_75t_R in the RTL, off the first flavour.
$(TOP)/synth/stats.json: $(TOP)/synth.v flow/netlist_stats.py
	python3 flow/netlist_stats.py $< --lef $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF) \
	  --allow-unscanned 'DFFASRHQN' --allow-flavour 'DFFASRHQNx1_ASAP7_75t_R' --json $@

# The top is synthesized and placed against the full-rate mode. The union of all clocks in flow.sdc puts
# scan_clk and the lane clock on the same flops, and its scan-port paths are out of reach at 741 ps, which
# makes synthesis give up on the whole lane clock.
TOP_FLOW_MODE ?= full

# The top's layout flow runs on the full mode's constraints without the FIFO macros' check derate, as release
# 1.0 was laid out, so that the top that every later ECO starts from is rebuilt unchanged (derates.sdc).
TOP_FLOW = TXRS_MACRO_CHECK_DERATE=0 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/txrs_top/config.mk WORK_HOME=$(CURDIR)/$(TOP) \
  LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) LANE_GDS=$(CURDIR)/$(LANE_RESULTS)/6_final.gds TOP_FLOW_MODE=$(TOP_FLOW_MODE) NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(PNR_FLOW_VARS) \
  -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP)/synth/stats.json FORCE
	@flow/stamp.sh $@ "$(FLOW_DONT_USE) | $(TOP_FLOW_MODE)" $(TOP)/synth.v $(TOP_SDC) /opt/signoff/sdc.tcl \
	  $(LANE_VIEWS)/txrs_lane.lef $(LANE_VIEWS)/txrs_lane_ss.lib $(LANE_VIEWS)/txrs_lane_ff.lib \
	  $(TOP_FLOORPLAN_FILES) flow/common/scan.tcl flow/common/scan_swap.tcl \
	  flow/common/parasitics.tcl \
	  -- $(TOP_RESULTS)/1_synth.odb

# the clock tree and the routing stages are redone when their own settings change
TOP_CTS_FILES := flow/txrs_top/cts.mk flow/txrs_top/clock_trunk.tcl flow/txrs_top/post_cts.tcl flow/txrs_top/mux_clocks.tcl flow/txrs_top/route.tcl flow/txrs_top/route_repair.tcl flow/common/post_cts.tcl
TOP_FLOORPLAN_FILES := $(filter-out $(TOP_CTS_FILES) flow/txrs_top/eco_%.tcl,$(wildcard flow/txrs_top/*.mk flow/txrs_top/*.tcl))
$(TOP)/cts.stamp: FORCE
	@flow/stamp.sh $@ "" $(TOP_CTS_FILES) -- $(TOP_RESULTS)/4_1_cts.odb

$(TOP)/place.stamp: FORCE
	@flow/stamp.sh $@ "" flow/common/scan.tcl flow/common/scan_stitch.tcl flow/common/repair.tcl \
	  flow/common/place_repair.tcl -- $(TOP_RESULTS)/3_1_place_gp_skip_io.odb

top-floorplan: top-synth
	$(MAKE) --no-print-directory $(TOP)/floorplan.stamp
	mkdir -p $(TOP_RESULTS)
	cmp -s $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v || cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cmp -s $(TXRS_CONSTRAINTS)/txrs_top/$(TOP_FLOW_MODE).sdc $(TOP_RESULTS)/1_2_yosys.sdc || \
	  cp $(TXRS_CONSTRAINTS)/txrs_top/$(TOP_FLOW_MODE).sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) floorplan

top-place: top-floorplan $(TOP)/place.stamp
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory top-place-reports

top-place-reports: $(TOP)/placed.def $(TOP)/reports/place_timing.txt $(TOP)/reports/stage_times.txt \
  $(TOP)/reports/placed.png

$(TOP)/reports/place_timing.txt: $(TOP_RESULTS)/3_place.odb flow/common/timing.tcl $(TOP_SDC)
	mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$< TXRS_LIBS="$(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB)" \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_top/full.sdc \
	  TXRS_REPORT=$@ $(call PNR,$(TOP_THREADS)) flow/common/timing.tcl > $(@:.txt=.log) 2>&1 || { tail $(@:.txt=.log); exit 1; }
	@cat $@

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb flow/common/def.tcl
	mkdir -p $(TOP)/reports
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,$(TOP_THREADS)) flow/common/def.tcl > $(TOP)/reports/def.log 2>&1 || { tail $(TOP)/reports/def.log; exit 1; }

$(TOP)/reports/stage_times.txt: $(TOP_RESULTS)/3_place.odb flow/stage_times.sh
	flow/stage_times.sh $(TOP) > $@
	@cat $@

# top: clock tree, routing and the final report

.PHONY: top-route
top-route: top-place $(TOP)/cts.stamp
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory $(TOP_FINAL)/6_final.gds
	python3 scripts/check_route.py --level txrs_top --drc $(TOP_ECO_REPORTS)/eco_drc.rpt \
	  --global-route-log $(TOP)/logs/asap7/txrs_top/base/5_1_grt.log \
	  --final-report $(TOP_ECO_REPORTS)/6_finish.rpt --pending signoff/pending

# The results of the flow's own stages, which the phony steps above make and the flow's Makefile keeps up to
# date. Each is named here so that a rule that reads one finds it once its step has run in the same make; one
# that is asked for before then stops with the step that makes it.
LANE_FLOW_RESULTS := $(addprefix $(LANE_RESULTS)/,3_place.odb 6_final.odb 6_final.v 6_final.spef 6_final.def \
  6_final.gds)
TOP_FLOW_RESULTS := $(addprefix $(TOP_RESULTS)/,2_floorplan.odb 3_place.odb 6_final.odb 6_final.spef)
$(LANE_FLOW_RESULTS):
	@echo "$@ is missing: make lane-place makes the placed lane and make lane-route the routed one" >&2; exit 1
$(TOP_FLOW_RESULTS):
	@echo "$@ is missing: make top-place makes the placed top and make top-route the routed one" >&2; exit 1

# ECO on the routed top, as a flow variant of its own: the DAC outputs' surplus hold buffers, judged one mode
# and one corner a session on the extracted top, are removed and their nets routed again. They are judged as
# release 1.0 judged them, without the FIFO macros' check derate, since every later ECO starts from this top.
# ECO 3 is judged with it.
TOP_FINAL := $(TOP)/results/asap7/txrs_top/eco
MODES := full reduced shift
TOP_ECO_REPORTS := $(TOP)/reports/asap7/txrs_top/eco
TOP_ECO_HOLD_MARGIN := 20
# Shift-mode hold at the fast corner: endpoints are padded up to 10 ps, and the chain heads behind the scan
# input ports up to 30 ps, which covers the 20 ps by which flat timing reads them worse (runs top_15, top_17).
# A BUFx2 adds about 11 ps there.
TOP_ECO_PAD_MARGIN := 10
TOP_ECO_PAD_MARGIN_PORT := 30
TOP_ECO_PAD_STEP := 10
TOP_ECO_PAD_CELL := BUFx2_ASAP7_75t_R
$(TOP_FINAL)/hold_%.txt: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/txrs_top/eco_hold_select.tcl $(TOP_SDC)
	mkdir -p $(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_LIBS="$(call level_libs,txrs_top,ff)" TXRS_ODB=$(TOP_RESULTS)/6_final.odb \
	  TXRS_SPEF=$(TOP_RESULTS)/6_final.spef TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_top/$*.sdc TXRS_OUT=$@ TXRS_MACRO_CHECK_DERATE=0 \
	  $(if $(filter shift,$*),TXRS_ECO_ENDPOINTS=$(TOP_FINAL)/endpoints_shift.txt \
	  TXRS_ECO_ENDPOINT_MARGIN=$(TOP_ECO_PAD_MARGIN_PORT)) \
	  $(call PNR,4) flow/txrs_top/eco_hold_select.tcl > $(@:.txt=.log) 2>&1 || { tail $(@:.txt=.log); exit 1; }

$(TOP_FINAL)/5_route.odb: $(foreach mode,$(MODES),$(TOP_FINAL)/hold_$(mode).txt) flow/txrs_top/eco_hold_apply.tcl \
  flow/txrs_top/route.tcl
	mkdir -p $(TOP_ECO_REPORTS) $(TOP)/logs/asap7/txrs_top/eco
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_FINAL)/5_route.sdc
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_LIBS="$(call level_libs,txrs_top,ss)" TXRS_ODB=$(TOP_RESULTS)/5_route.odb \
	  TXRS_ODB_SDC=$(TOP_RESULTS)/5_route.sdc TXRS_ECO_SLACKS="$(foreach mode,$(MODES),$(TOP_FINAL)/hold_$(mode).txt)" \
	  TXRS_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TXRS_ECO_DRC=$(TOP_ECO_REPORTS)/eco_drc.rpt TXRS_ECO_ODB=$@ \
	  TXRS_ECO_ENDPOINTS=$(TOP_FINAL)/endpoints_shift.txt TXRS_ECO_PAD_CELL=$(TOP_ECO_PAD_CELL) \
	  TXRS_ECO_PAD_STEP=$(TOP_ECO_PAD_STEP) TXRS_ECO_PAD_MARGIN=$(TOP_ECO_PAD_MARGIN) \
	  TXRS_ECO_PAD_MARGIN_PORT=$(TOP_ECO_PAD_MARGIN_PORT) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call PNR,$(TOP_THREADS)) flow/txrs_top/eco_hold_apply.tcl > $(TOP)/logs/asap7/txrs_top/eco/5_4_eco.log 2>&1 \
	  || { tail $(TOP)/logs/asap7/txrs_top/eco/5_4_eco.log; exit 1; }
	grep 'txrs eco' $(TOP)/logs/asap7/txrs_top/eco/5_4_eco.log

$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/5_route.odb
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(TOP_FINAL)/6_final.odb $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.sdc: $(TOP_FINAL)/6_final.gds
	test -f $@

# bump sites of the power grid for the sign-off configuration, from the floorplan
signoff/txrs_top.power.toml: $(TOP_RESULTS)/2_floorplan.odb flow/txrs_top/bumps.tcl
	TXRS_BUMPS_DB=$< TXRS_BUMPS_OUT=$(BUILD)/bumps.toml $(call PNR,4) flow/txrs_top/bumps.tcl > $(BUILD)/bumps.log 2>&1 || { tail $(BUILD)/bumps.log; exit 1; }
	{ echo '# generated by make signoff/txrs_top.power.toml (flow/txrs_top/bumps.tcl on the floorplan database); do not edit'; \
	  echo '[power]'; echo 'macro_mw.fakeregfile_128x64 = 4.0'; cat $(BUILD)/bumps.toml; } > $@

# both levels

.PHONY: place early early-synth ci
place: lane-place top-place

early: $(LANE)/placed.def $(TOP)/placed.def
	$(SIGNOFF) run signoff/txrs_lane.toml --early $(LANE)/placed.def --out $(BUILD)/signoff/early_lane
	$(SIGNOFF) run signoff/txrs_top.toml --early $(TOP)/placed.def --out $(BUILD)/signoff/early_top

early-synth: $(LANE)/synth.v
	$(SIGNOFF) run signoff/txrs_lane.toml --early $(LANE)/synth.v

# equivalence of the routed netlists, the last of the flow, with the RTL

# Scan flops are compared with the scan enable held low, and the outputs that the RTL ties off and the
# chains drive are taken off both sides. At the top scan_mode is held low too.
EQUIV_TAPS := $(foreach vt,$(VT_FLAVOURS),TAPCELL_ASAP7_75t_$(VT_TAG_$(vt)))
EQUIV_WALL := 600

.PHONY: equiv lane-equiv top-equiv
equiv: lane-equiv top-equiv

$(LANE)/placed.v: $(LANE_RESULTS)/3_place.odb flow/common/netlist.tcl
	mkdir -p $(LANE)/reports
	TXRS_ODB=$< TXRS_NETLIST=$@ $(call PNR,$(LANE_THREADS)) flow/common/netlist.tcl > $(LANE)/reports/netlist.log 2>&1 \
	  || { tail $(LANE)/reports/netlist.log; exit 1; }

$(TOP)/placed.v: $(TOP_RESULTS)/3_place.odb flow/common/netlist.tcl
	mkdir -p $(TOP)/reports
	TXRS_ODB=$< TXRS_NETLIST=$@ $(call PNR,$(TOP_THREADS)) flow/common/netlist.tcl > $(TOP)/reports/netlist.log 2>&1 \
	  || { tail $(TOP)/reports/netlist.log; exit 1; }

LANE_EQUIV_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_EQUIV_WORK ?= $(LANE)/equiv
lane-equiv: $(LANE_EQUIV_NETLIST)
	$(EQUIV_PROVE) --top txrs_lane --rtl $(LANE_RTL) --libs $(SLOW_CELL_LIBS) --clocks clk_lane \
	  --held scan_en=0 --scan-outputs scan_out --taps $(EQUIV_TAPS) --netlist $(LANE_EQUIV_NETLIST) \
	  --stages $(LANE_STAGES) --work $(LANE_EQUIV_WORK) --threads $(LANE_THREADS) --wall $(EQUIV_WALL)

TOP_EQUIV_NETLIST ?= $(TOP_FINAL)/6_final.v
TOP_EQUIV_WORK ?= $(TOP)/equiv
top-equiv: $(TOP_EQUIV_NETLIST)
	$(EQUIV_PROVE) --top txrs_top --rtl $(TOP_RTL) --libs $(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB) \
	  --boxes txrs_lane fakeregfile_128x64 --clocks clk_dac_a clk_dac_b clk_host clk_rx clk_ahb scan_clk \
	  --held scan_en=0 scan_mode=0 --scan-outputs scan_out --taps $(EQUIV_TAPS) --netlist $(TOP_EQUIV_NETLIST) \
	  --stages $(TOP_STAGES) --work $(TOP_EQUIV_WORK) --threads $(TOP_THREADS) --wall $(EQUIV_WALL)

# own floorplan and scan checks
.PHONY: check-test layout-check
check-test:
	python3 -m pytest -q tests/test_check_layout.py tests/test_check_route.py tests/test_check_cells.py \
	  tests/test_check_latency.py tests/test_clock_report.py tests/test_check_shift_exceptions.py \
	  tests/test_check_handoff.py tests/test_switch_table.py tests/test_pin_access.py tests/test_power_scripts.py

layout-check: $(LANE)/placed.def $(TOP)/placed.def
	python3 scripts/check_layout.py --level txrs_lane --def $(LANE)/placed.def --config flow/txrs_lane/config.mk \
	  --pending signoff/pending
	python3 scripts/check_layout.py --level txrs_top --def $(TOP)/placed.def --config flow/txrs_top/config.mk \
	  --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_lane --def $(LANE)/placed.def --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_top --def $(TOP)/placed.def --pending signoff/pending

ci: model-test model-pullin check-test ci-bench fifo-unit fifo-unit-broken place early layout-check lane-route top-route \
  eco3 equiv eco3-equiv layout-check-routed check-exceptions eco3-checks

# the sign-off bench of the hand-off's RTL, then the runs that it lacks: bocarry with its broken copies, and the
# build-out runs switchpend and bomax
.PHONY: ci-bench eco1-bench
ci-bench:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory SEEDS_JOBS=4 bench-bocarry
	$(MAKE) --no-print-directory bench-seeds-ci

# routed layouts under the names that the sign-off configurations give, each named in a rule of its own: a
# pattern rule finds no file that the flow writes beside the one that a rule names
$(LANE)/final.def: $(LANE_RESULTS)/6_final.def
	cp $< $@

$(LANE)/final.gds: $(LANE_RESULTS)/6_final.gds
	cp $< $@

$(TOP)/final.gds: $(TOP_FINAL)/6_final.gds
	cp $< $@

$(TOP)/final.def: $(TOP_FINAL)/6_final.odb flow/txrs_top/final_def.tcl
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,4) flow/txrs_top/final_def.tcl > $(TOP)/final_def.log 2>&1 || { tail $(TOP)/final_def.log; exit 1; }

# hand-off views of both levels
HANDOFF := $(BUILD)/handoff
LEVELS := txrs_lane txrs_top
CORNERS_ALL := ss tt ff
# the top's routed results that the views come from: release 1.0's, or an ECO's
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
# the pending row under which a miss of the rate-switch test stands, which the check requires for a MISS table
HANDOFF_SWITCH_PENDING ?= switch.txrs_top.phase
# a speed grade's views come from its constraints (constraints/LEVEL_GRADE) and its clk_dac_a period
HANDOFF_GRADE ?=
HANDOFF_PERIOD ?= 740.74
# the lane's routed results and views that the hand-off takes
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
results_of = $(if $(filter txrs_lane,$(1)),$(HANDOFF_LANE_RESULTS),$(HANDOFF_TOP_RESULTS))
handoff_level_libs = $(call corner_libs,$(2)) $(if $(filter txrs_top,$(1)),$(HANDOFF_LANE_VIEWS)/txrs_lane_$(2).lib $(MACRO_LIB))
level_libs = $(call corner_libs,$(2)) $(if $(filter txrs_top,$(1)),$(LANE_VIEWS)/txrs_lane_$(2).lib $(MACRO_LIB))

.PHONY: odb gds lef lib netlist spef sdc handoff handoff-views handoff-eco1 handoff-check clock-reports
odb: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).odb)
gds: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds)
netlist: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v)
spef: $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS_ALL),$(HANDOFF)/$(level)/$(level)_$(corner).spef))
lef: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).lef)
lib: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS_ALL),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).lib)))
sdc: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS_ALL),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
clock-reports: $(HANDOFF)/clocks_full.txt $(HANDOFF)/clocks_reduced.txt
handoff: handoff-eco3 g15-handoff
handoff-views: odb gds netlist spef lef lib sdc clock-reports $(HANDOFF)/switch_test.rst handoff-check

$(HANDOFF)/txrs_lane/txrs_lane.%: $(HANDOFF_LANE_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/txrs_top/txrs_top.%: $(HANDOFF_TOP_RESULTS)/6_final.%
	mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so the routed extraction serves every corner.
$(HANDOFF)/txrs_lane/txrs_lane_%.spef: $(HANDOFF_LANE_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/txrs_top/txrs_top_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# The lane's LEF is the one that the top was built against. Liberty of both levels is written from the routed
# and extracted layout for each mode and corner, a session each, because case analysis differs between the
# modes (the top's full mode has no clk_dac_b arcs, and only shift has the scan arcs).
$(HANDOFF)/txrs_lane/txrs_lane.lef: $(HANDOFF_LANE_VIEWS)/txrs_lane.lef
	mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(HANDOFF)/views

# $(call view_rule,LEVEL,MODE,CORNER)
define view_rule
$(HANDOFF_VIEWS)/$(1)/$(2)_$(3)/$(1)_$(3).lib: $(call results_of,$(1))/6_final.odb $(call results_of,$(1))/6_final.spef \
  flow/common/abstract.tcl $(if $(filter txrs_top,$(1)),$(TOP_SDC),$(LANE_SDC))
	mkdir -p $$(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$(call results_of,$(1))/6_final.odb TXRS_SPEF=$(call results_of,$(1))/6_final.spef \
	  TXRS_CORNER=$(3) TXRS_LIBS="$(call handoff_level_libs,$(1),$(3))" TXRS_SDC=$(TXRS_CONSTRAINTS)/$(1)$(HANDOFF_GRADE)/$(2).sdc \
	  TXRS_VIEWS=$$(@D) TXRS_DESIGN=$(1) \
	  $(call PNR,4) flow/common/abstract.tcl > $$(@D)/abstract.log 2>&1 || { tail $$(@D)/abstract.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_VIEWS)/$(1)/$(2)_$(3)/$(1)_$(3).lib
	mkdir -p $$(@D)
	cp $$< $$@

endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS_ALL),\
  $(eval $(call view_rule,$(level),$(mode),$(corner))))))

# the top's abstract, with each pin and the wires beside it drawn exactly, so that a router at the chip reaches it
TOP_ABSTRACTS := $(HANDOFF_VIEWS)/txrs_top/full_ss
$(HANDOFF)/txrs_top/txrs_top.lef: $(TOP_ABSTRACTS)/txrs_top_ss.lib flow/common/pin_access.py
	mkdir -p $(@D)
	python3 flow/common/pin_access.py --grown $(TOP_ABSTRACTS)/txrs_top_grown.lef --exact $(TOP_ABSTRACTS)/txrs_top_exact.lef \
	  --out $@.new
	mv $@.new $@

$(HANDOFF)/%.sdc: flow/common/write_sdc.tcl $(LANE_SDC) $(TOP_SDC)
	mkdir -p $(@D)
	$(eval level := $(word 1,$(subst /, ,$*)))
	$(eval mode := $(word 3,$(subst _, ,$(notdir $*))))
	$(eval corner := $(word 4,$(subst _, ,$(notdir $*))))
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$(call results_of,$(level))/6_final.odb TXRS_SPEF=$(call results_of,$(level))/6_final.spef \
	  TXRS_LIBS="$(call handoff_level_libs,$(level),$(corner))" TXRS_SDC=$(TXRS_CONSTRAINTS)/$(level)$(HANDOFF_GRADE)/$(mode).sdc TXRS_OUT=$@ \
	  $(call PNR,4) flow/common/write_sdc.tcl > $(@:.sdc=.log) 2>&1 || { tail $(@:.sdc=.log); exit 1; }

# Read-back of every view by the timer, one session each, and of each GDS. The top is read with the lane's
# hand-off Liberty. A session that stops is left to the check, which fails on its log.
READBACK := $(HANDOFF)/readback
READBACK_MODE_CORNERS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS_ALL),$(mode):$(corner)))
handoff_libs = $(call corner_libs,$(3)) $(if $(filter txrs_top,$(1)),$(HANDOFF)/txrs_lane/txrs_lane_$(2)_$(3).lib $(MACRO_LIB))
HANDOFF_FILES = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(level).odb $(level).gds $(level).lef \
  $(level).v $(foreach corner,$(CORNERS_ALL),$(level)_$(corner).spef \
  $(foreach mode,$(MODES),$(level)_$(mode)_$(corner).sdc $(level)_$(mode)_$(corner).lib))))

# $(call readback_rule,LEVEL,KIND,NAME,VARIABLES)
define readback_rule
$(READBACK)/$(1)/$(3).log: $(HANDOFF_FILES) flow/common/readback.tcl
	mkdir -p $$(@D)
	{ PLATFORM_DIR=$(ASAP7_DIR) TXRS_LEVEL=$(1) TXRS_HANDOFF=$(HANDOFF) TXRS_READ=$(2) $(4) \
	  $(call PNR,4) flow/common/readback.tcl; echo "exit $$$$?"; } > $$@ 2>&1
READBACK_LOGS += $(READBACK)/$(1)/$(3).log
endef

TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
mode_of = $(word 1,$(subst :, ,$(1)))
corner_of = $(word 2,$(subst :, ,$(1)))
views_variables = TXRS_MODE=$(call mode_of,$(1)) TXRS_CORNER=$(call corner_of,$(1)) TXRS_TECH_LEF=$(TECH_LEF)
database_variables = TXRS_MODE=$(call mode_of,$(2)) TXRS_CORNER=$(call corner_of,$(2)) \
  TXRS_LIBS="$(call handoff_libs,$(1),$(call mode_of,$(2)),$(call corner_of,$(2)))"
$(foreach level,$(LEVELS),$(foreach pair,$(READBACK_MODE_CORNERS),\
  $(eval $(call readback_rule,$(level),views,views_$(call mode_of,$(pair))_$(call corner_of,$(pair)),$(call views_variables,$(pair))))))
$(foreach level,$(LEVELS),\
  $(eval $(call readback_rule,$(level),netlist,netlist,TXRS_LIBS="$(call handoff_libs,$(level),full,ss)")))
$(foreach level,$(LEVELS),$(foreach pair,$(READBACK_MODE_CORNERS),\
  $(eval $(call readback_rule,$(level),database,database_$(call mode_of,$(pair))_$(call corner_of,$(pair)),$(call database_variables,$(level),$(pair))))))

handoff-check: $(HANDOFF)/readback.txt

$(HANDOFF)/readback.txt: $(READBACK_LOGS) $(HANDOFF)/clocks_full.txt $(HANDOFF)/clocks_reduced.txt \
  $(HANDOFF)/switch_test.rst scripts/check_handoff.py signoff/pending
	python3 scripts/check_handoff.py --handoff $(HANDOFF) --logs $(READBACK) --switch-runs $(SWITCH) \
	  --pending signoff/pending --switch-pending $(HANDOFF_SWITCH_PENDING) --period $(HANDOFF_PERIOD) --output $@.new
	mv $@.new $@

# the project's own netlist simulations and flat timing, on the routed levels
LANE_FINAL_NETLIST := $(LANE_RESULTS)/6_final.v
TOP_NETLIST := $(TOP_FINAL)/6_final.v
include tools/gatesim.mk
include tools/switch.mk
include tb/gate/gate.mk
include flow/flat/flat.mk

# the clock reports of both functional modes from the flat sessions of the routed top and lanes
$(HANDOFF)/clocks_%.txt: $(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/%_$(corner)/report.txt) scripts/clock_report.py
	mkdir -p $(@D)
	python3 scripts/clock_report.py --run $(FLAT_RUN) --modes $* --corners $(FLAT_CORNERS) --constraints $(FLAT_CONSTRAINTS) \
	  --output $@.new
	mv $@.new $@

# The rate-switch test's table, from the runs at both corners. A run that misses the rule fails make switch but
# still gives its report, which the table takes as a miss.
$(SWITCH)/run_%/report.txt: $(SWITCH_DB) tb/switch/switch_monitor.sv tb/switch/switch_report.py
	-$(MAKE) --no-print-directory switch SWITCH_CORNER=$* SWITCH_RUN=$(SWITCH)/run_$*
	test -s $@

$(HANDOFF)/switch_test.rst: $(SWITCH)/run_ss/report.txt $(SWITCH)/run_ff/report.txt tb/switch/switch_table.py
	mkdir -p $(@D)
	python3 tb/switch/switch_table.py --ss $(SWITCH)/run_ss --ff $(SWITCH)/run_ff --period $(HANDOFF_PERIOD) \
	  --output $(SWITCH)/switch_test.rst
	cp $(SWITCH)/switch_test.rst $@

# Sign-off of every configuration in signoff/ from a clean checkout: each layout, the command on each, then the
# project's own reports that the command does not make. It runs outside CI.
.PHONY: signoff signoff-lane signoff-top signoff-scripts layout-check-routed
# Three phases: every layout, view and netlist that a configuration names, one build at a time and in the order
# of the chain (the lane, the 1.0 top, ECO 1, ECO 2, ECO 3, then the grade's lane and top, each ECO starting from
# the routed database before it); the sign-off command on each configuration, the lanes' before the tops',
# SIGNOFF_PARALLEL of them side by side (each on eight threads), which only run the command since their inputs are
# built; then the project's own reports. Each phase runs whatever the one before left failed, and within a phase
# every target runs whatever another left failed (-k), so a failed configuration or report stops none of the others;
# the target fails if any phase did.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_LAYOUTS = lane-route $(LANE)/final.def $(LANE)/final.gds \
  top-route $(TOP)/final.def $(TOP)/final.gds $(TOP)/synth.v \
  eco1 $(ECO1)/design.json signoff/txrs_top_eco1.frozen.toml \
  eco2 $(ECO2)/design.json $(ECO2)/synth.v signoff/txrs_top_eco2.frozen.toml \
  eco3 $(ECO3)/design.json $(ECO3)/synth.v signoff/txrs_top_eco3.frozen.toml \
  $(G15_SIGNOFF_LAYOUTS)
# The lanes' configurations go first: each top's check of its levels reads its lane's run, which must have ended.
# The hand-off's and the grade's tops go before the earlier tops.
SIGNOFF_LANES := signoff-lane signoff-g15-lane
SIGNOFF_TOPS := signoff-eco3 signoff-g15-top signoff-top signoff-eco1 signoff-eco2
SIGNOFF_REPORTS := lane-scripts eco3-scripts g15-scripts
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_LAYOUTS) || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_LANES) || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_TOPS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_REPORTS) || status=1; \
	exit $$status
signoff-scripts: layout-check-routed check-exceptions flat scan-flush-lane scan-flush-top fourstate switch-corners \
  signoff-latency

# the lane's own reports beside its sign-off
.PHONY: lane-scripts
lane-scripts: $(LANE)/final.def $(LANE_RESULTS)/6_final.v
	python3 scripts/check_layout.py --level txrs_lane --def $(LANE)/final.def --config flow/txrs_lane/config.mk \
	  --stage routed --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_lane --def $(LANE)/final.def --pending signoff/pending
	python3 scripts/check_shift_exceptions.py --module txrs_lane --netlist $(LANE_RESULTS)/6_final.v --liberty $(SEQ_LIBS)
	$(MAKE) --no-print-directory scan-flush-lane

# The rate-switch netlist simulation of the routed top at both corners, each in a folder of its own, and their
# table. FF runs even when SS fails, and the target fails unless both reports pass.
.PHONY: switch-corners signoff-latency
switch-corners:
	-$(MAKE) --no-print-directory switch SWITCH_CORNER=ss SWITCH_RUN=$(SWITCH)/run_ss
	-$(MAKE) --no-print-directory switch SWITCH_CORNER=ff SWITCH_RUN=$(SWITCH)/run_ff
	$(MAKE) --no-print-directory switch-table
	for corner in ss ff; do head -1 $(SWITCH)/run_$$corner/report.txt | grep -qx 'SWITCH PASS' || exit 1; done

# the latency run of the top's sign-off bench
signoff-latency:
	python3 scripts/check_latency.py --log "$(BUILD)/signoff/txrs_top/bench/run.test=latency.log" --pending signoff/pending

# the proof behind the shift-mode exceptions of the top's constraints, on both routed netlists
SEQ_LIBS := $(foreach vt,$(VT_FLAVOURS),$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
.PHONY: check-exceptions
check-exceptions: $(LANE_RESULTS)/6_final.v $(TOP_FINAL)/6_final.v
	python3 scripts/check_shift_exceptions.py --module txrs_lane --netlist $(LANE_RESULTS)/6_final.v --liberty $(SEQ_LIBS)
	python3 scripts/check_shift_exceptions.py --module txrs_top --netlist $(TOP_FINAL)/6_final.v --liberty $(SEQ_LIBS)

layout-check-routed: $(LANE)/final.def $(TOP)/final.def
	python3 scripts/check_layout.py --level txrs_lane --def $(LANE)/final.def --config flow/txrs_lane/config.mk \
	  --stage routed --pending signoff/pending
	python3 scripts/check_layout.py --level txrs_top --def $(TOP)/final.def --config flow/txrs_top/config.mk \
	  --stage routed --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_lane --def $(LANE)/final.def --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_top --def $(TOP)/final.def --pending signoff/pending
signoff-lane: lane-route $(LANE)/final.def $(LANE)/final.gds
	$(SIGNOFF) run signoff/txrs_lane.toml -j 8 --record --out $(BUILD)/signoff/txrs_lane
signoff-top: top-route $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF) run signoff/txrs_top.toml -j 8 --record --out $(BUILD)/signoff/txrs_top

# ECO 1 on the routed 1.0 top: the frozen RTL and every 1.0 stage stay as they are, and the patch in eco/eco1
# is applied to a copy of the RTL
ECO1 := $(BUILD)/eco1
ECO1_RTL_DIR := $(ECO1)/rtl
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

.PHONY: eco1-rtl
eco1-rtl: $(ECO1)/design.json

$(ECO1)/rtl.stamp: $(wildcard rtl/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_RTL_DIR)
	mkdir -p $(ECO1_RTL_DIR)
	cp rtl/*.sv $(ECO1_RTL_DIR)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

$(ECO1)/design.json: design.json $(ECO1)/rtl.stamp
	sed 's#"rtl/#"$(ECO1_RTL_DIR)/#' $< > $@.new
	grep -q '"$(ECO1_RTL_DIR)/fifo_ctrl.sv"' $@.new
	mv $@.new $@

# synthesis of the patched RTL with the 1.0 top's settings: the source of the ECO's new logic, and the netlist
# that the ECO's equivalence is judged against
ECO1_TOP_RTL := $(patsubst rtl/%,$(ECO1_RTL_DIR)/%,$(TOP_RTL_FILES))
ECO1_STAGES := $(ECO1)/synth/stages

$(ECO1_TOP_RTL): $(ECO1)/rtl.stamp

$(ECO1)/synth.stamp: $(ECO1)/rtl.stamp $(LANE_VIEWS)/txrs_lane.lef FORCE
	@flow/stamp.sh $@ "$(SLOW_CELL_LIBS) $(MACRO_LIB) | $(SYNTH_DONT_USE_CELLS) | $(TOP_THREADS) | $(TOP_FLOW_MODE) | $(PLANNED_DERATE) $(TOP_DIE_MARGIN)" \
	  $(ECO1_TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(LANE_VIEWS)/txrs_lane_ss.lib

$(ECO1)/synth.v: export SYNTH_TOP = txrs_top
$(ECO1)/synth.v: export SYNTH_SOURCES = $(ECO1_TOP_RTL)
$(ECO1)/synth.v: export SYNTH_BLACKBOXES = txrs_lane fakeregfile_128x64
$(ECO1)/synth.v: export SYNTH_SDC = constraints/txrs_top/$(TOP_FLOW_MODE).sdc
$(ECO1)/synth.v: export SYNTH_LIBERTY = $(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB)
$(ECO1)/synth.v: export SYNTH_LEFS = $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF)
$(ECO1)/synth.v: export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)
$(ECO1)/synth.v: export SYNTH_TIE_HIGH = $(TIE_HIGH)
$(ECO1)/synth.v: export SYNTH_TIE_LOW = $(TIE_LOW)
$(ECO1)/synth.v: export SYNTH_THREADS = $(TOP_THREADS)
$(ECO1)/synth.v: export SYNTH_DERATE = $(PLANNED_DERATE)
$(ECO1)/synth.v: export SYNTH_DIE_MARGIN = $(TOP_DIE_MARGIN)
$(ECO1)/synth.v: export SYNTH_REPORTS = $(ECO1)/synth
$(ECO1)/synth.v: export SYNTH_NETLIST = $(ECO1)/synth.v
$(ECO1)/synth.v: export SYNTH_STAGES = $(ECO1_STAGES)
$(ECO1)/synth.v: export SYNTH_MODULE_NAMES = 1
$(ECO1)/synth.v: $(ECO1)/synth.stamp
	mkdir -p $(ECO1)/synth
	env time -f 'Elapsed time: %e s' $(SYNTH) > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@grep -h 'Elapsed time' $(ECO1)/synth/synth.log

# The ECO itself, on the routed 1.0 top: the changed registers' cones copied from the patched synthesis, dead
# gates swept, the new cells placed with every other cell locked, the touched nets routed again, and the flow's
# own fill, report and GDS stages as a flow variant of their own. The registers are those whose next state the
# patch changes: the take bit of the control and its copy in each bank.
ECO1_REGISTERS := u_fifo.take_armed$$_DFF_P_ $(foreach bank,0 1 2 3,u_bank$(bank).take_armed$$_DFF_P_)
# the glitch-free mux's cells that the patch swaps, each at its start place
ECO1_SWAPS := u_clocks.u_lane_mux.u_inv_a INVx2_ASAP7_75t_SL u_clocks.u_lane_mux.u_nand NAND2xp5_ASAP7_75t_L
ECO1_FINAL := $(TOP)/results/asap7/txrs_top/eco1
ECO1_REPORTS := $(TOP)/reports/asap7/txrs_top/eco1
ECO1_LOGS := $(TOP)/logs/asap7/txrs_top/eco1
# margins of the new logic's own repair, in ps, on placement estimates
ECO1_SETUP_MARGIN := 20
ECO1_HOLD_MARGIN := 20

$(ECO1)/plan.txt: $(ECO1)/synth.v flow/common/eco_cone.py
	python3 flow/common/eco_cone.py --netlist $< --lef $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF) \
	  --registers $(foreach register,$(ECO1_REGISTERS),'$(register)') --prefix eco1 --output $@.new
	mv $@.new $@

$(ECO1_FINAL)/5_route.odb: $(ECO1)/plan.txt $(TOP_FINAL)/6_final.odb flow/txrs_top/eco1.tcl flow/txrs_top/route.tcl
	mkdir -p $(@D) $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(TOP_FINAL)/6_final.sdc $(@D)/5_route.sdc
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_LIBS="$(call level_libs,txrs_top,ss)" TXRS_ODB=$(TOP_FINAL)/6_final.odb \
	  TXRS_ODB_SDC=$(TOP_FINAL)/6_final.sdc TXRS_ECO_PLAN=$< TXRS_ECO_REPORT=$(ECO1_REPORTS)/eco1_changes.txt \
	  TXRS_ECO_TIMING=$(ECO1_REPORTS)/eco1_placed_timing.txt TXRS_ECO_DRC=$(ECO1_REPORTS)/eco1_drc.rpt TXRS_ECO_ODB=$@ \
	  TXRS_ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) TXRS_ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) TXRS_ECO_SWAPS="$(ECO1_SWAPS)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call PNR,$(TOP_THREADS)) flow/txrs_top/eco1.tcl > $(ECO1_LOGS)/5_4_eco1.log 2>&1 \
	  || { tail $(ECO1_LOGS)/5_4_eco1.log; exit 1; }
	grep 'txrs eco1' $(ECO1_LOGS)/5_4_eco1.log

$(ECO1_FINAL)/6_final.gds: $(ECO1_FINAL)/5_route.odb
	$(TOP_FLOW) FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(ECO1_FINAL)/6_final.odb $(ECO1_FINAL)/6_final.v $(ECO1_FINAL)/6_final.spef $(ECO1_FINAL)/6_final.sdc: $(ECO1_FINAL)/6_final.gds
	test -f $@

$(ECO1)/final.gds: $(ECO1_FINAL)/6_final.gds
	cp $< $@

$(ECO1)/final.def: $(ECO1_FINAL)/6_final.odb flow/txrs_top/final_def.tcl
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,4) flow/txrs_top/final_def.tcl > $(ECO1)/final_def.log 2>&1 || { tail $(ECO1)/final_def.log; exit 1; }

# the ECO's own reports: layout and route checks, equivalence of the routed netlist with the patched RTL, flat
# timing, the netlist simulations and the shift-mode exception proof, each in folders of their own
.PHONY: eco1 signoff-eco1 eco1-scripts eco1-checks eco1-equiv eco1-flat eco1-gate eco1-switch
eco1: $(ECO1)/final.def $(ECO1)/final.gds

eco1-checks: $(ECO1)/final.def $(ECO1_FINAL)/6_final.v
	python3 scripts/check_route.py --level txrs_top --drc $(ECO1_REPORTS)/eco1_drc.rpt \
	  --global-route-log $(ECO1_LOGS)/5_4_eco1.log --final-report $(ECO1_REPORTS)/6_finish.rpt --pending signoff/pending
	python3 scripts/check_layout.py --level txrs_top --def $(ECO1)/final.def --config flow/txrs_top/config.mk \
	  --stage routed --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_top --def $(ECO1)/final.def --pending signoff/pending
	python3 scripts/check_shift_exceptions.py --module txrs_top --netlist $(ECO1_FINAL)/6_final.v --liberty $(SEQ_LIBS)

eco1-equiv: $(ECO1_FINAL)/6_final.v $(ECO1)/synth.v
	$(MAKE) --no-print-directory top-equiv TOP_RTL="$(ECO1_TOP_RTL)" TOP_STAGES=$(ECO1_STAGES) \
	  TOP_EQUIV_NETLIST=$(ECO1_FINAL)/6_final.v TOP_EQUIV_WORK=$(ECO1)/equiv

eco1-flat: $(ECO1_FINAL)/6_final.v
	$(MAKE) --no-print-directory flat FLAT_RUN=$(ECO1)/flat TOP_FINAL_NETLIST=$(ECO1_FINAL)/6_final.v \
	  TOP_FINAL_SPEF=$(ECO1_FINAL)/6_final.spef

eco1-gate: $(ECO1_FINAL)/6_final.v $(ECO1)/rtl.stamp
	$(MAKE) --no-print-directory scan-flush-top fourstate GATE_DIR=$(ECO1)/gate TOP_NETLIST=$(ECO1_FINAL)/6_final.v \
	  TOP_RTL="$(ECO1_TOP_RTL)"

# the ECO's switch runs and table, with the same monitor as release 1.0's
ECO1_SWITCH = SWITCH=$(ECO1)/switch SWITCH_DB=$(ECO1_FINAL)/6_final.odb
eco1-switch: $(ECO1_FINAL)/6_final.odb
	$(MAKE) --no-print-directory switch-corners $(ECO1_SWITCH)

eco1-scripts: eco1-checks eco1-paths eco1-equiv eco1-flat eco1-gate eco1-switch eco1-latency fifo-unit fifo-unit-broken \
  bench-seeds mutant15

# the latency run of the ECO configuration's sign-off bench
.PHONY: eco1-latency
eco1-latency:
	python3 scripts/check_latency.py --log "$(BUILD)/signoff/txrs_top_eco1/bench/run.test=latency.log" --pending signoff/pending

# the frozen start of the ECO's configuration, with the dead gates that the ECO removed
signoff/txrs_top_eco1.frozen.toml: $(ECO1_FINAL)/5_route.odb
	{ echo "# generated by make signoff/txrs_top_eco1.frozen.toml from the ECO's change report; do not edit"; \
	  echo '[frozen]'; \
	  echo 'start = "build/txrs_top/final.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]'; \
	  echo 'except = ['; \
	  awk '/^(removed|swapped) /{ printf "  \"%s\",\n", $$2 }' $(ECO1_REPORTS)/eco1_changes.txt; \
	  echo ']'; \
	  echo 'reason = "a functional ECO on the routed 1.0 top: the take logic of the FIFO control is replaced and two cells of the glitch-free mux change master in place; the cells under except are the gates of the old take logic, removed once the new cone drove their net and they had no load left, and the two swapped mux cells, which the clock tree holds"'; \
	} > $@.new
	grep -q '^  "' $@.new
	mv $@.new $@

# release 1.1: the same views of the ECO's top, with its flat timing and switch runs, in a folder of their own
ECO1_HANDOFF = HANDOFF=$(ECO1)/handoff HANDOFF_TOP_RESULTS=$(ECO1_FINAL) FLAT_RUN=$(ECO1)/flat \
  TOP_FINAL_NETLIST=$(ECO1_FINAL)/6_final.v TOP_FINAL_SPEF=$(ECO1_FINAL)/6_final.spef $(ECO1_SWITCH) \
  HANDOFF_SWITCH_PENDING=switch.txrs_top_eco1.phase
handoff-eco1: $(ECO1_FINAL)/6_final.odb $(ECO1_FINAL)/6_final.spef
	$(MAKE) --no-print-directory handoff-views $(ECO1_HANDOFF)

# the ECO configuration's design, bench and mutant checks on the patched RTL
eco1-bench: $(ECO1)/design.json
	$(SIGNOFF) run signoff/txrs_top_eco1.toml --only lock,design,bench,mutants -j 7 --out $(BUILD)/signoff/bench_eco1

signoff-eco1: eco1 $(ECO1)/design.json signoff/txrs_top_eco1.frozen.toml
	$(SIGNOFF) run signoff/txrs_top_eco1.toml -j 8 --record --out $(BUILD)/signoff/txrs_top_eco1

# lost reset of valid_shifted in the lane (mutant 15 of the lane's draw), proved for resets of two cycles or more
.PHONY: mutant15
mutant15:
	tests/mutant15/prove.sh $(BUILD)/mutant15

# ECO 2 on the routed ECO 1 top: cells of the glitch-free mux's clk_dac_a path take other threshold flavours of
# the same footprint, so that the path passes a rising and a falling edge alike at SS and FF (specification,
# section Clock trees). The wires stay as routed. The cells and flavours come from scripts/mux_trim.py on the
# ECO 1 top's routed database.
ECO2 := $(BUILD)/eco2
ECO2_RTL_DIR := $(ECO2)/rtl
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
ECO2_TOP_RTL := $(patsubst rtl/%,$(ECO2_RTL_DIR)/%,$(TOP_RTL_FILES))
ECO2_STAGES := $(ECO2)/synth/stages
# the flow variant, another name only for trial placements
ECO2_VARIANT ?= eco2
ECO2_FINAL := $(TOP)/results/asap7/txrs_top/$(ECO2_VARIANT)
ECO2_REPORTS := $(TOP)/reports/asap7/txrs_top/$(ECO2_VARIANT)
ECO2_LOGS := $(TOP)/logs/asap7/txrs_top/$(ECO2_VARIANT)
# Instance, x and y in um, orientation. The inverter of clk_dac_a goes two rows down, west of the NAND, and the
# clock gate of clk_dac_a four sites east, which lengthen the wire into the inverter more than the one out of it;
# the clock gate of clk_dac_b is turned so that its output pin faces away from its inverter. These are the moves
# of trial eco2t19, which make eco2-trials selects from the placement trials in eco/eco2/trials.txt.
ECO2_MOVES ?= u_clocks.u_lane_mux.u_inv_a 317.142 1.62 MY u_clocks.u_lane_mux.u_gate_a.u_icg 319.518 2.43 MX \
  u_clocks.u_lane_mux.u_gate_b.u_icg 317.520 1.62 R0
# instance and master, each the same cell in another threshold flavour
ECO2_SWAPS ?= u_clocks.u_lane_mux.u_inv_a INVx2_ASAP7_75t_L u_clocks.u_lane_mux.u_nand NAND2xp5_ASAP7_75t_R

.PHONY: eco2-rtl
eco2-rtl: $(ECO2)/design.json

$(ECO2)/rtl.stamp: $(wildcard rtl/*.sv) $(ECO2_PATCHES)
	rm -rf $(ECO2_RTL_DIR)
	mkdir -p $(ECO2_RTL_DIR)
	cp rtl/*.sv $(ECO2_RTL_DIR)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

$(ECO2)/design.json: design.json $(ECO2)/rtl.stamp
	mkdir -p $(@D)
	sed 's#"rtl/#"$(ECO2_RTL_DIR)/#' $< > $@.new
	grep -q '"$(ECO2_RTL_DIR)/fifo_ctrl.sv"' $@.new
	mv $@.new $@

$(ECO2_TOP_RTL): $(ECO2)/rtl.stamp

# synthesis of the patched RTL with the 1.0 top's settings, which the ECO's equivalence is judged against
$(ECO2)/synth.stamp: $(ECO2)/rtl.stamp $(LANE_VIEWS)/txrs_lane.lef FORCE
	@flow/stamp.sh $@ "$(SLOW_CELL_LIBS) $(MACRO_LIB) | $(SYNTH_DONT_USE_CELLS) | $(TOP_THREADS) | $(TOP_FLOW_MODE) | $(PLANNED_DERATE) $(TOP_DIE_MARGIN)" \
	  $(ECO2_TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(LANE_VIEWS)/txrs_lane_ss.lib

$(ECO2)/synth.v: export SYNTH_TOP = txrs_top
$(ECO2)/synth.v: export SYNTH_SOURCES = $(ECO2_TOP_RTL)
$(ECO2)/synth.v: export SYNTH_BLACKBOXES = txrs_lane fakeregfile_128x64
$(ECO2)/synth.v: export SYNTH_SDC = constraints/txrs_top/$(TOP_FLOW_MODE).sdc
$(ECO2)/synth.v: export SYNTH_LIBERTY = $(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB)
$(ECO2)/synth.v: export SYNTH_LEFS = $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF)
$(ECO2)/synth.v: export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)
$(ECO2)/synth.v: export SYNTH_TIE_HIGH = $(TIE_HIGH)
$(ECO2)/synth.v: export SYNTH_TIE_LOW = $(TIE_LOW)
$(ECO2)/synth.v: export SYNTH_THREADS = $(TOP_THREADS)
$(ECO2)/synth.v: export SYNTH_DERATE = $(PLANNED_DERATE)
$(ECO2)/synth.v: export SYNTH_DIE_MARGIN = $(TOP_DIE_MARGIN)
$(ECO2)/synth.v: export SYNTH_REPORTS = $(ECO2)/synth
$(ECO2)/synth.v: export SYNTH_NETLIST = $(ECO2)/synth.v
$(ECO2)/synth.v: export SYNTH_STAGES = $(ECO2_STAGES)
$(ECO2)/synth.v: export SYNTH_MODULE_NAMES = 1
$(ECO2)/synth.v: $(ECO2)/synth.stamp
	mkdir -p $(ECO2)/synth
	env time -f 'Elapsed time: %e s' $(SYNTH) > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	@grep -h 'Elapsed time' $(ECO2)/synth/synth.log

# the swaps on ECO 1's final database, then the flow's own fill, report and GDS stages as a flow variant
$(ECO2_FINAL)/5_route.odb: $(ECO1_FINAL)/6_final.odb flow/txrs_top/eco2.tcl
	mkdir -p $(@D) $(ECO2_REPORTS) $(ECO2_LOGS)
	cp $(ECO1_FINAL)/6_final.sdc $(@D)/5_route.sdc
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_LIBS="$(call level_libs,txrs_top,ss)" TXRS_ODB=$(ECO1_FINAL)/6_final.odb \
	  TXRS_ODB_SDC=$(ECO1_FINAL)/6_final.sdc TXRS_ECO_REPORT=$(ECO2_REPORTS)/eco2_changes.txt TXRS_ECO_ODB=$@ \
	  TXRS_ECO_DRC=$(ECO2_REPORTS)/eco2_drc.rpt TXRS_ECO_MOVES="$(ECO2_MOVES)" TXRS_ECO_SWAPS="$(ECO2_SWAPS)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call PNR,$(TOP_THREADS)) flow/txrs_top/eco2.tcl > $(ECO2_LOGS)/5_4_eco2.log 2>&1 \
	  || { tail $(ECO2_LOGS)/5_4_eco2.log; exit 1; }
	grep 'txrs eco2' $(ECO2_LOGS)/5_4_eco2.log

$(ECO2_FINAL)/6_final.gds: $(ECO2_FINAL)/5_route.odb
	$(TOP_FLOW) FLOW_VARIANT=$(ECO2_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(ECO2_FINAL)/6_final.odb $(ECO2_FINAL)/6_final.v $(ECO2_FINAL)/6_final.spef $(ECO2_FINAL)/6_final.sdc: $(ECO2_FINAL)/6_final.gds
	test -f $@

$(ECO2)/final.gds: $(ECO2_FINAL)/6_final.gds
	cp $< $@

$(ECO2)/final.def: $(ECO2_FINAL)/6_final.odb flow/txrs_top/final_def.tcl
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,4) flow/txrs_top/final_def.tcl > $(ECO2)/final_def.log 2>&1 || { tail $(ECO2)/final_def.log; exit 1; }

# The derivation of the swaps and loads: every flavour of each cell on the clk_dac_a path, on ECO 1's routed top
# with wire loads added after and before its inverter and before clk_dac_b's inverter, timed at SS and FF, each corner in a session of its own,
# and a linear fit of each candidate over the loads. The same script then times ECO 2's routed top as it stands.
MUX_TRIM := $(ECO2)/trim
MUX_TRIM_CELLS := u_clocks.u_lane_mux.u_gate_a.u_icg=ICGx2_ASAP7_75t_SL u_clocks.u_lane_mux.u_inv_a=INVx2_ASAP7_75t_SL \
  u_clocks.u_lane_mux.u_nand=NAND2xp5_ASAP7_75t_L u_clocks.u_lane_test_mux.u_select=AO22x2_ASAP7_75t_R
MUX_TRIM_LOADS := u_clocks.u_lane_mux._06_:u_clocks.u_lane_mux.u_nand/A:0,0.05,0.1,0.2,0.4 \
  u_clocks.u_lane_mux._08_:u_clocks.u_lane_mux.u_inv_a/A:0,0.1,0.2,0.4 \
  u_clocks.u_lane_mux._07_:u_clocks.u_lane_mux.u_inv_b/A:0,0.2,0.4
MUX_TRIM_CHOSEN := u_clocks.u_lane_mux.u_inv_a INVx2_ASAP7_75t_L u_clocks.u_lane_mux.u_nand NAND2xp5_ASAP7_75t_R
.PHONY: mux-trim
mux-trim: $(MUX_TRIM)/table.txt $(MUX_TRIM)/eco2.txt

$(MUX_TRIM)/candidates.txt: scripts/mux_trim.py
	mkdir -p $(@D)
	python3 scripts/mux_trim.py candidates --cells $(MUX_TRIM_CELLS) --output $@
	echo "chosen $(MUX_TRIM_CHOSEN)" > $(MUX_TRIM)/chosen.txt

$(MUX_TRIM)/loads.txt: $(ECO1_FINAL)/6_final.spef scripts/mux_trim.py
	mkdir -p $(@D)
	python3 scripts/mux_trim.py loads --spef $< $(addprefix --net ,$(MUX_TRIM_LOADS)) --out $(MUX_TRIM)/loads --list $@

# $(call mux_trim_rule,OUTPUT,DATABASE,CANDIDATES,PARASITICS,CORNER)
define mux_trim_rule
$(1): $(2) $(3) $(4) scripts/mux_trim.tcl constraints/txrs_top/clocks.sdc constraints/txrs_top/drivers.sdc
	TXRS_ODB=$(2) TXRS_LIBS="$$(call level_libs,txrs_top,$(5))" TXRS_CANDIDATES=$(3) TXRS_OUT=$$@.new \
	  TXRS_SPEFS="$$(shell cat $(4))" $$(call PNR,4) scripts/mux_trim.tcl > $$(@:.txt=.log) 2>&1 \
	  || { tail $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,ss ff,\
  $(eval $(call mux_trim_rule,$(MUX_TRIM)/eco1_$(corner).txt,$(ECO1_FINAL)/6_final.odb,$(MUX_TRIM)/candidates.txt,$(MUX_TRIM)/loads.txt,$(corner)))\
  $(eval $(call mux_trim_rule,$(MUX_TRIM)/eco2_$(corner).txt,$(ECO2_FINAL)/6_final.odb,$(MUX_TRIM)/chosen.txt,$(MUX_TRIM)/eco2_parasitics.txt,$(corner))))

$(MUX_TRIM)/chosen.txt: $(MUX_TRIM)/candidates.txt

$(MUX_TRIM)/eco2_parasitics.txt: $(ECO2_FINAL)/6_final.spef
	mkdir -p $(@D)
	echo "eco2=$<" > $@

$(MUX_TRIM)/table.txt: $(MUX_TRIM)/eco1_ss.txt $(MUX_TRIM)/eco1_ff.txt scripts/mux_trim.py
	python3 scripts/mux_trim.py table --ss $(MUX_TRIM)/eco1_ss.txt --ff $(MUX_TRIM)/eco1_ff.txt \
	  --loads $(foreach load,$(MUX_TRIM_LOADS),$(firstword $(subst :, ,$(load)))) --output $@

$(MUX_TRIM)/eco2.txt: $(MUX_TRIM)/eco2_ss.txt $(MUX_TRIM)/eco2_ff.txt scripts/mux_trim.py
	python3 scripts/mux_trim.py table --ss $(MUX_TRIM)/eco2_ss.txt --ff $(MUX_TRIM)/eco2_ff.txt --output $@
	cat $@

# Placement trials of ECO 2, one a line of ECO2_TRIALS, each the ECO stage with its own moves as a flow variant
# named after the trial. The driver selects the trial whose clk_dac_a path passes both edges alike and whose
# clk_dac_b path passes no fall slower than a rise, at SS and FF, and fails unless its moves are ECO2_MOVES.
# It starts every trial from ECO 1's routed top as it stands (make eco1), so that no trial rebuilds ECO 1.
ECO2_TRIALS := eco/eco2/trials.txt
.PHONY: eco2-trials eco2-trial
eco2-trials:
	python3 scripts/eco2_trials.py --trials $(ECO2_TRIALS) --moves "$(ECO2_MOVES)" --start $(ECO1_FINAL)/6_final.odb \
	  --work $(TOP) --out $(ECO2)/trials --jobs 2 --threads 3

# One trial, stopped at the extracted wires. The driver runs the stage without swaps, as the recorded trials
# ran, and the timing takes the swaps of MUX_TRIM_CHOSEN, since a swap keeps every wire.
eco2-trial: $(ECO2_FINAL)/5_route.odb
	$(TOP_FLOW) FLOW_VARIANT=$(ECO2_VARIANT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(MAKE) --no-print-directory -o $(ECO2_FINAL)/6_final.odb -o $(ECO2_FINAL)/6_final.spef $(MUX_TRIM)/eco2.txt

include flow/txrs_top/eco3.mk
include tools/unit.mk
include tools/seeds.mk
include tools/g15_bench.mk
include flow/power/power.mk
include flow/g15/g15.mk
include flow/g15/reports.mk

# slack of the take bits and of the macros' read enables on the routed 1.0 top and on the ECO's, each mode and
# corner in a session of its own
ECO1_PATHS := $(ECO1)/paths
ECO1_PATH_CORNERS := ss ff
# shift mode times no D pin and no read enable
ECO1_PATH_MODES := full reduced
# $(call eco1_path_rule,LABEL,RESULTS,MODE,CORNER)
define eco1_path_rule
$(ECO1_PATHS)/$(1)_$(3)_$(4).txt: $(2)/6_final.odb $(2)/6_final.spef flow/txrs_top/eco1_paths.tcl $(TOP_SDC)
	mkdir -p $$(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$(2)/6_final.odb TXRS_SPEF=$(2)/6_final.spef TXRS_LIBS="$(call level_libs,txrs_top,$(4))" \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_top/$(3).sdc TXRS_LABEL="$(1) $(3) $(4)" TXRS_REPORT=$$@.new \
	  $(call PNR,4) flow/txrs_top/eco1_paths.tcl > $$(@:.txt=.log) 2>&1 || { tail $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@
ECO1_PATH_REPORTS += $(ECO1_PATHS)/$(1)_$(3)_$(4).txt
endef
$(foreach mode,$(ECO1_PATH_MODES),$(foreach corner,$(ECO1_PATH_CORNERS),\
  $(eval $(call eco1_path_rule,release_1_0,$(TOP_FINAL),$(mode),$(corner)))\
  $(eval $(call eco1_path_rule,eco1,$(ECO1_FINAL),$(mode),$(corner)))))

.PHONY: eco1-paths
eco1-paths: $(ECO1_PATHS)/paths.txt
$(ECO1_PATHS)/paths.txt: $(ECO1_PATH_REPORTS)
	cat $^ > $@
	cat $@

# the ECO's own reports, each in folders of their own, as ECO 1's
.PHONY: eco2 signoff-eco2 eco2-scripts eco2-checks eco2-equiv eco2-flat eco2-gate eco2-switch eco2-latency eco2-bench
eco2: $(ECO2)/final.def $(ECO2)/final.gds

eco2-checks: $(ECO2)/final.def $(ECO2_FINAL)/6_final.v
	python3 scripts/check_layout.py --level txrs_top --def $(ECO2)/final.def --config flow/txrs_top/config.mk \
	  --stage routed --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_top --def $(ECO2)/final.def --pending signoff/pending
	python3 scripts/check_shift_exceptions.py --module txrs_top --netlist $(ECO2_FINAL)/6_final.v --liberty $(SEQ_LIBS)

eco2-equiv: $(ECO2_FINAL)/6_final.v $(ECO2)/synth.v
	$(MAKE) --no-print-directory top-equiv TOP_RTL="$(ECO2_TOP_RTL)" TOP_STAGES=$(ECO2_STAGES) \
	  TOP_EQUIV_NETLIST=$(ECO2_FINAL)/6_final.v TOP_EQUIV_WORK=$(ECO2)/equiv

eco2-flat: $(ECO2_FINAL)/6_final.v
	$(MAKE) --no-print-directory flat FLAT_RUN=$(ECO2)/flat TOP_FINAL_NETLIST=$(ECO2_FINAL)/6_final.v \
	  TOP_FINAL_SPEF=$(ECO2_FINAL)/6_final.spef

eco2-gate: $(ECO2_FINAL)/6_final.v $(ECO2)/rtl.stamp
	$(MAKE) --no-print-directory scan-flush-top fourstate GATE_DIR=$(ECO2)/gate TOP_NETLIST=$(ECO2_FINAL)/6_final.v \
	  TOP_RTL="$(ECO2_TOP_RTL)"

# The rate-switch test on the ECO's top with three seeds at each corner, which move the switch writes against
# the clocks. Seed 1 gives the hand-off's table, and each further seed a table of its own. The target fails
# unless every run passes.
ECO2_SWITCH = SWITCH=$(ECO2)/switch SWITCH_DB=$(ECO2_FINAL)/6_final.odb
ECO2_SWITCH_SEEDS := 2 3
eco2-switch: $(ECO2_FINAL)/6_final.odb
	-$(MAKE) --no-print-directory switch-corners $(ECO2_SWITCH)
	for seed in $(ECO2_SWITCH_SEEDS); do \
	  for corner in ss ff; do \
	    $(MAKE) --no-print-directory switch $(ECO2_SWITCH) SWITCH_CORNER=$$corner \
	      SWITCH_RUN=$(ECO2)/switch/run_$${corner}_seed$$seed SWITCH_PLUSARGS=+seed=$$seed & \
	  done; wait; \
	  python3 tb/switch/switch_table.py --ss $(ECO2)/switch/run_ss_seed$$seed --ff $(ECO2)/switch/run_ff_seed$$seed \
	    --output $(ECO2)/switch/switch_test_seed$$seed.rst || exit 1; \
	done
	for run in run_ss run_ff $(foreach seed,$(ECO2_SWITCH_SEEDS),run_ss_seed$(seed) run_ff_seed$(seed)); do \
	  head -1 $(ECO2)/switch/$$run/report.txt | grep -qx 'SWITCH PASS' || { echo "$$run: no SWITCH PASS"; exit 1; }; \
	done

# the latency run of the ECO configuration's sign-off bench
eco2-latency:
	python3 scripts/check_latency.py --log "$(BUILD)/signoff/txrs_top_eco2/bench/run.test=latency.log" --pending signoff/pending

# slack before and after the swaps, and the lane clock's latency, each mode and corner in a session of its own
ECO2_PATHS := $(ECO2)/paths
# $(call eco2_path_rule,LABEL,RESULTS,MODE,CORNER)
define eco2_path_rule
$(ECO2_PATHS)/$(1)_$(3)_$(4).txt: $(2)/6_final.odb $(2)/6_final.spef flow/txrs_top/eco2_paths.tcl $(TOP_SDC)
	mkdir -p $$(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$(2)/6_final.odb TXRS_SPEF=$(2)/6_final.spef TXRS_LIBS="$(call level_libs,txrs_top,$(4))" \
	  TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_top/$(3).sdc TXRS_LABEL="$(1) $(3) $(4)" TXRS_REPORT=$$@.new \
	  $(call PNR,4) flow/txrs_top/eco2_paths.tcl > $$(@:.txt=.log) 2>&1 || { tail $$(@:.txt=.log); exit 1; }
	mv $$@.new $$@
ECO2_PATH_REPORTS += $(ECO2_PATHS)/$(1)_$(3)_$(4).txt
endef
$(foreach mode,$(MODES),$(foreach corner,ss ff,\
  $(eval $(call eco2_path_rule,eco1,$(ECO1_FINAL),$(mode),$(corner)))\
  $(eval $(call eco2_path_rule,eco2,$(ECO2_FINAL),$(mode),$(corner)))))

.PHONY: eco2-paths
eco2-paths: $(ECO2_PATHS)/paths.txt
$(ECO2_PATHS)/paths.txt: $(ECO2_PATH_REPORTS)
	cat $^ > $@
	cat $@

eco2-scripts: eco2-checks eco2-paths mux-trim eco2-equiv eco2-flat eco2-gate eco2-switch eco2-latency bench-seeds-eco2

# the frozen start of the ECO's configuration, ECO 1's routed top, with the swapped cells
signoff/txrs_top_eco2.frozen.toml: $(ECO2_FINAL)/5_route.odb
	{ echo "# generated by make signoff/txrs_top_eco2.frozen.toml from the ECO's change report; do not edit"; \
	  echo '[frozen]'; \
	  echo 'start = "build/eco1/final.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]'; \
	  echo 'except = ['; \
	  awk '/^(swapped|moved) /{ printf "  \"%s\",\n", $$2 }' $(ECO2_REPORTS)/eco2_changes.txt | sort -u; \
	  echo ']'; \
	  echo 'reason = "an ECO on the routed ECO 1 top: two cells of the glitch-free mux take another threshold flavour in place, its clk_dac_a inverter and both clock gates are moved or turned, and their nets are routed again; the cells under except are those cells, which the clock tree holds"'; \
	} > $@.new
	grep -q '^  "' $@.new
	mv $@.new $@

# release 1.3: the views of the ECO's top, with its flat timing and switch runs, in a folder of their own
ECO2_HANDOFF = HANDOFF=$(ECO2)/handoff HANDOFF_TOP_RESULTS=$(ECO2_FINAL) FLAT_RUN=$(ECO2)/flat \
  TOP_FINAL_NETLIST=$(ECO2_FINAL)/6_final.v TOP_FINAL_SPEF=$(ECO2_FINAL)/6_final.spef $(ECO2_SWITCH)
.PHONY: handoff-eco2
handoff-eco2: $(ECO2_FINAL)/6_final.odb $(ECO2_FINAL)/6_final.spef
	$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF)

eco2-bench: $(ECO2)/design.json
	$(SIGNOFF) run signoff/txrs_top_eco2.toml --only lock,design,bench,mutants -j 7 --out $(BUILD)/signoff/bench_eco2

# the configuration names the synthesis of the RTL of both ECOs, which the ECO stage itself does not need
signoff-eco2: eco2 $(ECO2)/design.json $(ECO2)/synth.v signoff/txrs_top_eco2.frozen.toml
	$(SIGNOFF) run signoff/txrs_top_eco2.toml -j 8 --record --out $(BUILD)/signoff/txrs_top_eco2
