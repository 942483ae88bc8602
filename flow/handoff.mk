# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := mac_tile npu_cluster
HANDOFF_CORNERS := ss tt ff

# Top abstract and timing views, each corner in its own session, on the final database and its SPEF
# The tile's TT view is read only here, so it is an order-only prerequisite, and the key follows its content.
NPU_CLUSTER_VIEWS_KEY := $(call content_key,npu_cluster-views,$(NPU_CLUSTER_COMMON) $(NPU_CLUSTER_TILE_FILES) $(NPU_CLUSTER_TILE_LIB_TT) flow/npu_cluster/abstract.tcl,$(TOOL_VERSIONS))
NPU_CLUSTER_VIEWS := $(NPU_CLUSTER)/views/npu_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(NPU_CLUSTER)/views/npu_cluster_$(corner).lib)

$(NPU_CLUSTER)/views/npu_cluster_%.lib: $(NPU_CLUSTER)/final/npu_cluster.sum $(NPU_CLUSTER_VIEWS_KEY) | $(NPU_CLUSTER_TILE_LIB_TT)
	@$(call logged,$(@D)/views_$*.log,$(NPU_CLUSTER_TILE_VIEWS) TILE_LIB_TT=$(NPU_CLUSTER_TILE_LIB_TT) VIEW_CORNER=$* STAGE_IN=$(NPU_CLUSTER)/final/npu_cluster.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster/abstract.tcl)
	@grep "^views:" $(@D)/views_$*.log

$(NPU_CLUSTER)/views/npu_cluster.lef: $(NPU_CLUSTER)/views/npu_cluster_ss.lib

# Collect a level's files from its stage results
# The netlist and SPEF come out of the final stage beside its database, so they follow its content sum.
# $(call handoff_rules,LEVEL)
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/%: $(BUILD)/$(1)/final/$(1).sum
	@mkdir -p $$(@D) && cp $(BUILD)/$(1)/final/$$* $$@

$(HANDOFF)/$(1)/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D) && cp $$< $$@

$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1).spef $(1).sdc $(1)_shift.sdc)

# Check the collected files, which must all be there, not empty, and each Liberty of its own corner
$(1)-handoff: $$($(1)_HANDOFF_FILES)
	@python3 scripts/check_handoff.py --level $(1) --dir $(HANDOFF)/$(1) --corners "$(HANDOFF_CORNERS)"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# Pin tables of the integration notes, one a level, from the hand-off LEF
PIN_TABLES := $(foreach level,$(HANDOFF_LEVELS),doc/pins/$(level).rst)
PIN_TABLE = python3 scripts/pin_table.py --level $(1) --lef $(HANDOFF)/$(1)/$(1).lef --table doc/pins/$(1).rst

pin-tables: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef)
	@for level in $(HANDOFF_LEVELS); do $(call PIN_TABLE,$$level) || exit 1; done

pin-tables-check: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).lef)
	@status=0; for level in $(HANDOFF_LEVELS); do $(call PIN_TABLE,$$level) --check || status=1; done; exit $$status

# The check on a copy of the tile's LEF with wt_valid one track further east, which must fail
PIN_TABLE_BAD := $(BUILD)/pin-tables-bad

pin-tables-check-bad: $(HANDOFF)/mac_tile/mac_tile.lef
	@python3 tests/cases/pin_table_moved_pin.py --lef $< --pin wt_valid --shift 0.192 --out $(PIN_TABLE_BAD)/mac_tile.lef
	@if python3 scripts/pin_table.py --level mac_tile --lef $(PIN_TABLE_BAD)/mac_tile.lef --table doc/pins/mac_tile.rst --check \
		> $(PIN_TABLE_BAD)/check.log 2>&1; then echo "pin_table passed the moved pin"; exit 1; fi
	@grep -q "wt_valid.*61.008 to 61.032" $(PIN_TABLE_BAD)/check.log || \
		{ echo "pin_table refused the moved pin for another reason, see $(PIN_TABLE_BAD)/check.log"; exit 1; }
	@grep "FAIL\|wt_valid" $(PIN_TABLE_BAD)/check.log
	@echo "pin_table refused the moved pin, as it must"

# Boundary timing of the hand-off views
# The tile's view of each corner is timed in a wrapper under the tile's own port budgets, and the top's
# views are read for their arcs and insertion delays.
VIEW_TIMING := $(BUILD)/view-timing
VIEW_TIMING_CMD = python3 scripts/view_timing.py --timer "$(STA) -no_splash -exit"

view-timing: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
	@status=0; for corner in $(HANDOFF_CORNERS); do \
		$(VIEW_TIMING_CMD) --view $(HANDOFF)/mac_tile/mac_tile_$$corner.lib --corner $$corner --sdc constraints/mac_tile.sdc \
			--clock core_clk --out $(VIEW_TIMING)/mac_tile_$$corner || status=1; \
		$(VIEW_TIMING_CMD) --view $(HANDOFF)/npu_cluster/npu_cluster_$$corner.lib --corner $$corner \
			--clock core_clk --clock apb_clk --out $(VIEW_TIMING)/npu_cluster_$$corner || status=1; \
	done; exit $$status

npu_cluster-views: $(NPU_CLUSTER_VIEWS)
handoff: $(addsuffix -handoff,$(HANDOFF_LEVELS)) pin-tables-check

# The check on copies of the tile's hand-off with the SS view in place of the FF one, once as it is and
# once under the FF library's name, with an empty netlist and without the SPEF, each of which must fail
# for its own reason
HANDOFF_BAD := $(BUILD)/handoff-bad
HANDOFF_BAD_CASES := copied_corner:"FAIL mac_tile_ff.lib: library mac_tile_ss, expected mac_tile_ff" \
	renamed_corner:"FAIL mac_tile_ff.lib: 0.63 V and 100 C, expected 0.77 V and 0 C at ff" \
	empty_netlist:"FAIL mac_tile.v: empty" missing_spef:"FAIL mac_tile.spef: missing"

handoff-check-bad: mac_tile-handoff pin-tables-check-bad
	@for entry in $(HANDOFF_BAD_CASES); do \
		case=$${entry%%:*}; reason=$${entry#*:}; \
		python3 tests/cases/handoff_break.py $$case --level mac_tile --source $(HANDOFF)/mac_tile --out $(HANDOFF_BAD)/$$case || exit 1; \
		if python3 scripts/check_handoff.py --level mac_tile --dir $(HANDOFF_BAD)/$$case --corners "$(HANDOFF_CORNERS)" > $(HANDOFF_BAD)/$$case.log 2>&1; then \
			echo "check_handoff passed the case $$case"; exit 1; fi; \
		if ! grep -qF "$$reason" $(HANDOFF_BAD)/$$case.log; then \
			echo "check_handoff failed the case $$case for another reason, see $(HANDOFF_BAD)/$$case.log"; exit 1; fi; \
		grep "^FAIL" $(HANDOFF_BAD)/$$case.log; \
		echo "check_handoff refused the case $$case, as it must"; \
	done

.PHONY: handoff handoff-check-bad pin-tables pin-tables-check pin-tables-check-bad view-timing npu_cluster-views $(addsuffix -handoff,$(HANDOFF_LEVELS))
