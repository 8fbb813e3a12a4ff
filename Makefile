# ----------------------------------------------------------------------------
# Makefile
# Riberry-RAST build from RTL to placed tile
# ----------------------------------------------------------------------------
# Each stage has a key listing the content hash of its inputs (key.sh). The
# key is rewritten only when that content changes, so a fresh checkout reuses
# the build under build/ and a changed script, constraint, RTL file or
# upstream database reruns exactly the stages after it.

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# ============================================================================
# Settings
# ============================================================================
THREADS        ?= 4
BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow
RTL_PARAMETERS ?=
ABC_SCRIPT     ?= $(FLOW_HOME)/scripts/abc_speed.script

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit
KEY      := flow/common/key.sh

export FLOW_HOME THREADS ABC_SCRIPT

# ============================================================================
# Sources
# ============================================================================
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_TILE   := $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

SYNTH_SCRIPTS := flow/common/kit.tcl flow/synth/synth.tcl
FLOW_SCRIPTS  := flow/common/kit.tcl flow/common/openroad.tcl flow/common/settings.tcl
TILE_SDC      := constraints/rast_tile.func.sdc constraints/rast_tile.shift.sdc \
                 constraints/rast_tile.ports.sdc constraints/derates.sdc
TOP_SDC       := constraints/rast_top.func.sdc constraints/rast_top.shift.sdc \
                 constraints/rast_top.ports.sdc constraints/derates.sdc

TILE := $(BUILD)/rast_tile
TOP  := $(BUILD)/rast_top

# Run one tool with its log in the level's logs folder
# $(call run,LEVEL_DIR,STAGE,COMMAND)
define run
@mkdir -p $(1)/logs
@echo "$(notdir $(1)) $(2)"
@if ! /usr/bin/time -f '$(2): %e s, %M kB peak' env $(3) > $(1)/logs/$(2).log 2>&1; then \
	    tail -n 30 $(1)/logs/$(2).log; echo "$(2) failed, log in $(1)/logs/$(2).log"; exit 1; \
	fi; \
	tail -n 1 $(1)/logs/$(2).log
endef

.PHONY: latency all tile synth-tile floorplan-tile pdn-tile place-tile views-tile image-tile \
        cts-tile grt-tile route-tile final-tile gds-tile handoff-tile \
        synth-top synth lint check-floorplan check-floorplan-negative ci FORCE

all: place-tile views-tile synth-top

FORCE:

# ============================================================================
# Tile
# ============================================================================
# views-tile writes quick views of the placed tile for CI (views_place).
# The hand-off views in views/ come from the routed tile and its extracted
# parasitics, and handoff-tile builds them with the GDS.
synth-tile:     $(TILE)/1_synth.v
floorplan-tile: $(TILE)/2_floorplan.odb
pdn-tile:       $(TILE)/2_pdn.odb
place-tile:     $(TILE)/3_place.odb
cts-tile:       $(TILE)/4_cts.odb
grt-tile:       $(TILE)/5_grt.odb
route-tile:     $(TILE)/5_route.odb
final-tile:     $(TILE)/6_final.odb
gds-tile:       $(TILE)/6_final.gds
views-tile:     $(TILE)/views_place/rast_tile.lef \
                $(TILE)/views_place/rast_tile.ss.lib \
                $(TILE)/views_place/rast_tile.tt.lib \
                $(TILE)/views_place/rast_tile.ff.lib
handoff-tile:   $(TILE)/6_final.gds \
                $(TILE)/views/rast_tile.lef \
                $(TILE)/views/rast_tile.ss.lib \
                $(TILE)/views/rast_tile.tt.lib \
                $(TILE)/views/rast_tile.ff.lib
tile: handoff-tile

TILE_ENV     := LEVEL=rast_tile BUILD_DIR=$(TILE)
TILE_FIGURES := flow/tile/figures.tcl

$(TILE)/1_synth.key: FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(SYNTH_SCRIPTS) $(ABC_SCRIPT) $(RTL_COMMON) $(RTL_TILE) -- \
	    "files $(RTL_COMMON) $(RTL_TILE)" "parameters $(RTL_PARAMETERS)" "abc $(ABC_SCRIPT)"

$(TILE)/1_synth.v: $(TILE)/1_synth.key
	$(call run,$(TILE),1_synth,LEVEL=rast_tile OUT_DIR=$(TILE) \
	    RTL_FILES="$(RTL_COMMON) $(RTL_TILE)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	    $(YOSYS) -c flow/synth/synth.tcl)
	@cat $(TILE)/1_synth.vt.txt

$(TILE)/2_floorplan.key: $(TILE)/1_synth.v FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) flow/tile/floorplan.tcl $(TILE_SDC) $<

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.key
	$(call run,$(TILE),2_floorplan,$(TILE_ENV) $(OPENROAD) flow/tile/floorplan.tcl)
	@grep -E '^(synthesized|scan|core|die|M6 band)' $(TILE)/logs/2_floorplan.log

