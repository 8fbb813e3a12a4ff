# ----------------------------------------------------------------------------
# drained.mk
# STATUS.DRAINED functional ECO on the released top
# ----------------------------------------------------------------------------
# Included by the Makefile after top.mk and eco.mk. The released RTL and
# scripts build build/rast_top as before; this stage patches a copy of the
# sources, synthesizes it and edits the released top's final database.

ECO_NAME    := drained
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SRC     := $(BUILD)/eco/$(ECO_NAME)
ECO         := $(BUILD)/rast_top_$(ECO_NAME)
ECO_ENV     := LEVEL=rast_top BUILD_DIR=$(ECO) START_DIR=$(TOP) TILE_VIEWS=$(TOP_VIEWS)

# Release 1.1 hands off the ECO'd top (flow/handoff/handoff.mk)
HANDOFF_TOP := $(ECO)

ECO_RTL_COMMON = $(patsubst %,$(ECO_SRC)/%,$(RTL_COMMON))
ECO_RTL_TILE   = $(patsubst %,$(ECO_SRC)/%,$(RTL_TILE))
ECO_RTL_TOP    = $(patsubst %,$(ECO_SRC)/%,$(RTL_TOP))
ECO_COPIED     := rtl tb model tests/cases tests/xcheck

.PHONY: eco-sources eco-synth eco-route eco-final eco-slack eco-gds eco-image eco eco-repeat

eco-sources: $(ECO_SRC)/patched
eco-synth:   $(ECO)/1_synth.v
eco-route:   $(ECO)/5_eco.odb
eco-final:   $(ECO)/6_final.odb
eco-gds:     $(ECO)/6_final.gds
eco-image:   doc/images/rast_top_$(ECO_NAME)_eco.png
eco: eco-sources eco-synth eco-route eco-final eco-gds eco-image

# ============================================================================
# Patched copy of the sources
# ============================================================================
# The copy is made afresh whenever a source or a patch changes, and each
# patch must apply without offset or fuzz.
ECO_SOURCE_FILES = $(shell find $(ECO_COPIED) -type f | LC_ALL=C sort)

