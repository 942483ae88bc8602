# Cluster top flow

NPU_CLUSTER := $(BUILD)/npu_cluster
NPU_CLUSTER_SDC := constraints/npu_cluster.sdc
NPU_CLUSTER_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/npu_cluster.json"))["files"]))' 2>/dev/null || \
	echo $(wildcard rtl/vector/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv rtl/vector/*.sv)))

# The tile enters as a hardened block, by its abstract and its timing views from the tile's own run.
# These are prerequisites, so make builds the tile's views first where they are missing or stale.
NPU_CLUSTER_TILE_LEF ?= $(BUILD)/mac_tile/views/mac_tile.lef
NPU_CLUSTER_TILE_LIB_SS ?= $(BUILD)/mac_tile/views/mac_tile_ss.lib
NPU_CLUSTER_TILE_LIB_TT ?= $(BUILD)/mac_tile/views/mac_tile_tt.lib
NPU_CLUSTER_TILE_LIB_FF ?= $(BUILD)/mac_tile/views/mac_tile_ff.lib
NPU_CLUSTER_TILE_FILES := $(NPU_CLUSTER_TILE_LEF) $(NPU_CLUSTER_TILE_LIB_SS) $(NPU_CLUSTER_TILE_LIB_FF)
NPU_CLUSTER_TILE_VIEWS := TILE_LEF=$(NPU_CLUSTER_TILE_LEF) TILE_LIB_SS=$(NPU_CLUSTER_TILE_LIB_SS) TILE_LIB_FF=$(NPU_CLUSTER_TILE_LIB_FF)
NPU_CLUSTER_MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib) \
	$(NPU_CLUSTER_TILE_LIB_SS)

NPU_CLUSTER_COMMON := flow/common/platform.tcl flow/common/stage.tcl flow/common/scan.tcl \
	flow/npu_cluster/settings.tcl flow/npu_cluster/views.tcl flow/npu_cluster/geometry.tcl $(NPU_CLUSTER_SDC)

NPU_CLUSTER_SYNTH_KEY := $(call product_key,npu_cluster-synth,$(NPU_CLUSTER_RTL) tools/synth.tcl tools/tools.mk $(NPU_CLUSTER_SDC) $(NPU_CLUSTER_MACRO_LIBS),$(TOOL_VERSIONS) $(NPU_CLUSTER_RTL))
NPU_CLUSTER_FLOORPLAN_KEY := $(call product_key,npu_cluster-floorplan,$(NPU_CLUSTER_COMMON) $(NPU_CLUSTER_TILE_FILES) flow/npu_cluster/floorplan.tcl flow/npu_cluster/pdn.tcl,$(TOOL_VERSIONS))
NPU_CLUSTER_PLACE_KEY := $(call product_key,npu_cluster-place,$(NPU_CLUSTER_COMMON) $(NPU_CLUSTER_TILE_FILES) flow/npu_cluster/place.tcl flow/npu_cluster/scan.tcl flow/npu_cluster/channels.tcl flow/common/spares.tcl flow/npu_cluster/spares.tcl,$(TOOL_VERSIONS))
NPU_CLUSTER_BACKEND := $(NPU_CLUSTER_COMMON) $(NPU_CLUSTER_TILE_FILES) flow/npu_cluster/backend.tcl flow/npu_cluster/channels.tcl
NPU_CLUSTER_CTS_KEY := $(call product_key,npu_cluster-cts,$(NPU_CLUSTER_BACKEND) flow/npu_cluster/cts.tcl $(PNR_HOOKS),$(TOOL_VERSIONS))
NPU_CLUSTER_GRT_KEY := $(call product_key,npu_cluster-grt,$(NPU_CLUSTER_BACKEND) flow/npu_cluster/grt.tcl,$(TOOL_VERSIONS))
NPU_CLUSTER_ROUTE_KEY := $(call product_key,npu_cluster-route,$(NPU_CLUSTER_BACKEND) $(EXTRACT_FILES) flow/common/route.tcl,$(TOOL_VERSIONS) $(EXTRACT_VERSION))
NPU_CLUSTER_ECO_KEY := $(call product_key,npu_cluster-eco,$(NPU_CLUSTER_BACKEND) $(EXTRACT_FILES) flow/common/eco.tcl constraints/npu_cluster_shift.sdc $(PNR_HOOKS),$(TOOL_VERSIONS) $(EXTRACT_VERSION))
NPU_CLUSTER_FINAL_KEY := $(call product_key,npu_cluster-final,$(NPU_CLUSTER_BACKEND) $(EXTRACT_FILES) flow/common/final.tcl,$(TOOL_VERSIONS) $(EXTRACT_VERSION))
NPU_CLUSTER_GDS_KEY := $(call product_key,npu_cluster-gds,flow/npu_cluster/gds.py $(BUILD)/mac_tile/final/mac_tile.gds,$(shell python3 -c "import klayout; print(klayout.__version__)" 2>&1))

