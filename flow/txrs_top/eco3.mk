# ECO 3 on the routed ECO 2 top: the RTL of both earlier ECOs with the patch in eco/eco3, which mends the AHB
# slave's answer to a data phase cut by its reset, the clk_host copy of the read pointer after a re-seat, and the
# target recompute while the loop is frozen. The changed registers' cones and the new registers of the read
# pointer's second copy are placed among locked cells, the new registers join the scan chains of their
# neighbours, and the touched nets are routed again. The glitch-free mux's cells and wires stay as ECO 2 left
# them.
ECO3 := $(BUILD)/eco3
ECO3_RTL_DIR := $(ECO3)/rtl
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3/*.patch))
ECO3_TOP_RTL := $(patsubst rtl/%,$(ECO3_RTL_DIR)/%,$(TOP_RTL_FILES))
ECO3_STAGES := $(ECO3)/synth/stages
ECO3_FINAL := $(TOP)/results/asap7/txrs_top/eco3
ECO3_REPORTS := $(TOP)/reports/asap7/txrs_top/eco3
ECO3_LOGS := $(TOP)/logs/asap7/txrs_top/eco3

.PHONY: eco3-rtl
eco3-rtl: $(ECO3)/design.json

$(ECO3)/rtl.stamp: $(wildcard rtl/*.sv) $(ECO3_PATCHES)
	rm -rf $(ECO3_RTL_DIR)
	mkdir -p $(ECO3_RTL_DIR)
	cp rtl/*.sv $(ECO3_RTL_DIR)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

$(ECO3)/design.json: design.json $(ECO3)/rtl.stamp
	mkdir -p $(@D)
	sed 's#"rtl/#"$(ECO3_RTL_DIR)/#' $< > $@.new
	grep -q '"$(ECO3_RTL_DIR)/fifo_ctrl.sv"' $@.new
	mv $@.new $@

$(ECO3_TOP_RTL): $(ECO3)/rtl.stamp

# synthesis of the patched RTL with the 1.0 top's settings: the source of the new logic, and the netlist that
# the ECO's equivalence is judged against
$(ECO3)/synth.stamp: $(ECO3)/rtl.stamp $(LANE_VIEWS)/txrs_lane.lef FORCE
	@flow/stamp.sh $@ "$(SLOW_CELL_LIBS) $(MACRO_LIB) | $(SYNTH_DONT_USE_CELLS) | $(TOP_THREADS) | $(TOP_FLOW_MODE) | $(PLANNED_DERATE) $(TOP_DIE_MARGIN)" \
	  $(ECO3_TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(LANE_VIEWS)/txrs_lane_ss.lib

$(ECO3)/synth.v: export SYNTH_TOP = txrs_top
$(ECO3)/synth.v: export SYNTH_SOURCES = $(ECO3_TOP_RTL)
$(ECO3)/synth.v: export SYNTH_BLACKBOXES = txrs_lane fakeregfile_128x64
$(ECO3)/synth.v: export SYNTH_SDC = constraints/txrs_top/$(TOP_FLOW_MODE).sdc
$(ECO3)/synth.v: export SYNTH_LIBERTY = $(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB)
$(ECO3)/synth.v: export SYNTH_LEFS = $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF)
$(ECO3)/synth.v: export SYNTH_DONT_USE = $(SYNTH_DONT_USE_CELLS)
$(ECO3)/synth.v: export SYNTH_TIE_HIGH = $(TIE_HIGH)
$(ECO3)/synth.v: export SYNTH_TIE_LOW = $(TIE_LOW)
$(ECO3)/synth.v: export SYNTH_THREADS = $(TOP_THREADS)
$(ECO3)/synth.v: export SYNTH_DERATE = $(PLANNED_DERATE)
$(ECO3)/synth.v: export SYNTH_DIE_MARGIN = $(TOP_DIE_MARGIN)
$(ECO3)/synth.v: export SYNTH_REPORTS = $(ECO3)/synth
$(ECO3)/synth.v: export SYNTH_NETLIST = $(ECO3)/synth.v
$(ECO3)/synth.v: export SYNTH_STAGES = $(ECO3_STAGES)
$(ECO3)/synth.v: export SYNTH_MODULE_NAMES = 1
$(ECO3)/synth.v: $(ECO3)/synth.stamp
	mkdir -p $(ECO3)/synth
	env time -f 'Elapsed time: %e s' $(SYNTH) > $(ECO3)/synth/synth.log 2>&1 || { tail -20 $(ECO3)/synth/synth.log; exit 1; }
	@grep -h 'Elapsed time' $(ECO3)/synth/synth.log

# The registers whose next state the patch changes: the slave's cut-phase flag, the loop's target request, and
# the lane and host ends of the read pointer's crossing. Registers of the new netlist that the routed top lacks
# (the second copy and its synchronizers) are added with their cones.
ECO3_REGISTERS := u_regs.u_slave.missed* u_loop.u_datapath.target_pending* u_fifo.crossing_pointer* \
  u_fifo.crossing_gray* u_fifo.read_pointer_host*
# The sum registers of the crossing take the clock leaf of the Gray code that they feed, not that of the
# crossing copy, whose leaf is about 70 ps later at SS.
ECO3_ANCHORS := 'u_fifo.crossing_sum*=u_fifo.crossing_gray'
# The new cells are placed by the global placer among locked cells, from their first places at the registers
# that they feed: legalized straight from there, they filled the FIFO control's channel between bank 3's macros
# and spilled across its east macro, where the ECO's own global route left 30 gcell edges over the adjusted
# capacity. The placer spreads them where the rows have room (target density 0.6; the top's rows are a third
# full), with one free site either side for pin access, and swells cells where the routes crowd.
ECO3_PLACE := -incremental -routability_driven -density 0.6 -pad_left 1 -pad_right 1
# margins of the new logic's own repair, in ps, on placement estimates, which keeps registers LVT as the flow
# maps them
ECO3_SETUP_MARGIN := 20
ECO3_HOLD_MARGIN := 20

# the ECO's settings, so that a change of them, and not of this file's dates, redoes the ECO
$(ECO3)/settings.stamp: FORCE
	@flow/stamp.sh $@ "$(ECO3_REGISTERS) | $(ECO3_ANCHORS) | $(ECO3_PLACE) | $(ECO3_SETUP_MARGIN) $(ECO3_HOLD_MARGIN) | $(G15_DONT_USE)" \
	  flow/common/eco_cone.py

$(ECO3)/plan.txt: $(ECO3)/synth.v $(ECO2_FINAL)/6_final.v $(ECO3)/settings.stamp
	python3 flow/common/eco_cone.py --netlist $< --routed $(ECO2_FINAL)/6_final.v \
	  --lef $(CELL_LEFS) $(LANE_VIEWS)/txrs_lane.lef $(MACRO_LEF) \
	  --registers $(foreach register,$(ECO3_REGISTERS),'$(register)') --anchor $(ECO3_ANCHORS) --places \
	  --prefix eco3 --output $@.new
	mv $@.new $@

$(ECO3)/functional.odb: $(ECO3)/plan.txt $(ECO2_FINAL)/6_final.odb flow/txrs_top/eco3.tcl flow/txrs_top/route.tcl \
  $(ECO3)/settings.stamp
	mkdir -p $(@D) $(ECO3_REPORTS) $(ECO3_LOGS)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_LIBS="$(call level_libs,txrs_top,ss)" TXRS_ODB=$(ECO2_FINAL)/6_final.odb \
	  TXRS_ODB_SDC=$(ECO2_FINAL)/6_final.sdc TXRS_ECO_PLAN=$< TXRS_ECO_REPORT=$(ECO3_REPORTS)/eco3_changes.txt \
	  TXRS_ECO_TIMING=$(ECO3_REPORTS)/eco3_placed_timing.txt TXRS_ECO_DRC=$(ECO3_REPORTS)/eco3_drc.rpt TXRS_ECO_ODB=$@ \
	  TXRS_ECO_PLACE="$(ECO3_PLACE)" TXRS_ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) TXRS_ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) TXRS_ECO_DONT_USE="$(G15_DONT_USE)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call PNR,$(TOP_THREADS)) flow/txrs_top/eco3.tcl > $(ECO3_LOGS)/5_4_eco3.log 2>&1 \
	  || { tail $(ECO3_LOGS)/5_4_eco3.log; exit 1; }
	grep 'txrs eco3' $(ECO3_LOGS)/5_4_eco3.log

# the ECO's routed database as the flow's route stage of variant eco3
$(ECO3_FINAL)/5_route.odb: $(ECO3)/functional.odb
	mkdir -p $(@D)
	cp $(ECO2_FINAL)/6_final.sdc $(@D)/5_route.sdc
	cp $< $@

$(ECO3_FINAL)/6_final.gds: $(ECO3_FINAL)/5_route.odb
	$(TOP_FLOW) FLOW_VARIANT=eco3 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(ECO3_FINAL)/6_final.odb $(ECO3_FINAL)/6_final.v $(ECO3_FINAL)/6_final.spef: $(ECO3_FINAL)/6_final.gds
	test -f $@

$(ECO3)/final.gds: $(ECO3_FINAL)/6_final.gds
	cp $< $@

$(ECO3)/final.def: $(ECO3_FINAL)/6_final.odb flow/txrs_top/final_def.tcl
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,4) flow/txrs_top/final_def.tcl > $(ECO3)/final_def.log 2>&1 || { tail $(ECO3)/final_def.log; exit 1; }

.PHONY: eco3 eco3-checks eco3-equiv eco3-flat eco3-gate eco3-switch eco3-latency eco3-scripts eco3-bench signoff-eco3
eco3: $(ECO3)/final.def $(ECO3)/final.gds signoff/txrs_top_eco3.frozen.toml

eco3-checks: $(ECO3)/final.def $(ECO3_FINAL)/6_final.v
	python3 scripts/check_layout.py --level txrs_top --def $(ECO3)/final.def --config flow/txrs_top/config.mk \
	  --stage routed --pending signoff/pending
	python3 scripts/check_cells.py --level txrs_top --def $(ECO3)/final.def --pending signoff/pending
	python3 scripts/check_shift_exceptions.py --module txrs_top --netlist $(ECO3_FINAL)/6_final.v --liberty $(SEQ_LIBS)

eco3-equiv: $(ECO3_FINAL)/6_final.v $(ECO3)/synth.v
	$(MAKE) --no-print-directory top-equiv TOP_RTL="$(ECO3_TOP_RTL)" TOP_STAGES=$(ECO3_STAGES) \
	  TOP_EQUIV_NETLIST=$(ECO3_FINAL)/6_final.v TOP_EQUIV_WORK=$(ECO3)/equiv

eco3-flat: $(ECO3_FINAL)/6_final.v
	$(MAKE) --no-print-directory flat FLAT_RUN=$(ECO3)/flat TOP_FINAL_NETLIST=$(ECO3_FINAL)/6_final.v \
	  TOP_FINAL_SPEF=$(ECO3_FINAL)/6_final.spef

eco3-gate: $(ECO3_FINAL)/6_final.v $(ECO3)/rtl.stamp
	$(MAKE) --no-print-directory scan-flush-top fourstate GATE_DIR=$(ECO3)/gate TOP_NETLIST=$(ECO3_FINAL)/6_final.v \
	  TOP_RTL="$(ECO3_TOP_RTL)"

# the rate-switch test with three seeds at each corner, as on ECO 2's top
ECO3_SWITCH = SWITCH=$(ECO3)/switch SWITCH_DB=$(ECO3_FINAL)/6_final.odb
eco3-switch: $(ECO3_FINAL)/6_final.odb
	-$(MAKE) --no-print-directory switch-corners $(ECO3_SWITCH)
	for seed in $(ECO2_SWITCH_SEEDS); do \
	  for corner in ss ff; do \
	    $(MAKE) --no-print-directory switch $(ECO3_SWITCH) SWITCH_CORNER=$$corner \
	      SWITCH_RUN=$(ECO3)/switch/run_$${corner}_seed$$seed SWITCH_PLUSARGS=+seed=$$seed & \
	  done; wait; \
	  python3 tb/switch/switch_table.py --ss $(ECO3)/switch/run_ss_seed$$seed --ff $(ECO3)/switch/run_ff_seed$$seed \
	    --output $(ECO3)/switch/switch_test_seed$$seed.rst || exit 1; \
	done
	for run in run_ss run_ff $(foreach seed,$(ECO2_SWITCH_SEEDS),run_ss_seed$(seed) run_ff_seed$(seed)); do \
	  head -1 $(ECO3)/switch/$$run/report.txt | grep -qx 'SWITCH PASS' || { echo "$$run: no SWITCH PASS"; exit 1; }; \
	done

eco3-latency:
	python3 scripts/check_latency.py --log "$(BUILD)/signoff/txrs_top_eco3/bench/run.test=latency.log" --pending signoff/pending

eco3-scripts: eco3-checks eco3-equiv eco3-flat eco3-gate eco3-switch eco3-latency

# the frozen start of the configuration, ECO 2's routed top, with the cells that the ECO removed and the
# registers and leaf clock buffers that it added
signoff/txrs_top_eco3.frozen.toml: $(ECO3_FINAL)/5_route.odb
	{ echo "# generated by make signoff/txrs_top_eco3.frozen.toml from the ECO's change report; do not edit"; \
	  echo '[frozen]'; \
	  echo 'start = "build/eco2/final.def"'; \
	  echo 'keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]'; \
	  echo 'except = ['; \
	  { awk '/^removed /{ print $$2 }' $(ECO3_REPORTS)/eco3_changes.txt; \
	    awk '/^added / && ($$5 == "new" || $$5 == "clock") { print $$2 }' $(ECO3_REPORTS)/eco3_changes.txt; \
	  } \
	    | sed 's/\\//g' | sort -u | awk '{ printf "  \"%s\",\n", $$0 }'; \
	  echo ']'; \
	  echo 'reason = "a functional ECO on the routed ECO 2 top: the cones of the changed registers are replaced, and the registers of the read pointer'"'"'s second copy and their synchronizers are added on leaf clock buffers of their own, copies of their neighbours'"'"' leaf buffers on the same parent nets, and on their neighbours'"'"' scan chains; the cells under except are the gates of the old cones, removed once the new cones drove the registers, and the added registers and leaf buffers, which the clock tree counts"'; \
	} > $@.new
	grep -q '^  "' $@.new
	mv $@.new $@

# release views of the ECO's top, with its flat timing and switch runs, in a folder of their own
ECO3_HANDOFF = HANDOFF=$(ECO3)/handoff HANDOFF_TOP_RESULTS=$(ECO3_FINAL) FLAT_RUN=$(ECO3)/flat \
  TOP_FINAL_NETLIST=$(ECO3_FINAL)/6_final.v TOP_FINAL_SPEF=$(ECO3_FINAL)/6_final.spef $(ECO3_SWITCH)
.PHONY: handoff-eco3
handoff-eco3: $(ECO3_FINAL)/6_final.odb $(ECO3_FINAL)/6_final.spef
	$(MAKE) --no-print-directory handoff-views $(ECO3_HANDOFF)

bench: $(ECO3)/design.json

eco3-bench: $(ECO3)/design.json
	$(SIGNOFF) run signoff/txrs_top_eco3.toml --only lock,design,bench,mutants -j 7 --out $(BUILD)/signoff/bench_eco3

signoff-eco3: eco3 $(ECO3)/design.json $(ECO3)/synth.v signoff/txrs_top_eco3.frozen.toml
	$(SIGNOFF) run signoff/txrs_top_eco3.toml -j 8 --record --out $(BUILD)/signoff/txrs_top_eco3

# routing demand of the placements of ECO 2's and ECO 3's routed tops: a fresh global route of each, with every
# signal wire dropped in memory, and its crowded places (flow/common/congestion.tcl)
.PHONY: eco3-congestion
eco3-congestion: $(ECO3)/congestion_eco2.rpt $(ECO3)/congestion_eco3.rpt
	@for label in eco2 eco3; do \
	  echo "$$label: $$(grep -c '^violation type' $(ECO3)/congestion_$$label.rpt) crowded places; $$(grep -h -o 'The design will route.*\|The design will not route.*' $(ECO3)/congestion_$$label.log)"; \
	done
$(ECO3)/congestion_%.rpt: $(TOP)/results/asap7/txrs_top/%/6_final.odb flow/common/congestion.tcl flow/txrs_top/route.tcl
	mkdir -p $(@D)
	TXRS_ODB=$< TXRS_OUT=$@.new TXRS_ROUTE_TCL=flow/txrs_top/route.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(call PNR,4) flow/common/congestion.tcl > $(@:.rpt=.log) 2>&1 || { tail $(@:.rpt=.log); exit 1; }
	grep -q 'txrs congestion: routable' $(@:.rpt=.log)
	grep -q 'The design will' $(@:.rpt=.log)
	test -f $@.new
	mv $@.new $@
