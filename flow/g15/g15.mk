# Speed grade g15: clk_dac_a at 666.67 ps on the released design (specification, section Speed grade g15).
# The grade keeps the hand-off's RTL, floorplan, grid, tree structure and the glitch-free mux as ECO 2 left them,
# and closes by timing ECOs on the routed lane and the routed ECO 3 top.

G15 := $(BUILD)/g15
G15_LANE_SDC := $(wildcard constraints/txrs_lane_g15/*.sdc)
G15_TOP_SDC := $(wildcard constraints/txrs_top_g15/*.sdc)
G15_MODES := full reduced shift
G15_THREADS := 8
# the top's sessions, with six rounds and the further rounds of -more_rounds
G15_TOP_THREADS := 4
G15_TOP_ROUNDS := 6

# Violation classes: every endpoint that misses setup (SS) or hold (FF) at the grade's constraints, on a routed
# database with its extracted wires, one mode and corner a session.
# $(call g15_class_rule,LABEL,ODB,SPEF,LEVEL,MODE,CORNER,LIBS)
define g15_class_rule
$(G15)/classes/$(1)/$(5)_$(6).tsv: $(2) $(3) flow/g15/classes.tcl $(if $(filter txrs_top,$(4)),$(TOP_SDC) $(G15_TOP_SDC),$(LANE_SDC) $(G15_LANE_SDC))
	mkdir -p $$(@D)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$(2) TXRS_SPEF=$(3) TXRS_LIBS="$(7)" TXRS_SDC=$(CURDIR)/constraints/$(4)_g15/$(5).sdc \
	  TXRS_LABEL="$(1) $(5) $(6)" TXRS_OUT=$$@.new $$(call PNR,2) flow/g15/classes.tcl > $$(@:.tsv=.log) 2>&1 \
	  || { tail $$(@:.tsv=.log); exit 1; }
	mv $$@.new $$@
G15_CLASS_TABLES_$(1) += $(G15)/classes/$(1)/$(5)_$(6).tsv
endef

# $(call g15_classes,LABEL,ODB,SPEF,LEVEL,LANE_VIEWS)
define g15_classes
$(foreach mode,$(G15_MODES),$(foreach corner,ss ff,\
  $(eval $(call g15_class_rule,$(1),$(2),$(3),$(4),$(mode),$(corner),$(call corner_libs,$(corner)) \
    $(if $(filter txrs_top,$(4)),$(5)/txrs_lane_$(corner).lib $(MACRO_LIB))))))
$(G15)/classes/$(1).txt: $$(G15_CLASS_TABLES_$(1)) scripts/g15_classes.py
	python3 scripts/g15_classes.py --level $(4) --label $(1) --output $$@ $$(G15_CLASS_TABLES_$(1))
	cat $$@
endef

# step 1: the released routed databases at the grade's constraints, no change
$(eval $(call g15_classes,lane_released,$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef,txrs_lane,))
$(eval $(call g15_classes,top_released,$(ECO3_FINAL)/6_final.odb,$(ECO3_FINAL)/6_final.spef,txrs_top,$(LANE_VIEWS)))

.PHONY: g15-classes-released
g15-classes-released: $(G15)/classes/lane_released.txt $(G15)/classes/top_released.txt

# step 2, the lane: the timing ECO on the released routed lane, one session at SS and FF together (the lane has
# no generated clock), then the flow's own fill, report and GDS stages as flow variant g15
G15_LANE := $(G15)/txrs_lane
G15_LANE_FINAL := $(LANE)/results/asap7/txrs_lane/g15
G15_LANE_REPORTS := $(LANE)/reports/asap7/txrs_lane/g15
G15_LANE_LOGS := $(LANE)/logs/asap7/txrs_lane/g15
G15_SETUP_MARGIN ?= 3
G15_HOLD_MARGIN ?= 3
G15_AREA_PER_PERIOD ?= 30
G15_ROUNDS ?= 3
G15_MORE_ROUNDS ?= 0
# Rounds for any gain: on the top, with six rounds and the further ones, rounds 3 and 4 gained 0.7 and 4.9 ps
# that three rounds end without (setup at -9.0 ps against -14.0 ps by the session's own extraction). The clock
# tree's cells and nets stay kept.
G15_ECO_EXTRA ?= -all_gains
# On ECO 3's top the rounds go without their slew and load repair: with it, the setup session bought 557
# buffers and ended at -9.82 ps by its own extraction, without it 80 buffers and -6.01 ps (runs/g15_closure.rst,
# section On ECO 3's top).
G15_TOP_ECO_EXTRA ?= -all_gains -skip_design
# no logic is rebuilt (the frozen start keeps the logic), no register is copied, and the clock tree is not
# changed at the end of a narrow miss
G15_REPAIR_ARGS ?= -skip_remap -skip_cell_moves -skip_last_gasp -copy_registers off
# registers stay LVT, as the flow maps them
G15_DONT_USE := $(addprefix */,$(FLOW_DONT_USE) $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt)))
# $(call g15_eco,STEP,CORNERS,ODB,OUTPUT,LOG,SDC,KEEP,REPORT,DRC,ROUTE_TCL,LAYERS,BLOCK_LEF,,THREADS,ROUNDS,MORE_ROUNDS,EXTRA)
define g15_eco
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ECO_STEP=$(1) TXRS_ECO_CORNERS="$(2)" TXRS_ODB=$(3) TXRS_ECO_ODB=$(4) \
	  TXRS_SDC=$(6) TXRS_ECO_KEEP="$(7)" TXRS_ECO_REPORT=$(8) TXRS_ECO_DRC=$(9) TXRS_ECO_ROUTE_TCL=$(10) $(11) \
	  TXRS_ECO_SETUP_MARGIN=$(G15_SETUP_MARGIN) TXRS_ECO_HOLD_MARGIN=$(G15_HOLD_MARGIN) \
	  TXRS_ECO_AREA_PER_PERIOD=$(G15_AREA_PER_PERIOD) TXRS_ECO_ROUNDS=$(or $(15),$(G15_ROUNDS)) TXRS_ECO_DONT_USE="$(G15_DONT_USE)" \
	  TXRS_ECO_BLOCK_LEF=$(12) TXRS_ECO_BLOCK_MASTER=txrs_lane TXRS_ECO_REPAIR_ARGS="$(G15_REPAIR_ARGS)" \
	  TXRS_ECO_MORE_ROUNDS=$(or $(16),$(G15_MORE_ROUNDS)) TXRS_ECO_EXTRA="$(or $(17),$(G15_ECO_EXTRA))" \
	  $(call PNR,$(or $(14),$(G15_THREADS))) flow/common/timing_eco.tcl > $(5) 2>&1 || { tail $(5); exit 1; }
	grep 'txrs timing_eco' $(5)