# Content sums of the stages' results, so that a stage run again to the same result redoes nothing after it
$(NPU_CLUSTER)/%/npu_cluster.sum: $(NPU_CLUSTER)/%/npu_cluster.odb
	@cd $(@D) && md5sum npu_cluster.def npu_cluster.v $$(ls npu_cluster.spef 2>/dev/null) > npu_cluster.sum.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis, with the tile as a black box under its timing view
# The reset synchronizers need the kit's flop with clear, which synthesis otherwise bars. SLVT joins
# LVT and RVT, as in the layout flow.
$(NPU_CLUSTER)/synth/npu_cluster.v: $(NPU_CLUSTER_SYNTH_KEY) $(NPU_CLUSTER_TILE_LIB_SS)
	@rm -rf $(@D)/stages
	@$(call logged,$(@D)/synth.log,$(SYNTH_CMD) top npu_cluster rtl "$(NPU_CLUSTER_RTL)" sdc $(NPU_CLUSTER_SDC) netlist $@ \
		stages $(@D)/stages report_dir $(@D)/reports threads $(THREADS) macro_libs "$(NPU_CLUSTER_MACRO_LIBS)" \
		blackboxes mac_tile allow DFFASRHQNx1_ASAP7_75t_L path_names 1 slvt 1)
	@grep -h "FLOW-040" $(@D)/synth.log

# Floorplan, power grid, pins and scan flops
# The tile's digest check is order-only, so it runs first every time but redoes nothing by itself.
$(NPU_CLUSTER)/floorplan/npu_cluster.odb: $(NPU_CLUSTER)/synth/npu_cluster.v $(NPU_CLUSTER_FLOORPLAN_KEY) $(NPU_CLUSTER_TILE_FILES) | mac_tile-check-digests
	@$(call logged,$(@D)/floorplan.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$< STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster/floorplan.tcl)
	@cat $(@D)/summary.txt

# Placement, scan chains and timing repair
$(NPU_CLUSTER)/place/npu_cluster.odb: $(NPU_CLUSTER)/floorplan/npu_cluster.odb $(NPU_CLUSTER_PLACE_KEY) $(NPU_CLUSTER_TILE_FILES)
	@$(call logged,$(@D)/place.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$< STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster/place.tcl)
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt

$(NPU_CLUSTER)/place/npu_cluster.png: $(NPU_CLUSTER)/place/npu_cluster.odb flow/npu_cluster/picture.tcl
	@$(call logged,$(@D)/picture.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(@D)/npu_cluster.def PICTURE=$@ $(PICTURE_CMD) flow/npu_cluster/picture.tcl)

# Clock tree, with setup and hold repair at both corners
$(NPU_CLUSTER)/cts/npu_cluster.odb: $(NPU_CLUSTER)/place/npu_cluster.sum $(NPU_CLUSTER_CTS_KEY)
	@$(call logged,$(@D)/cts.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(<D)/npu_cluster.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster/cts.tcl)
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt
	@tail -1 $(@D)/scan_enable_tree.txt

