# Hand-off views of both levels

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := mac_tile npu_cluster
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC_CORNERS := ss ff

# Top abstract and timing views, each corner in its own session, on the final database and its SPEF
# The tile's TT view is read only here, so it is an order-only prerequisite, and the key follows its content.
NPU_CLUSTER_VIEWS_KEY := $(call product_key,npu_cluster-views,$(NPU_CLUSTER_COMMON) $(NPU_CLUSTER_TILE_FILES) $(NPU_CLUSTER_TILE_LIB_TT) flow/npu_cluster/abstract.tcl,$(TOOL_VERSIONS))
NPU_CLUSTER_VIEWS := $(NPU_CLUSTER)/views/npu_cluster.lef $(foreach corner,$(HANDOFF_CORNERS),$(NPU_CLUSTER)/views/npu_cluster_$(corner).lib)

$(NPU_CLUSTER)/views/npu_cluster_%.lib: $(NPU_CLUSTER)/final/npu_cluster.sum $(NPU_CLUSTER_VIEWS_KEY) | $(NPU_CLUSTER_TILE_LIB_TT)
	@$(call logged,$(@D)/views_$*.log,$(NPU_CLUSTER_TILE_VIEWS) TILE_LIB_TT=$(NPU_CLUSTER_TILE_LIB_TT) VIEW_CORNER=$* STAGE_IN=$(NPU_CLUSTER)/final/npu_cluster.odb STAGE_OUT=$(@D) $(PNR_CMD) flow/npu_cluster/abstract.tcl)
	@grep "^views:" $(@D)/views_$*.log

$(NPU_CLUSTER)/views/npu_cluster.lef: $(NPU_CLUSTER)/views/npu_cluster_ss.lib

# Keep the views that the hand-off copies
# make deletes a file that only pattern rules reach as an intermediate after the copy, as it deleted
# the views of release 1.2's ECO build, and writes it again at the next make handoff. The views stay
# here whichever rules reach them.
.NOTINTERMEDIATE: $(MAC_TILE_VIEWS) $(NPU_CLUSTER_VIEWS)

# Timing set-up of the hand-off constraints
# Each level's SDC is read as sign-off reads it, at SS and at FF on the final netlist and SPEF, and the
# timer's own write_sdc of each reading is written out as plain SDC, one file a corner, since the port
# delays count from a register that sign-off picks at each corner on its own.
HANDOFF_SDC_WORK := $(BUILD)/handoff-sdc
HANDOFF_SDC_GENERATOR := scripts/handoff_sdc.py scripts/handoff_sdc.tcl scripts/handoff_session.tcl
HANDOFF_TIMER = $(OPENROAD) -no_splash -exit -threads 1
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
HANDOFF_CELL_LEFS := $(addprefix $(HANDOFF_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef))
mac_tile_HANDOFF_LEFS := $(HANDOFF_CELL_LEFS)
mac_tile_HANDOFF_MACRO_LIBS :=
mac_tile_HANDOFF_VIEWS :=
npu_cluster_HANDOFF_LEFS := $(HANDOFF_CELL_LEFS) $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_PLATFORM)/lef/$(sram).lef) $(NPU_CLUSTER_TILE_LEF)
npu_cluster_HANDOFF_MACRO_LIBS := $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_PLATFORM)/lib/NLDM/$(sram).lib) \
	$(dir $(NPU_CLUSTER_TILE_LIB_SS))mac_tile_CORNER.lib
npu_cluster_HANDOFF_VIEWS := $(NPU_CLUSTER_TILE_LEF) $(NPU_CLUSTER_TILE_LIB_SS) $(NPU_CLUSTER_TILE_LIB_FF)

# Copy the kit's sequential cells with the clock gates released
# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held at 1, which leaves the
# registers behind every clock gate untimed in the shift mode. Sign-off times them.
HANDOFF_SEQUENTIAL_DIR := $(HANDOFF_SDC_WORK)/liberty
HANDOFF_SEQUENTIAL := $(HANDOFF_SEQUENTIAL_DIR)/released

$(HANDOFF_SEQUENTIAL): scripts/clock_gate_liberty.py
	@python3 scripts/clock_gate_liberty.py --lib-dir $(HANDOFF_PLATFORM)/lib/NLDM --out $(@D)
	@touch $@

# Collect a level's files from its stage results
# The netlist and SPEF come out of the final stage beside its database, so they follow its content sum.
mac_tile_HANDOFF_BUILD := $(BUILD)/mac_tile
npu_cluster_HANDOFF_BUILD := $(NPU_CLUSTER)

