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

test: ci-bench-mac_tile ci-bench-npu_cluster ci-coverage-mac_tile ci-coverage-npu_cluster ci-mutants-mac_tile ci-mutants-npu_cluster ci-tile-flow ci-top-early
	@echo "landing: 8 passed, 0 failed"

.PHONY: test ci-bench-mac_tile ci-bench-npu_cluster ci-coverage-mac_tile ci-coverage-npu_cluster ci-mutants-mac_tile ci-mutants-npu_cluster ci-tile-flow ci-top-early

# Rebuild every level to GDS, hold the final tile to release 2.0's digests, run the whole sign-off of each
# level, tile first, run the project's own checks, and collect, check and time the hand-off of both levels
signoff: mac_tile-check-digests mac_tile-check-digests-bad mac_tile-signoff npu_cluster-signoff checks handoff handoff-check-bad handoff-timing handoff-timing-bad

.PHONY: signoff
