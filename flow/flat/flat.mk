# flat timing of the top with every lane copy, and the clock reports

FLAT := $(BUILD)/flat
FLAT_THREADS := 4
FLAT_JOBS := 2

# inputs of one run, the routed levels by default
TOP_FINAL_NETLIST ?= $(TOP_FINAL)/6_final.v
TOP_FINAL_SPEF ?= $(TOP_FINAL)/6_final.spef
LANE_FINAL_NETLIST ?= $(LANE_RESULTS)/6_final.v
LANE_FINAL_SPEF ?= $(LANE_RESULTS)/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_RUN ?= $(FLAT)/final
# the folder of constraints/ that holds each mode's SDC, txrs_top or a speed grade's
FLAT_CONSTRAINTS ?= txrs_top

FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_MODES := full reduced shift
FLAT_CORNERS := ss ff
FLAT_CLOCK_MODES := full reduced
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner)/report.txt))
FLAT_INPUTS := $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF)

.PHONY: flat flat-sessions flat-timing flat-clocks flat-placed flat-test

flat: flat-timing flat-clocks

# Each session takes one mode and one corner, so that no view takes another corner's delays. Two
# sessions run at once. A failed session is left to the summary, which names every missing or failed one.
flat-sessions:
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) $(FLAT_SESSIONS)

$(FLAT_RUN)/%/report.txt: $(FLAT_INPUTS) flow/flat/timing.tcl $(TOP_SDC) \
  $(wildcard constraints/$(FLAT_CONSTRAINTS)/*.sdc) /opt/signoff/sdc.tcl
	mkdir -p $(@D)
	sha256sum $(FLAT_INPUTS) > $(@D)/inputs.txt
	TXRS_MODE=$(firstword $(subst _, ,$*)) TXRS_CORNER=$(lastword $(subst _, ,$*)) \
	  TXRS_LIBS="$(call corner_libs,$(lastword $(subst _, ,$*))) $(MACRO_LIB)" \
	  TXRS_TOP_NETLIST=$(TOP_FINAL_NETLIST) TXRS_TOP_SPEF=$(TOP_FINAL_SPEF) \
	  TXRS_LANE_NETLIST=$(LANE_FINAL_NETLIST) TXRS_LANE_SPEF=$(LANE_FINAL_SPEF) TXRS_LANES="$(FLAT_LANES)" \
	  TXRS_CLOCKS=$(FLAT_CLOCKS) TXRS_FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) TXRS_OUT=$(@D) \
	  env time -f 'Elapsed time: %e s, peak %M kB' $(call PNR,$(FLAT_THREADS)) flow/flat/timing.tcl > $(@D)/session.log 2>&1 \
	  || { tail -20 $(@D)/session.log; exit 1; }
	@grep -h 'Elapsed time' $(@D)/session.log

flat-timing: flat-sessions
	python3 scripts/flat_summary.py --run $(FLAT_RUN) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --constraints $(FLAT_CONSTRAINTS) --output $(FLAT_RUN)/summary.txt --pending signoff/pending

flat-clocks: flat-sessions
	python3 scripts/clock_report.py --run $(FLAT_RUN) --modes $(FLAT_CLOCK_MODES) --corners $(FLAT_CORNERS) \
	  --constraints $(FLAT_CONSTRAINTS) --output $(FLAT_RUN)/clocks.txt

# The placed top has no clock tree and no SPEF. Its wires are estimated from the placement, and its
# clocks stay ideal for the slack, while the clock reports still propagate them.
FLAT_PLACED := $(FLAT)/placed

$(FLAT_PLACED)/txrs_top.v $(FLAT_PLACED)/txrs_top_estimated.spef &: $(TOP_RESULTS)/3_place.odb \
  flow/flat/placed_parasitics.tcl flow/common/parasitics.tcl
	mkdir -p $(FLAT_PLACED)
	PLATFORM_DIR=$(ASAP7_DIR) TXRS_ODB=$< TXRS_LIBS="$(SLOW_CELL_LIBS) $(LANE_VIEWS)/txrs_lane_ss.lib $(MACRO_LIB)" \
	  TXRS_NETLIST=$(FLAT_PLACED)/txrs_top.v TXRS_SPEF=$(FLAT_PLACED)/txrs_top_estimated.spef \
	  $(call PNR,$(FLAT_THREADS)) flow/flat/placed_parasitics.tcl > $(FLAT_PLACED)/parasitics.log 2>&1 \
	  || { tail $(FLAT_PLACED)/parasitics.log; exit 1; }

flat-placed: $(FLAT_PLACED)/txrs_top.v $(FLAT_PLACED)/txrs_top_estimated.spef
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat FLAT_RUN=$(FLAT_PLACED) FLAT_CLOCKS=ideal \
	  TOP_FINAL_NETLIST=$(FLAT_PLACED)/txrs_top.v TOP_FINAL_SPEF=$(FLAT_PLACED)/txrs_top_estimated.spef

flat-test:
	python3 -m pytest -q tests/test_clock_report.py