# $(call handoff_rules,LEVEL)
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $($(1)_HANDOFF_BUILD)/final/$(1).gds
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $($(1)_HANDOFF_BUILD)/views/$(1).lef
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $($(1)_HANDOFF_BUILD)/views/$(1)_%.lib
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/$(1)/%: $($(1)_HANDOFF_BUILD)/final/$(1).sum
	@mkdir -p $$(@D) && cp $($(1)_HANDOFF_BUILD)/final/$$* $$@

$(HANDOFF)/$(1)/%_ss.sdc $(HANDOFF)/$(1)/%_ff.sdc: constraints/%.sdc $($(1)_HANDOFF_BUILD)/final/$(1).sum $(HANDOFF_SDC_GENERATOR) $(HANDOFF_SEQUENTIAL) $$($(1)_HANDOFF_VIEWS)
	@python3 scripts/handoff_sdc.py --level $(1) --mode $$(if $$(filter %_shift,$$*),shift,func) --source $$< --out $(HANDOFF)/$(1)/$$*_CORNER.sdc \
		--work $(HANDOFF_SDC_WORK)/$$* --timer "$(HANDOFF_TIMER)" --target "make handoff" \
		--netlist $($(1)_HANDOFF_BUILD)/final/$(1).v --spef $($(1)_HANDOFF_BUILD)/final/$(1).spef \
		--lefs "$$($(1)_HANDOFF_LEFS)" --lib-dir $(HANDOFF_PLATFORM)/lib/NLDM --seq-dir $(HANDOFF_SEQUENTIAL_DIR) \
		--macro-libs "$$($(1)_HANDOFF_MACRO_LIBS)"

$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1).spef $(foreach corner,$(HANDOFF_SDC_CORNERS),$(1)_$(corner).sdc $(1)_shift_$(corner).sdc))

# Check the collected files, which must all be there, not empty, each Liberty of its own corner, and the
# GDS inside the outline of the LEF
$(1)-handoff: $$($(1)_HANDOFF_FILES)
	@python3 scripts/check_handoff.py --level $(1) --dir $(HANDOFF)/$(1) --corners "$(HANDOFF_CORNERS)" --platform $(HANDOFF_PLATFORM)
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

# Outline space tables, one a level, from the hand-off GDS and LEF
# No table is written of a GDS that reaches past its outline, so the top has none until its layout is inside.
OUTLINE_TABLE = python3 scripts/outline_table.py --level $(1) --gds $(HANDOFF)/$(1)/$(1).gds \
	--lef $(HANDOFF)/$(1)/$(1).lef --table doc/outline/$(1).rst --platform $(HANDOFF_PLATFORM)
OUTLINE_TABLE_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef)

outline-tables: $(OUTLINE_TABLE_INPUTS)
	@status=0; for level in $(HANDOFF_LEVELS); do $(call OUTLINE_TABLE,$$level) || status=1; done; exit $$status

outline-tables-check: $(OUTLINE_TABLE_INPUTS)
	@status=0; for level in $(HANDOFF_LEVELS); do $(call OUTLINE_TABLE,$$level) --check || status=1; done; exit $$status

# The table check on a copy of the tile's GDS with an M6 rectangle 0.1 um short of the north edge, which must fail
OUTLINE_TABLE_BAD := $(BUILD)/outline-tables-bad

outline-tables-check-bad: $(HANDOFF)/mac_tile/mac_tile.gds $(HANDOFF)/mac_tile/mac_tile.lef
	@python3 tests/cases/handoff_break.py shape_near_edge --level mac_tile --source $(HANDOFF)/mac_tile --out $(OUTLINE_TABLE_BAD)
	@if python3 scripts/outline_table.py --level mac_tile --gds $(OUTLINE_TABLE_BAD)/mac_tile.gds --lef $(OUTLINE_TABLE_BAD)/mac_tile.lef \
		--table doc/outline/mac_tile.rst --platform $(HANDOFF_PLATFORM) --check > $(OUTLINE_TABLE_BAD).log 2>&1; then \
		echo "outline_table passed the M6 rectangle"; exit 1; fi
	@grep -q "^  +M6 drawing  *60/0  .* 0\.100$$" $(OUTLINE_TABLE_BAD).log || \
		{ echo "outline_table refused the M6 rectangle for another reason, see $(OUTLINE_TABLE_BAD).log"; exit 1; }
	@grep "M6 drawing\|FAIL" $(OUTLINE_TABLE_BAD).log
	@echo "outline_table refused the M6 rectangle, as it must"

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