# Global route and its repair, stopped by any gcell edge over the reduced capacity
# A trial of other placements can let a number pass (GRT_OVERFLOW_LIMIT), as make npu_cluster-draws does.
GRT_OVERFLOW_LIMIT ?= 0
$(NPU_CLUSTER)/grt/npu_cluster.odb: $(NPU_CLUSTER)/cts/npu_cluster.sum $(NPU_CLUSTER_GRT_KEY)
	@$(call logged,$(@D)/grt.log,$(NPU_CLUSTER_TILE_VIEWS) GRT_OVERFLOW_LIMIT=$(GRT_OVERFLOW_LIMIT) STAGE_IN=$(<D)/npu_cluster.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster/grt.tcl)
	@grep -h "^grt:" $(@D)/grt.log
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt

# Detailed route, antenna check and extraction
$(NPU_CLUSTER)/route/npu_cluster.odb: $(NPU_CLUSTER)/grt/npu_cluster.sum $(NPU_CLUSTER_ROUTE_KEY)
	@$(call logged,$(@D)/route.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(<D)/npu_cluster.odb STAGE_OUT=$(@D) LEVEL=npu_cluster $(PNR_CMD) flow/common/route.tcl)
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt

# Timing repair and marker mending on the routed database, in both sign-off modes
$(NPU_CLUSTER)/eco/npu_cluster.odb: $(NPU_CLUSTER)/route/npu_cluster.sum $(NPU_CLUSTER_ECO_KEY)
	@$(call logged,$(@D)/eco.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(<D)/npu_cluster.odb STAGE_OUT=$(@D) LEVEL=npu_cluster $(PNR_CMD) flow/common/eco.tcl)
	@grep -h "^eco:" $(@D)/eco.log
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt $(@D)/shift/summary.txt

# Fillers, and the final database, DEF and netlist for sign-off
$(NPU_CLUSTER)/final/npu_cluster.odb: $(NPU_CLUSTER)/eco/npu_cluster.sum $(NPU_CLUSTER_FINAL_KEY)
	@$(call logged,$(@D)/final.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(<D)/npu_cluster.odb STAGE_OUT=$(@D) LEVEL=npu_cluster $(PNR_CMD) flow/common/final.tcl)
	@cat $(@D)/summary.txt $(@D)/signoff/summary.txt $(@D)/shift/summary.txt
	@$(call corner_timing,npu_cluster,$(@D),$(NPU_CLUSTER_TILE_VIEWS))

# GDS merge with the cells' layouts and the tile's GDS; the SRAMs ship no layout and stay empty
$(NPU_CLUSTER)/final/npu_cluster.gds: $(NPU_CLUSTER)/final/npu_cluster.sum $(NPU_CLUSTER_GDS_KEY) $(BUILD)/mac_tile/final/mac_tile.gds
	@$(call logged,$(@D)/gds.log,$(NPU_CLUSTER_TILE_VIEWS) python3 flow/npu_cluster/gds.py $(@D)/npu_cluster.def $@ npu_cluster $(BUILD)/mac_tile/final/mac_tile.gds)
	@tail -1 $(@D)/gds.log

# Picture of the routed top, small enough for the run records, with the spare groups in yellow
$(NPU_CLUSTER)/final/npu_cluster.png: $(NPU_CLUSTER)/final/npu_cluster.sum flow/npu_cluster/picture.tcl
	@$(call logged,$(@D)/picture.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(@D)/npu_cluster.def PICTURE=$@ PICTURE_RESOLUTION=0.5 PICTURE_WIRES="M2 M3 M4 M5 M6 M7" \
		PICTURE_SPARES=1 $(PICTURE_CMD) flow/npu_cluster/picture.tcl)

