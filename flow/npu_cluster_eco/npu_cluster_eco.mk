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

# The ECO's base: the final DEFs of both levels must be those of release 2.0, by their digests
# $(call eco_base_check,BUILD FOLDER)
NPU_CLUSTER_ECO_BASE := eco/base.md5
eco_base_check = (cd $(1) && md5sum --check --strict $(abspath $(NPU_CLUSTER_ECO_BASE)))

# Pin edits on the final top of release 2.0
NPU_CLUSTER_ECO_EDITS := eco/pin_edits.csv
NPU_CLUSTER_ECO_EDIT_KEY := $(call content_key,npu_cluster_eco-edit,$(NPU_CLUSTER_BACKEND) flow/npu_cluster_eco/edit.tcl $(NPU_CLUSTER_ECO_EDITS) $(NPU_CLUSTER_ECO_BASE),$(TOOL_VERSIONS))
$(NPU_CLUSTER_ECO)/edit/npu_cluster.def: $(NPU_CLUSTER)/final/npu_cluster.sum $(BUILD)/mac_tile/final/mac_tile.sum $(NPU_CLUSTER_ECO_EDIT_KEY)
	@mkdir -p $(@D)
	@$(call eco_base_check,$(BUILD)) > $(@D)/base.log 2>&1 || { cat $(@D)/base.log; echo "edit: the base is not release 2.0's final layout, see $(NPU_CLUSTER_ECO_BASE)"; exit 1; }
	@echo "edit: the base's final DEFs are release 2.0's ($(NPU_CLUSTER_ECO_BASE))"
	@$(call logged,$(@D)/edit.log,$(NPU_CLUSTER_TILE_VIEWS) ECO_EDITS=$(NPU_CLUSTER_ECO_EDITS) STAGE_IN=$(NPU_CLUSTER)/final/npu_cluster.odb \
		STAGE_OUT=$(@D) LEVEL=npu_cluster $(PNR_CMD) flow/npu_cluster_eco/edit.tcl)
	@grep -h "^edit:" $(@D)/edit.log | tail -1

# Route of the edited nets alone, in a scratch session with every other net held as special wiring
NPU_CLUSTER_ECO_ROUTE_KEY := $(call content_key,npu_cluster_eco-route,flow/npu_cluster_eco/route.tcl flow/npu_cluster_eco/held_patches.py flow/npu_cluster/settings.tcl $(PNR_HOOKS),$(TOOL_VERSIONS))
$(NPU_CLUSTER_ECO)/route/scratch.def: $(NPU_CLUSTER_ECO)/edit/npu_cluster.def $(NPU_CLUSTER_ECO_ROUTE_KEY)
	@mkdir -p $(@D)
	@python3 flow/npu_cluster_eco/held_patches.py $< $(<D)/nets.txt $(@D)/patches.txt
	@$(call logged,$(@D)/route.log,$(NPU_CLUSTER_TILE_VIEWS) ECO_DEF=$< ECO_NETS=$(<D)/nets.txt ECO_PATCHES=$(@D)/patches.txt \
		STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster_eco/route.tcl)
	@grep -h "^route:" $(@D)/route.log

# Splice the routed nets into the edited DEF, and write the final database, netlist and SPEF
NPU_CLUSTER_ECO_FINAL_KEY := $(call content_key,npu_cluster_eco-final,$(NPU_CLUSTER_BACKEND) $(EXTRACT_FILES) flow/npu_cluster_eco/splice.py flow/npu_cluster_eco/final.tcl,$(TOOL_VERSIONS) $(EXTRACT_VERSION))
$(NPU_CLUSTER_ECO)/final/npu_cluster.odb: $(NPU_CLUSTER_ECO)/route/scratch.def $(NPU_CLUSTER_ECO_FINAL_KEY)
	@mkdir -p $(@D)
	@python3 flow/npu_cluster_eco/splice.py $(NPU_CLUSTER_ECO)/edit/npu_cluster.def $< $(NPU_CLUSTER_ECO)/edit/nets.txt $(@D)/npu_cluster.def
	@$(call logged,$(@D)/final.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_OUT=$(@D) LEVEL=npu_cluster $(PNR_CMD) flow/npu_cluster_eco/final.tcl)
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt $(@D)/shift/summary.txt
	@$(call corner_timing,npu_cluster,$(@D),$(NPU_CLUSTER_TILE_VIEWS))

