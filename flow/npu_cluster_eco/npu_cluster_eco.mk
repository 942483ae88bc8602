# Functional ECO of the signed-off top: SAT_COUNT

NPU_CLUSTER_ECO := $(BUILD)/npu_cluster_eco
NPU_CLUSTER_ECO_SOURCE := $(NPU_CLUSTER_ECO)/src
NPU_CLUSTER_ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_HOOKS := tools/eco_hooks.tcl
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

# Synthesis of the patched RTL, with the frozen script and the base top's settings
# The bench's patch does not reach synthesis: the key holds the RTL and its patch only.
NPU_CLUSTER_ECO_SYNTH_KEY := $(call content_key,npu_cluster_eco-synth,tools/synth.tcl tools/tools.mk $(NPU_CLUSTER_SDC) $(NPU_CLUSTER_MACRO_LIBS) eco/rtl.patch $(NPU_CLUSTER_RTL),$(TOOL_VERSIONS))
$(NPU_CLUSTER_ECO)/synth/npu_cluster.v: $(NPU_CLUSTER_ECO_SYNTH_KEY) $(NPU_CLUSTER_TILE_LIB_SS) | $(NPU_CLUSTER_ECO_SOURCE)/applied
	@rm -rf $(@D)/stages
	@$(call logged,$(@D)/synth.log,$(SYNTH_CMD) top npu_cluster rtl "$(NPU_CLUSTER_ECO_RTL)" sdc $(NPU_CLUSTER_SDC) netlist $@ \
		stages $(@D)/stages report_dir $(@D)/reports threads $(THREADS) macro_libs "$(NPU_CLUSTER_MACRO_LIBS)" \
		blackboxes mac_tile allow DFFASRHQNx1_ASAP7_75t_L path_names 1 slvt 1)
	@grep -h "FLOW-040" $(@D)/synth.log

# Target netlist: the patched synthesis with the routed top's scan structure and port buffers
$(NPU_CLUSTER_ECO)/target/npu_cluster.v: $(NPU_CLUSTER_ECO)/synth/npu_cluster.v $(NPU_CLUSTER)/final/npu_cluster.sum scripts/eco_target.py
	@$(call logged,$(@D)/target.log,python3 scripts/eco_target.py $< $(NPU_CLUSTER)/final/npu_cluster.v $@)
	@grep -h "^eco_target:" $(@D)/target.log

# The ECO on the final routed database of the base top
NPU_CLUSTER_ECO_KEY := $(call content_key,npu_cluster_eco-final,$(NPU_CLUSTER_BACKEND) $(EXTRACT_FILES) flow/npu_cluster_eco/eco.tcl constraints/npu_cluster_shift.sdc $(PNR_HOOKS) $(ECO_HOOKS),$(TOOL_VERSIONS) $(EXTRACT_VERSION))
$(NPU_CLUSTER_ECO)/final/npu_cluster.odb: $(NPU_CLUSTER)/final/npu_cluster.sum $(NPU_CLUSTER_ECO)/target/npu_cluster.v $(NPU_CLUSTER_ECO_KEY)
	@$(call logged,$(@D)/eco.log,$(NPU_CLUSTER_TILE_VIEWS) ECO_HOOKS=$(ECO_HOOKS) ECO_TARGET=$(NPU_CLUSTER_ECO)/target/npu_cluster.v ECO_CHAINS=$(NPU_CLUSTER)/place/scan_chains.txt STAGE_IN=$(NPU_CLUSTER)/final/npu_cluster.odb \
		STAGE_OUT=$(@D) LEVEL=npu_cluster $(PNR_CMD) flow/npu_cluster_eco/eco.tcl)
	@grep -h "^eco:" $(@D)/eco.log
	@cat $(@D)/grt/summary.txt $(@D)/summary.txt $(@D)/signoff/summary.txt $(@D)/shift/summary.txt
	@$(call corner_timing,npu_cluster,$(@D),$(NPU_CLUSTER_TILE_VIEWS))

$(NPU_CLUSTER_ECO)/final/npu_cluster.sum: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb
	@cd $(@D) && md5sum npu_cluster.def npu_cluster.v npu_cluster.spef > npu_cluster.sum.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NPU_CLUSTER_ECO)/final/npu_cluster.gds: $(NPU_CLUSTER_ECO)/final/npu_cluster.sum $(NPU_CLUSTER_GDS_KEY) $(BUILD)/mac_tile/final/mac_tile.gds
	@$(call logged,$(@D)/gds.log,$(NPU_CLUSTER_TILE_VIEWS) python3 flow/npu_cluster/gds.py $(@D)/npu_cluster.def $@ npu_cluster $(BUILD)/mac_tile/final/mac_tile.gds)
	@tail -1 $(@D)/gds.log

