# netlist simulations: scan flush of each level and the four-state reset check of the top

LANE_FINAL_NETLIST ?= build/txrs_lane/results/asap7/txrs_lane/base/6_final.v
TOP_NETLIST ?= build/txrs_top/placed.v

GATE_DIR := build/gate
GATE_CELLS := $(GATE_DIR)/cells/cells.v
GATE_MACRO := macros/fakeregfile_128x64.sv
GATE_LANE_CHAINS := 8
GATE_TOP_CHAINS := 40
# the top's reset synchronizers and glitch-free mux flops stay off the chains
GATE_TOP_UNSCANNED := DFFASRHQN*
# every run took under a minute; a run that hangs is stopped and fails
GATE_TIMEOUT := 900

.PHONY: scan-flush-lane scan-flush-top fourstate fourstate-rtl fourstate-netlist fourstate-ready-loop

$(GATE_CELLS): tb/gate/cell_models.py
	python3 tb/gate/cell_models.py --models $(ASAP7_DIR)/verilog/stdcell --output $@

# $(call gate_run,FOLDER,TOP,DEFINES,FILES,PLUSARGS,PASS LINE)
# The run passes only with exit 0 and the pass line, so a run that stops early fails too.
define gate_run
	mkdir -p $(1)
	{ timeout $(GATE_TIMEOUT) $(call GATE_SIM,$(2),$(3),$(1)) $(4) $(5); echo "exit $$?"; } > $(1)/sim.log 2>&1
	cat $(1)/sim.log
	grep -qx 'exit 0' $(1)/sim.log && grep -q '^$(6)' $(1)/sim.log || \
	  { echo "$(2): failed, see $(1)/sim.log" >&2; exit 1; }
endef

# scan flush
scan-flush-lane: $(GATE_CELLS) $(LANE_FINAL_NETLIST)
	mkdir -p $(GATE_DIR)/scan_lane
	python3 tb/gate/scan_chains.py $(LANE_FINAL_NETLIST) --top txrs_lane --chains $(GATE_LANE_CHAINS) \
	  --header $(GATE_DIR)/scan_lane/chains.svh
	$(call gate_run,$(GATE_DIR)/scan_lane,scan_flush_tb,,$(GATE_CELLS) $(LANE_FINAL_NETLIST) tb/gate/scan_flush_tb.sv,,SCAN FLUSH PASS)

scan-flush-top: $(GATE_CELLS) $(TOP_NETLIST) $(LANE_FINAL_NETLIST)
	mkdir -p $(GATE_DIR)/scan_top
	python3 tb/gate/scan_chains.py $(TOP_NETLIST) $(LANE_FINAL_NETLIST) --top txrs_top --chains $(GATE_TOP_CHAINS) \
	  --keep '$(GATE_TOP_UNSCANNED)' --header $(GATE_DIR)/scan_top/chains.svh
	$(call gate_run,$(GATE_DIR)/scan_top,scan_flush_tb,SCAN_FLUSH_TOP,$(GATE_CELLS) $(LANE_FINAL_NETLIST) $(TOP_NETLIST) \
	  $(GATE_MACRO) tb/gate/scan_flush_tb.sv,,SCAN FLUSH PASS)

# four-state reset check
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl: $(GATE_CELLS)
	$(if $(TOP_RTL),,$(error fourstate-rtl needs TOP_RTL, the top's RTL files from the Makefile))
	$(call gate_run,$(GATE_DIR)/fourstate_rtl,fourstate_tb,,$(GATE_CELLS) $(TOP_RTL) tb/gate/fourstate_tb.sv,,FOURSTATE PASS)

fourstate-netlist: $(GATE_CELLS) $(TOP_NETLIST) $(LANE_FINAL_NETLIST)
	$(call gate_run,$(GATE_DIR)/fourstate_netlist,fourstate_tb,,$(GATE_CELLS) $(LANE_FINAL_NETLIST) $(TOP_NETLIST) \
	  $(GATE_MACRO) tb/gate/fourstate_tb.sv,,FOURSTATE PASS)

# With ahb_hready taken from ahb_hreadyout the netlist does not leave X (listed in tb/README.rst).
fourstate-ready-loop: $(GATE_CELLS) $(TOP_NETLIST) $(LANE_FINAL_NETLIST)
	$(if $(TOP_RTL),,$(error fourstate-ready-loop needs TOP_RTL, the top's RTL files from the Makefile))
	$(call gate_run,$(GATE_DIR)/ready_loop_rtl,fourstate_tb,,$(GATE_CELLS) $(TOP_RTL) tb/gate/fourstate_tb.sv,+ready_loop,FOURSTATE PASS)
	$(call gate_run,$(GATE_DIR)/ready_loop_netlist,fourstate_tb,,$(GATE_CELLS) $(LANE_FINAL_NETLIST) $(TOP_NETLIST) \
	  $(GATE_MACRO) tb/gate/fourstate_tb.sv,+ready_loop,FOURSTATE PASS)
