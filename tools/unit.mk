# unit testbench of the FIFO control: the ECO 3 RTL, broken copies of it, and the frozen RTL

ifndef ECO3_RTL_DIR
$(error tools/unit.mk must be included after the ECO 3 rules, which define ECO3_RTL_DIR)
endif

UNIT := $(BUILD)/fifo_unit
UNIT_TOP := fifo_ctrl_tb
UNIT_BENCH := tb/fifo_ctrl/fifo_ctrl_tb.sv
UNIT_MODULES := txrs_pkg.sv sync_bit.sv fifo_ctrl.sv
UNIT_SEEDS := 1 2 3 4 5 6 7 8
UNIT_BROKEN_SEED := 1
UNIT_BROKEN := $(sort $(wildcard tb/fifo_ctrl/broken/*.patch))
# bench options for fifo-unit, such as +depth=N in place of the depth that the seed draws
UNIT_PLUSARGS ?=
# a run takes well under a second, so one that hangs is stopped early
UNIT_TIMEOUT := 60
UNIT_SIM = timeout $(UNIT_TIMEOUT) $(SIM) --threads 1 --build-threads 2 --timescale 1ps/1fs

# $(call UNIT_RUN,RTL_DIR,RUN_DIR,SEED[,PLUSARGS]): writes RUN_DIR/seed_SEED.log, ending in the simulator's exit line
UNIT_RUN = printf '%s\n' $(addprefix $(1)/,$(UNIT_MODULES)) $(UNIT_BENCH) > $(2)/files.f; \
  $(UNIT_SIM) -f $(2)/files.f --top $(UNIT_TOP) --seed $(3) +seed=$(3) $(4) > $(2)/seed_$(3).log 2>&1; \
  echo "exit $$?" >> $(2)/seed_$(3).log

.PHONY: fifo-unit fifo-unit-broken fifo-unit-frozen

# every seed must end in BENCH PASS and exit 0
fifo-unit: $(ECO3)/rtl.stamp $(UNIT_BENCH)
	rm -rf $(UNIT)/eco3
	mkdir -p $(UNIT)/eco3
	@failed=0; for seed in $(UNIT_SEEDS); do \
	  $(call UNIT_RUN,$(ECO3_RTL_DIR),$(UNIT)/eco3,$$seed,$(UNIT_PLUSARGS)); \
	  log=$(UNIT)/eco3/seed_$$seed.log; \
	  if [ "$$(tail -2 $$log | tr '\n' '|')" = "BENCH PASS|exit 0|" ]; then \
	    echo "seed $$seed: $$(grep -c '^CASE .* PASS' $$log) cases passed, BENCH PASS"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "seed $$seed: $$(grep -E '^(BENCH|exit)' $$log | tr '\n' ' ')"; \
	    grep -E '^(CASE .* FAIL|FAIL )' $$log | head -20; \
	  fi; \
	done; \
	echo "fifo_unit: $$(($(words $(UNIT_SEEDS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# Each patch goes on a copy of the ECO 3 RTL, and its run must end in BENCH FAIL with every check that the
# patch's first line expects. Every check of the bench must be expected of some patch.
fifo-unit-broken: $(ECO3)/rtl.stamp $(UNIT_BENCH) $(UNIT_BROKEN)
	rm -rf $(UNIT)/broken_*
	mkdir -p $(UNIT)
	@grep -E '(fail|take_rule|ensure_running)\(' $(UNIT_BENCH) | grep -oE '"[a-z][a-z0-9_]*"' | tr -d '"' | sort -u \
	  > $(UNIT)/checks.txt; \
	sed -n 's/^expect: //p' $(UNIT_BROKEN) | tr ' ' '\n' | sed '/^$$/d' | sort -u > $(UNIT)/expected.txt; \
	unshown=$$(comm -23 $(UNIT)/checks.txt $(UNIT)/expected.txt | tr '\n' ' '); \
	failed=0; \
	if [ ! -s $(UNIT)/checks.txt ] || [ -n "$$unshown" ]; then \
	  failed=1; echo "checks that no patch is expected to fail: $$unshown"; \
	fi; \
	for patch in $(UNIT_BROKEN); do \
	  name=$$(basename $$patch .patch); \
	  dir=$(UNIT)/broken_$$name; \
	  mkdir -p $$dir/rtl; \
	  cp $(addprefix $(ECO3_RTL_DIR)/,$(UNIT_MODULES)) $$dir/rtl/; \
	  expect=$$(sed -n '1s/^expect: //p' $$patch); \
	  if [ -z "$$expect" ]; then failed=$$((failed + 1)); echo "$$name: no expect line"; continue; fi; \
	  if ! patch -d $$dir -p1 --quiet --no-backup-if-mismatch < $$patch; then \
	    failed=$$((failed + 1)); echo "$$name: the patch does not apply"; continue; \
	  fi; \
	  $(call UNIT_RUN,$$dir/rtl,$$dir,$(UNIT_BROKEN_SEED)); \
	  log=$$dir/seed_$(UNIT_BROKEN_SEED).log; \
	  missing=; \
	  for check in $$expect; do grep -q "^FAIL $$check: " $$log || missing="$$missing $$check"; done; \
	  if grep -qE '^BENCH FAIL [0-9]+$$' $$log && [ -z "$$missing" ]; then \
	    echo "$$name: $$(grep '^BENCH' $$log), fails $$expect as expected"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "$$name: $$(grep -E '^(BENCH|exit)' $$log | tr '\n' ' ')missing:$$missing"; \
	  fi; \
	done; \
	total=$$(($(words $(UNIT_BROKEN)) + 1)); \
	echo "fifo_unit_broken: $$((total - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# The frozen RTL takes a pending build-out while running only at BO_DEPTH + 1, so case 1 must fail. The
# target passes when it does.
fifo-unit-frozen: $(addprefix rtl/,$(UNIT_MODULES)) $(UNIT_BENCH)
	rm -rf $(UNIT)/frozen
	mkdir -p $(UNIT)/frozen
	@$(call UNIT_RUN,rtl,$(UNIT)/frozen,1); \
	log=$(UNIT)/frozen/seed_1.log; \
	grep -E '^(CASE .* (PASS|FAIL)|BENCH|exit)' $$log; \
	grep '^FAIL ' $$log | grep -v ' in all$$' | awk '!shown[$$2]++'; \
	grep -q '^CASE 1 FAIL' $$log && grep -qE '^BENCH FAIL [0-9]+$$' $$log
