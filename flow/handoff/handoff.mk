# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels, read back
# ----------------------------------------------------------------------------
# Included by the Makefile, or run alone from the repository's root with
#   make -f flow/handoff/handoff.mk BUILD=... HANDOFF_DIR=... handoff
# The views are taken from each level's final files as they stand. No target
# here depends on a flow target, so nothing is rebuilt, and a missing file
# stops the copy with its name.

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# ============================================================================
# Settings
# ============================================================================
BUILD            ?= build
TILE             ?= $(BUILD)/rast_tile
TOP              ?= $(BUILD)/rast_top
HANDOFF_TOP      ?= $(TOP)
FLOW_HOME        ?= /opt/orfs/flow
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_NEGATIVE ?= $(BUILD)/handoff_negative
HANDOFF_SOURCE   ?= .
HANDOFF_CORNERS  ?= ss ff
HANDOFF_THREADS  ?= 2
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)

export FLOW_HOME

HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_CHECK    := CORNERS="$(HANDOFF_CORNERS)" THREADS=$(HANDOFF_THREADS) \
                    PYTHON=$(HANDOFF_PYTHON) bash flow/handoff/check.sh

# ============================================================================
# Files
# ============================================================================
# Final files of each level, each with its name in the hand-off
HANDOFF_FILES := \
    $(TILE)/6_final.gds          rast_tile/rast_tile.gds \
    $(TILE)/views/rast_tile.lef  rast_tile/rast_tile.lef \
    $(TILE)/6_final.v            rast_tile/rast_tile.v \
    $(HANDOFF_TOP)/6_final.gds   rast_top/rast_top.gds \
    $(HANDOFF_TOP)/6_final.v     rast_top/rast_top.v \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(TILE)/views/rast_tile.$(corner).lib  rast_tile/rast_tile.$(corner).lib \
        $(TILE)/6_final.$(corner).spef         rast_tile/rast_tile.$(corner).spef \
        $(HANDOFF_TOP)/6_final.$(corner).spef  rast_top/rast_top.$(corner).spef)

# Read for the constraints and not handed off
HANDOFF_INPUTS := $(TILE)/6_final.odb $(HANDOFF_TOP)/6_final.odb \
    $(foreach level,rast_tile rast_top,$(foreach mode,func shift, \
        $(HANDOFF_SOURCE)/constraints/$(level).$(mode).sdc))

# ============================================================================
# Hand-off
# ============================================================================
.PHONY: handoff handoff-negative

# Flattened constraints of one level and mode, with the slack they give
# $(call handoff_sdc,LEVEL,LEVEL_DIR,MODE)
define handoff_sdc
@echo "handoff $(1) $(3) constraints"
@LEVEL=$(1) BUILD_DIR=$(2) TILE_VIEWS=$(HANDOFF_DIR)/rast_tile CORNERS="$(HANDOFF_CORNERS)" \
    THREADS=$(HANDOFF_THREADS) MODE=$(3) SDC=$(HANDOFF_SOURCE)/constraints/$(1).$(3).sdc \
    OUT=$(HANDOFF_DIR)/$(1)/$(1).$(3).sdc SLACK=$(HANDOFF_DIR)/logs/$(1).$(3).slack \
    $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$(1)_$(3).log 2>&1 \
    || (tail -n 20 $(HANDOFF_DIR)/logs/sdc_$(1)_$(3).log; echo "handoff: $(1) $(3) constraints failed"; exit 1)
endef

handoff:
	@bash flow/handoff/collect.sh $(HANDOFF_DIR) $(HANDOFF_FILES) $(foreach input,$(HANDOFF_INPUTS),$(input) -)
	$(call handoff_sdc,rast_tile,$(TILE),func)
	$(call handoff_sdc,rast_tile,$(TILE),shift)
	$(call handoff_sdc,rast_top,$(HANDOFF_TOP),func)
	$(call handoff_sdc,rast_top,$(HANDOFF_TOP),shift)
	@$(HANDOFF_CHECK) $(HANDOFF_DIR)
	@bash flow/handoff/manifest.sh $(HANDOFF_DIR) $(HANDOFF_SOURCE)