endef
g15_corner = $(1) {$(call corner_libs,$(1)) $(2)}

$(G15_LANE_FINAL)/5_route.odb: $(LANE_RESULTS)/6_final.odb flow/common/timing_eco.tcl $(LANE_SDC) $(G15_LANE_SDC)
	mkdir -p $(@D) $(G15_LANE_REPORTS) $(G15_LANE_LOGS)
	$(call g15_eco,both,$(call g15_corner,ss) $(call g15_corner,ff),$<,$@,$(G15_LANE_LOGS)/5_4_eco.log,$(CURDIR)/constraints/txrs_lane_g15/flow.sdc,,$(G15_LANE_REPORTS)/eco_changes.txt,$(G15_LANE_REPORTS)/eco_drc.rpt,,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6)

$(G15_LANE_FINAL)/6_final.gds: $(G15_LANE_FINAL)/5_route.odb
	$(LANE_FLOW) FLOW_VARIANT=g15 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(G15_LANE_FINAL)/6_final.odb $(G15_LANE_FINAL)/6_final.v $(G15_LANE_FINAL)/6_final.spef $(G15_LANE_FINAL)/6_final.def: \
  $(G15_LANE_FINAL)/6_final.gds
	test -f $@

.PHONY: g15-lane
g15-lane: $(G15_LANE_FINAL)/6_final.gds

