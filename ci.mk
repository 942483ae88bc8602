# Landing checks

CI := $(BUILD)/ci

# Run the function checks of one level: lock, design and bench
# $(call function_checks,LEVEL,CHECKS)
function_checks = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(CI)/$(1)-$(subst $(comma),-,$(2))
comma := ,

ci-bench-mac_tile:
	$(call function_checks,mac_tile,lock$(comma)design$(comma)bench)

ci-bench-npu_cluster:
	$(call function_checks,npu_cluster,lock$(comma)design$(comma)bench)

ci-coverage-mac_tile:
	$(call function_checks,mac_tile,coverage)

ci-coverage-npu_cluster:
	$(call function_checks,npu_cluster,coverage)

ci-mutants-mac_tile:
	$(call function_checks,mac_tile,mutants)

ci-mutants-npu_cluster:
	$(call function_checks,npu_cluster,mutants)

# Place the tile, hold it to its floorplan targets, see the check refuse a bad tile,
# prove the placed netlist equal to the RTL, and run early sign-off on the placed DEF
ci-tile-flow: mac_tile mac_tile-check-floorplan-bad mac_tile-equiv

# Place the top on the tile's views, once the final tile has passed its digest check, run early sign-off
# on the placed DEF, and see the digest check refuse a tile with one cell moved
ci-top-early: npu_cluster-early mac_tile-check-digests-bad

test: ci-bench-mac_tile ci-bench-npu_cluster npu_cluster-bench-short-reset-bad ci-coverage-mac_tile ci-coverage-npu_cluster ci-mutants-mac_tile ci-mutants-npu_cluster ci-tile-flow ci-top-early
	@echo "landing: 9 passed, 0 failed"

.PHONY: test ci-bench-mac_tile ci-bench-npu_cluster ci-coverage-mac_tile ci-coverage-npu_cluster ci-mutants-mac_tile ci-mutants-npu_cluster ci-tile-flow ci-top-early

# Rebuild every level to GDS, hold the final tile to release 2.0's digests, run the whole sign-off of each
# level, tile first, run the project's own checks, and collect, check and time the hand-off of both levels
signoff: mac_tile-check-digests mac_tile-check-digests-bad mac_tile-signoff npu_cluster-signoff checks handoff handoff-check-bad handoff-timing handoff-timing-bad

.PHONY: signoff

# Hand mutants of the counters at a core reset
# Each patch is applied to a copy of rtl/, model/ and tb/ of its own, and only the bench runs on it. A mutant is
# caught when a run fails. One that passes the bench, or whose bench cannot be built or run, fails the target.
# Two mutants run at a time, each with half of THREADS, because half of a bench's time is its single-threaded build.
COUNTER_MUTANTS := $(sort $(wildcard tests/cases/counter_mutant_*.patch))
COUNTER_MUTANT_RUNS := $(BUILD)/counter_mutants
COUNTER_MUTANT_THREADS := $(shell expr $(THREADS) / 2 \| 1)

# $(call bench_copy,FOLDER) writes FOLDER/npu_cluster.json and FOLDER/npu_cluster.toml, which name the sources in FOLDER/src
bench_copy = sed 's%"\(rtl\|model\|tb\)/%"'$(1)'/src/\1/%g' designs/npu_cluster.json > $(1)/npu_cluster.json && \
	sed -e 's%designs/npu_cluster.json%'$(1)'/npu_cluster.json%' -e 's%"rtl/%"'$(1)'/src/rtl/%g' signoff/npu_cluster.toml > $(1)/npu_cluster.toml

# Run one mutant's bench and write its verdict: caught, survived or not run
$(COUNTER_MUTANT_RUNS)/%/verdict: tests/cases/%.patch
	@rm -rf $(@D) && mkdir -p $(@D)/src
	@cp -r rtl model tb $(@D)/src/
	@if ! patch -d $(@D)/src -p1 --no-backup-if-mismatch --quiet < $<; then \
		echo "$*: does not apply"; echo "not run" > $@; exit 0; \
	fi; \
	$(call bench_copy,$(@D)); \
	$(SIGNOFF) run $(@D)/npu_cluster.toml --only bench -j $(COUNTER_MUTANT_THREADS) --out $(@D)/signoff > $(@D)/signoff.log 2>&1; \
	if grep -q '^FAIL  *bench' $(@D)/signoff.log && grep -q '^ *fail run/' $(@D)/signoff.log; then \
		echo "$*: caught"; \
		grep '^ *fail run/' $(@D)/signoff.log | sed 's/; see .*//' | cut -c1-200; \
		echo "caught" > $@; \
	elif grep -q '^PASS  *bench' $(@D)/signoff.log; then \
		echo "$*: survived: the bench passed"; echo "survived" > $@; \
	else \
		echo "$*: the bench did not run, see $(@D)/signoff.log"; echo "not run" > $@; \
	fi

