# Tile flow

MAC_TILE := $(BUILD)/mac_tile
MAC_TILE_SDC := constraints/mac_tile.sdc
MAC_TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mac_tile.json"))["files"]))' 2>/dev/null || echo rtl/common/clock_gate.sv $(wildcard rtl/tile/*.sv))
MAC_TILE_COMMON := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl flow/mac_tile/settings.tcl $(MAC_TILE_SDC)

MAC_TILE_SYNTH_KEY := $(call content_key,mac_tile-synth,$(MAC_TILE_RTL) tools/synth.tcl tools/tools.mk $(MAC_TILE_SDC),$(TOOL_VERSIONS) $(MAC_TILE_RTL))
MAC_TILE_FLOORPLAN_KEY := $(call content_key,mac_tile-floorplan,$(MAC_TILE_COMMON) flow/mac_tile/floorplan.tcl flow/mac_tile/pdn.tcl,$(TOOL_VERSIONS))
MAC_TILE_PLACE_KEY := $(call content_key,mac_tile-place,$(MAC_TILE_COMMON) flow/mac_tile/place.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))
MAC_TILE_CTS_KEY := $(call content_key,mac_tile-cts,$(MAC_TILE_COMMON) flow/mac_tile/cts.tcl $(PNR_HOOKS),$(TOOL_VERSIONS))
MAC_TILE_GRT_KEY := $(call content_key,mac_tile-grt,$(MAC_TILE_COMMON) flow/mac_tile/grt.tcl,$(TOOL_VERSIONS))
MAC_TILE_ROUTE_KEY := $(call content_key,mac_tile-route,$(MAC_TILE_COMMON) $(EXTRACT_FILES) flow/common/route.tcl,$(TOOL_VERSIONS) $(EXTRACT_VERSION))
MAC_TILE_FINAL_KEY := $(call content_key,mac_tile-final,$(MAC_TILE_COMMON) $(EXTRACT_FILES) flow/common/final.tcl,$(TOOL_VERSIONS) $(EXTRACT_VERSION))
MAC_TILE_GDS_KEY := $(call content_key,mac_tile-gds,flow/common/gds.py,$(shell python3 -c "import klayout; print(klayout.__version__)" 2>&1))
MAC_TILE_VIEWS_KEY := $(call content_key,mac_tile-views,$(MAC_TILE_COMMON) flow/mac_tile/views.tcl $(PNR_HOOKS),$(TOOL_VERSIONS))

# Content sums of the stages' results
# A stage depends on the sum of the one before, which moves only when that stage's DEF or netlist
# changes, so a stage that runs again to the same result redoes nothing after it.
$(MAC_TILE)/%/mac_tile.sum: $(MAC_TILE)/%/mac_tile.odb
	@cd $(@D) && md5sum mac_tile.def mac_tile.v $$(ls mac_tile.spef 2>/dev/null) > mac_tile.sum.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MAC_TILE)/synth/mac_tile.sum: $(MAC_TILE)/synth/mac_tile.v
	@cd $(@D) && md5sum mac_tile.v > mac_tile.sum.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(MAC_TILE)/synth/mac_tile.v: $(MAC_TILE_SYNTH_KEY)
	@rm -rf $(@D)/stages
	@$(call logged,$(@D)/synth.log,$(SYNTH_CMD) top mac_tile rtl "$(MAC_TILE_RTL)" sdc $(MAC_TILE_SDC) netlist $@ stages $(@D)/stages report_dir $(@D)/reports threads $(THREADS))
	@grep -h "FLOW-040" $(@D)/synth.log

# Floorplan, power grid and scan flops
$(MAC_TILE)/floorplan/mac_tile.odb: $(MAC_TILE)/synth/mac_tile.sum $(MAC_TILE_FLOORPLAN_KEY)
	@$(call logged,$(@D)/floorplan.log,STAGE_IN=$(<D)/mac_tile.v STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/floorplan.tcl)
	@cat $(@D)/summary.txt

