# the top testbench at speed grade g15 (clk_dac_a at 0.66667 ns): the copy that eco/g15/tb.patch makes, its seed
# campaign on the ECO 2 RTL, and the released bench at the grade's period

ifndef SEEDS_RUNS
$(error tools/g15_bench.mk is included after tools/seeds.mk)
endif

G15 := $(BUILD)/g15
G15_PATCH := eco/g15/tb.patch
G15_PERIOD := 0.66667
G15_BENCH_FILES := $(addprefix $(G15)/,$(SEEDS_BENCH))

# patched copies of the bench
# A hunk that applies only with an offset or fuzz stops the copy as a failed one does, because the patch's
# derivations hold only for the lines that it was written against.
.PHONY: g15-tb
g15-tb: $(G15)/tb.stamp

$(G15)/tb.stamp: $(SEEDS_BENCH) $(G15_PATCH)
	rm -rf $(G15)/tb
	mkdir -p $(G15)
	cp --parents $(SEEDS_BENCH) $(G15)/
	patch -d $(G15) -p1 --fuzz=0 --no-backup-if-mismatch < $(G15_PATCH) > $(G15)/patch.log 2>&1 || \
	  { cat $(G15)/patch.log; exit 1; }
	! grep -v '^patching file ' $(G15)/patch.log
	printf '%s\n' $(G15_BENCH_FILES) > $(G15)/tb/bench.f
	touch $@

$(G15_BENCH_FILES) $(G15)/tb/bench.f: $(G15)/tb.stamp

# seed set g15: every run with the seeds of set eco2 on the ECO 2 RTL
# seeds_rules takes the bench from SEEDS_BENCH when it is called, so the copies stand in for it in this call only.
SEEDS_G15_RUNS := $(SEEDS_ECO2_RUNS)
# Listed misses, both seen with every seed (runs/g15_bench.rst).
# resets: rst_dac_n falls in a high phase of clk_dac_b at reduced rate, and the lane clock's next low phase is cut
# to 48 ps by the rise of clk_dac_a. The bench samples on clk_dac_a's falling edges from the reset on, so it never
# sees the lane cycle of the last clk_dac_b edge, and two cycles of the old stream read as neither old nor zero.
# bomax: at the largest full-rate step the host outruns the reads by 0.00017 words/ns only, so it reaches its
# limit too seldom for the take at BO_DEPTH 116 within the bench's 3,000 lane cycles (it came after 7,646).
SEEDS_G15_EXPECTED_FAILS := resets:1-10 bomax:1-10

SEEDS_RELEASED_BENCH := $(SEEDS_BENCH)
SEEDS_BENCH := $(G15_BENCH_FILES)
$(eval $(call seeds_rules,g15,$(ECO2_TOP_RTL),$(ECO2)/rtl.stamp tools/g15_bench.mk))
SEEDS_BENCH := $(SEEDS_RELEASED_BENCH)

.PHONY: bench-seeds-g15
bench-seeds-g15: SEEDS_PERIOD := $(G15_PERIOD)
bench-seeds-g15: $(call seeds_needs_$(SEEDS_MODE),g15) scripts/bench_seeds.py
	$(call seeds_run,g15,$(SEEDS_G15_RUNS),$(SEEDS_G15_EXPECTED_FAILS))

# The released bench on the ECO 2 RTL at the grade's period, where the runs below must fail. workload fails with
# about every other seed and passes with seed 3. Each failing run must end in the bench's own verdict, so a
# time-out or a crash does not count as the failure.
G15_UNPATCHED_RUNS := bosnap:1-4 buildout:1-4 loopclose:1-4 rxfreeze:1-4 workload:1-4 bomax:1-4
G15_UNPATCHED_FAILS := bosnap:1-4 buildout:1-4 loopclose:1-4 rxfreeze:1-4 workload:1,2,4 bomax:1-4

.PHONY: g15-bench-unpatched
g15-bench-unpatched: $(call seeds_needs_$(SEEDS_MODE),eco2) scripts/bench_seeds.py
	rm -rf $(G15)/unpatched
	python3 scripts/bench_seeds.py --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) --logs $(G15)/unpatched/logs \
	  --table $(G15)/unpatched/table.txt $(addprefix --run ,$(G15_UNPATCHED_RUNS)) \
	  $(addprefix --expect-fail ,$(G15_UNPATCHED_FAILS)) $(SEEDS_IGNORE_$(SEEDS_MODE)) \
	  -- $(call seeds_command_$(SEEDS_MODE),eco2) +test={run} +seed={seed} +period_ns=$(G15_PERIOD)
	@status=0; for log in $(G15)/unpatched/logs/*/seed_*.log; do \
	  run=$$(basename $$(dirname $$log)); seed=$$(basename $$log .log | sed 's/^seed_//'); \
	  if grep -q '^BENCH PASS$$' $$log; then \
	    echo "$$run seed $$seed: BENCH PASS"; \
	  elif grep -qE "^BENCH FAIL [0-9]+ failures in run $$run$$" $$log; then \
	    echo "$$run seed $$seed: $$(grep -E '^BENCH FAIL [0-9]+ failures' $$log | sed 's/^BENCH FAIL //'), first: $$(grep -m1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL //')"; \
	  else \
	    echo "$$run seed $$seed: no verdict of the bench in $$log"; status=1; \
	  fi; \
	done > $(G15)/unpatched/failures.txt; cat $(G15)/unpatched/failures.txt; exit $$status
