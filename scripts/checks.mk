# Scan shift and reset checks

include tools/sim.mk

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS := $(BUILD)/checks

# Cell models
# The platform's combinational models are rewritten for every flavour into the build folder, and the
# sequential cells come from the project's own models.
CHECKS_PLATFORM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v)
CHECKS_CELLS := $(CHECKS)/cells/asap7_cells.v
CHECKS_SEQUENTIAL := tests/models/asap7_sequential.sv
CHECKS_MACROS := rtl/macro_models/fakeram_256x128.sv rtl/macro_models/fakeram_256x64.sv rtl/macro_models/fakeregfile_128x64.sv
CHECKS_GATE_MODELS := $(CHECKS_CELLS) $(CHECKS_SEQUENTIAL)

$(CHECKS_CELLS): scripts/sim_cells.py $(CHECKS_PLATFORM_CELLS)
	python3 scripts/sim_cells.py --out $@ $(CHECKS_PLATFORM_CELLS)

# Report a group of runs: $(call checks_verdict,TARGET) after runs that clear status on a failure
checks_verdict = if [ $$status = 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; fi; exit $$status

# Run a case that a check must refuse, and see it refused for the reason that it was made with
# $(call refused_case,TARGET,NAME,COMMAND,LOG,REASON)
refused_case = echo "$(1): $(2) case"; \
	if $(3) > $(4) 2>&1; then \
		echo "$(1): the $(2) case passed"; status=1; \
	elif ! grep -qF "$(5)" $(4); then \
		echo "$(1): the $(2) case failed for another reason, see $(4)"; status=1; \
	else \
		grep -F "$(5)" $(4) | cut -c1-160 | sed 's/^/  /'; \
		echo "$(1): the $(2) case failed as expected"; \
	fi

# Scan shift
# Each chain is traced in the netlist, compared with the stitching record and shifted in simulation.
# The top's chains 0 to 7 run on core_clk and chain 8 on apb_clk (Kamacite-NPU interfaces, Cluster top, Ports).
# Spare flops, named by the prefix of the levels' settings, stay off the chains and are left to check-spares.
CHECKS_SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix //p' flow/mac_tile/settings.tcl)
CHECKS_SCAN = python3 scripts/scan_shift.py --simulator "$(SIM_CMD)" $(addprefix --source ,$(CHECKS_GATE_MODELS)) \
	--source tests/scan/scan_shifter.sv --spare-prefix "$(CHECKS_SPARE_PREFIX)"
CHECKS_TILE_CHAINS ?= $(BUILD)/mac_tile/place/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(BUILD)/npu_cluster/place/scan_chains.txt
CHECKS_SCAN_TILE_NETLISTS ?= $(BUILD)/mac_tile/place/mac_tile.v $(BUILD)/mac_tile/final/mac_tile.v
CHECKS_SCAN_TOP_NETLISTS ?= $(BUILD)/npu_cluster/place/npu_cluster.v $(BUILD)/npu_cluster/final/npu_cluster.v
CHECKS_TOP_TILE_NETLIST ?= $(BUILD)/mac_tile/final/mac_tile.v
CHECKS_TOP_CLOCKS := $(foreach chain,0 1 2 3 4 5 6 7,--clock $(chain)=core_clk) --clock 8=apb_clk

scan_tile = $(CHECKS_SCAN) --name $(1) --top mac_tile --netlist $(2) --chains $(CHECKS_TILE_CHAINS) \
	--clock '*=core_clk' --testbench tests/scan/mac_tile_scan_tb.sv --testbench-top mac_tile_scan_tb \
	--out $(CHECKS)/scan/$(1)

scan_top = $(CHECKS_SCAN) --name $(1) --top npu_cluster --netlist $(2) --chains $(CHECKS_TOP_CHAINS) \
	--block mac_tile=$(CHECKS_TOP_TILE_NETLIST),$(CHECKS_TILE_CHAINS) $(CHECKS_TOP_CLOCKS) \
	--shift-clocks core_clk,apb_clk $(addprefix --source ,$(CHECKS_MACROS)) \
	--testbench tests/scan/npu_cluster_scan_tb.sv --testbench-top npu_cluster_scan_tb --out $(CHECKS)/scan/$(1)

check-scan-tile: $(CHECKS_CELLS)
	@status=0; \
	for netlist in $(CHECKS_SCAN_TILE_NETLISTS); do \
		stage=$$(basename $$(dirname $$netlist)); \
		$(call scan_tile,mac_tile-$$stage,$$netlist) || status=1; \
	done; \
	$(call checks_verdict,$@)

check-scan-top: $(CHECKS_CELLS)
	@status=0; \
	for netlist in $(CHECKS_SCAN_TOP_NETLISTS); do \
		stage=$$(basename $$(dirname $$netlist)); \
		$(call scan_top,npu_cluster-$$stage,$$netlist) || status=1; \
	done; \
	$(call checks_verdict,$@)

# Broken chains
# Each case must fail, and for the reason that it was made with, both in the trace and in simulation.
CHECKS_SCAN_BAD := $(CHECKS)/scan-bad
CHECKS_SCAN_BAD_SOURCE ?= $(BUILD)/mac_tile/place/mac_tile.v

check-scan-bad: $(CHECKS_CELLS)
	@status=0; \
	for case in swap:1:"chain 1: order differs from the record" cut:2:"chain 2: cut:"; do \
		mode=$${case%%:*}; rest=$${case#*:}; chain=$${rest%%:*}; reason=$${rest#*:}; \
		echo "check-scan-bad: $$mode case on chain $$chain"; \
		python3 tests/cases/scan_chain_break.py $$mode --chain $$chain --netlist $(CHECKS_SCAN_BAD_SOURCE) \
			--chains $(CHECKS_TILE_CHAINS) --out $(CHECKS_SCAN_BAD)/$$mode/mac_tile.v || { status=1; continue; }; \
		if $(call scan_tile,mac_tile-$$mode,$(CHECKS_SCAN_BAD)/$$mode/mac_tile.v) > $(CHECKS_SCAN_BAD)/$$mode.log 2>&1; then \
			echo "check-scan-bad: the $$mode case passed"; status=1; \
		elif ! grep -qF "$$reason" $(CHECKS_SCAN_BAD)/$$mode.log || \
			! grep -qF "simulation: chains [$$chain] did not shift" $(CHECKS_SCAN_BAD)/$$mode.log; then \
			echo "check-scan-bad: the $$mode case failed for another reason, see $(CHECKS_SCAN_BAD)/$$mode.log"; status=1; \
		else \
			grep -E "chain $$chain|FAIL" $(CHECKS_SCAN_BAD)/$$mode.log | sed 's/^/  /'; \
			echo "check-scan-bad: the $$mode case failed as expected"; \
		fi; \
	done; \
	$(call checks_verdict,$@)

# Four-state reset
# Both resets are held for the specification's minimum length (Kamacite-NPU interfaces, Resets): core_rst_n for
# 4 apb_clk or 16 core_clk cycles, whichever is longer, and apb_rst_n for 4 apb_clk cycles. The tile takes
# one cycle of reset at its pin (Kamacite-NPU interfaces, Multiplier tile, Latency and reset).
CHECKS_RESET_DESIGN ?= designs/npu_cluster.json
CHECKS_RESET = python3 scripts/reset_xcheck.py --simulator "$(SIM_CMD)" --design $(CHECKS_RESET_DESIGN)
CHECKS_TOP_RESETS := --reset 'core_rst_n=4*apb_clk,16*core_clk' --reset 'apb_rst_n=4*apb_clk'
CHECKS_TILE_RTL ?= rtl/common/clock_gate.sv $(wildcard rtl/tile/*.sv)
CHECKS_RESET_TOP_NETLISTS ?= synth:$(BUILD)/npu_cluster/synth/npu_cluster.v:$(BUILD)/mac_tile/synth/mac_tile.v \
	place:$(BUILD)/npu_cluster/place/npu_cluster.v:$(CHECKS_TOP_TILE_NETLIST) \
	final:$(BUILD)/npu_cluster/final/npu_cluster.v:$(CHECKS_TOP_TILE_NETLIST)
CHECKS_RESET_TILE_NETLISTS ?= synth:$(BUILD)/mac_tile/synth/mac_tile.v final:$(BUILD)/mac_tile/final/mac_tile.v

reset_top = $(CHECKS_RESET) --name $(1) $(CHECKS_TOP_RESETS) --controls 6 \
	--testbench tests/reset/reset_monitor.sv --testbench tests/reset/npu_cluster_reset_tb.sv \
	--testbench-top npu_cluster_reset_tb --out $(CHECKS)/reset/$(1)

reset_tile = $(CHECKS_RESET) --name $(1) --reset 'core_rst_n=1*core_clk' --controls 1 \
	--testbench tests/reset/reset_monitor.sv --testbench tests/reset/mac_tile_reset_tb.sv \
	--testbench-top mac_tile_reset_tb --out $(CHECKS)/reset/$(1)

# Each design runs twice: from power-up with test off, and after shift with test_mode falling in the resets
CHECKS_RESET_STARTS := power-up:no_test_mode from-test:from_test_mode

check-reset-x: $(CHECKS_CELLS)
	@status=0; \
	for start in $(CHECKS_RESET_STARTS); do \
		run=$${start%%:*}; plusarg=$${start#*:}; \
		$(call reset_top,npu_cluster-rtl-$$run) --plusarg $$plusarg --design-files \
			$(addprefix --file ,$(CHECKS_MACROS) $(CHECKS_SEQUENTIAL)) || status=1; \
		$(call reset_tile,mac_tile-rtl-$$run) --plusarg $$plusarg \
			$(addprefix --file ,$(CHECKS_TILE_RTL) $(CHECKS_SEQUENTIAL)) || status=1; \
		for entry in $(CHECKS_RESET_TOP_NETLISTS); do \
			stage=$${entry%%:*}; files=$${entry#*:}; top=$${files%%:*}; tile=$${files#*:}; \
			$(call reset_top,npu_cluster-$$stage-$$run) --plusarg $$plusarg \
				$(addprefix --file ,$(CHECKS_GATE_MODELS) $(CHECKS_MACROS)) --file $$tile --file $$top || status=1; \
		done; \
		for entry in $(CHECKS_RESET_TILE_NETLISTS); do \
			stage=$${entry%%:*}; netlist=$${entry#*:}; \
			$(call reset_tile,mac_tile-$$stage-$$run) --plusarg $$plusarg \
				$(addprefix --file ,$(CHECKS_GATE_MODELS)) --file $$netlist || status=1; \
		done; \
	done; \
	$(call checks_verdict,$@)

# Dropped reset
# The copy of the RTL loses the reset of apb_pslverr's register, so the check must name apb_pslverr.
CHECKS_RESET_BAD := $(CHECKS)/reset-bad

check-reset-x-bad:
	@status=0; \
	rm -rf $(CHECKS_RESET_BAD)/rtl; \
	python3 tests/cases/reset_drop.py --design designs/npu_cluster.json --out $(CHECKS_RESET_BAD) --register pslverr || status=1; \
	if [ $$status = 0 ]; then \
		if $(call reset_top,npu_cluster-rtl-bad) --design-files --root $(CHECKS_RESET_BAD) \
			$(addprefix --file ,$(CHECKS_MACROS) $(CHECKS_SEQUENTIAL)) > $(CHECKS_RESET_BAD)/check.log 2>&1; then \
			echo "check-reset-x-bad: the copy without the reset passed"; status=1; \
		elif ! grep -qF "apb_pslverr unknown at" $(CHECKS_RESET_BAD)/check.log; then \
			echo "check-reset-x-bad: the copy failed for another reason, see $(CHECKS_RESET_BAD)/check.log"; status=1; \
		else \
			grep -E "apb_pslverr|FAIL" $(CHECKS_RESET_BAD)/check.log | sed 's/^/  /'; \
			echo "check-reset-x-bad: the copy without the reset failed as expected"; \
		fi; \
	fi; \
	$(call checks_verdict,$@)

# Flat timing
# The routed top and every tile copy are timed as one netlist on their own extracted wires, one
# corner and mode a session, since several corners in one session mix their delays.
CHECKS_FLAT = FLOW_HOME=$(FLOW_HOME) python3 scripts/flat_timing.py --router "$(PNR_CMD)" --tiles 8
CHECKS_FLAT_TOP ?= $(BUILD)/npu_cluster/final
CHECKS_FLAT_TILE ?= $(BUILD)/mac_tile/final
# A stage writes its sum only when its netlist or DEF changed, so the tile's sum dates its last real change.
CHECKS_FLAT_NETLISTS = --top-netlist $(CHECKS_FLAT_TOP)/npu_cluster.v --tile-netlist $(CHECKS_FLAT_TILE)/mac_tile.v \
	--tile-stamp $(CHECKS_FLAT_TILE)/mac_tile.sum
CHECKS_FLAT_WIRES = --top-spef $(CHECKS_FLAT_TOP)/npu_cluster.spef --tile-spef $(CHECKS_FLAT_TILE)/mac_tile.spef
CHECKS_FLAT_SESSIONS := $(foreach corner,ss ff,--session $(corner):func:constraints/npu_cluster.sdc \
	--session $(corner):shift:constraints/npu_cluster_shift.sdc)

check-flat-timing:
	@status=0; \
	$(CHECKS_FLAT) $(CHECKS_FLAT_NETLISTS) $(CHECKS_FLAT_WIRES) $(CHECKS_FLAT_SESSIONS) --out $(CHECKS)/flat_timing || status=1; \
	$(call checks_verdict,$@)

# Refused inputs
# Each case must fail, and for the reason that it was made with: a setup margin that the tiles miss,
# a tile SPEF that holds one port net alone, a top netlist with a cell that no library has, a tile
# that changed after the top's extraction, and a top SPEF that is not there.
CHECKS_FLAT_BAD := $(CHECKS)/flat_timing-bad
CHECKS_FLAT_FUNC_SS := --session ss:func:constraints/npu_cluster.sdc

# $(call flat_bad_case,NAME,OPTIONS,REASON), where an option in OPTIONS replaces the same one of the netlists
flat_bad_case = $(call refused_case,check-flat-timing-bad,$(1),$(CHECKS_FLAT) $(CHECKS_FLAT_NETLISTS) $(2) --out $(CHECKS_FLAT_BAD)/$(1),$(CHECKS_FLAT_BAD)/$(1).log,$(3))

check-flat-timing-bad:
	@status=0; \
	mkdir -p $(CHECKS_FLAT_BAD); \
	$(call flat_bad_case,tight_setup,$(CHECKS_FLAT_WIRES) --session ss:func:tests/cases/flat_timing_tight_setup.sdc,SS func: setup fails by); \
	$(call flat_bad_case,no_wires,--top-spef $(CHECKS_FLAT_TOP)/npu_cluster.spef --tile-spef tests/cases/flat_timing_no_wires.spef \
		$(CHECKS_FLAT_FUNC_SS),drivers with loads have no parasitics); \
	$(call flat_bad_case,unknown_cell,$(CHECKS_FLAT_WIRES) $(CHECKS_FLAT_FUNC_SS) \
		--top-netlist tests/cases/flat_timing_unknown_cell.v,stopped before the design was linked); \
	touch $(CHECKS_FLAT_BAD)/changed_tile.sum; \
	$(call flat_bad_case,changed_tile,$(CHECKS_FLAT_WIRES) $(CHECKS_FLAT_FUNC_SS) \
		--tile-stamp $(CHECKS_FLAT_BAD)/changed_tile.sum,the tile changed after the top's SPEF); \
	$(call flat_bad_case,missing_spef,--top-spef $(CHECKS_FLAT_BAD)/none.spef --tile-spef $(CHECKS_FLAT_TILE)/mac_tile.spef \
		$(CHECKS_FLAT_FUNC_SS),missing top SPEF); \
	$(call checks_verdict,$@)

# Worst paths
# A sign-off folder is timed again on its own netlist, SPEF and Liberty copies with the level's SDC, one
# corner and mode a session, and each session must give sign-off's own worst slack. At the top the
# paths into and out of the tile copies get tables of their own.
WORST_PATHS = python3 scripts/worst_paths.py
WORST_PATHS_OUT ?= $(CHECKS)/worst_paths
WORST_PATHS_LEVELS := mac_tile npu_cluster
TILE_SIGNOFF_DIR ?= $(BUILD)/mac_tile/so_full

# Without LEVEL both levels are read from their own so_full folders
worst-paths:
	@status=0; \
	if [ -n "$(SIGNOFF_DIR)" ] && [ -z "$(LEVEL)" ]; then echo "worst-paths: SIGNOFF_DIR needs LEVEL"; exit 1; fi; \
	for level in $(or $(LEVEL),$(WORST_PATHS_LEVELS)); do \
		case " $(WORST_PATHS_LEVELS) " in *" $$level "*) ;; \
			*) echo "worst-paths: unknown level $$level"; status=1; continue;; esac; \
		folder=$(or $(SIGNOFF_DIR),$(BUILD)/$$level/so_full); \
		boundary=""; [ $$level = npu_cluster ] && boundary='u_tile_*'; \
		$(WORST_PATHS) --level $$level --signoff $$folder --boundary "$$boundary" --out $(WORST_PATHS_OUT) || status=1; \
	done; \
	$(call checks_verdict,$@)

# Time the top with every tile copy on the tile's netlist and SPEF, for the same tables
# There is no sign-off figure of this timing, so only the reports themselves are checked.
worst-paths-flat:
	@status=0; \
	$(WORST_PATHS) --level npu_cluster --signoff $(or $(SIGNOFF_DIR),$(BUILD)/npu_cluster/so_full) --name npu_cluster_flat \
		--blocks 8 --block-signoff $(TILE_SIGNOFF_DIR) --compare none --boundary 'u_tile_*' --out $(WORST_PATHS_OUT) || status=1; \
	$(call checks_verdict,$@)

# Refused inputs
# The case holds the tile's first setup path and its sign-off figure, and is read again without the
# timer. Its copies must fail for the reason that each was made with: a report cut short, a time that
# is not a number, a sign-off figure that the report does not give, a sign-off report without the
# mode's figure, and a sign-off folder without its SPEF.
WORST_PATHS_BAD := $(CHECKS)/worst_paths-bad
WORST_PATHS_CASE := --level mac_tile --session setup:SS:func --setup-count 1

# $(call worst_bad_case,NAME,OPTIONS,REASON)
worst_bad_case = $(call refused_case,worst-paths-bad,$(1),$(WORST_PATHS) $(WORST_PATHS_CASE) $(2),$(WORST_PATHS_BAD)/$(1).log,$(3))

worst-paths-bad:
	@status=0; \
	rm -rf $(WORST_PATHS_BAD); \
	for case in good cut garbled figure no_figure no_spef; do mkdir -p $(WORST_PATHS_BAD)/$$case; cp -r tests/cases/worst_paths/. $(WORST_PATHS_BAD)/$$case; done; \
	echo "worst-paths-bad: good case"; \
	if $(WORST_PATHS) $(WORST_PATHS_CASE) --reparse --signoff $(WORST_PATHS_BAD)/good --out $(WORST_PATHS_BAD)/good \
		> $(WORST_PATHS_BAD)/good.log 2>&1; then echo "worst-paths-bad: the good case passed"; \
	else echo "worst-paths-bad: the good case failed, see $(WORST_PATHS_BAD)/good.log"; status=1; fi; \
	head -n 90 tests/cases/worst_paths/mac_tile/setup_ss_func/setup.rpt > $(WORST_PATHS_BAD)/cut/mac_tile/setup_ss_func/setup.rpt; \
	$(call worst_bad_case,cut,--reparse --signoff $(WORST_PATHS_BAD)/cut --out $(WORST_PATHS_BAD)/cut,no 'data required time' line); \
	sed -i 's/  311.434 v _18220_/  311.4x4 v _18220_/' $(WORST_PATHS_BAD)/garbled/mac_tile/setup_ss_func/setup.rpt; \
	$(call worst_bad_case,garbled,--reparse --signoff $(WORST_PATHS_BAD)/garbled --out $(WORST_PATHS_BAD)/garbled,unreadable data path line); \
	sed -i 's/0.038412/0.043412/' $(WORST_PATHS_BAD)/figure/report.json; \
	$(call worst_bad_case,figure,--reparse --signoff $(WORST_PATHS_BAD)/figure --out $(WORST_PATHS_BAD)/figure,so the inputs differ); \
	sed -i 's/setup_slack_func_SS_ns/setup_slack_SS_ns/' $(WORST_PATHS_BAD)/no_figure/report.json; \
	$(call worst_bad_case,no_figure,--reparse --signoff $(WORST_PATHS_BAD)/no_figure --out $(WORST_PATHS_BAD)/no_figure,has no figure setup_slack_func_SS_ns); \
	mkdir -p $(WORST_PATHS_BAD)/no_spef/layout; touch $(WORST_PATHS_BAD)/no_spef/layout/final.v; \
	$(call worst_bad_case,no_spef,--signoff $(WORST_PATHS_BAD)/no_spef --out $(WORST_PATHS_BAD)/no_spef/run,missing SPEF); \
	$(call checks_verdict,$@)

# Tile views against flat timing at the tiles' pins
# The top is timed again on the tiles' views from its sign-off folder, and with every tile copy flat on
# the tile's sign-off netlist and SPEF. The worst setup at SS and hold at FF into and out of the copies,
# in both modes, may read at most VIEW_BOUNDARY_LIMIT ps better on the views.
VIEW_BOUNDARY_LIMIT := 1.0
VIEW_BOUNDARY = python3 scripts/view_boundary.py --limit $(VIEW_BOUNDARY_LIMIT)
VIEW_BOUNDARY_OUT := $(CHECKS)/view_boundary
TOP_SIGNOFF_DIR ?= $(BUILD)/npu_cluster/so_full

check-view-boundary:
	@status=0; \
	$(WORST_PATHS) --level npu_cluster --signoff $(TOP_SIGNOFF_DIR) --boundary 'u_tile_*' --out $(VIEW_BOUNDARY_OUT) || status=1; \
	$(WORST_PATHS) --level npu_cluster --signoff $(TOP_SIGNOFF_DIR) --name npu_cluster_flat --blocks 8 \
		--block-signoff $(TILE_SIGNOFF_DIR) --compare none --boundary 'u_tile_*' --out $(VIEW_BOUNDARY_OUT) || status=1; \
	$(VIEW_BOUNDARY) --views $(VIEW_BOUNDARY_OUT)/npu_cluster_paths.tsv --flat $(VIEW_BOUNDARY_OUT)/npu_cluster_flat_paths.tsv \
		--table $(VIEW_BOUNDARY_OUT)/table.rst || status=1; \
	$(call checks_verdict,$@)

# Refused inputs: a view that reads hold out of a tile 2.5 ps better than flat, and a missing flat table
VIEW_BOUNDARY_BAD := $(CHECKS)/view_boundary-bad

# $(call view_bad_case,NAME,OPTIONS,REASON)
view_bad_case = $(call refused_case,check-view-boundary-bad,$(1),$(VIEW_BOUNDARY) $(2),$(VIEW_BOUNDARY_BAD)/$(1).log,$(3))

check-view-boundary-bad:
	@status=0; \
	mkdir -p $(VIEW_BOUNDARY_BAD); \
	if ! $(VIEW_BOUNDARY) --views tests/cases/view_boundary_views.tsv --flat tests/cases/view_boundary_flat.tsv \
		> $(VIEW_BOUNDARY_BAD)/good.log 2>&1; then echo "check-view-boundary-bad: the good case failed"; status=1; fi; \
	$(call view_bad_case,optimistic,--views tests/cases/view_boundary_views_optimistic.tsv --flat tests/cases/view_boundary_flat.tsv,view better by +2.5 ps (at most 1.0) FAIL); \
	$(call view_bad_case,missing,--views tests/cases/view_boundary_views.tsv --flat $(VIEW_BOUNDARY_BAD)/none.tsv,FAIL missing); \
	$(call checks_verdict,$@)

# Threshold-voltage shares
# The level's own cells are counted by flavour, with their area and their leakage at TT, in the DEF of
# every stage of both levels from placement on. A stage's DEF that is missing fails the check. A run
# with VT_SHARES_DEF counts that one DEF of VT_SHARES_LEVEL alone.
VT_SHARES = $(OPENROAD) -no_splash -no_init -exit scripts/vt_shares.tcl
VT_SHARES_LEVEL ?= npu_cluster
VT_SHARES_TILE_STAGES := place cts grt route final
VT_SHARES_TOP_STAGES := place cts grt route eco final
VT_SHARES_ENTRIES := $(if $(VT_SHARES_DEF),$(VT_SHARES_LEVEL):given:$(VT_SHARES_DEF), \
	$(foreach stage,$(VT_SHARES_TILE_STAGES),mac_tile:$(stage):$(BUILD)/mac_tile/$(stage)/mac_tile.def) \
	$(foreach stage,$(VT_SHARES_TOP_STAGES),npu_cluster:$(stage):$(BUILD)/npu_cluster/$(stage)/npu_cluster.def))
VT_SHARES_OUT ?= $(CHECKS)/vt_shares

vt-shares:
	@status=0; \
	mkdir -p $(VT_SHARES_OUT); \
	rm -f $(VT_SHARES_OUT)/table.txt; \
	for entry in $(VT_SHARES_ENTRIES); do \
		level=$${entry%%:*}; rest=$${entry#*:}; stage=$${rest%%:*}; def=$${rest#*:}; \
		log=$(VT_SHARES_OUT)/$${level}_$$stage.log; \
		echo "vt-shares: $$level $$stage"; \
		$(NPU_CLUSTER_TILE_VIEWS) LEVEL=$$level VT_DEF=$$def $(VT_SHARES) > $$log 2>&1 || status=1; \
		grep -v '^\[INFO\|^vt_shares: read' $$log | sed 's/^/  /'; \
		line=$$(grep '^vt_shares: [0-9]* cells' $$log) || { line="FAIL, see $$log"; status=1; }; \
		echo "$$level $$stage: $${line#vt_shares: }" >> $(VT_SHARES_OUT)/table.txt; \
	done; \
	cat $(VT_SHARES_OUT)/table.txt; \
	$(call checks_verdict,$@)

# Refused inputs: a DEF with a buffer of the kit's SRAM flavour, a DEF that is not there, and the same
# missing DEF as a stage of the whole count, whose table must name it
# The cases hold no macro, so they are read as the tile, whose settings need no views.
VT_SHARES_BAD := $(CHECKS)/vt_shares-bad
VT_SHARES_AGAIN = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) vt-shares VT_SHARES_LEVEL=mac_tile

# $(call vt_bad_case,NAME,DEF,REASON)
vt_bad_case = $(call refused_case,vt-shares-bad,$(1),LEVEL=mac_tile VT_DEF=$(2) $(VT_SHARES),$(VT_SHARES_BAD)/$(1).log,$(3))

vt-shares-bad:
	@status=0; \
	mkdir -p $(VT_SHARES_BAD); \
	$(call vt_bad_case,unknown_flavour,tests/cases/vt_shares_unknown_flavour.def,u_sram (BUFx2_ASAP7_75t_SRAM)); \
	$(call vt_bad_case,missing_def,$(VT_SHARES_BAD)/none.def,FAIL cannot read $(VT_SHARES_BAD)/none.def); \
	$(call refused_case,vt-shares-bad,missing_stage,$(VT_SHARES_AGAIN) VT_SHARES_DEF=$(VT_SHARES_BAD)/none.def \
		VT_SHARES_OUT=$(VT_SHARES_BAD)/missing_stage,$(VT_SHARES_BAD)/missing_stage.log,mac_tile given: FAIL); \
	$(call checks_verdict,$@)

# Spare cells
# Each level's final DEF is held to the spare rules, against the DEF of the place stage, which placed
# and fixed the spares. The top's settings name the tile's views, so they are given to both levels.
# A metal-only change's DEF is checked with its pin edit list, which names the spares that it uses:
# make check-spares CHECK_SPARES_LEVELS=npu_cluster SPARES_DEF=DEF SPARES_PLACED_DEF=DEF SPARES_USED=LIST
CHECK_SPARES = $(OPENROAD) -no_splash -no_init -exit scripts/check_spares.tcl
CHECK_SPARES_LEVELS := mac_tile npu_cluster
CHECK_SPARES_OUT := $(CHECKS)/spares
SPARES_DEF :=
SPARES_PLACED_DEF :=
SPARES_USED :=

# $(call check_spares_run,LEVEL,DEF,PLACED_DEF,USED_LIST) is the check's command line
check_spares_run = $(NPU_CLUSTER_TILE_VIEWS) LEVEL=$(1) SPARES_DEF=$(2) SPARES_PLACED_DEF=$(3) SPARES_USED=$(4) $(CHECK_SPARES)

# $(call check_spares_level,LEVEL,DEF,PLACED_DEF,USED_LIST,LOG)
check_spares_level = $(call check_spares_run,$(1),$(2),$(3),$(4)) > $(5) 2>&1 || status=1; \
	grep -v '^\[INFO' $(5)

CHECK_SPARES_ONE_LEVEL := $(and $(SPARES_DEF)$(SPARES_PLACED_DEF)$(SPARES_USED),$(word 2,$(CHECK_SPARES_LEVELS)))

check-spares:
	$(if $(CHECK_SPARES_ONE_LEVEL),$(error check-spares: SPARES_DEF, SPARES_PLACED_DEF and SPARES_USED are one level's, so give one level in CHECK_SPARES_LEVELS))
	@status=0; \
	mkdir -p $(CHECK_SPARES_OUT); \
	$(foreach level,$(CHECK_SPARES_LEVELS),$(call check_spares_level,$(level),$(or $(SPARES_DEF),$(BUILD)/$(level)/final/$(level).def),$(strip \
		$(or $(SPARES_PLACED_DEF),$(BUILD)/$(level)/place/$(level).def)),$(SPARES_USED),$(CHECK_SPARES_OUT)/$(level).log);) \
	$(call checks_verdict,$@)

# Refused inputs: the tile's final DEF with spare group 1 taken out, and with one spare input on no net,
# and the top's with the APB side's spare flops clocked from core_clk.
# The used-spare cases run on the top's final DEF with one spare buffer put in front of a load of a
# logic net near it. The case script finds both by query and writes the pin edit list and its choice
# into the case folder, so the cases follow whatever top the build holds. The changed DEF must pass with
# the list, and be refused without it, with the buffer's input back on its tie net, and with an unused
# gate of its group joined to the buffer's net.
CHECK_SPARES_BAD := $(CHECKS)/spares-bad
CHECK_SPARES_EDITS := $(CHECK_SPARES_BAD)/used_spares.csv
CHECK_SPARES_CHOICE := $(CHECK_SPARES_BAD)/used_choice.txt

# $(call spares_break,LEVEL,MODE,DEF) writes the case's DEF as $(CHECK_SPARES_BAD)/MODE.def
spares_break = $(NPU_CLUSTER_TILE_VIEWS) LEVEL=$(1) CASE_MODE=$(2) CASE_DEF=$(3) CASE_EDITS=$(CHECK_SPARES_EDITS) \
	CASE_CHOICE=$(CHECK_SPARES_CHOICE) CASE_OUT=$(CHECK_SPARES_BAD)/$(2).def \
	$(OPENROAD) -no_splash -no_init -exit tests/cases/check_spares_break.tcl > $(CHECK_SPARES_BAD)/$(2)_case.log 2>&1 || \
	{ echo "check-spares-bad: the $(2) case was not made, see $(CHECK_SPARES_BAD)/$(2)_case.log"; status=1; }

# $(call spares_bad_case,LEVEL,NAME,DEF,USED_LIST,REASON)
spares_bad_case = $(call refused_case,check-spares-bad,$(2),$(call check_spares_run,$(1),$(3),$(BUILD)/$(1)/place/$(1).def,$(4)),$(strip \
	$(CHECK_SPARES_BAD)/$(2).log),$(5))

check-spares-bad:
	@status=0; \
	mkdir -p $(CHECK_SPARES_BAD); \
	$(call spares_break,mac_tile,group_removed,$(BUILD)/mac_tile/final/mac_tile.def); \
	$(call spares_break,mac_tile,input_open,$(BUILD)/mac_tile/final/mac_tile.def); \
	$(call spares_bad_case,mac_tile,group_removed,$(CHECK_SPARES_BAD)/group_removed.def,,groups missing from the final DEF: 1); \
	$(call spares_bad_case,mac_tile,input_open,$(CHECK_SPARES_BAD)/input_open.def,,spare_1_nand2_0/B on no net); \
	$(call spares_break,npu_cluster,clock_moved,$(BUILD)/npu_cluster/final/npu_cluster.def); \
	$(call spares_bad_case,npu_cluster,clock_moved,$(CHECK_SPARES_BAD)/clock_moved.def,,FAIL farthest apb_clk register); \
	rm -f $(CHECK_SPARES_EDITS) $(CHECK_SPARES_CHOICE) $(CHECK_SPARES_BAD)/used_chosen.def; \
	$(call spares_break,npu_cluster,used_chosen,$(BUILD)/npu_cluster/final/npu_cluster.def); \
	if [ -f $(CHECK_SPARES_CHOICE) ]; then \
		grep '^case:' $(CHECK_SPARES_BAD)/used_chosen_case.log | sed 's/^/  /'; \
		spare=$$(sed -n 's/^spare //p' $(CHECK_SPARES_CHOICE)); \
		tie=$$(sed -n 's/^tie //p' $(CHECK_SPARES_CHOICE)); \
		net=$$(sed -n 's/^net //p' $(CHECK_SPARES_CHOICE)); \
		unused=$$(sed -n 's/^unused //p' $(CHECK_SPARES_CHOICE)); \
		echo "check-spares-bad: listed case"; \
		if $(call check_spares_run,npu_cluster,$(CHECK_SPARES_BAD)/used_chosen.def,$(strip \
			$(BUILD)/npu_cluster/place/npu_cluster.def),$(CHECK_SPARES_EDITS)) > $(CHECK_SPARES_BAD)/listed.log 2>&1; then \
			grep -F -e "spares used by" -e "used spares joined" $(CHECK_SPARES_BAD)/listed.log | cut -c1-160 | sed 's/^/  /'; \
			echo "check-spares-bad: the listed case passed as expected"; \
		else \
			echo "check-spares-bad: the listed case failed, see $(CHECK_SPARES_BAD)/listed.log"; status=1; \
		fi; \
		$(call spares_bad_case,npu_cluster,list_missing,$(CHECK_SPARES_BAD)/used_chosen.def,,$(strip \
			1 spare inputs not held by a tie cell: $$spare/A on $$net)); \
		$(call spares_break,npu_cluster,used_tied,$(CHECK_SPARES_BAD)/used_chosen.def); \
		$(call spares_bad_case,npu_cluster,used_tied,$(CHECK_SPARES_BAD)/used_tied.def,$(CHECK_SPARES_EDITS),$(strip \
			1 used spare pins not as $(CHECK_SPARES_EDITS) gives: $$spare/A on $$tie)); \
		$(call spares_break,npu_cluster,unused_joined,$(CHECK_SPARES_BAD)/used_chosen.def); \
		$(call spares_bad_case,npu_cluster,unused_joined,$(CHECK_SPARES_BAD)/unused_joined.def,$(CHECK_SPARES_EDITS),$(strip \
			1 spare inputs not held by a tie cell: $$unused/A on $$net)); \
	else \
		grep -e '^case:' -e '^Error' $(CHECK_SPARES_BAD)/used_chosen_case.log | cut -c1-160 | sed 's/^/  /'; \
		echo "check-spares-bad: no spare buffer and logic net chosen in the top's final DEF, so the used-spare cases cannot run"; \
		status=1; \
	fi; \
	$(call checks_verdict,$@)

# All of them, each run to its end
CHECKS_TARGETS := check-scan-tile check-scan-top check-scan-bad check-reset-x check-reset-x-bad \
	check-flat-timing check-flat-timing-bad worst-paths worst-paths-bad check-view-boundary check-view-boundary-bad \
	check-spares check-spares-bad

checks:
	@status=0; failed=""; \
	for target in $(CHECKS_TARGETS); do \
		echo "checks: $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status = 0 ]; then echo "checks: PASS"; else echo "checks: FAIL ($${failed# })"; fi; exit $$status

.PHONY: checks $(CHECKS_TARGETS) worst-paths-flat vt-shares vt-shares-bad
