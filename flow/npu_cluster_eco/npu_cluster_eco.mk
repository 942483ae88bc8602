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