$(NPU_CLUSTER_ECO)/final/npu_cluster.sum: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb
	@cd $(@D) && md5sum npu_cluster.def npu_cluster.v npu_cluster.spef > npu_cluster.sum.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NPU_CLUSTER_ECO)/final/npu_cluster.gds: $(NPU_CLUSTER_ECO)/final/npu_cluster.sum $(NPU_CLUSTER_GDS_KEY) $(BUILD)/mac_tile/final/mac_tile.gds
	@$(call logged,$(@D)/gds.log,$(NPU_CLUSTER_TILE_VIEWS) python3 flow/npu_cluster/gds.py $(@D)/npu_cluster.def $@ npu_cluster $(BUILD)/mac_tile/final/mac_tile.gds)
	@tail -1 $(@D)/gds.log

npu_cluster_eco-edit: $(NPU_CLUSTER_ECO)/edit/npu_cluster.def
npu_cluster_eco-route: $(NPU_CLUSTER_ECO)/route/scratch.def
npu_cluster_eco-final: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb $(NPU_CLUSTER_ECO)/final/npu_cluster.gds

.PHONY: npu_cluster_eco-edit npu_cluster_eco-route npu_cluster_eco-final

# Refused inputs of the stage: a base top with one cell moved one site, and a scratch layout whose
# routes name a via that the edited DEF does not define
NPU_CLUSTER_ECO_BAD := $(NPU_CLUSTER_ECO)/stage-bad

npu_cluster_eco-stage-bad: $(NPU_CLUSTER_ECO)/route/scratch.def
	@rm -rf $(NPU_CLUSTER_ECO_BAD) && mkdir -p $(NPU_CLUSTER_ECO_BAD)/mac_tile/final $(NPU_CLUSTER_ECO_BAD)/npu_cluster/final
	@status=0; \
	cp $(BUILD)/mac_tile/final/mac_tile.def $(NPU_CLUSTER_ECO_BAD)/mac_tile/final/; \
	python3 tests/cases/eco_base_moved_cell.py $(NPU_CLUSTER)/final/npu_cluster.def $(NPU_CLUSTER_ECO_BAD)/npu_cluster/final/npu_cluster.def || status=1; \
	if $(call eco_base_check,$(NPU_CLUSTER_ECO_BAD)) > $(NPU_CLUSTER_ECO_BAD)/base.log 2>&1; then \
		echo "npu_cluster_eco-stage-bad: the base with a moved cell passed"; status=1; \
	elif grep -q "^npu_cluster/final/npu_cluster.def: FAILED" $(NPU_CLUSTER_ECO_BAD)/base.log; then \
		echo "  refused: $$(grep FAILED $(NPU_CLUSTER_ECO_BAD)/base.log | head -1)"; \
	else echo "npu_cluster_eco-stage-bad: the base check failed for another reason, see $(NPU_CLUSTER_ECO_BAD)/base.log"; status=1; fi; \
	sed '0,/^    - via1_/s/^    - via1_/    - renamed_via1_/' $(NPU_CLUSTER_ECO)/route/scratch.def > $(NPU_CLUSTER_ECO_BAD)/scratch.def; \
	if python3 flow/npu_cluster_eco/splice.py $(NPU_CLUSTER_ECO)/edit/npu_cluster.def $(NPU_CLUSTER_ECO_BAD)/scratch.def \
		$(NPU_CLUSTER_ECO)/edit/nets.txt $(NPU_CLUSTER_ECO_BAD)/spliced.def > $(NPU_CLUSTER_ECO_BAD)/splice.log 2>&1; then \
		echo "npu_cluster_eco-stage-bad: the scratch layout with a via of its own was spliced"; status=1; \
	elif grep -q "VIAS sections .* differ" $(NPU_CLUSTER_ECO_BAD)/splice.log; then \
		echo "  refused: $$(tail -1 $(NPU_CLUSTER_ECO_BAD)/splice.log)"; \
	else echo "npu_cluster_eco-stage-bad: the splice failed for another reason, see $(NPU_CLUSTER_ECO_BAD)/splice.log"; status=1; fi; \
	if [ $$status = 0 ]; then echo "npu_cluster_eco-stage-bad: PASS"; else echo "npu_cluster_eco-stage-bad: FAIL"; fi; exit $$status