# Placement, scan chains and timing repair
$(MAC_TILE)/place/mac_tile.odb: $(MAC_TILE)/floorplan/mac_tile.sum $(MAC_TILE_PLACE_KEY)
	@$(call logged,$(@D)/place.log,STAGE_IN=$(<D)/mac_tile.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/place.tcl)
	@cat $(@D)/summary.txt

$(MAC_TILE)/place/mac_tile.png: $(MAC_TILE)/place/mac_tile.odb flow/common/picture.tcl
	@$(call logged,$(@D)/picture.log,PICTURE_DEF=$(@D)/mac_tile.def PICTURE_PNG=$@ $(PICTURE_CMD) flow/common/picture.tcl)

# Floorplan and scan check, and its run on a tile with a pin on the north edge, which must fail
MAC_TILE_CHECK = CHECK_SETTINGS="flow/mac_tile/settings.tcl flow/mac_tile/targets.tcl" $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl

# $(call shown,LOG,COMMAND) runs a check into its log, shows its verdicts and keeps its exit status
shown = ( $(2) > $(1) 2>&1; status=$$?; grep -E "^(check:|ok |FAIL|layer |M[0-9]+ |Error)" $(1); exit $$status )

mac_tile-check-floorplan: $(MAC_TILE)/place/mac_tile.odb
	@mkdir -p $(MAC_TILE)/check
	@$(call shown,$(MAC_TILE)/check/floorplan_place.log,CHECK_DEF=$(MAC_TILE)/place/mac_tile.def $(MAC_TILE_CHECK))

mac_tile-check-floorplan-bad: $(MAC_TILE)/place/mac_tile.odb
	@mkdir -p $(MAC_TILE)/check
	@CASE_DEF=$(MAC_TILE)/place/mac_tile.def CASE_OUT=$(MAC_TILE)/check/pin_north.def \
		$(OPENROAD) -no_splash -no_init -exit tests/cases/check_floorplan_pin_north.tcl > $(MAC_TILE)/check/pin_north.log 2>&1
	@if CHECK_DEF=$(MAC_TILE)/check/pin_north.def $(MAC_TILE_CHECK) > $(MAC_TILE)/check/pin_north_check.log 2>&1; then \
		echo "check_floorplan passed a tile with a pin on the north edge"; exit 1; fi
	@grep "FAIL\|^check:" $(MAC_TILE)/check/pin_north_check.log
	@echo "check_floorplan refused a pin on the north edge, as it must"

# Early sign-off on the placed tile
mac_tile-early: $(MAC_TILE)/place/mac_tile.odb
	$(SIGNOFF) run signoff/mac_tile.toml --early $(MAC_TILE)/place/mac_tile.def --out $(MAC_TILE)/so_early

# Clock tree, with setup and hold repair at both corners
$(MAC_TILE)/cts/mac_tile.odb: $(MAC_TILE)/place/mac_tile.sum $(MAC_TILE_CTS_KEY)
	@$(call logged,$(@D)/cts.log,STAGE_IN=$(<D)/mac_tile.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/cts.tcl)
	@cat $(@D)/summary.txt
	@tail -1 $(@D)/scan_enable_tree.txt

# Global route and its repair, then the congestion check
# The check reads every layer that the specification names, M2 to M6. The tile routes no signal on M6,
# which holds its supply straps, so M6 shows the straps' blocked tracks and no demand. The check's
# result is its own file, so a new layer list runs the check again without a new route.
MAC_TILE_CONGESTION_LAYERS := M2 M3 M4 M5 M6
MAC_TILE_CONGESTION = CHECK_LAYERS="$(MAC_TILE_CONGESTION_LAYERS)" CHECK_SHARE=0.01 $(PNR_CMD) scripts/check_congestion.tcl
MAC_TILE_CONGESTION_KEY := $(call content_key,mac_tile-congestion,scripts/check_congestion.tcl,$(TOOL_VERSIONS) $(MAC_TILE_CONGESTION_LAYERS))