COUNTER_MUTANT_VERDICTS = $(patsubst tests/cases/%.patch,$(COUNTER_MUTANT_RUNS)/%/verdict,$(COUNTER_MUTANTS))

npu_cluster-counter-mutants: $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*/*.sv)) designs/npu_cluster.json signoff/npu_cluster.toml
	@rm -rf $(COUNTER_MUTANT_RUNS)
	@echo "npu_cluster-counter-mutants: $(words $(COUNTER_MUTANTS)) mutants, two at a time"
	@$(MAKE) --no-print-directory --output-sync=target -j 2 $(COUNTER_MUTANT_VERDICTS) COUNTER_MUTANT_RUNS=$(COUNTER_MUTANT_RUNS) \
		COUNTER_MUTANTS="$(COUNTER_MUTANTS)"
	@status=0; caught=0; \
	for verdict in $(COUNTER_MUTANT_VERDICTS); do \
		if [ "$$(cat $$verdict 2>/dev/null)" = caught ]; then caught=$$((caught + 1)); else status=1; fi; \
	done; \
	echo "npu_cluster-counter-mutants: $$caught of $(words $(COUNTER_MUTANTS)) caught"; \
	$(call checks_verdict,npu_cluster-counter-mutants)

# A mutant that the bench cannot see and one that does not build must each fail the target
COUNTER_MUTANTS_BAD := $(BUILD)/counter_mutants_bad
counter_mutants_bad_case = $(call refused_case,npu_cluster-counter-mutants-bad,$(1),$(MAKE) --no-print-directory npu_cluster-counter-mutants \
	COUNTER_MUTANTS=tests/cases/counter_bad_$(1).patch COUNTER_MUTANT_RUNS=$(COUNTER_MUTANTS_BAD)/$(1),$(COUNTER_MUTANTS_BAD)/$(1).log,$(2))

npu_cluster-counter-mutants-bad: $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*/*.sv)) designs/npu_cluster.json signoff/npu_cluster.toml
	@status=0; mkdir -p $(COUNTER_MUTANTS_BAD); \
	$(call counter_mutants_bad_case,survivor,survived: the bench passed); \
	$(call counter_mutants_bad_case,unbuildable,the bench did not run); \
	$(call checks_verdict,npu_cluster-counter-mutants-bad)

# The bench with every core reset held for 12 core_clk cycles, which must fail its reset length assertion
BENCH_SHORT_RESET := $(BUILD)/bench_short_reset
BENCH_SHORT_RESET_RUN := +test=workload +core_reset_cycles=12

npu_cluster-bench-short-reset-bad: $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*/*.sv)) designs/npu_cluster.json signoff/npu_cluster.toml
	@status=0; rm -rf $(BENCH_SHORT_RESET) && mkdir -p $(BENCH_SHORT_RESET); \
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = [sys.argv[2]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/npu_cluster.json "$(BENCH_SHORT_RESET_RUN)" $(BENCH_SHORT_RESET)/npu_cluster.json; \
	sed 's#designs/npu_cluster.json#$(BENCH_SHORT_RESET)/npu_cluster.json#' signoff/npu_cluster.toml > $(BENCH_SHORT_RESET)/npu_cluster.toml; \
	$(call refused_case,$@,short_reset,$(SIGNOFF) run $(BENCH_SHORT_RESET)/npu_cluster.toml --only bench -j $(THREADS) \
		--out $(BENCH_SHORT_RESET)/signoff,$(BENCH_SHORT_RESET)/signoff.log,$(strip \
		core_rst_n was low for 14 rising edges of core_clk and 3 of apb_clk$(comma) below the minimum of 16 and 4)); \
	$(call checks_verdict,$@)

# The mutants take about five minutes, so they run with the project's checks, and the short reset with the landing checks
CHECKS_TARGETS += npu_cluster-counter-mutants npu_cluster-counter-mutants-bad

.PHONY: npu_cluster-counter-mutants npu_cluster-counter-mutants-bad npu_cluster-bench-short-reset-bad
