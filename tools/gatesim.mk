# netlist and four-state simulation: $(call GATE_SIM,TOP,DEFINES,INCLUDE_DIRS) FILES [+PLUSARGS]
# Timing checks and specify paths are off, so the kit's cell models run at zero delay from X.
GATE_SIM_THREADS := 4
GATE_SIM = $(SIM_EXE) sim -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) --seed 1 \
  --top $(1) $(addprefix -D,$(2)) $(addprefix +incdir+,$(3))