# ============================================================================
# Negative run
# ============================================================================
# A copy of the checked hand-off with the first corner's tile Liberty cut in
# half, the top GDS left out and the tile's shift constraints without their
# propagated clock must fail the read-back on each, and a level folder
# without its final files must stop the hand-off before any copy.
HANDOFF_CUT_LIB := rast_tile/rast_tile.$(firstword $(HANDOFF_CORNERS)).lib

handoff-negative:
	@test -s $(HANDOFF_DIR)/MANIFEST.tsv \
	    || (echo "handoff-negative: no checked hand-off in $(HANDOFF_DIR), run make handoff first"; exit 1)
	@rm -rf $(HANDOFF_NEGATIVE)
	@mkdir -p $(HANDOFF_NEGATIVE)/views/rast_tile $(HANDOFF_NEGATIVE)/views/rast_top \
	    $(HANDOFF_NEGATIVE)/views/logs $(HANDOFF_NEGATIVE)/empty
	@for file in $(HANDOFF_DIR)/rast_tile/* $(HANDOFF_DIR)/rast_top/* $(HANDOFF_DIR)/logs/*.slack; do \
	    ln -s "$$(realpath "$$file")" "$(HANDOFF_NEGATIVE)/views/$${file#$(HANDOFF_DIR)/}"; \
	done
	@rm $(HANDOFF_NEGATIVE)/views/$(HANDOFF_CUT_LIB) $(HANDOFF_NEGATIVE)/views/rast_top/rast_top.gds \
	    $(HANDOFF_NEGATIVE)/views/rast_tile/rast_tile.shift.sdc
	@head -c $$(($$(stat -c %s $(HANDOFF_DIR)/$(HANDOFF_CUT_LIB)) / 2)) $(HANDOFF_DIR)/$(HANDOFF_CUT_LIB) \
	    > $(HANDOFF_NEGATIVE)/views/$(HANDOFF_CUT_LIB)
	@grep -v '^set_propagated_clock' $(HANDOFF_DIR)/rast_tile/rast_tile.shift.sdc \
	    > $(HANDOFF_NEGATIVE)/views/rast_tile/rast_tile.shift.sdc
	@if $(HANDOFF_CHECK) $(HANDOFF_NEGATIVE)/views > $(HANDOFF_NEGATIVE)/check.log 2>&1; then \
	    cat $(HANDOFF_NEGATIVE)/check.log; echo "read-back passed the faulted copy"; exit 1; \
	fi
	@grep -E '^READBACK FAIL missing rast_top/rast_top.gds$$' $(HANDOFF_NEGATIVE)/check.log
	@grep -E '^READBACK FAIL rast_top gds: unreadable' $(HANDOFF_NEGATIVE)/check.log
	@grep -m 1 -E '^READBACK FAIL rast_tile func: tile Liberty $(firstword $(HANDOFF_CORNERS)) unreadable' \
	    $(HANDOFF_NEGATIVE)/check.log
	@grep -m 1 -E '^READBACK FAIL rast_tile shift: SDC shift at [a-z]+ gives' $(HANDOFF_NEGATIVE)/check.log
	@if $(MAKE) --no-print-directory -f flow/handoff/handoff.mk handoff TILE=$(HANDOFF_NEGATIVE)/empty \
	        HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF_NEGATIVE)/collect HANDOFF_SOURCE=$(HANDOFF_SOURCE) \
	        > $(HANDOFF_NEGATIVE)/collect.log 2>&1; then \
	    cat $(HANDOFF_NEGATIVE)/collect.log; echo "hand-off passed without the tile's files"; exit 1; \
	fi
	@grep -E '^handoff: missing $(HANDOFF_NEGATIVE)/empty/6_final.gds' $(HANDOFF_NEGATIVE)/collect.log
	@test ! -e $(HANDOFF_NEGATIVE)/collect || (echo "hand-off copied files with inputs missing"; exit 1)
	@echo "hand-off rejected the cut Liberty, the missing GDS, the changed constraints and the missing tile files"