$(TILE)/2_pdn.key: $(TILE)/2_floorplan.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) flow/tile/pdn.tcl $<

$(TILE)/2_pdn.odb: $(TILE)/2_pdn.key
	$(call run,$(TILE),2_pdn,$(TILE_ENV) $(OPENROAD) flow/tile/pdn.tcl)

$(TILE)/3_place.key: $(TILE)/2_pdn.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) flow/common/scan_chains.tcl flow/tile/place.tcl $(TILE_SDC) $<

$(TILE)/3_place.odb: $(TILE)/3_place.key
	$(call run,$(TILE),3_place,$(TILE_ENV) $(OPENROAD) flow/tile/place.tcl)
	@cat $(TILE)/reports/3_place.summary.txt

# Clock tree, then routing judged at global route before detailed route
$(TILE)/4_cts.key: $(TILE)/3_place.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) $(TILE_FIGURES) flow/tile/cts.tcl $(TILE_SDC) $<

$(TILE)/4_cts.odb: $(TILE)/4_cts.key
	$(call run,$(TILE),4_cts,$(TILE_ENV) $(OPENROAD) flow/tile/cts.tcl)
	@grep '^4_cts: setup' $(TILE)/logs/4_cts.log

$(TILE)/5_grt.key: $(TILE)/4_cts.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) $(TILE_FIGURES) flow/tile/grt.tcl $(TILE_SDC) $<

$(TILE)/5_grt.odb: $(TILE)/5_grt.key
	$(call run,$(TILE),5_grt,$(TILE_ENV) $(OPENROAD) flow/tile/grt.tcl)
	@cat $(TILE)/reports/5_grt.summary.txt

$(TILE)/5_route.key: $(TILE)/5_grt.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) $(TILE_FIGURES) flow/tile/route.tcl $(TILE_SDC) $<

$(TILE)/5_route.odb: $(TILE)/5_route.key
	$(call run,$(TILE),5_route,$(TILE_ENV) $(OPENROAD) flow/tile/route.tcl)
	@grep '^5_route: [0-9]* router' $(TILE)/logs/5_route.log

# Final database, netlist, constraints and parasitics
$(TILE)/6_final.key: $(TILE)/5_route.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) $(TILE_FIGURES) flow/tile/finish.tcl $(TILE_SDC) $<

$(TILE)/6_final.odb: $(TILE)/6_final.key
	$(call run,$(TILE),6_final,$(TILE_ENV) $(OPENROAD) flow/tile/finish.tcl)
	@cat $(TILE)/reports/6_final.summary.txt

$(TILE)/6_final.def $(TILE)/6_final.ss.spef $(TILE)/6_final.tt.spef $(TILE)/6_final.ff.spef: $(TILE)/6_final.odb

$(TILE)/6_final.gds.key: $(TILE)/6_final.def FORCE
	@$(KEY) $@ flow/tile/gds.sh $<

$(TILE)/6_final.gds: $(TILE)/6_final.gds.key
	$(call run,$(TILE),6_gds,$(TILE_ENV) bash flow/tile/gds.sh)

# Views for the top, one corner a session
# $(call tile_views,FOLDER,STAGE)
define tile_views
$(1)/rast_tile.%.key: $(TILE)/$(2).odb FORCE
	@mkdir -p $$(@D)
	@$$(KEY) $$@ $$(FLOW_SCRIPTS) flow/tile/views.tcl $$(TILE_SDC) $$< \
	    $$(wildcard $(TILE)/$(2).$$*.spef) -- "corner $$*" "stage $(2)"

$(1)/rast_tile.%.lib: $(1)/rast_tile.%.key
	$$(call run,$$(TILE),views_$(2)_$$*,$$(TILE_ENV) STAGE=$(2) VIEWS_DIR=$(1) \
	    CORNERS=$$* VIEW=liberty $$(OPENROAD) flow/tile/views.tcl)

$(1)/rast_tile.lef: $(1)/rast_tile.abstract.key
	$$(call run,$$(TILE),views_$(2)_lef,$$(TILE_ENV) STAGE=$(2) VIEWS_DIR=$(1) \
	    CORNERS=ss VIEW=lef $$(OPENROAD) flow/tile/views.tcl)
endef

