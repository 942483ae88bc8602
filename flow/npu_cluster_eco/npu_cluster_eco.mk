# Functional ECO of the signed-off top: SAT_COUNT

NPU_CLUSTER_ECO := $(BUILD)/npu_cluster_eco
NPU_CLUSTER_ECO_SOURCE := $(NPU_CLUSTER_ECO)/src
NPU_CLUSTER_ECO_PATCHES := eco/rtl.patch eco/bench.patch
NPU_CLUSTER_ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/npu_cluster_eco.json"))["files"]))')
NPU_CLUSTER_ECO_SOURCE_KEY := $(call content_key,npu_cluster_eco-source,$(NPU_CLUSTER_ECO_PATCHES) $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*/*.sv)),)

# Copy the frozen RTL, model and bench, and apply the patches to the copy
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