# Hand-off timing
# Each level's final netlist and SPEF are timed at SS and FF, once with the project's constraints read
# as sign-off reads them and once with the hand-off SDC, and the worst slacks must agree within 0.5 ps.
HANDOFF_TIMING := $(BUILD)/handoff-timing
HANDOFF_TIMING_TOLERANCE := 0.5

handoff-timing: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(level).v $(level).spef \
		$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)_$(corner).sdc $(level)_shift_$(corner).sdc))) \
		$(HANDOFF_SEQUENTIAL)
	@status=0; for level in $(HANDOFF_LEVELS); do \
		case $$level in mac_tile) lefs="$(mac_tile_HANDOFF_LEFS)"; libs="$(mac_tile_HANDOFF_MACRO_LIBS)";; \
			*) lefs="$(npu_cluster_HANDOFF_LEFS)"; libs="$(npu_cluster_HANDOFF_MACRO_LIBS)";; esac; \
		python3 scripts/handoff_timing.py --level $$level --timer "$(HANDOFF_TIMER)" \
			--mode func:constraints/$$level.sdc:$(HANDOFF)/$$level/$${level}_CORNER.sdc \
			--mode shift:constraints/$${level}_shift.sdc:$(HANDOFF)/$$level/$${level}_shift_CORNER.sdc \
			--netlist $(HANDOFF)/$$level/$$level.v --spef $(HANDOFF)/$$level/$$level.spef --lefs "$$lefs" \
			--lib-dir $(HANDOFF_PLATFORM)/lib/NLDM --seq-dir $(HANDOFF_SEQUENTIAL_DIR) --macro-libs "$$libs" \
			--tolerance $(HANDOFF_TIMING_TOLERANCE) --jobs 4 --out $(HANDOFF_TIMING)/$$level || status=1; \
	done; exit $$status

# The comparison on the tile with its functional inputs 10 ps later in the hand-off SDC, which must fail
# on the port paths, and without the shift SDC, which must fail before any timing
HANDOFF_TIMING_BAD := $(BUILD)/handoff-timing-bad
HANDOFF_TIMING_TILE = python3 scripts/handoff_timing.py --level mac_tile --timer "$(HANDOFF_TIMER)" \
	--netlist $(HANDOFF)/mac_tile/mac_tile.v --spef $(HANDOFF)/mac_tile/mac_tile.spef --lefs "$(mac_tile_HANDOFF_LEFS)" \
	--lib-dir $(HANDOFF_PLATFORM)/lib/NLDM --seq-dir $(HANDOFF_SEQUENTIAL_DIR) --tolerance $(HANDOFF_TIMING_TOLERANCE) --jobs 4

handoff-timing-bad: $(addprefix $(HANDOFF)/mac_tile/,mac_tile.v mac_tile.spef mac_tile_ss.sdc mac_tile_ff.sdc) $(HANDOFF_SEQUENTIAL)
	@python3 tests/cases/handoff_break.py late_input --level mac_tile --source $(HANDOFF)/mac_tile --out $(HANDOFF_TIMING_BAD)/late_input
	@if $(HANDOFF_TIMING_TILE) --mode func:constraints/mac_tile.sdc:$(HANDOFF_TIMING_BAD)/late_input/mac_tile_CORNER.sdc \
		--out $(HANDOFF_TIMING_BAD)/late_input/timing > $(HANDOFF_TIMING_BAD)/late_input.log 2>&1; then \
		echo "handoff_timing passed the later inputs"; exit 1; fi
	@grep -q "^FAIL func FF port_setup: -[0-9.]* ps apart" $(HANDOFF_TIMING_BAD)/late_input.log || \
		{ echo "handoff_timing failed the later inputs for another reason, see $(HANDOFF_TIMING_BAD)/late_input.log"; exit 1; }
	@grep "port_setup\|^FAIL" $(HANDOFF_TIMING_BAD)/late_input.log
	@echo "handoff_timing refused the later inputs, as it must"
	@if $(HANDOFF_TIMING_TILE) --mode shift:constraints/mac_tile_shift.sdc:$(HANDOFF_TIMING_BAD)/mac_tile_shift_CORNER.sdc \
		--out $(HANDOFF_TIMING_BAD)/missing_sdc > $(HANDOFF_TIMING_BAD)/missing_sdc.log 2>&1; then \
		echo "handoff_timing passed the missing SDC"; exit 1; fi
	@grep -q "^handoff_timing mac_tile: FAIL missing $(HANDOFF_TIMING_BAD)/mac_tile_shift_ss.sdc" $(HANDOFF_TIMING_BAD)/missing_sdc.log || \
		{ echo "handoff_timing failed the missing SDC for another reason, see $(HANDOFF_TIMING_BAD)/missing_sdc.log"; exit 1; }
	@cat $(HANDOFF_TIMING_BAD)/missing_sdc.log
	@echo "handoff_timing refused the missing SDC, as it must"