$(MAC_TILE)/grt/mac_tile.odb: $(MAC_TILE)/cts/mac_tile.sum $(MAC_TILE_GRT_KEY)
	@$(call logged,$(@D)/grt.log,STAGE_IN=$(<D)/mac_tile.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/grt.tcl)
	@cat $(@D)/summary.txt

$(MAC_TILE)/grt/congestion.txt: $(MAC_TILE)/grt/mac_tile.sum $(MAC_TILE_CONGESTION_KEY)
	@$(call shown,$@.new,CHECK_ODB=$(@D)/mac_tile.odb CHECK_FULL=0.90 $(MAC_TILE_CONGESTION)) && mv $@.new $@

# The congestion check on the same routes with every used track counted as over the bound, which must fail
mac_tile-check-congestion-bad: $(MAC_TILE)/grt/mac_tile.odb $(MAC_TILE)/cts/mac_tile.odb
	@if CHECK_ODB=$< CHECK_FULL=0.0 $(MAC_TILE_CONGESTION) > $(MAC_TILE)/grt/congestion_bad.txt 2>&1; then \
		echo "check_congestion passed a bound of 0% of the tracks"; exit 1; fi
	@grep "FAIL\|^check:" $(MAC_TILE)/grt/congestion_bad.txt
	@if CHECK_ODB=$(MAC_TILE)/cts/mac_tile.odb CHECK_FULL=0.90 $(MAC_TILE_CONGESTION) > $(MAC_TILE)/grt/congestion_unrouted.txt 2>&1; then \
		echo "check_congestion passed a design without global routes"; exit 1; fi
	@grep "FAIL" $(MAC_TILE)/grt/congestion_unrouted.txt
	@echo "check_congestion refused a 0% bound and an unrouted design, as it must"

# Detailed route and antenna check
$(MAC_TILE)/route/mac_tile.odb: $(MAC_TILE)/grt/mac_tile.sum $(MAC_TILE_ROUTE_KEY) | $(MAC_TILE)/grt/congestion.txt
	@$(call logged,$(@D)/route.log,STAGE_IN=$(<D)/mac_tile.odb STAGE_OUT=$(@D) LEVEL=mac_tile $(PNR_CMD) flow/common/route.tcl)
	@cat $(@D)/summary.txt $(@D)/func/summary.txt $(@D)/shift/summary.txt

# Fillers, and the final database, DEF and netlist for sign-off
$(MAC_TILE)/final/mac_tile.odb: $(MAC_TILE)/route/mac_tile.sum $(MAC_TILE_FINAL_KEY)
	@$(call logged,$(@D)/final.log,STAGE_IN=$(<D)/mac_tile.odb STAGE_OUT=$(@D) LEVEL=mac_tile $(PNR_CMD) flow/common/final.tcl)
	@cat $(@D)/summary.txt $(@D)/func/summary.txt $(@D)/shift/summary.txt
	@$(call corner_timing,mac_tile,$(@D))

# GDS merge with the cells' layouts
$(MAC_TILE)/final/mac_tile.gds: $(MAC_TILE)/final/mac_tile.sum $(MAC_TILE_GDS_KEY)
	@$(call logged,$(@D)/gds.log,python3 flow/common/gds.py $(@D)/mac_tile.def $@ mac_tile)
	@tail -1 $(@D)/gds.log

# Picture of the routed tile at 0.2 um a pixel, small enough for the run records, with the spare groups in yellow
$(MAC_TILE)/final/mac_tile.png: $(MAC_TILE)/final/mac_tile.sum flow/common/picture.tcl
	@$(call logged,$(@D)/picture.log,PICTURE_RESOLUTION=0.2 PICTURE_SPARES=mac_tile PICTURE_DEF=$(@D)/mac_tile.def PICTURE_PNG=$@ $(PICTURE_CMD) flow/common/picture.tcl)

