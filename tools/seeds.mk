# the top testbench over many seeds, on the frozen RTL and on the RTL of ECO 1, ECO 2 and ECO 3

ifndef ECO3_RTL_DIR
$(error tools/seeds.mk is included after the ECO 3 rules, which define ECO3_RTL_DIR)
endif

SEEDS := $(BUILD)/seeds
SEEDS_RUNS := workload reduced resets buildout underflow ahb loop latency rateswitch loopclose bosnap bocarry \
  bocarry_reduced rxfreeze switch20 merged bopending steplate w1c \
  switchpend bomax ahbcut rxrate rxrate_closed
SEEDS_BENCH := $(filter tb/%,$(shell cat tb/bench.f))
# +period_ns goes last on the command line, as in the sign-off command's runs
SEEDS_PERIOD := 0.74074
SEEDS_JOBS ?= 8
# the slowest run (loop) took 14 s at 8 jobs, so a run that hangs is stopped early
SEEDS_TIMEOUT := 300

# By default each RTL set is built once by poppy verilate into a two-state binary, as sign-off runs the bench in
# Verilator, and the binary runs every seed. With SEEDS_MODE=fourstate, poppy sim compiles and runs each seed in
# four states.
SEEDS_MODE ?= binary
ifeq ($(filter binary fourstate,$(SEEDS_MODE)),)
$(error SEEDS_MODE is binary or fourstate, not $(SEEDS_MODE))
endif

# The binary closes its output with Poppy's own $finish report, which is left out when the last line is taken.
SEEDS_IGNORE_binary := --ignore '^- (.*: Verilog \$$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)$$'
SEEDS_IGNORE_fourstate :=

# The frozen RTL takes a pending build-out while running only once the fill after the take carry's own read is
# BO_DEPTH + 1, one word later than the specification, section Phase build-out, allows. With seed 4 the take of
# bopending then comes 37 carries after the bench's bound, as release 1.0 listed. ECO 1 mends it.
# For the same reason the frozen RTL never takes bomax's build-out at the largest BO_DEPTH that the lane-side
# fill reaches while running, with any seed.
# The RTL before ECO 3 answers a data phase cut by a bus reset with OKAY, and leaves the step as it stands when
# CTRL.rate or a STEP register is written during a receive reset. ECO 3 mends both.
SEEDS_BEFORE_ECO3_FAILS := ahbcut:1-10 rxrate:1-10 rxrate_closed:1-10
SEEDS_FROZEN_EXPECTED_FAILS := bopending:4 bomax:1-10 $(SEEDS_BEFORE_ECO3_FAILS)
SEEDS_ECO1_EXPECTED_FAILS := $(SEEDS_BEFORE_ECO3_FAILS)
SEEDS_ECO2_EXPECTED_FAILS := $(SEEDS_BEFORE_ECO3_FAILS)
SEEDS_ECO3_EXPECTED_FAILS :=

SEEDS_FROZEN_RUNS := $(addsuffix :1-10,$(SEEDS_RUNS))
SEEDS_ECO1_RUNS := $(foreach run,$(SEEDS_RUNS),$(run):$(if $(filter bopending,$(run)),1-20,1-10))
SEEDS_ECO2_RUNS := $(SEEDS_ECO1_RUNS)
SEEDS_ECO3_RUNS := $(SEEDS_ECO1_RUNS)

# $(call seeds_rules,SET,RTL,PREREQUISITES)
define seeds_rules
$(SEEDS)/$(1)/files.f: $(GATE_CELLS) $(2) $(3) $(SEEDS_BENCH) tools/seeds.mk
	mkdir -p $$(@D)
	printf '%s\n' $(GATE_CELLS) $(2) $(SEEDS_BENCH) > $$@

$(SEEDS)/$(1)/obj/txrs_tb: $(SEEDS)/$(1)/files.f
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(SIM_EXE) verilate --binary --timing -Wno-fatal --build-jobs 4 --top-module txrs_tb -o txrs_tb --Mdir $$(@D) \
	  -f $$< > $(SEEDS)/$(1)/build.log 2>&1 || { tail -20 $(SEEDS)/$(1)/build.log; exit 1; }
	test -x $$@
endef

$(eval $(call seeds_rules,frozen,$(TOP_RTL),))
$(eval $(call seeds_rules,eco1,$(ECO1_TOP_RTL),$(ECO1)/rtl.stamp))
$(eval $(call seeds_rules,eco2,$(ECO2_TOP_RTL),$(ECO2)/rtl.stamp))
$(eval $(call seeds_rules,eco3,$(ECO3_TOP_RTL),$(ECO3)/rtl.stamp))

seeds_needs_binary = $(SEEDS)/$(1)/obj/txrs_tb
seeds_needs_fourstate = $(SEEDS)/$(1)/files.f
seeds_command_binary = $(SEEDS)/$(1)/obj/txrs_tb
seeds_command_fourstate = $(SIM) --threads 1 --build-threads 1 --seed {seed} --top txrs_tb -f $(SEEDS)/$(1)/files.f