# Picture of the routed tile, committed with the records
image-tile: doc/images/rast_tile_routed.png

$(TILE)/image.key: $(TILE)/6_final.odb FORCE
	@$(KEY) $@ flow/tile/image.tcl $<

doc/images/rast_tile_routed.png: $(TILE)/image.key
	$(call run,$(TILE),image,$(TILE_ENV) IMAGE=$@ $(OPENROAD) flow/tile/image.tcl)

$(eval $(call tile_views,$(TILE)/views_place,3_place))
$(eval $(call tile_views,$(TILE)/views,6_final))

# ============================================================================
# Top
# ============================================================================
# Synthesis of the top is here. Its floorplan, grid and placement are in
# flow/top/top.mk, which builds on $(TOP)/1_synth.v, the tile views, TOP_ENV,
# TOP_SDC and the run macro above.
synth-top: $(TOP)/1_synth.v

TOP_ENV := LEVEL=rast_top BUILD_DIR=$(TOP) TILE_VIEWS=$(TILE)/views

$(TOP)/1_synth.key: FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(SYNTH_SCRIPTS) $(ABC_SCRIPT) $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) -- \
	    "files $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)" "parameters $(RTL_PARAMETERS)" "abc $(ABC_SCRIPT)"

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	$(call run,$(TOP),1_synth,LEVEL=rast_top OUT_DIR=$(TOP) \
	    RTL_FILES="$(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	    $(YOSYS) -c flow/synth/synth.tcl)
	@cat $(TOP)/1_synth.vt.txt

-include flow/top/top.mk
-include flow/common/eco.mk
-include flow/eco/drained.mk

synth: synth-tile synth-top

# ============================================================================
# Checks
# ============================================================================
check-floorplan: $(TILE)/3_place.odb
	$(call run,$(TILE),check_floorplan,$(TILE_ENV) \
	    $(OPENROAD) flow/check/floorplan_check.tcl)
	@grep -E "^(PASS|FAIL)|^floorplan check" $(TILE)/logs/check_floorplan.log

# A copy of the placed tile with one pin moved to the south edge and one
# chain link cut must fail both checks
check-floorplan-negative: $(TILE)/3_place.odb
	$(call run,$(TILE),check_negative_prepare,$(TILE_ENV) \
	    $(OPENROAD) flow/check/move_pin.tcl)
	@if $(TILE_ENV) CHECK_DB=$(TILE)/check/moved_pin.odb \
	        $(OPENROAD) flow/check/floorplan_check.tcl \
	        > $(TILE)/logs/check_negative.log 2>&1; then \
	    cat $(TILE)/logs/check_negative.log; \
	    echo "floorplan check passed a tile with a pin on the south edge"; exit 1; \
	fi
	@grep -E '^FAIL  pin_sides .*bc_valid' $(TILE)/logs/check_negative.log
	@grep -E '^FAIL  scan_chain ' $(TILE)/logs/check_negative.log
	@echo "floorplan check rejected the moved pin and the cut chain"

lint:
	$(call run,$(BUILD)/lint,rast_tile,LEVEL=rast_tile RTL_FILES="$(RTL_COMMON) $(RTL_TILE)" \
	    $(YOSYS) -c flow/synth/lint.tcl)
	@grep -E ': (warning|error):|^Build ' $(BUILD)/lint/logs/rast_tile.log || true
	$(call run,$(BUILD)/lint,rast_top,LEVEL=rast_top RTL_FILES="$(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)" \
	    $(YOSYS) -c flow/synth/lint.tcl)
	@grep -E ': (warning|error):|^Build ' $(BUILD)/lint/logs/rast_top.log || true

# ============================================================================
# Latency to the first queued stamp and credit loop
# ============================================================================
LATENCY := $(BUILD)/latency

latency:
	@mkdir -p $(LATENCY)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	    --top-module rast_latency_tb --Mdir $(LATENCY)/obj -o latency \
	    tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
	    $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) tb/rast_ahb_master.sv tests/latency/rast_latency_tb.sv \
	    > $(LATENCY)/build.log 2>&1 || (tail -n 30 $(LATENCY)/build.log; exit 1)
	$(LATENCY)/obj/latency | tee $(LATENCY)/run.log
	@grep -q '^LATENCY PASS' $(LATENCY)/run.log

# ============================================================================
# Model, cases and continuous integration
# ============================================================================
include model/model.mk

ci:
	bash flow/ci/ci.sh
-include flow/check/check.mk
-include flow/handoff/handoff.mk

# ============================================================================
# Every level to GDS, sign-off and own checks (hours, outside CI)
# ============================================================================
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash flow/ci/signoff.sh