# Abstract and timing views for the top, each corner in its own session
MAC_TILE_VIEWS := $(MAC_TILE)/views/mac_tile.lef $(foreach corner,ss tt ff,$(MAC_TILE)/views/mac_tile_$(corner).lib)

$(MAC_TILE)/views/mac_tile_%.lib: $(MAC_TILE)/final/mac_tile.sum $(MAC_TILE_VIEWS_KEY)
	@$(call logged,$(@D)/views_$*.log,VIEW_CORNER=$* STAGE_IN=$(MAC_TILE)/final/mac_tile.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/views.tcl)
	@grep "^views:" $(@D)/views_$*.log

$(MAC_TILE)/views/mac_tile.lef: $(MAC_TILE)/views/mac_tile_ss.lib

# Digests of release 2.0's final tile
# The top is built on release 2.0's tile, so the tile's final DEF, netlist, SPEF and its abstract and
# timing views must keep the digests in flow/mac_tile/final.md5. The GDS is left out, since the merge
# writes the date into it. The top's floorplan waits for this check. The layout repeats these files
# exactly only at the thread count of the recorded runs (THREADS=8).
MAC_TILE_DIGESTS := flow/mac_tile/final.md5

# $(call tile_digests_check,BUILD FOLDER)
tile_digests_check = (cd $(1) && md5sum --check --strict $(abspath $(MAC_TILE_DIGESTS)))

mac_tile-check-digests: $(MAC_TILE)/final/mac_tile.sum $(MAC_TILE_VIEWS)
	@mkdir -p $(MAC_TILE)/check
	@status=0; \
	$(call tile_digests_check,$(BUILD)) > $(MAC_TILE)/check/digests.log 2>&1 || status=1; \
	sed 's/^/  /' $(MAC_TILE)/check/digests.log; \
	[ $$status = 0 ] || echo "$@: the final tile is not release 2.0's ($(MAC_TILE_DIGESTS)), which its layout repeats only at THREADS=8"; \
	$(call checks_verdict,$@)

# The check on a copy of the final tile with spare_0_inv_0 one site east, which must fail on the DEF
MAC_TILE_DIGESTS_BAD := $(MAC_TILE)/check/digests-bad

mac_tile-check-digests-bad: $(MAC_TILE)/final/mac_tile.sum $(MAC_TILE_VIEWS)
	@rm -rf $(MAC_TILE_DIGESTS_BAD) && mkdir -p $(MAC_TILE_DIGESTS_BAD)/mac_tile/final $(MAC_TILE_DIGESTS_BAD)/mac_tile/views
	@status=0; \
	cp $(MAC_TILE)/final/mac_tile.v $(MAC_TILE)/final/mac_tile.spef $(MAC_TILE_DIGESTS_BAD)/mac_tile/final/ || status=1; \
	cp $(MAC_TILE_VIEWS) $(MAC_TILE_DIGESTS_BAD)/mac_tile/views/ || status=1; \
	python3 tests/cases/moved_cell.py --def $(MAC_TILE)/final/mac_tile.def --cell spare_0_inv_0 \
		--out $(MAC_TILE_DIGESTS_BAD)/mac_tile/final/mac_tile.def || status=1; \
	$(call refused_case,$@,moved_cell,$(call tile_digests_check,$(MAC_TILE_DIGESTS_BAD)),$(MAC_TILE_DIGESTS_BAD)/check.log,$(strip \
		mac_tile/final/mac_tile.def: FAILED)); \
	$(call checks_verdict,$@)

.PHONY: mac_tile-check-digests mac_tile-check-digests-bad

# Own checks of the final tile: floorplan and scan, SLVT share and utilization, and congestion
MAC_TILE_CELLS = CHECK_SETTINGS="flow/mac_tile/settings.tcl flow/mac_tile/targets.tcl" $(OPENROAD) -no_splash -no_init -exit scripts/check_cells.tcl

