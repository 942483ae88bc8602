# Kamacite-NPU implementation

BUILD := build
SIGNOFF ?= signoff
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.SUFFIXES:

help:
	@echo "Targets by level and stage:"
	@echo "  mac_tile-synth mac_tile-floorplan mac_tile-place mac_tile-picture"
	@echo "  mac_tile-check-floorplan mac_tile-check-floorplan-bad mac_tile-equiv mac_tile-early mac_tile"
	@echo "  mac_tile-cts mac_tile-grt mac_tile-route mac_tile-final mac_tile-final-picture mac_tile-views"
	@echo "  mac_tile-checks mac_tile-checks-bad mac_tile-check-congestion-bad mac_tile-signoff"

# Content keys
# $(call content_key,NAME,FILES,WORDS) names a file under build/keys whose time moves only when the
# content of FILES or the WORDS change, so a stage that depends on it is not redone for a mere touch.
content_key = $(shell mkdir -p $(BUILD)/keys && \
	{ md5sum $(2) 2>&1; echo '$(3)'; } | md5sum > $(BUILD)/keys/$(1).new && \
	if cmp -s $(BUILD)/keys/$(1).new $(BUILD)/keys/$(1); then rm $(BUILD)/keys/$(1).new; \
	else mv $(BUILD)/keys/$(1).new $(BUILD)/keys/$(1); fi; echo $(BUILD)/keys/$(1))

# Run a stage's command with its output in a log, and show the end of the log if it fails
# $(call logged,LOG,COMMAND)
logged = mkdir -p $(dir $(1)) && echo "$(2)" > $(1) && ( $(2) ) >> $(1) 2>&1 || { tail -30 $(1); echo "failed: see $(1)"; exit 1; }

include tools/tools.mk
include flow/mac_tile/mac_tile.mk
include flow/npu_cluster/npu_cluster.mk
include scripts/checks.mk
include ci.mk

.PHONY: help
