# Metal-only ECO of the signed-off top: the counters at a core reset

NPU_CLUSTER_ECO := $(BUILD)/npu_cluster_eco
NPU_CLUSTER_ECO_SOURCE := $(NPU_CLUSTER_ECO)/src
NPU_CLUSTER_ECO_PATCHES := eco/rtl.patch eco/bench.patch
NPU_CLUSTER_ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/npu_cluster_eco.json"))["files"]))')
NPU_CLUSTER_ECO_SOURCE_KEY := $(call content_key,npu_cluster_eco-source,$(NPU_CLUSTER_ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*/*.sv)),)

# Copy the released RTL, model and bench, and apply the patches to the copy
$(NPU_CLUSTER_ECO_SOURCE)/applied: $(NPU_CLUSTER_ECO_SOURCE_KEY)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl model tb $(@D)/
	@for patch in $(NPU_CLUSTER_ECO_PATCHES); do \
		patch -d $(@D) -p1 --no-backup-if-mismatch --quiet < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: applied $(NPU_CLUSTER_ECO_PATCHES) to a copy in $(@D)"
	@touch $@

npu_cluster_eco-source: $(NPU_CLUSTER_ECO_SOURCE)/applied

.PHONY: npu_cluster_eco-source

# Hand mutants of the ECO's logic
# Each patch is applied after the ECO's patches to a copy of its own, and only the bench runs on it. A mutant
# is caught when a run fails. One that passes the bench, or whose bench cannot be built or run, fails the target.
NPU_CLUSTER_ECO_MUTANTS := $(sort $(wildcard tests/cases/eco_mutant_*.patch))
NPU_CLUSTER_ECO_MUTANT_RUNS := $(NPU_CLUSTER_ECO)/mutants

npu_cluster_eco-mutants: $(NPU_CLUSTER_ECO_SOURCE)/applied
	@status=0; \
	for mutant in $(NPU_CLUSTER_ECO_MUTANTS); do \
		name=$$(basename $$mutant .patch); \
		copy=$(NPU_CLUSTER_ECO_MUTANT_RUNS)/$$name; \
		rm -rf $$copy && mkdir -p $$copy/src; \
		cp -r $(NPU_CLUSTER_ECO_SOURCE)/rtl $(NPU_CLUSTER_ECO_SOURCE)/model $(NPU_CLUSTER_ECO_SOURCE)/tb $$copy/src/; \
		if ! patch -d $$copy/src -p1 --no-backup-if-mismatch --quiet < $$mutant; then \
			echo "$$name: does not apply"; status=1; continue; \
		fi; \
		sed 's#$(NPU_CLUSTER_ECO_SOURCE)/#'$$copy'/src/#g' designs/npu_cluster_eco.json > $$copy/npu_cluster_eco.json; \
		sed -e 's#designs/npu_cluster_eco.json#'$$copy'/npu_cluster_eco.json#' -e 's#$(NPU_CLUSTER_ECO_SOURCE)/#'$$copy'/src/#g' \
			signoff/npu_cluster_eco.toml > $$copy/npu_cluster_eco.toml; \
		echo "$$name: running the bench"; \
		$(SIGNOFF) run $$copy/npu_cluster_eco.toml --only bench -j $(THREADS) --out $$copy/signoff > $$copy/signoff.log 2>&1; \
		if grep -q '^FAIL  *bench' $$copy/signoff.log && grep -q '^ *fail run/' $$copy/signoff.log; then \
			echo "$$name: caught"; \
			grep '^ *fail run/' $$copy/signoff.log | sed 's/; see .*//' | cut -c1-200; \
		elif grep -q '^PASS  *bench' $$copy/signoff.log; then \
			echo "$$name: survived: the bench passed"; status=1; \
		else \
			echo "$$name: the bench did not run, see $$copy/signoff.log"; status=1; \
		fi; \
	done; \
	$(call checks_verdict,npu_cluster_eco-mutants)

# A mutant that the bench cannot see and one that does not build must each fail the target
NPU_CLUSTER_ECO_MUTANTS_BAD := $(NPU_CLUSTER_ECO)/mutants-bad
eco_mutants_bad_case = $(call refused_case,npu_cluster_eco-mutants-bad,$(1),$(MAKE) --no-print-directory npu_cluster_eco-mutants \
	NPU_CLUSTER_ECO_MUTANTS=tests/cases/eco_bad_$(1).patch NPU_CLUSTER_ECO_MUTANT_RUNS=$(NPU_CLUSTER_ECO_MUTANTS_BAD),$(NPU_CLUSTER_ECO_MUTANTS_BAD)/$(1).log,$(2))

npu_cluster_eco-mutants-bad: $(NPU_CLUSTER_ECO_SOURCE)/applied
	@status=0; mkdir -p $(NPU_CLUSTER_ECO_MUTANTS_BAD); \
	$(call eco_mutants_bad_case,survivor,survived: the bench passed); \
	$(call eco_mutants_bad_case,unbuildable,the bench did not run); \
	$(call checks_verdict,npu_cluster_eco-mutants-bad)

.PHONY: npu_cluster_eco-mutants npu_cluster_eco-mutants-bad

# Synthesis of the patched RTL, with the released script and the base top's settings
# It is sign-off's reference for the ECO'd netlist only. The layout keeps the base top's gates.
NPU_CLUSTER_ECO_SYNTH_KEY := $(call content_key,npu_cluster_eco-synth,tools/synth.tcl tools/tools.mk $(NPU_CLUSTER_SDC) $(NPU_CLUSTER_MACRO_LIBS) eco/rtl.patch $(NPU_CLUSTER_RTL),$(TOOL_VERSIONS))
$(NPU_CLUSTER_ECO)/synth/npu_cluster.v: $(NPU_CLUSTER_ECO_SYNTH_KEY) $(NPU_CLUSTER_TILE_LIB_SS) | $(NPU_CLUSTER_ECO_SOURCE)/applied
	@rm -rf $(@D)/stages
	@$(call logged,$(@D)/synth.log,$(SYNTH_CMD) top npu_cluster rtl "$(NPU_CLUSTER_ECO_RTL)" sdc $(NPU_CLUSTER_SDC) netlist $@ \
		stages $(@D)/stages report_dir $(@D)/reports threads $(THREADS) macro_libs "$(NPU_CLUSTER_MACRO_LIBS)" \
		blackboxes mac_tile allow DFFASRHQNx1_ASAP7_75t_L path_names 1 slvt 1)
	@grep -h "FLOW-040" $(@D)/synth.log

npu_cluster_eco-synth: $(NPU_CLUSTER_ECO)/synth/npu_cluster.v

.PHONY: npu_cluster_eco-synth
