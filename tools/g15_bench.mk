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

# seed set g15: every run with the seeds of set eco3 on the ECO 3 RTL
# seeds_rules takes the bench from SEEDS_BENCH when it is called, so the copies stand in for it in this call only.
SEEDS_G15_RUNS := $(SEEDS_ECO3_RUNS)

# listed misses (runs/g15_bench.rst)
# resets: rst_dac_n falls at 4,699.571 ns while clk_dac_b is high at reduced rate. The bench samples on clk_dac_a
# from the reset on, so it drops the sample of clk_dac_b's fall 10 ps later, and the next two lane cycles read as
# neither the old stream nor zero. The fault is in the locked bench's sampler, not in the lane.
# bomax: at the largest full-rate step the host outruns the reads by 0.00017 words/ns, and at the clk_host phases
# of these seeds the fill does not reach BO_DEPTH 116 within the bench's wait of 3,000 lane cycles.
G15_MISSES := resets bomax
G15_MISS_SEEDS_resets := 1 2 3 4 5 6 7 8 9 10
G15_MISS_SEEDS_bomax := 1 4 6 7 9
SEEDS_G15_EXPECTED_FAILS := $(foreach run,$(G15_MISSES),$(addprefix $(run):,$(G15_MISS_SEEDS_$(run))))

# Each listed seed must end with exactly these failure lines, joined by ~ in the order of the log, so that any
# other failure, a time-out or a crash fails the campaign.
G15_RESETS_LINE := output neither the old stream nor zero after a reset at lane cycle
G15_MISS_resets := $(G15_RESETS_LINE) 5942~$(G15_RESETS_LINE) 5943~BENCH FAIL 2 lane cycles of DAC output \
  differ from the reference~BENCH FAIL 1 failures in run resets~
G15_BOMAX_WAIT := BENCH FAIL STATUS\.build-out pending still set \(t=7361\.571 ns\)~BENCH FAIL BO_COUNT: got \
  0x00000002, expected 0x00000003 \(t=7373\.571 ns\)~
G15_BOMAX_REALIGN := BENCH FAIL realign word read by carry [0-9]+, not by the one after the take at carry [0-9]+~
G15_BOMAX_RESEAT := BENCH FAIL re-seat at host word [0-9]+, outside the written pointer minus BO_DEPTH \([0-9]+ \
  to [0-9]+\)~
G15_MISS_bomax := $(G15_BOMAX_WAIT)($(G15_BOMAX_RESEAT)BENCH FAIL 3|$(G15_BOMAX_REALIGN)$(G15_BOMAX_RESEAT)BENCH \
  FAIL 4) failures in run bomax~
G15_FAULT_LINES := ^(BENCH FAIL |  output neither |  mismatch: )

# The seeds must still move the take of a pending build-out, which they do through the host's clock phase and
# start, so each of these runs must take it in more than one NCO cycle over its seeds.
G15_VARIED_RUNS := bopending merged

# $(call g15_check,LOGS)
define g15_check
	@status=0; \
	$(foreach run,$(G15_MISSES),for seed in $(G15_MISS_SEEDS_$(run)); do \
	  log=$(1)/$(run)/seed_$$seed.log; \
	  if [ ! -f $$log ]; then echo "$(run) seed $$seed: no log $$log"; status=1; continue; fi; \
	  lines=$$(grep -E '$(G15_FAULT_LINES)' $$log | sed 's/^  //' | tr '\n' '~'); \
	  if printf '%s\n' "$$lines" | grep -qxE '$(G15_MISS_$(run))'; then \
	    echo "$(run) seed $$seed: the listed failure"; \
	  else \
	    echo "$(run) seed $$seed: not the listed failure: $$lines"; status=1; \
	  fi; \
	done;) \
	for run in $(G15_VARIED_RUNS); do \
	  seeds=$$(ls $(1)/$$run/seed_*.log 2>/dev/null | wc -l); \
	  cycles=$$(sed -n 's/^  build-out pending from .* in NCO cycle \([0-9]*\)$$/\1/p' $(1)/$$run/seed_*.log 2>/dev/null); \
	  takes=$$(printf '%s\n' $$cycles | grep -c .); \
	  distinct=$$(printf '%s\n' $$cycles | sort -un | grep -c .); \
	  echo "$$run: $$takes takes over $$seeds seeds in $$distinct NCO cycles ($$(printf '%s\n' $$cycles | sort -un | tr '\n' ' ' | sed 's/ $$//'))"; \
	  if [ $$seeds -eq 0 ] || [ $$takes -ne $$seeds ]; then \
	    echo "$$run: a take in $$takes of $$seeds logs"; status=1; \
	  elif [ $$distinct -lt 2 ]; then \
	    echo "$$run: the seeds do not move the take"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

SEEDS_RELEASED_BENCH := $(SEEDS_BENCH)
SEEDS_BENCH := $(G15_BENCH_FILES)
$(eval $(call seeds_rules,g15,$(ECO3_TOP_RTL),$(ECO3)/rtl.stamp tools/g15_bench.mk))
SEEDS_BENCH := $(SEEDS_RELEASED_BENCH)

.PHONY: bench-seeds-g15 g15-check
bench-seeds-g15: SEEDS_PERIOD := $(G15_PERIOD)
bench-seeds-g15: $(call seeds_needs_$(SEEDS_MODE),g15) scripts/bench_seeds.py
	$(call seeds_run,g15,$(SEEDS_G15_RUNS),$(SEEDS_G15_EXPECTED_FAILS))
	$(call g15_check,$(SEEDS)/g15/$(SEEDS_MODE)/logs)

# the same checks again on the logs of the last campaign, or on other logs
G15_LOGS ?= $(SEEDS)/g15/$(SEEDS_MODE)/logs
g15-check:
	$(call g15_check,$(G15_LOGS))

# The released bench on the ECO 3 RTL at the grade's period, where the runs below must fail. workload fails with
# about every other seed and passes with seed 3. Each failing run must end in the bench's own verdict, so a
# time-out or a crash does not count as the failure.
G15_UNPATCHED_RUNS := bosnap:1-4 buildout:1-4 loopclose:1-4 rxfreeze:1-4 workload:1-4 bomax:1-4
G15_UNPATCHED_FAILS := bosnap:1-4 buildout:1-4 loopclose:1-4 rxfreeze:1-4 workload:1,2,4 bomax:1-4

.PHONY: g15-bench-unpatched
g15-bench-unpatched: $(call seeds_needs_$(SEEDS_MODE),eco3) scripts/bench_seeds.py
	rm -rf $(G15)/unpatched
	python3 scripts/bench_seeds.py --jobs $(SEEDS_JOBS) --timeout $(SEEDS_TIMEOUT) --logs $(G15)/unpatched/logs \
	  --table $(G15)/unpatched/table.txt $(addprefix --run ,$(G15_UNPATCHED_RUNS)) \
	  $(addprefix --expect-fail ,$(G15_UNPATCHED_FAILS)) $(SEEDS_IGNORE_$(SEEDS_MODE)) \
	  -- $(call seeds_command_$(SEEDS_MODE),eco3) +test={run} +seed={seed} +period_ns=$(G15_PERIOD)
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