$(ECO_SRC)/patched.key: FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(ECO_SOURCE_FILES) $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.key
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/$(ECO_NAME)"; exit 1; }
	@rm -rf $(ECO_SRC)/copy && mkdir -p $(ECO_SRC)/copy
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/copy
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC)/copy < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	        || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	    if grep -q -E 'offset|fuzz' $(ECO_SRC)/patch.log; then cat $(ECO_SRC)/patch.log; exit 1; fi; \
	done
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@mv $(ECO_SRC)/copy/* $(ECO_SRC)/ && rmdir $(ECO_SRC)/copy
	@touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================
$(ECO)/1_synth.key: $(ECO_SRC)/patched FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(SYNTH_SCRIPTS) $(ABC_SCRIPT) $(ECO_RTL_COMMON) $(ECO_RTL_TILE) $(ECO_RTL_TOP) -- \
	    "files $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)" "parameters $(RTL_PARAMETERS)" "abc $(ABC_SCRIPT)"

$(ECO)/1_synth.v: $(ECO)/1_synth.key
	$(call run,$(ECO),1_synth,LEVEL=rast_top OUT_DIR=$(ECO) \
	    RTL_FILES="$(ECO_RTL_COMMON) $(ECO_RTL_TILE) $(ECO_RTL_TOP)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	    $(YOSYS) -c flow/synth/synth.tcl)
	@cat $(ECO)/1_synth.vt.txt

# Fan-in cones of the changed registers and ports in the new netlist
# and the cell counts of both netlists
$(ECO)/cones.key: $(ECO)/1_synth.v $(TOP)/1_synth.v FORCE
	@$(KEY) $@ flow/eco/netlist_json.tcl flow/eco/cones.py flow/eco/signatures.py flow/eco/$(ECO_NAME).targets \
	    $(filter-out FORCE,$^) $(TOP_VIEWS)/rast_tile.ss.lib

$(ECO)/cones.json: $(ECO)/cones.key
	$(call run,$(ECO),netlist_json,TILE_VIEWS=$(TOP_VIEWS) NETLIST=$(ECO)/1_synth.v \
	    JSON=$(ECO)/1_synth.json $(YOSYS) -c flow/eco/netlist_json.tcl)
	$(call run,$(ECO),released_json,TILE_VIEWS=$(TOP_VIEWS) NETLIST=$(TOP)/1_synth.v \
	    JSON=$(ECO)/released.json $(YOSYS) -c flow/eco/netlist_json.tcl)
	$(call run,$(ECO),cones,python3 flow/eco/cones.py --netlist $(ECO)/1_synth.json \
	    --released $(ECO)/released.json --libs $(ECO)/released.json.libs --targets flow/eco/$(ECO_NAME).targets --out $@)
	@cat $(ECO)/logs/cones.log

# ============================================================================
# Edit, place and route on the released top
# ============================================================================
# The router's result depends on the thread count, so the count is part of
# the key.
ECO_START := $(TOP)/6_final.odb $(TOP)/6_final.ss.spef $(TOP)/6_final.ff.spef

# ECO_ROUTE selects how the changed nets are routed. "full" (the release
# run m10's method) removes their wires and runs the detailed router on the
# whole database, which also moves neighbours' wires. "held", on trial
# (runs/d02.rst), writes the edited database and DEF; route.tcl routes the
# changed nets from the DEF with every other wire held, and splice.tcl
# copies their wiring into the edited database and clears what is left
# with a detailed route over the whole database.
ECO_ROUTE ?= full
ECO_ROUTE_SCRIPTS := flow/eco/eco.tcl flow/eco/wires.tcl

# Settings of the stage (runs/d05.rst, runs/d06.rst). ECO_KEEP_GUIDES=all
# is the method since trial d06e; the other defaults are the method of the
# release run m13, and the other values are on trial. ECO_CLOCK: a new
# flop's clock from its partner's leaf (leaf), from a buffer above that leaf (branch), or from a copy of the
# clock path above the leaf, fed from the clock port's net (tree), for
# leaves of more than four sinks whose path has at most ECO_CLOCK_LEVELS
# cells. ECO_GRT: the incremental global route by length (plain) or
# resistance-aware (resistance). ECO_KEEP_GUIDES: start nets whose guides
# the incremental route changed keep its guides (none), or get their start
# guides back with new ones near their new pins, clock nets only (clock) or
# all (all). ECO_SPACE: the new nets' spacing rule on M4 to M7 (upper) or
# on M2 to M7 (all). ECO_NEW_LAYERS: the new nets' guides as routed (any),
# or those on M2 and M3 moved to M4 and M5 (upper).
ECO_CLOCK        ?= leaf
ECO_CLOCK_LEVELS ?= 40
ECO_GRT          ?= plain
ECO_KEEP_GUIDES  ?= all
ECO_SPACE        ?= upper
ECO_NEW_LAYERS   ?= any
ECO_TRIAL_ENV    := ECO_CLOCK=$(ECO_CLOCK) ECO_CLOCK_LEVELS=$(ECO_CLOCK_LEVELS) ECO_GRT=$(ECO_GRT) \
                    ECO_KEEP_GUIDES=$(ECO_KEEP_GUIDES) ECO_SPACE=$(ECO_SPACE) \
                    ECO_NEW_LAYERS=$(ECO_NEW_LAYERS)
ifeq ($(ECO_ROUTE),held)
ECO_ROUTE_SCRIPTS += flow/eco/route.tcl flow/eco/splice.tcl
endif

$(ECO)/5_eco.key: $(ECO)/cones.json $(ECO_START) $(TOP_TILE) FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) $(ECO_ROUTE_SCRIPTS) $(TOP_CONSTRAINTS) $(filter-out FORCE,$^) \
	    -- "threads $(THREADS)" "route $(ECO_ROUTE)" "settings $(ECO_TRIAL_ENV)"

$(ECO)/5_eco.odb: $(ECO)/5_eco.key
ifeq ($(ECO_ROUTE),held)
	$(call run,$(ECO),5_eco_edit,$(ECO_ENV) $(ECO_TRIAL_ENV) ECO_ROUTE=held CONES=$(ECO)/cones.json $(OPENROAD) flow/eco/eco.tcl)
	$(call run,$(ECO),5_eco_route,$(ECO_ENV) $(OPENROAD) flow/eco/route.tcl)
	$(call run,$(ECO),5_eco,$(ECO_ENV) $(OPENROAD) flow/eco/splice.tcl)
else
	$(call run,$(ECO),5_eco,$(ECO_ENV) $(ECO_TRIAL_ENV) ECO_ROUTE=full CONES=$(ECO)/cones.json $(OPENROAD) flow/eco/eco.tcl)
endif
	@cat $(ECO)/reports/5_eco.summary.txt

# A pin that the extracted routing leaves over its slew limit gets a faster
# driver of the same size
$(ECO)/5_eco_slew.key: $(ECO)/5_eco.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/eco/slew.tcl flow/common/eco.tcl $(TOP_CONSTRAINTS) $< \
	    $(TOP_TILE) -- "threads $(THREADS)"

$(ECO)/5_eco_slew.odb: $(ECO)/5_eco_slew.key
	$(call run,$(ECO),5_eco_slew,$(ECO_ENV) $(OPENROAD) flow/eco/slew.tcl)
	@cat $(ECO)/reports/5_eco_slew.summary.txt

# ============================================================================
# Final database, parasitics and GDS
# ============================================================================
$(ECO)/6_final.key: $(ECO)/5_eco_slew.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/eco/finish.tcl $(TOP_CONSTRAINTS) $<

$(ECO)/6_final.odb: $(ECO)/6_final.key
	$(call run,$(ECO),6_final,$(ECO_ENV) $(OPENROAD) flow/eco/finish.tcl)
	@cat $(ECO)/reports/6_final.summary.txt

$(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.ss.spef $(ECO)/6_final.ff.spef: $(ECO)/6_final.odb

# No endpoint of the start may lose more than 2 ps of setup at SS or of hold
# at FF, but the ports whose logic the ECO replaces. Like the checks of
# flow/check/check.mk, it reads the stage's reports and rebuilds nothing.
ECO_PORTS := $(shell awk '$$1 == "port" {print $$2}' flow/eco/$(ECO_NAME).targets)

eco-slack:
	$(call run,$(ECO),slack_compare,python3 flow/eco/slack_compare.py \
	    --start $(ECO)/reports/5_eco.start_endpoints.txt --final $(ECO)/reports/6_final.endpoints.txt \
	    --loss 2.0 $(foreach port,$(ECO_PORTS),--changed '$(port)') --out $(ECO)/reports/slack_compare.txt)
	@tail -n 1 $(ECO)/reports/slack_compare.txt

# Where the losses arise: each losing endpoint's worst path in the start
# and the ECO'd database, compared point by point, and the nets at the
# points that changed most. An analysis for the records, not a check: it
# reads the stages' databases and reports and rebuilds nothing.
ECO_LOSSES   := $(ECO)/losses
ECO_LOSS_ENV := LEVEL=rast_top BUILD_DIR=$(ECO_LOSSES) TILE_VIEWS=$(TOP_VIEWS)

.PHONY: eco-losses
eco-losses:
	@mkdir -p $(ECO_LOSSES)
	$(call run,$(ECO_LOSSES),endpoints,python3 flow/eco/loss_causes.py endpoints \
	    --start $(ECO)/reports/5_eco.start_endpoints.txt --final $(ECO)/reports/6_final.endpoints.txt \
	    --loss 2.0 $(foreach port,$(ECO_PORTS),--changed '$(port)') --out $(ECO_LOSSES)/endpoints.txt)
	$(call run,$(ECO_LOSSES),paths_start,$(ECO_LOSS_ENV) DB=$(TOP)/6_final.odb SPEF_PREFIX=$(TOP)/6_final \
	    ENDPOINTS=$(ECO_LOSSES)/endpoints.txt OUT=$(ECO_LOSSES)/paths_start.txt $(OPENROAD) flow/eco/loss_paths.tcl)
	$(call run,$(ECO_LOSSES),paths_final,$(ECO_LOSS_ENV) DB=$(ECO)/6_final.odb SPEF_PREFIX=$(ECO)/6_final \
	    ENDPOINTS=$(ECO_LOSSES)/endpoints.txt OUT=$(ECO_LOSSES)/paths_final.txt $(OPENROAD) flow/eco/loss_paths.tcl)
	$(call run,$(ECO_LOSSES),points,python3 flow/eco/loss_causes.py points \
	    --start $(ECO_LOSSES)/paths_start.txt --final $(ECO_LOSSES)/paths_final.txt \
	    --out $(ECO_LOSSES)/points.txt --pins $(ECO_LOSSES)/pins.txt)
	$(call run,$(ECO_LOSSES),nets_start,$(ECO_LOSS_ENV) DB=$(TOP)/6_final.odb PINS=$(ECO_LOSSES)/pins.txt \
	    OUT=$(ECO_LOSSES)/nets_start.txt $(OPENROAD) flow/eco/loss_nets.tcl)
	$(call run,$(ECO_LOSSES),nets_final,$(ECO_LOSS_ENV) DB=$(ECO)/6_final.odb PINS=$(ECO_LOSSES)/pins.txt \
	    OUT=$(ECO_LOSSES)/nets_final.txt $(OPENROAD) flow/eco/loss_nets.tcl)
	$(call run,$(ECO_LOSSES),classify,python3 flow/eco/loss_causes.py classify --points $(ECO_LOSSES)/points.txt \
	    --start-nets $(ECO_LOSSES)/nets_start.txt --final-nets $(ECO_LOSSES)/nets_final.txt \
	    --spef ss $(TOP)/6_final.ss.spef $(ECO)/6_final.ss.spef \
	    --spef ff $(TOP)/6_final.ff.spef $(ECO)/6_final.ff.spef \
	    --out $(ECO)/reports/loss_causes.txt)
	@head -n 40 $(ECO)/reports/loss_causes.txt

# The tile's GDS is the one that the released top merged
$(ECO)/6_final.gds.key: $(ECO)/6_final.odb FORCE
	@$(KEY) $@ $(ECO)/6_final.def $(KIT_GDS) $(TOP_TILE_GDS) $(TOP)/6_final.gds.key \
	    $(TOP_VIEWS)/rast_tile.lef

$(ECO)/6_final.gds: $(ECO)/6_final.gds.key
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT_DIR)/KLayout/asap7.lyt --output $(ECO)/klayout.lyt \
	    --lef-files $(TOP_LEF_FILES) --reference-dir $(ECO)
	$(call run,$(ECO),6_gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	    -rd design_name=rast_top -rd in_def=$(ECO)/6_final.def \
	    -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(ECO)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E 'ERROR|WARNING|All LEF' $(ECO)/logs/6_gds.log || true

# ============================================================================
# Picture of the changed area
# ============================================================================
$(ECO)/image.key: $(ECO)/6_final.odb $(TOP)/6_final.odb FORCE
	@$(KEY) $@ flow/eco/image.tcl $(filter-out FORCE,$^)

doc/images/rast_top_$(ECO_NAME)_eco.png: $(ECO)/image.key
	@mkdir -p $(@D)
	$(call run,$(ECO),image,$(ECO_ENV) IMAGE=$@ $(OPENROAD) flow/eco/image.tcl)
	@ls -l $@

# ============================================================================
# Repeat
# ============================================================================
# The stage runs a second time from the same start, synthesis included, in
# a folder of its own, and both results must agree by content.
ECO_REPEAT := $(BUILD)/eco_repeat

eco-repeat:
	@rm -rf $(ECO_REPEAT) && mkdir -p $(ECO_REPEAT)
	$(MAKE) --no-print-directory $(ECO_REPEAT)/rast_top_$(ECO_NAME)/6_final.gds \
	    ECO=$(ECO_REPEAT)/rast_top_$(ECO_NAME) THREADS=$(THREADS)
	COMPARE_LEVELS=rast_top_$(ECO_NAME) bash flow/check/compare_builds.sh $(BUILD) $(ECO_REPEAT) \
	    $(ECO_REPEAT)/compare.txt

# ============================================================================
# Own checks on the ECO'd top
# ============================================================================
# The checks of flow/check/check.mk, run on the patched sources and the
# ECO'd database in a check folder of their own. The scan chains are the
# released top's, which the ECO leaves as they are.
ECO_CHECK     := $(BUILD)/check_$(ECO_NAME)
ECO_ON_TOP    := CHECK=$(ECO_CHECK) TOP_FINAL_DB=$(ECO)/6_final.odb TOP_FINAL_NETLIST=$(ECO)/6_final.v
ECO_XCHECK    := $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_R.v $(ECO_SRC)/tb/models/fakeregfile_64x64.v \
                 $(ECO_SRC)/tb/models/fakeregfile_128x64.v $(ECO_RTL_COMMON) $(ECO_RTL_TILE) \
                 $(ECO_RTL_TOP) $(ECO_SRC)/tb/rast_ahb_master.sv $(ECO_SRC)/tests/xcheck/rast_xcheck_tb.sv

.PHONY: eco-xcheck eco-scan-sim-top eco-flat-timing eco-scan-en-hold eco-figures-top

eco-xcheck: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory xcheck CHECK=$(ECO_CHECK) XCHECK_SOURCES="$(ECO_XCHECK)"

eco-scan-sim-top:
	$(MAKE) --no-print-directory scan-sim-top $(ECO_ON_TOP)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_ON_TOP)

eco-scan-en-hold:
	$(MAKE) --no-print-directory scan-en-hold $(ECO_ON_TOP)

eco-figures-top:
	$(MAKE) --no-print-directory figures-top $(ECO_ON_TOP)