# each named in a rule of its own: a pattern rule finds no file that the flow writes beside the one that a rule names
$(G15_LANE)/final.def: $(G15_LANE_FINAL)/6_final.def
	mkdir -p $(@D)
	cp $< $@

$(G15_LANE)/final.gds: $(G15_LANE_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# the grade's lane views, each corner in a session of its own, from the grade's full-rate constraints
G15_LANE_VIEWS := $(G15_LANE)/views
define g15_lane_view
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$(G15_LANE_FINAL)/6_final.odb TXRS_SPEF=$(G15_LANE_FINAL)/6_final.spef TXRS_CORNER=$(1) \
	  TXRS_LIBS="$(call corner_libs,$(1))" TXRS_SDC=$(TXRS_CONSTRAINTS)/txrs_lane_g15/full.sdc TXRS_VIEWS=$(G15_LANE_VIEWS) \
	  TXRS_DESIGN=txrs_lane $(call PNR,$(LANE_THREADS)) flow/common/abstract.tcl > $(G15_LANE_VIEWS)/abstract_$(1).log 2>&1 \
	  || { tail $(G15_LANE_VIEWS)/abstract_$(1).log; exit 1; }
endef
$(G15_LANE_VIEWS)/txrs_lane.lef: $(G15_LANE_FINAL)/6_final.odb $(G15_LANE_FINAL)/6_final.spef flow/common/abstract.tcl \
  flow/common/abstract_edges.py $(LANE_SDC) $(G15_LANE_SDC)
	mkdir -p $(@D)
	$(call g15_lane_view,ss)
	$(call g15_lane_view,ff)
	$(call g15_lane_view,tt)
	python3 flow/common/abstract_edges.py --grown $(G15_LANE_VIEWS)/txrs_lane_grown.lef --exact $(G15_LANE_VIEWS)/txrs_lane_exact.lef --out $@ $(ABSTRACT_EDGE_ARGS)
$(G15_LANE_VIEWS)/txrs_lane_ss.lib $(G15_LANE_VIEWS)/txrs_lane_ff.lib $(G15_LANE_VIEWS)/txrs_lane_tt.lib: $(G15_LANE_VIEWS)/txrs_lane.lef

# the ECO's frozen start for the sign-off command, from the ECO's change report
signoff/txrs_lane_g15.frozen.toml: $(G15_LANE_FINAL)/5_route.odb
	python3 scripts/g15_frozen.py --changes $(G15_LANE_REPORTS)/eco_changes.txt --start build/txrs_lane/final.def \
	  --what "the released routed lane" --output $@

.PHONY: g15-lane-views
g15-lane: $(G15_LANE)/final.def $(G15_LANE)/final.gds $(G15_LANE_VIEWS)/txrs_lane.lef signoff/txrs_lane_g15.frozen.toml

# the violation classes after the lane's ECO
$(eval $(call g15_classes,lane_eco,$(G15_LANE_FINAL)/6_final.odb,$(G15_LANE_FINAL)/6_final.spef,txrs_lane,))

# step 2, the top: the timing ECO on ECO 3's routed top, timed with the grade's lane views, in two sessions: setup
# at SS alone, where the mux's generated clocks take that corner's latency, then hold at FF with SS loaded too, so
# that hold buffers take no setup slack (a session with FF alone put 264 ps on the scan inputs' paths), in the full-rate
# sign-off mode: the flow's constraints leave scan free, and their scan_clk crossing bounds are not met by design. The lanes first
# take the grade's lane abstract, and top wires that break a rule against it are routed again. The glitch-free
# mux's cells and wires are kept out of every change.
G15_TOP := $(G15)/top
G15_TOP_FINAL := $(TOP)/results/asap7/txrs_top/g15
G15_TOP_REPORTS := $(TOP)/reports/asap7/txrs_top/g15
G15_TOP_LOGS := $(TOP)/logs/asap7/txrs_top/g15
G15_TOP_KEEP := u_clocks.u_lane_mux.*
# the full mode's constraints with more room for the scan outputs, which the flat sessions need (the file says why)
G15_TOP_ECO_SDC := flow/g15/eco_full.sdc
G15_TOP_LIBS = $(G15_LANE_VIEWS)/txrs_lane_$(1).lib $(MACRO_LIB)
G15_TOP_FLOW = $(subst $(CURDIR)/$(LANE_VIEWS),$(CURDIR)/$(G15_LANE_VIEWS),$(subst $(CURDIR)/$(LANE_RESULTS)/6_final.gds,$(CURDIR)/$(G15_LANE_FINAL)/6_final.gds,$(TOP_FLOW)))

# the lane abstract under a file name of its own, so that it reads as a library beside the released one
$(G15_TOP)/txrs_lane_g15.lef: $(G15_LANE_VIEWS)/txrs_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(G15_TOP)/eco_setup.odb: $(ECO3_FINAL)/6_final.odb $(G15_TOP)/txrs_lane_g15.lef $(G15_LANE_VIEWS)/txrs_lane_ss.lib \
  flow/common/timing_eco.tcl flow/txrs_top/route.tcl $(TOP_SDC) $(G15_TOP_SDC) $(G15_TOP_ECO_SDC)
	mkdir -p $(@D) $(G15_TOP_LOGS) $(G15_TOP_REPORTS)
	$(call g15_eco,setup,$(call g15_corner,ss,$(call G15_TOP_LIBS,ss)),$<,$@,$(G15_TOP_LOGS)/5_4_eco_setup.log,$(CURDIR)/$(G15_TOP_ECO_SDC),$(G15_TOP_KEEP),$(G15_TOP_REPORTS)/eco_setup_changes.txt,$(G15_TOP_REPORTS)/eco_setup_drc.rpt,$(CURDIR)/flow/txrs_top/route.tcl,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7,$(G15_TOP)/txrs_lane_g15.lef,,$(G15_TOP_THREADS),$(G15_TOP_ROUNDS),1,$(G15_TOP_ECO_EXTRA))

$(G15_TOP_FINAL)/5_route.odb: $(G15_TOP)/eco_setup.odb $(G15_LANE_VIEWS)/txrs_lane_ff.lib flow/g15/g15.mk
	mkdir -p $(@D)
	$(call g15_eco,hold,$(call g15_corner,ss,$(call G15_TOP_LIBS,ss)) $(call g15_corner,ff,$(call G15_TOP_LIBS,ff)),$<,$@,$(G15_TOP_LOGS)/5_5_eco_hold.log,$(CURDIR)/$(G15_TOP_ECO_SDC),$(G15_TOP_KEEP),$(G15_TOP_REPORTS)/eco_hold_changes.txt,$(G15_TOP_REPORTS)/eco_hold_drc.rpt,$(CURDIR)/flow/txrs_top/route.tcl,MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7,,,$(G15_TOP_THREADS),$(G15_TOP_ROUNDS),1,$(G15_TOP_ECO_EXTRA))

# the changes of both sessions against ECO 3's top
$(G15_TOP_REPORTS)/eco_changes.txt: $(G15_TOP_FINAL)/5_route.odb scripts/g15_changes.py
	python3 scripts/g15_changes.py --first $(G15_TOP_REPORTS)/eco_setup_changes.txt --second $(G15_TOP_REPORTS)/eco_hold_changes.txt --output $@

$(G15_TOP_FINAL)/6_final.gds: $(G15_TOP_FINAL)/5_route.odb
	$(G15_TOP_FLOW) FLOW_VARIANT=g15 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(G15_TOP_FINAL)/6_final.odb $(G15_TOP_FINAL)/6_final.v $(G15_TOP_FINAL)/6_final.spef: $(G15_TOP_FINAL)/6_final.gds
	test -f $@

$(G15_TOP)/final.gds: $(G15_TOP_FINAL)/6_final.gds
	cp $< $@

$(G15_TOP)/final.def: $(G15_TOP_FINAL)/6_final.odb flow/txrs_top/final_def.tcl
	TXRS_ODB=$< TXRS_DEF=$@ $(call PNR,4) flow/txrs_top/final_def.tcl > $(G15_TOP)/final_def.log 2>&1 || { tail $(G15_TOP)/final_def.log; exit 1; }

signoff/txrs_top_g15.frozen.toml: $(G15_TOP_REPORTS)/eco_changes.txt scripts/g15_frozen.py
	python3 scripts/g15_frozen.py --changes $< --start build/eco3/final.def --what "ECO 3's routed top" --output $@

.PHONY: g15-top
g15-top: $(G15_TOP)/final.def $(G15_TOP)/final.gds signoff/txrs_top_g15.frozen.toml

# the violation classes after the top's ECO
$(eval $(call g15_classes,top_eco,$(G15_TOP_FINAL)/6_final.odb,$(G15_TOP_FINAL)/6_final.spef,txrs_top,$(G15_LANE_VIEWS)))
# the released top timed with the grade's lane views, the start of the top's ECO
$(eval $(call g15_classes,top_lane_eco,$(ECO3_FINAL)/6_final.odb,$(ECO3_FINAL)/6_final.spef,txrs_top,$(G15_LANE_VIEWS)))

# the grade's design description of the top: ECO 3's with clk_dac_a at the grade's period and the grade's bench
$(G15)/design.json: $(ECO3)/design.json scripts/grade_design.py $(G15)/tb.stamp
	python3 scripts/grade_design.py --design $< --out $@ --clock clk_dac_a --period-ns 0.66667 --tb-dir $(G15)/tb \
	  --sdc constraints/txrs_top_g15/full.sdc

# sign-off of the grade's two configurations
G15_SIGNOFF_LAYOUTS = g15-lane g15-top $(G15)/design.json $(G15)/tb.stamp $(ECO3)/rtl.stamp
.PHONY: signoff-g15 signoff-g15-lane signoff-g15-top
signoff-g15: signoff-g15-lane signoff-g15-top
signoff-g15-lane: g15-lane $(G15)/tb.stamp $(ECO3)/rtl.stamp
	$(SIGNOFF) run signoff/txrs_lane_g15.toml -j 8 --record --out $(BUILD)/signoff/txrs_lane_g15
signoff-g15-top: g15-top $(G15)/design.json $(ECO3)/synth.v
	$(SIGNOFF) run signoff/txrs_top_g15.toml -j 8 --record --out $(BUILD)/signoff/txrs_top_g15

# the glitch-free mux's clk_dac_a and clk_dac_b paths on the grade's top, timed from the SDF arcs as ECO 2's
# derivation times them (specification, section Clock trees): the ECO keeps the mux's cells and nets, but not the
# wires beside them
G15_TRIM := $(G15)/trim
$(G15_TRIM)/parasitics.txt: $(G15_TOP_FINAL)/6_final.spef
	mkdir -p $(@D)
	echo "g15=$<" > $@
$(foreach corner,ss ff,$(eval $(call mux_trim_rule,$(G15_TRIM)/g15_$(corner).txt,$(G15_TOP_FINAL)/6_final.odb,$(MUX_TRIM)/chosen.txt,$(G15_TRIM)/parasitics.txt,$(corner))))
.PHONY: g15-mux
g15-mux: $(G15_TRIM)/g15_ss.txt $(G15_TRIM)/g15_ff.txt scripts/mux_trim.py
	python3 scripts/mux_trim.py table --ss $(G15_TRIM)/g15_ss.txt --ff $(G15_TRIM)/g15_ff.txt --output $(G15_TRIM)/g15.txt
	cat $(G15_TRIM)/g15.txt