.PHONY: npu_cluster_eco-stage-bad

# Spare check of the ECO'd top, with the spares that the pin edits use
# The spares are held to the base top's place stage, which placed and fixed them.
NPU_CLUSTER_ECO_DEF := $(NPU_CLUSTER_ECO)/final/npu_cluster.def

npu_cluster_eco-check-spares: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb
	@status=0; \
	mkdir -p $(NPU_CLUSTER_ECO)/checks; \
	$(call check_spares_level,npu_cluster,$(NPU_CLUSTER_ECO_DEF),$(NPU_CLUSTER)/place/npu_cluster.def,$(NPU_CLUSTER_ECO_EDITS),$(strip \
		$(NPU_CLUSTER_ECO)/checks/spares.log)); \
	$(call checks_verdict,$@)

.PHONY: npu_cluster_eco-check-spares

# The project's own checks on the ECO'd top: scan shift through the unchanged chains, the four-state
# reset of the patched RTL and of the ECO's netlists, flat timing with every tile copy, the worst paths
# of the ECO's sign-off folder, the floorplan check on the ECO'd layout, and the spares with their list
NPU_CLUSTER_ECO_CHECKS := CHECKS=$(NPU_CLUSTER_ECO)/checks \
	CHECKS_SCAN_TOP_NETLISTS=$(NPU_CLUSTER_ECO)/final/npu_cluster.v \
	CHECKS_RESET_DESIGN=designs/npu_cluster_eco.json \
	CHECKS_RESET_TOP_NETLISTS="synth:$(NPU_CLUSTER_ECO)/synth/npu_cluster.v:$(BUILD)/mac_tile/synth/mac_tile.v final:$(NPU_CLUSTER_ECO)/final/npu_cluster.v:$(BUILD)/mac_tile/final/mac_tile.v" \
	CHECKS_FLAT_TOP=$(NPU_CLUSTER_ECO)/final WORST_PATHS_OUT=$(NPU_CLUSTER_ECO)/checks/worst_paths
NPU_CLUSTER_ECO_CHECK_TARGETS := check-scan-top check-reset-x check-flat-timing

npu_cluster_eco-checks: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb $(NPU_CLUSTER_ECO)/synth/npu_cluster.v $(NPU_CLUSTER_ECO_SOURCE)/applied
	@status=0; failed=""; \
	for target in $(NPU_CLUSTER_ECO_CHECK_TARGETS); do \
		echo "npu_cluster_eco-checks: $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target $(NPU_CLUSTER_ECO_CHECKS) || { status=1; failed="$$failed $$target"; }; \
	done; \
	for target in npu_cluster_eco-check-final npu_cluster_eco-check-spares npu_cluster_eco-stage-bad; do \
		echo "npu_cluster_eco-checks: $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status = 0 ]; then echo "npu_cluster_eco-checks: PASS"; else echo "npu_cluster_eco-checks: FAIL ($${failed# })"; fi; exit $$status