npu_cluster_eco-synth: $(NPU_CLUSTER_ECO)/synth/npu_cluster.v
npu_cluster_eco-target: $(NPU_CLUSTER_ECO)/target/npu_cluster.v
npu_cluster_eco-final: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb $(NPU_CLUSTER_ECO)/final/npu_cluster.gds

.PHONY: npu_cluster_eco-synth npu_cluster_eco-target npu_cluster_eco-final

# The project's own checks on the ECO'd top: scan shift through every chain at its new length, the
# four-state reset of the patched RTL and of the ECO's netlists, flat timing with every tile copy, and
# the tile views against flat timing on the ECO's sign-off folder
NPU_CLUSTER_ECO_CHECKS := CHECKS=$(NPU_CLUSTER_ECO)/checks \
	CHECKS_TOP_CHAINS=$(NPU_CLUSTER_ECO)/final/scan_chains.txt CHECKS_SCAN_TOP_NETLISTS=$(NPU_CLUSTER_ECO)/final/npu_cluster.v \
	CHECKS_RESET_DESIGN=designs/npu_cluster_eco.json \
	CHECKS_RESET_TOP_NETLISTS="synth:$(NPU_CLUSTER_ECO)/synth/npu_cluster.v:$(BUILD)/mac_tile/synth/mac_tile.v final:$(NPU_CLUSTER_ECO)/final/npu_cluster.v:$(BUILD)/mac_tile/final/mac_tile.v" \
	CHECKS_FLAT_TOP=$(NPU_CLUSTER_ECO)/final TOP_SIGNOFF_DIR=$(NPU_CLUSTER_ECO)/so_full
NPU_CLUSTER_ECO_CHECK_TARGETS := check-scan-top check-reset-x check-flat-timing

npu_cluster_eco-checks: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb $(NPU_CLUSTER_ECO_SOURCE)/applied
	@status=0; failed=""; \
	for target in $(NPU_CLUSTER_ECO_CHECK_TARGETS); do \
		echo "npu_cluster_eco-checks: $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(NPU_CLUSTER_ECO_CHECKS) || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status = 0 ]; then echo "npu_cluster_eco-checks: PASS"; else echo "npu_cluster_eco-checks: FAIL ($${failed# })"; fi; exit $$status

# The views against flat timing, which reads the ECO's sign-off folder
npu_cluster_eco-check-view-boundary: $(NPU_CLUSTER_ECO)/so_full/report.json
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-view-boundary $(NPU_CLUSTER_ECO_CHECKS)

# Whole sign-off of the ECO'd top, with its [frozen] table and goals
$(NPU_CLUSTER_ECO)/so_full/report.json: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb $(NPU_CLUSTER_ECO)/final/npu_cluster.gds \
		$(NPU_CLUSTER_ECO_SOURCE)/applied $(NPU_CLUSTER_TILE_LIB_TT)
	$(SIGNOFF) run signoff/npu_cluster_eco.toml --out $(NPU_CLUSTER_ECO)/so_full

npu_cluster_eco-signoff: $(NPU_CLUSTER_ECO)/so_full/report.json npu_cluster_eco-checks npu_cluster_eco-check-view-boundary

.PHONY: npu_cluster_eco-checks npu_cluster_eco-check-view-boundary npu_cluster_eco-signoff

# Picture of the ECO'd top with the ECO's cells marked, for the run record
# As for the floorplan picture, the cells are drawn at 0.12 um a pixel and then scaled down.
NPU_CLUSTER_ECO_PICTURE := runs/npu_cluster_eco.png
$(NPU_CLUSTER_ECO_PICTURE): $(NPU_CLUSTER_ECO)/final/npu_cluster.sum flow/npu_cluster/picture.tcl
	@$(call logged,$(NPU_CLUSTER_ECO)/final/picture.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(NPU_CLUSTER_ECO)/final/npu_cluster.def \
		PICTURE=$(NPU_CLUSTER_ECO)/final/npu_cluster_eco.png PICTURE_RESOLUTION=0.12 PICTURE_MARK="eco*" $(PICTURE_CMD) flow/npu_cluster/picture.tcl)
	@$(CONVERT) $(NPU_CLUSTER_ECO)/final/npu_cluster_eco.png -resize 800x800 -colors 64 -define png:exclude-chunks=date,time \
		-set comment "Generated by make npu_cluster_eco-picture from the final DEF of the ECO'd npu_cluster" PNG8:$@
	@echo "picture: wrote $@"

npu_cluster_eco-picture: $(NPU_CLUSTER_ECO_PICTURE)

.PHONY: npu_cluster_eco-picture