# Floorplan picture of the final top for the README, with the cells shaded by unit and no routes
# The GUI leaves out every cell smaller than a pixel, so the picture is drawn at 0.12 um a pixel and
# then scaled down to 800 pixels of 64 colours.
NPU_CLUSTER_FLOORPLAN_PICTURE := runs/npu_cluster-floorplan.png
$(NPU_CLUSTER_FLOORPLAN_PICTURE): $(NPU_CLUSTER)/final/npu_cluster.sum flow/npu_cluster/picture.tcl
	@$(call logged,$(NPU_CLUSTER)/final/floorplan_picture.log,$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(NPU_CLUSTER)/final/npu_cluster.def \
		PICTURE=$(NPU_CLUSTER)/final/npu_cluster_floorplan.png PICTURE_RESOLUTION=0.12 PICTURE_UNITS=1 $(PICTURE_CMD) flow/npu_cluster/picture.tcl)
	@$(CONVERT) $(NPU_CLUSTER)/final/npu_cluster_floorplan.png -resize 800x800 -colors 64 -define png:exclude-chunks=date,time \
		-set comment "Generated by make npu_cluster-floorplan-picture from the final DEF of npu_cluster" PNG8:$@
	@echo "picture: wrote $@"

# Whole sign-off of the final top
# The floorplan check runs on the layout of every stage from placement on here. The top's levels check
# reads the tile's sign-off report, so the tile's sign-off runs first in the same make, and its folder
# is given to the configuration's tile_signoff.
npu_cluster-signoff: $(NPU_CLUSTER)/final/npu_cluster.odb $(NPU_CLUSTER)/final/npu_cluster.gds $(NPU_CLUSTER_TILE_LIB_TT) \
		npu_cluster-check-floorplan npu_cluster-check-stages npu_cluster-check-final npu_cluster-check-final-bad mac_tile-signoff
	$(SIGNOFF) run signoff/npu_cluster.toml -D tile_signoff=$(MAC_TILE_SIGNOFF) --out $(NPU_CLUSTER)/so_full

# Feed points of the bumps for the drop analysis, from the placed grid into the sign-off configuration
npu_cluster-bumps: $(NPU_CLUSTER)/place/npu_cluster.odb
	@$(NPU_CLUSTER_TILE_VIEWS) STAGE_IN=$(NPU_CLUSTER)/place/npu_cluster.def BUMPS_TOML=signoff/npu_cluster.toml \
		$(OPENROAD) -no_splash -no_init -exit flow/npu_cluster/bumps.tcl | grep "^bumps:"

# Floorplan check, and its runs on copies with a tile turned away from the hub and with a flop in a
# channel, which must both fail
NPU_CLUSTER_CHECK = $(NPU_CLUSTER_TILE_VIEWS) $(OPENROAD) -no_splash -no_init -exit scripts/check_top_floorplan.tcl
NPU_CLUSTER_BAD_CASES := tile_turned logic_in_channel

npu_cluster-check-floorplan: $(NPU_CLUSTER)/place/npu_cluster.odb
	@mkdir -p $(NPU_CLUSTER)/check
	@CHECK_DEF=$(NPU_CLUSTER)/place/npu_cluster.def $(NPU_CLUSTER_CHECK) > $(NPU_CLUSTER)/check/placed.log 2>&1; \
		status=$$?; grep -v "^\[INFO\|^read " $(NPU_CLUSTER)/check/placed.log; exit $$status

npu_cluster-check-floorplan-bad: $(NPU_CLUSTER)/place/npu_cluster.odb
	@mkdir -p $(NPU_CLUSTER)/check
	@for case in $(NPU_CLUSTER_BAD_CASES); do \
		$(NPU_CLUSTER_TILE_VIEWS) CASE_DEF=$(NPU_CLUSTER)/place/npu_cluster.def CASE_OUT=$(NPU_CLUSTER)/check/$$case.def \
			$(OPENROAD) -no_splash -no_init -exit tests/cases/check_top_floorplan_$$case.tcl > $(NPU_CLUSTER)/check/$$case.log 2>&1 || exit 1; \
		if CHECK_DEF=$(NPU_CLUSTER)/check/$$case.def $(NPU_CLUSTER_CHECK) > $(NPU_CLUSTER)/check/$${case}_check.log 2>&1; then \
			echo "check_top_floorplan passed the case $$case"; exit 1; fi; \
		grep "FAIL\|^check:" $(NPU_CLUSTER)/check/$${case}_check.log; \
		echo "check_top_floorplan refused the case $$case, as it must"; \
	done

