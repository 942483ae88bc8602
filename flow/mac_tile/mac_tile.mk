# Tile flow

MAC_TILE := $(BUILD)/mac_tile
MAC_TILE_SDC := constraints/mac_tile.sdc
MAC_TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mac_tile.json"))["files"]))' 2>/dev/null || echo rtl/common/clock_gate.sv $(wildcard rtl/tile/*.sv))
MAC_TILE_COMMON := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl flow/mac_tile/settings.tcl $(MAC_TILE_SDC)

MAC_TILE_SYNTH_KEY := $(call content_key,mac_tile-synth,$(MAC_TILE_RTL) tools/synth.tcl tools/tools.mk $(MAC_TILE_SDC),$(TOOL_VERSIONS) $(MAC_TILE_RTL))
MAC_TILE_FLOORPLAN_KEY := $(call content_key,mac_tile-floorplan,$(MAC_TILE_COMMON) flow/mac_tile/floorplan.tcl flow/mac_tile/pdn.tcl,$(TOOL_VERSIONS))
MAC_TILE_PLACE_KEY := $(call content_key,mac_tile-place,$(MAC_TILE_COMMON) flow/mac_tile/place.tcl,$(TOOL_VERSIONS))

# Synthesis
$(MAC_TILE)/synth/mac_tile.v: $(MAC_TILE_SYNTH_KEY)
	@rm -rf $(@D)/stages
	@$(call logged,$(@D)/synth.log,$(SYNTH_CMD) top mac_tile rtl "$(MAC_TILE_RTL)" sdc $(MAC_TILE_SDC) netlist $@ stages $(@D)/stages report_dir $(@D)/reports threads $(THREADS))
	@grep -h "FLOW-040" $(@D)/synth.log

# Floorplan, power grid and scan flops
$(MAC_TILE)/floorplan/mac_tile.odb: $(MAC_TILE)/synth/mac_tile.v $(MAC_TILE_FLOORPLAN_KEY)
	@$(call logged,$(@D)/floorplan.log,STAGE_IN=$< STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/floorplan.tcl)
	@cat $(@D)/summary.txt

# Placement, scan chains and timing repair
$(MAC_TILE)/place/mac_tile.odb: $(MAC_TILE)/floorplan/mac_tile.odb $(MAC_TILE_PLACE_KEY)
	@$(call logged,$(@D)/place.log,STAGE_IN=$< STAGE_OUT=$(@D) $(PNR_CMD) flow/mac_tile/place.tcl)
	@cat $(@D)/summary.txt

$(MAC_TILE)/place/mac_tile.png: $(MAC_TILE)/place/mac_tile.odb flow/common/picture.tcl
	@$(call logged,$(@D)/picture.log,PICTURE_DEF=$(@D)/mac_tile.def PICTURE_PNG=$@ $(PICTURE_CMD) flow/common/picture.tcl)

# Floorplan and scan check, and its run on a tile with a pin on the north edge, which must fail
MAC_TILE_CHECK = CHECK_SETTINGS="flow/mac_tile/settings.tcl flow/mac_tile/targets.tcl" $(OPENROAD) -no_splash -no_init -exit scripts/check_floorplan.tcl

mac_tile-check-floorplan: $(MAC_TILE)/place/mac_tile.odb
	@CHECK_DEF=$(MAC_TILE)/place/mac_tile.def $(MAC_TILE_CHECK) | grep -v "^\[INFO\|^read "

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

mac_tile-synth: $(MAC_TILE)/synth/mac_tile.v
mac_tile-floorplan: $(MAC_TILE)/floorplan/mac_tile.odb
mac_tile-place: $(MAC_TILE)/place/mac_tile.odb
mac_tile-picture: $(MAC_TILE)/place/mac_tile.png
mac_tile: mac_tile-place mac_tile-check-floorplan mac_tile-early

.PHONY: mac_tile mac_tile-synth mac_tile-floorplan mac_tile-place mac_tile-picture
.PHONY: mac_tile-check-floorplan mac_tile-check-floorplan-bad mac_tile-early

# Equivalence of the placed netlist with the RTL, scan held off
mac_tile-equiv: $(MAC_TILE)/place/mac_tile.odb
	THREADS=$(THREADS) $(EQUIV_CMD) mac_tile $(MAC_TILE)/place/mac_tile.v $(MAC_TILE)/synth/stages $(MAC_TILE)/equiv "$(MAC_TILE_RTL)" scan_en

.PHONY: mac_tile-equiv