# $(call seeds_run,SET,RUNS,EXPECTED FAILS)
define seeds_run
	rm -rf $(SEEDS)/$(1)/$(SEEDS_MODE)
	python3 scripts/bench_seeds.py --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) \
	  --logs $(SEEDS)/$(1)/$(SEEDS_MODE)/logs --table $(SEEDS)/$(1)/$(SEEDS_MODE)/table.txt \
	  $(addprefix --run ,$(2)) $(addprefix --expect-fail ,$(3)) $(SEEDS_IGNORE_$(SEEDS_MODE)) \
	  -- $(call seeds_command_$(SEEDS_MODE),$(1)) +test={run} +seed={seed} +period_ns=$(SEEDS_PERIOD)
endef

.PHONY: bench-seeds bench-seeds-frozen bench-seeds-eco1 bench-seeds-eco2 bench-seeds-eco3
bench-seeds: bench-seeds-eco3 bench-seeds-frozen

bench-seeds-frozen: $(call seeds_needs_$(SEEDS_MODE),frozen) scripts/bench_seeds.py
	$(call seeds_run,frozen,$(SEEDS_FROZEN_RUNS),$(SEEDS_FROZEN_EXPECTED_FAILS))

bench-seeds-eco1: $(call seeds_needs_$(SEEDS_MODE),eco1) scripts/bench_seeds.py
	$(call seeds_run,eco1,$(SEEDS_ECO1_RUNS),$(SEEDS_ECO1_EXPECTED_FAILS))

bench-seeds-eco2: $(call seeds_needs_$(SEEDS_MODE),eco2) scripts/bench_seeds.py
	$(call seeds_run,eco2,$(SEEDS_ECO2_RUNS),$(SEEDS_ECO2_EXPECTED_FAILS))

bench-seeds-eco3: $(call seeds_needs_$(SEEDS_MODE),eco3) scripts/bench_seeds.py
	$(call seeds_run,eco3,$(SEEDS_ECO3_RUNS),$(SEEDS_ECO3_EXPECTED_FAILS))

# The runs bocarry and bocarry_reduced on the ECO 3 RTL, then their checks seen failing: on copies of that RTL
# with one fault each, and against vectors from a copy of the model with its old word count. Each patch's first
# line names the failing line that its run must print.
BOCARRY := $(SEEDS)/bocarry
BOCARRY_SEEDS := 1-4
BOCARRY_MODEL_PATCH := tb/broken/model_count_keeps_carry.patch

# copies of the ECO 3 RTL as TARGET:RUN:PATCH, each checked by make bocarry-TARGET
BOCARRY_COPIES := broken:bocarry:nco_count_keeps_carry error:bocarry:loop_reload_mark_in_flight \
  integ:bocarry:loop_reload_clears_integ corr:bocarry:loop_reload_keeps_corr step:bocarry:nco_take_drops_step \
  discard:bocarry_reduced:loop_request_cycle_kept
bocarry_target = $(word 1,$(subst :, ,$(1)))
bocarry_run = $(word 2,$(subst :, ,$(1)))
bocarry_patch = tb/broken/$(word 3,$(subst :, ,$(1))).patch

# $(call bocarry_copy_rules,TARGET,PATCH)
# BOCARRY_PATCH_TARGET can name another patch, and the copy is made again whenever the patch's content changes.
# Only the copied files wait for the copy, not the macro model that every set shares.
define bocarry_copy_rules
BOCARRY_PATCH_$(1) ?= $(2)
BOCARRY_RTL_$(1) := $(patsubst $(ECO3_RTL_DIR)/%,$(BOCARRY)/$(1)/rtl/%,$(ECO3_TOP_RTL))

$(BOCARRY)/$(1)/patch.stamp: FORCE
	@flow/stamp.sh $$@ "" $$(BOCARRY_PATCH_$(1))

$(BOCARRY)/$(1)/rtl.stamp: $(ECO3)/rtl.stamp $(BOCARRY)/$(1)/patch.stamp
	rm -rf $$(@D)/rtl
	cp -r $(ECO3_RTL_DIR) $$(@D)/rtl
	patch -d $$(@D) -p1 --quiet --no-backup-if-mismatch < $$(BOCARRY_PATCH_$(1))
	touch $$@

$$(filter $(BOCARRY)/%,$$(BOCARRY_RTL_$(1))): $(BOCARRY)/$(1)/rtl.stamp
endef

$(foreach copy,$(BOCARRY_COPIES),$(eval $(call bocarry_copy_rules,$(call bocarry_target,$(copy)),$(call bocarry_patch,$(copy)))))
$(foreach target,$(foreach copy,$(BOCARRY_COPIES),$(call bocarry_target,$(copy))),\
  $(eval $(call seeds_rules,bocarry_$(target),$(BOCARRY_RTL_$(target)),$(BOCARRY)/$(target)/rtl.stamp)))