# The top's floorplan check on the ECO'd layout, routes included
npu_cluster_eco-check-final: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb
	@mkdir -p $(NPU_CLUSTER_ECO)/checks
	@CHECK_DEF=$(NPU_CLUSTER_ECO)/final/npu_cluster.def $(NPU_CLUSTER_CHECK) > $(NPU_CLUSTER_ECO)/checks/floorplan.log 2>&1; \
		status=$$?; grep -v "^\[INFO\|^read " $(NPU_CLUSTER_ECO)/checks/floorplan.log; exit $$status

# Whole sign-off of the ECO'd top, with its frozen table and goals, then the project's checks and the
# worst paths of the sign-off folder
npu_cluster_eco-signoff: $(NPU_CLUSTER_ECO)/final/npu_cluster.odb $(NPU_CLUSTER_ECO)/final/npu_cluster.gds \
		$(NPU_CLUSTER_ECO)/synth/npu_cluster.v $(NPU_CLUSTER_ECO_SOURCE)/applied $(NPU_CLUSTER_TILE_LIB_TT)
	$(SIGNOFF) run signoff/npu_cluster_eco.toml --out $(NPU_CLUSTER_ECO)/so_full
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) npu_cluster_eco-checks
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) worst-paths LEVEL=npu_cluster SIGNOFF_DIR=$(NPU_CLUSTER_ECO)/so_full $(NPU_CLUSTER_ECO_CHECKS)

.PHONY: npu_cluster_eco-checks npu_cluster_eco-check-final npu_cluster_eco-signoff

# Picture of the ECO'd region for the run record: the used spares and the rerouted nets' wires
NPU_CLUSTER_ECO_PICTURE := runs/npu_cluster_eco-1.png
$(NPU_CLUSTER_ECO_PICTURE): $(NPU_CLUSTER_ECO)/final/npu_cluster.sum flow/npu_cluster_eco/picture.tcl $(NPU_CLUSTER_ECO_EDITS)
	@$(call logged,$(NPU_CLUSTER_ECO)/final/picture.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(NPU_CLUSTER_ECO)/final/npu_cluster.def \
		ECO_EDITS=$(NPU_CLUSTER_ECO_EDITS) PICTURE=$(NPU_CLUSTER_ECO)/final/npu_cluster_eco.png PICTURE_RESOLUTION=0.05 $(PICTURE_CMD) flow/npu_cluster_eco/picture.tcl)
	@$(CONVERT) $(NPU_CLUSTER_ECO)/final/npu_cluster_eco.png -resize x1200 -colors 64 -define png:exclude-chunks=date,time \
		-set comment "Generated by make npu_cluster_eco-picture from the final DEF of the ECO'd npu_cluster" PNG8:$@
	@echo "picture: wrote $@"

npu_cluster_eco-picture: $(NPU_CLUSTER_ECO_PICTURE)

.PHONY: npu_cluster_eco-picture

# GDS layers that the ECO changed, as a figure of its cost in masks for the record
# The listing gives no verdict: the frozen table of the ECO's sign-off judges the layers.
NPU_CLUSTER_ECO_LAYERS := $(NPU_CLUSTER_ECO)/checks/layers.txt
$(NPU_CLUSTER_ECO_LAYERS): $(NPU_CLUSTER)/final/npu_cluster.gds $(NPU_CLUSTER_ECO)/final/npu_cluster.gds scripts/gds_layers.py
	@mkdir -p $(@D)
	@python3 scripts/gds_layers.py $(NPU_CLUSTER)/final/npu_cluster.gds $(NPU_CLUSTER_ECO)/final/npu_cluster.gds --top npu_cluster \
		--skip mac_tile $(addprefix --skip ,fakeram_256x128 fakeram_256x64 fakeregfile_128x64) \
		--lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $@.new && mv $@.new $@
	@cat $@

npu_cluster_eco-layers: $(NPU_CLUSTER_ECO_LAYERS)

.PHONY: npu_cluster_eco-layers