# The same check on every later stage's layout, so that no stage leaves logic in a channel
NPU_CLUSTER_CHECKED_STAGES := cts grt route eco

npu_cluster-check-stages: $(NPU_CLUSTER)/final/npu_cluster.odb
	@mkdir -p $(NPU_CLUSTER)/check
	@status=0; for stage in $(NPU_CLUSTER_CHECKED_STAGES); do \
		CHECK_DEF=$(NPU_CLUSTER)/$$stage/npu_cluster.def $(NPU_CLUSTER_CHECK) > $(NPU_CLUSTER)/check/$$stage.log 2>&1 || status=1; \
		echo "$$stage: $$(grep -h '^check:' $(NPU_CLUSTER)/check/$$stage.log | tail -1)"; \
		grep -h "^FAIL" $(NPU_CLUSTER)/check/$$stage.log; \
	done; exit $$status

# The same check on the final layout, where it also reads the routes, and its run on a copy with one
# signal wire moved above M7, which must fail
npu_cluster-check-final: $(NPU_CLUSTER)/final/npu_cluster.odb
	@mkdir -p $(NPU_CLUSTER)/check
	@CHECK_DEF=$(NPU_CLUSTER)/final/npu_cluster.def $(NPU_CLUSTER_CHECK) > $(NPU_CLUSTER)/check/final.log 2>&1; \
		status=$$?; grep -v "^\[INFO\|^read " $(NPU_CLUSTER)/check/final.log; exit $$status

npu_cluster-check-final-bad: $(NPU_CLUSTER)/final/npu_cluster.odb
	@mkdir -p $(NPU_CLUSTER)/check
	@CASE_DEF=$(NPU_CLUSTER)/final/npu_cluster.def CASE_OUT=$(NPU_CLUSTER)/check/wire_above_top.def \
		$(OPENROAD) -no_splash -no_init -exit tests/cases/check_top_floorplan_wire_above_top.tcl > $(NPU_CLUSTER)/check/wire_above_top.log 2>&1 || exit 1
	@if CHECK_DEF=$(NPU_CLUSTER)/check/wire_above_top.def $(NPU_CLUSTER_CHECK) > $(NPU_CLUSTER)/check/wire_above_top_check.log 2>&1; then \
		echo "check_top_floorplan passed the case wire_above_top"; exit 1; fi
	@grep -q "^FAIL 1 of .* signal route segments above" $(NPU_CLUSTER)/check/wire_above_top_check.log || \
		{ echo "check_top_floorplan refused the case wire_above_top for another reason"; exit 1; }
	@grep "FAIL\|^check:" $(NPU_CLUSTER)/check/wire_above_top_check.log
	@echo "check_top_floorplan refused the case wire_above_top, as it must"

# Other draws of the placement, each through the global route in a folder of its own, with the
# overflow and the functional setup of each (DRAW_SEEDS, default 2 and 3; the flow's own draw is 1)
DRAW_SEEDS ?= 2 3
NPU_CLUSTER_DRAW = $(NPU_CLUSTER_TILE_VIEWS) GRT_OVERFLOW_LIMIT=100000 PLACE_SEED=$$seed
npu_cluster-draws: $(NPU_CLUSTER)/floorplan/npu_cluster.odb
	@for seed in $(DRAW_SEEDS); do \
		folder=$(NPU_CLUSTER)/draws/seed$$seed; rm -rf $$folder; input=$<; \
		for stage in place cts grt; do \
			mkdir -p $$folder/$$stage; \
			$(NPU_CLUSTER_DRAW) STAGE_IN=$$input STAGE_OUT=$$folder/$$stage $(PNR_CMD) flow/npu_cluster/$$stage.tcl > $$folder/$$stage/$$stage.log 2>&1 || \
				{ tail -20 $$folder/$$stage/$$stage.log; echo "draw $$seed failed in $$stage"; exit 1; }; \
			input=$$folder/$$stage/npu_cluster.odb; \
		done; \
		echo "draw $$seed: $$(grep -h '^grt: [0-9]* congestion entries after repair' $$folder/grt/grt.log), $$(cut -d, -f4 $$folder/grt/signoff/summary.txt)"; \
	done

