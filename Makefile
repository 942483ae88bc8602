# Kamacite-NPU implementation

BUILD := build
SIGNOFF ?= signoff
OPENROAD ?= openroad
STA ?= sta
CONVERT ?= convert

.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := handoff

help:
	@echo "Targets by level and stage:"
	@echo "  mac_tile-synth mac_tile-floorplan mac_tile-place mac_tile-picture"
	@echo "  mac_tile-check-floorplan mac_tile-check-floorplan-bad mac_tile-equiv mac_tile-early mac_tile"
	@echo "  mac_tile-cts mac_tile-grt mac_tile-route mac_tile-final mac_tile-final-picture mac_tile-views"
	@echo "  mac_tile-checks mac_tile-checks-bad mac_tile-check-congestion-bad mac_tile-check-digests mac_tile-check-digests-bad mac_tile-signoff"
	@echo "  npu_cluster-synth npu_cluster-floorplan npu_cluster-place npu_cluster-picture npu_cluster-bumps"
	@echo "  npu_cluster-check-floorplan npu_cluster-check-floorplan-bad npu_cluster-early npu_cluster"
	@echo "  npu_cluster-cts npu_cluster-grt npu_cluster-route npu_cluster-final npu_cluster-final-picture npu_cluster-floorplan-picture npu_cluster-views"
	@echo "  npu_cluster-signoff"
	@echo "Hand-off views into build/handoff, the default goal:"
	@echo "  mac_tile-handoff npu_cluster-handoff handoff handoff-check-bad handoff-check-gds-bad handoff-timing handoff-timing-bad"
	@echo "  pin-tables pin-tables-check pin-tables-check-bad outline-tables outline-tables-check outline-tables-check-bad view-timing"
	@echo "Landing checks, sign-off and the project's own checks:"
	@echo "  test signoff checks"

# Content keys
# $(call content_key,NAME,FILES,WORDS) names a file under build/keys whose time moves only when the
# content of FILES or the WORDS change, so a stage that depends on it is not redone for a mere touch.
content_key = $(shell mkdir -p $(BUILD)/keys && \
	{ md5sum $(2) 2>&1; echo '$(3)'; } | md5sum > $(BUILD)/keys/$(1).new && \
	if cmp -s $(BUILD)/keys/$(1).new $(BUILD)/keys/$(1); then rm $(BUILD)/keys/$(1).new; \
	else mv $(BUILD)/keys/$(1).new $(BUILD)/keys/$(1); fi; echo $(BUILD)/keys/$(1))

# $(call product_key,NAME,FILES,WORDS) is the same key for a file list that holds build products, such
# as the tile's views under the top. A rule writes it once FILES are made, not the parse. A sub-make
# parses again after the products exist, so a key taken at parse time before they did would move in the
# middle of a build and redo every stage behind it. The rule runs at every make, and the key's time
# still moves only when its content does. Its lines also run under make -n, which then shows the
# stages that the key would really redo.
product_key = $(eval $(call product_key_rule,$(1),$(2),$(3)))$(BUILD)/keys/$(1)

define product_key_rule
$(BUILD)/keys/$(1): $(2) FORCE
	+@mkdir -p $$(@D) && { md5sum $(2) 2>&1; echo '$(subst $$,$$$$,$(3))'; } | md5sum > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

.PHONY: FORCE

# Run a stage's command with its output in a log, and show the end of the log if it fails
# $(call logged,LOG,COMMAND)
logged = mkdir -p $(dir $(1)) && echo "$(2)" > $(1) && ( $(2) ) >> $(1) 2>&1 || { tail -30 $(1); echo "failed: see $(1)"; exit 1; }

# Wire extraction of the routed stages, in the open tool whose extraction sign-off runs
export FLOW_EXTRACT := $(OPENROAD) -no_splash -no_init -exit -threads 1
EXTRACT_FILES := flow/common/level.tcl flow/common/extract.tcl flow/common/corner.tcl
EXTRACT_VERSION := $(shell $(OPENROAD) -version 2>&1 | head -1)

# Time each mode of a final stage at each corner in a session of its own, as sign-off does
# $(call corner_timing,LEVEL,FOLDER,VARIABLES)
corner_timing = for mode in func shift; do for corner in ss ff; do \
	$(call logged,$(2)/corners/$${mode}_$${corner}.log,$(3) LEVEL=$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
		STAGE_IN=$(2)/$(1).odb STAGE_OUT=$(2) $(PNR_CMD) flow/common/corner.tcl) || exit 1; done; done; \
	cat $(2)/corners/*.txt

include tools/tools.mk
include flow/mac_tile/mac_tile.mk
include flow/npu_cluster/npu_cluster.mk
include flow/handoff.mk
include scripts/checks.mk
include ci.mk

.PHONY: help
