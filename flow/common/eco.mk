# ----------------------------------------------------------------------------
# eco.mk
# Post-route ECO stage of the tile and the top
# ----------------------------------------------------------------------------
# Included by the Makefile after top.mk, whose settings, key script and run
# macro it uses. The stage reads a level's 5_route.odb and writes 5_eco.odb.
# The top's final stage reads 5_eco.odb. The tile meets every check once
# routed, so its final stage reads 5_route.odb, and eco-tile stands ready for
# a tile that does not. The router's result depends on
# the thread count, so the count is part of the key.

.PHONY: eco-tile eco-top eco2-top

eco-tile: $(TILE)/5_eco.odb
eco-top:  $(TOP)/5_eco.odb
eco2-top: $(TOP)/5_eco2.odb

# ============================================================================
# Tile
# ============================================================================
$(TILE)/5_eco.key: $(TILE)/5_route.odb FORCE
	@$(KEY) $@ $(FLOW_SCRIPTS) flow/common/eco.tcl $(TILE_SDC) $< -- "threads $(THREADS)"

$(TILE)/5_eco.odb: $(TILE)/5_eco.key
	$(call run,$(TILE),5_eco,$(TILE_ENV) $(OPENROAD) flow/common/eco.tcl)
	@cat $(TILE)/reports/5_eco.summary.txt

# ============================================================================
# Top
# ============================================================================
# Repair at the top reads the tile's timing views, so they are inputs too
$(TOP)/5_eco.key: $(TOP)/5_route.odb $(TOP_TILE) FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/common/eco.tcl $(TOP_CONSTRAINTS) $(filter-out FORCE,$^) \
	    -- "threads $(THREADS)"

$(TOP)/5_eco.odb: $(TOP)/5_eco.key
	$(call run,$(TOP),5_eco,$(TOP_ENV) $(OPENROAD) flow/common/eco.tcl)
	@cat $(TOP)/reports/5_eco.summary.txt

# A second round at the top, on the first round's extracted result: repair
# reads the nets it changes on global-route estimates, which in m04 read
# 31.6 ps kinder than the extraction after the first round, and a second
# repair_timing there stopped with RSZ-0074. This round swaps the cells of
# the paths still below the margin to SLVT of the same size, which moves no
# cell and no wire (flow/common/eco_vt.tcl).
TOP_ECO2 := ECO_INPUT=5_eco ECO_OUTPUT=5_eco2 ECO_SETUP_MARGIN=5

$(TOP)/5_eco2.key: $(TOP)/5_eco.odb $(TOP_TILE) FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/common/eco_vt.tcl $(TOP_CONSTRAINTS) $(filter-out FORCE,$^) \
	    $(TOP)/5_eco.spef -- "threads $(THREADS)" "round $(TOP_ECO2)"

$(TOP)/5_eco2.odb: $(TOP)/5_eco2.key
	$(call run,$(TOP),5_eco2,$(TOP_ENV) $(TOP_ECO2) $(OPENROAD) flow/common/eco_vt.tcl)
	@cat $(TOP)/reports/5_eco2.summary.txt