# Early sign-off on the placed top
npu_cluster-early: $(NPU_CLUSTER)/place/npu_cluster.odb $(NPU_CLUSTER_TILE_LIB_TT)
	$(SIGNOFF) run signoff/npu_cluster.toml --early $(NPU_CLUSTER)/place/npu_cluster.def --out $(NPU_CLUSTER)/so_early

npu_cluster-synth: $(NPU_CLUSTER)/synth/npu_cluster.v
npu_cluster-floorplan: $(NPU_CLUSTER)/floorplan/npu_cluster.odb
npu_cluster-place: $(NPU_CLUSTER)/place/npu_cluster.odb
npu_cluster-cts: $(NPU_CLUSTER)/cts/npu_cluster.odb
npu_cluster-grt: $(NPU_CLUSTER)/grt/npu_cluster.odb
npu_cluster-route: $(NPU_CLUSTER)/route/npu_cluster.odb
npu_cluster-eco: $(NPU_CLUSTER)/eco/npu_cluster.odb
npu_cluster-final: $(NPU_CLUSTER)/final/npu_cluster.odb $(NPU_CLUSTER)/final/npu_cluster.gds
# Congestion map of a global route, each gcell painted by its fuller direction's demand over its free
# tracks, with the blocks' outlines and the congestion report's edges ringed (CONGESTION_MAP_DIR, the
# build's global route stage by default)
CONGESTION_MAP_DIR ?= $(NPU_CLUSTER)/grt
CONGESTION_MAP_LEFS := $(NPU_CLUSTER_TILE_LEF) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
npu_cluster-congestion-map:
	@MAP_ODB=$(CONGESTION_MAP_DIR)/npu_cluster.odb MAP_OUT=$(CONGESTION_MAP_DIR)/gcell_map.csv MAP_LAYERS="M2 M3 M4 M5 M6 M7" \
		$(PNR_CMD) scripts/gcell_map.tcl > $(CONGESTION_MAP_DIR)/gcell_map.log 2>&1 || { tail -5 $(CONGESTION_MAP_DIR)/gcell_map.log; exit 1; }
	@grep "^gcell_map:" $(CONGESTION_MAP_DIR)/gcell_map.log
	@python3 scripts/congestion_map.py --map $(CONGESTION_MAP_DIR)/gcell_map.csv --def $(CONGESTION_MAP_DIR)/npu_cluster.def \
		--lef $(CONGESTION_MAP_LEFS) $$(ls $(CONGESTION_MAP_DIR)/congestion.rpt 2>/dev/null | sed 's/^/--report /') \
		--out $(CONGESTION_MAP_DIR)/congestion_map.png

npu_cluster-final-picture: $(NPU_CLUSTER)/final/npu_cluster.png
npu_cluster-floorplan-picture: $(NPU_CLUSTER_FLOORPLAN_PICTURE)
npu_cluster-picture: $(NPU_CLUSTER)/place/npu_cluster.png
npu_cluster: npu_cluster-place npu_cluster-check-floorplan npu_cluster-early

.PHONY: npu_cluster npu_cluster-synth npu_cluster-floorplan npu_cluster-place npu_cluster-picture npu_cluster-bumps npu_cluster-draws
.PHONY: npu_cluster-cts npu_cluster-grt npu_cluster-route npu_cluster-eco npu_cluster-final npu_cluster-final-picture npu_cluster-congestion-map npu_cluster-floorplan-picture npu_cluster-signoff
.PHONY: npu_cluster-check-floorplan npu_cluster-check-floorplan-bad npu_cluster-check-stages npu_cluster-check-final npu_cluster-check-final-bad npu_cluster-early