# $(call bocarry_expect,BINARY,LOG,PATCH,RUN,PLUSARGS)
define bocarry_expect
	timeout $(SEEDS_TIMEOUT) $(1) +test=$(4) +seed=1 $(5) +period_ns=$(SEEDS_PERIOD) > $(2) 2>&1; status=$$?; \
	expect=$$(sed -n '1s/^expect: //p' $(3)); \
	if [ -n "$$expect" ] && grep -qE '^BENCH FAIL [0-9]+ failures in run $(4)$$' $(2) && \
	  grep -E "^BENCH FAIL $$expect" $(2) | head -3 | grep .; then \
	  echo "$(notdir $(3)): $$(grep -E '^BENCH FAIL [0-9]+ failures' $(2)), fails as expected"; \
	else \
	  echo "$(notdir $(3)): $$(grep -E '^BENCH' $(2) | tail -1 | grep . || echo "no verdict, exit $$status"), not the failure that the patch expects"; \
	  exit 1; \
	fi
endef

# $(call bocarry_copy_target,TARGET,RUN)
define bocarry_copy_target
.PHONY: bocarry-$(1)
bocarry-$(1): $(SEEDS)/bocarry_$(1)/obj/txrs_tb
	@$$(call bocarry_expect,$$<,$(BOCARRY)/$(1)/run.log,$$(BOCARRY_PATCH_$(1)),$(2),)
endef

$(foreach copy,$(BOCARRY_COPIES),$(eval $(call bocarry_copy_target,$(call bocarry_target,$(copy)),$(call bocarry_run,$(copy)))))

.PHONY: bench-bocarry bocarry-eco3 bocarry-oldmodel
bench-bocarry: bocarry-eco3 $(foreach copy,$(BOCARRY_COPIES),bocarry-$(call bocarry_target,$(copy))) bocarry-oldmodel

bocarry-eco3: $(SEEDS)/eco3/obj/txrs_tb scripts/bench_seeds.py
	rm -rf $(BOCARRY)/eco3
	python3 scripts/bench_seeds.py --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) \
	  --logs $(BOCARRY)/eco3/logs --table $(BOCARRY)/eco3/table.txt --run bocarry:$(BOCARRY_SEEDS) \
	  --run bocarry_reduced:$(BOCARRY_SEEDS) $(SEEDS_IGNORE_binary) \
	  -- $(SEEDS)/eco3/obj/txrs_tb +test={run} +seed={seed} +period_ns=$(SEEDS_PERIOD)

# the old model must also fail the model's own tests of the word count
bocarry-oldmodel: $(SEEDS)/eco3/obj/txrs_tb $(BOCARRY_MODEL_PATCH) $(wildcard model/*.py model/tests/*.py)
	rm -rf $(BOCARRY)/old_model
	mkdir -p $(BOCARRY)/old_model
	cp -r model $(BOCARRY)/old_model/
	patch -d $(BOCARRY)/old_model -p1 --quiet --no-backup-if-mismatch < $(BOCARRY_MODEL_PATCH)
	python3 $(BOCARRY)/old_model/model/gen_vectors.py --out $(BOCARRY)/old_model/cases > $(BOCARRY)/old_model/vectors.log
	cd $(BOCARRY)/old_model && python3 -m pytest -q -p no:cacheprovider model/tests/test_loop.py \
	  -k 'word_count or cycle_zero' > tests.log 2>&1; \
	  grep '^FAILED' tests.log; test $$(grep -c '^FAILED' tests.log) -eq 2
	@$(call bocarry_expect,$<,$(BOCARRY)/old_model/run.log,$(BOCARRY_MODEL_PATCH),bocarry,+bocarry_vectors=$(BOCARRY)/old_model/cases/bocarry_vectors.txt)

# The top testbench's runs that the sign-off bench does not hold and CI runs beside it: seed 1 on the ECO 3 RTL.
SEEDS_CI_RUNS := switchpend:1 bomax:1 ahbcut:1 rxrate:1 rxrate_closed:1

.PHONY: bench-seeds-ci
bench-seeds-ci: $(call seeds_needs_$(SEEDS_MODE),eco3) scripts/bench_seeds.py
	rm -rf $(SEEDS)/ci
	python3 scripts/bench_seeds.py --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) --logs $(SEEDS)/ci/logs \
	  --table $(SEEDS)/ci/table.txt $(addprefix --run ,$(SEEDS_CI_RUNS)) $(SEEDS_IGNORE_$(SEEDS_MODE)) \
	  -- $(call seeds_command_$(SEEDS_MODE),eco3) +test={run} +seed={seed} +period_ns=$(SEEDS_PERIOD)