mac_tile-checks: $(MAC_TILE)/final/mac_tile.odb $(MAC_TILE)/grt/mac_tile.odb
	@mkdir -p $(MAC_TILE)/check
	@$(call shown,$(MAC_TILE)/check/floorplan_final.log,CHECK_DEF=$(MAC_TILE)/final/mac_tile.def $(MAC_TILE_CHECK))
	@$(call shown,$(MAC_TILE)/check/cells_final.log,CHECK_DEF=$(MAC_TILE)/final/mac_tile.def $(MAC_TILE_CELLS))
	@$(call shown,$(MAC_TILE)/check/congestion.log,CHECK_ODB=$(MAC_TILE)/grt/mac_tile.odb CHECK_FULL=0.90 $(MAC_TILE_CONGESTION))

# The cell check on a copy with a third of the cells in SLVT, and on one with half the cells removed,
# each of which must fail
mac_tile-checks-bad: $(MAC_TILE)/final/mac_tile.odb mac_tile-check-congestion-bad
	@mkdir -p $(MAC_TILE)/check
	@for case in slvt sparse; do \
		CASE_DEF=$(MAC_TILE)/final/mac_tile.def CASE_OUT=$(MAC_TILE)/check/cells_$$case.def \
			$(OPENROAD) -no_splash -no_init -exit tests/cases/check_cells_$$case.tcl > $(MAC_TILE)/check/cells_$$case.log 2>&1 || exit 1; \
		if CHECK_DEF=$(MAC_TILE)/check/cells_$$case.def $(MAC_TILE_CELLS) > $(MAC_TILE)/check/cells_$${case}_check.log 2>&1; then \
			echo "check_cells passed the $$case case"; exit 1; fi; \
		grep "FAIL" $(MAC_TILE)/check/cells_$${case}_check.log; \
	done
	@echo "check_cells refused too many SLVT cells and a half-empty core, as it must"

# Whole sign-off of the final tile
MAC_TILE_SIGNOFF := $(MAC_TILE)/so_full

mac_tile-signoff: mac_tile-final mac_tile-views mac_tile-checks
	$(SIGNOFF) run signoff/mac_tile.toml --out $(MAC_TILE_SIGNOFF)

mac_tile-synth: $(MAC_TILE)/synth/mac_tile.v
mac_tile-floorplan: $(MAC_TILE)/floorplan/mac_tile.odb
mac_tile-place: $(MAC_TILE)/place/mac_tile.odb
mac_tile-picture: $(MAC_TILE)/place/mac_tile.png
mac_tile-cts: $(MAC_TILE)/cts/mac_tile.odb
mac_tile-grt: $(MAC_TILE)/grt/mac_tile.odb $(MAC_TILE)/grt/congestion.txt
mac_tile-route: $(MAC_TILE)/route/mac_tile.odb
mac_tile-final: $(MAC_TILE)/final/mac_tile.odb $(MAC_TILE)/final/mac_tile.gds
mac_tile-final-picture: $(MAC_TILE)/final/mac_tile.png
mac_tile-views: $(MAC_TILE_VIEWS)
mac_tile: mac_tile-place mac_tile-check-floorplan mac_tile-early

.PHONY: mac_tile mac_tile-synth mac_tile-floorplan mac_tile-place mac_tile-picture mac_tile-cts mac_tile-grt
.PHONY: mac_tile-route mac_tile-final mac_tile-final-picture mac_tile-views mac_tile-check-congestion-bad
.PHONY: mac_tile-checks mac_tile-checks-bad mac_tile-signoff
.PHONY: mac_tile-check-floorplan mac_tile-check-floorplan-bad mac_tile-early

# Equivalence of the placed netlist with the RTL, scan held off
mac_tile-equiv: $(MAC_TILE)/place/mac_tile.odb
	THREADS=$(THREADS) $(EQUIV_CMD) mac_tile $(MAC_TILE)/place/mac_tile.v $(MAC_TILE)/synth/stages $(MAC_TILE)/equiv "$(MAC_TILE_RTL)" scan_en

.PHONY: mac_tile-equiv