npu_cluster-views: $(NPU_CLUSTER_VIEWS)
handoff: $(addsuffix -handoff,$(HANDOFF_LEVELS)) pin-tables-check outline-tables-check

# The check on a copy of the tile's hand-off whose GDS holds an M4 rectangle 0.5 um past the east edge,
# which must fail on that layer and edge alone, after the real tile has passed
HANDOFF_GDS_BAD := $(BUILD)/handoff-gds-bad
HANDOFF_GDS_BAD_REASON := FAIL mac_tile.gds: M4 drawing (40/0) reaches 0.500 um past the east edge

handoff-check-gds-bad: mac_tile-handoff
	@python3 tests/cases/handoff_break.py shape_outside --level mac_tile --source $(HANDOFF)/mac_tile --out $(HANDOFF_GDS_BAD)
	@if python3 scripts/check_handoff.py --level mac_tile --dir $(HANDOFF_GDS_BAD) --corners "$(HANDOFF_CORNERS)" \
		--platform $(HANDOFF_PLATFORM) > $(HANDOFF_GDS_BAD).log 2>&1; then \
		echo "check_handoff passed the M4 rectangle"; exit 1; fi
	@grep "^outline\|^FAIL" $(HANDOFF_GDS_BAD).log
	@if [ "$$(grep '^FAIL' $(HANDOFF_GDS_BAD).log)" != "$(HANDOFF_GDS_BAD_REASON)" ]; then \
		echo "check_handoff refused the M4 rectangle for another reason, see $(HANDOFF_GDS_BAD).log"; exit 1; fi
	@echo "check_handoff refused the M4 rectangle, as it must"

# The check on copies of the tile's hand-off with the SS view in place of the FF one, once as it is and
# once under the FF library's name, with an empty netlist, without the SPEF, with the project's own SDC
# in place of the generated one, with a variable set and read in the shift SDC, and with a rectangle on
# layer 31/0, which the kit does not draw, each of which must fail for its own reason
HANDOFF_BAD := $(BUILD)/handoff-bad
HANDOFF_BAD_CASES := copied_corner:"FAIL mac_tile_ff.lib: library mac_tile_ss, expected mac_tile_ff" \
	renamed_corner:"FAIL mac_tile_ff.lib: 0.63 V and 100 C, expected 0.77 V and 0 C at ff" \
	empty_netlist:"FAIL mac_tile.v: empty" missing_spef:"FAIL mac_tile.spef: missing" \
	project_sdc:"FAIL mac_tile_ss.sdc: line 4: source is not an SDC command" \
	variable_sdc:"set of the variable shift_budget" \
	foreign_layer:"FAIL mac_tile.gds: layer 31/0 is not one of the kit's layers"

handoff-check-bad: mac_tile-handoff pin-tables-check-bad handoff-check-gds-bad outline-tables-check-bad
	@for entry in $(HANDOFF_BAD_CASES); do \
		case=$${entry%%:*}; reason=$${entry#*:}; \
		python3 tests/cases/handoff_break.py $$case --level mac_tile --source $(HANDOFF)/mac_tile --out $(HANDOFF_BAD)/$$case || exit 1; \
		if python3 scripts/check_handoff.py --level mac_tile --dir $(HANDOFF_BAD)/$$case --corners "$(HANDOFF_CORNERS)" \
			--platform $(HANDOFF_PLATFORM) > $(HANDOFF_BAD)/$$case.log 2>&1; then \
			echo "check_handoff passed the case $$case"; exit 1; fi; \
		if ! grep -qF "$$reason" $(HANDOFF_BAD)/$$case.log; then \
			echo "check_handoff failed the case $$case for another reason, see $(HANDOFF_BAD)/$$case.log"; exit 1; fi; \
		grep "^FAIL" $(HANDOFF_BAD)/$$case.log; \
		echo "check_handoff refused the case $$case, as it must"; \
	done

.PHONY: handoff handoff-check-bad handoff-check-gds-bad outline-tables outline-tables-check outline-tables-check-bad
.PHONY: handoff-timing handoff-timing-bad pin-tables pin-tables-check pin-tables-check-bad view-timing npu_cluster-views $(addsuffix -handoff,$(HANDOFF_LEVELS))
