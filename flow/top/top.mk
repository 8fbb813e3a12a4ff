# ----------------------------------------------------------------------------
# top.mk
# Top floorplan, power grid, placement and their reports
# ----------------------------------------------------------------------------
# Included by the Makefile, whose settings, key script and run macro it uses.
# Every stage builds on the top netlist and the tile's views.

TOP_VIEWS       := $(TILE)/views
TOP_ENV         := LEVEL=rast_top BUILD_DIR=$(TOP) TILE_VIEWS=$(TOP_VIEWS)
TOP_SCRIPTS     := $(FLOW_SCRIPTS) flow/top/settings.tcl
TOP_SOURCES     := flow/top/power_sources.toml
TOP_CONSTRAINTS := $(sort $(TOP_SDC) $(wildcard constraints/rast_top.*.sdc))
TOP_TILE        := $(TOP_VIEWS)/rast_tile.lef $(TOP_VIEWS)/rast_tile.ss.lib \
                   $(TOP_VIEWS)/rast_tile.ff.lib

.PHONY: floorplan-top pdn-top place-top sources-top ir-top congestion-top \
        image-top top

floorplan-top:  $(TOP)/2_floorplan.odb
pdn-top:        $(TOP)/2_pdn.odb
place-top:      $(TOP)/3_place.odb
ir-top:         $(TOP)/reports/3_place.ir.txt
congestion-top: $(TOP)/reports/3_place.congestion.txt
image-top:      $(TOP)/rast_top.png
top: place-top ir-top congestion-top image-top

# ============================================================================
# Floorplan and grid
# ============================================================================
$(TOP)/2_floorplan.key: $(TOP)/1_synth.v $(TOP_TILE) FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/floorplan.tcl $(filter-out FORCE,$^)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key
	$(call run,$(TOP),2_floorplan,$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl)
	@sed -n '/^Die derivation/,/^$$/p' $(TOP)/logs/2_floorplan.log

$(TOP)/2_pdn.key: $(TOP)/2_floorplan.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/pdn.tcl $<

$(TOP)/2_pdn.odb: $(TOP)/2_pdn.key
	$(call run,$(TOP),2_pdn,$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl)

# The feed points are committed for sign-off, so they are rewritten only on
# request. The drop analysis fails while they are off the grid's M9 straps.
sources-top: $(TOP)/2_pdn.odb
	$(call run,$(TOP),sources,$(TOP_ENV) SOURCES_FILE=$(TOP_SOURCES) \
	    $(OPENROAD) flow/top/sources.tcl)
	@grep -E '^(VDD|VSS):' $(TOP)/logs/sources.log

# ============================================================================
# Placement
# ============================================================================
$(TOP)/3_place.key: $(TOP)/2_pdn.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/place.tcl $(TOP_CONSTRAINTS) $<

$(TOP)/3_place.odb: $(TOP)/3_place.key
	$(call run,$(TOP),3_place,$(TOP_ENV) $(OPENROAD) flow/top/place.tcl)
	@cat $(TOP)/reports/3_place.summary.txt

# ============================================================================
# Reports on the placed top
# ============================================================================
$(TOP)/reports/3_place.ir.key: $(TOP)/3_place.odb $(TOP_VIEWS)/rast_tile.tt.lib FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/ir.tcl $(TOP_SOURCES) $(TOP_CONSTRAINTS) $(filter-out FORCE,$^)

$(TOP)/reports/3_place.ir.txt: $(TOP)/reports/3_place.ir.key
	$(call run,$(TOP),3_place_ir,$(TOP_ENV) CORNERS=tt $(OPENROAD) flow/top/ir.tcl)
	@cat $@

$(TOP)/reports/3_place.congestion.key: $(TOP)/3_place.odb FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/congestion.tcl $<

$(TOP)/reports/3_place.congestion.txt: $(TOP)/reports/3_place.congestion.key
	$(call run,$(TOP),3_place_congestion,$(TOP_ENV) $(OPENROAD) flow/top/congestion.tcl)
	@cat $@

$(TOP)/rast_top.key: $(TOP)/3_place.odb FORCE
	@$(KEY) $@ flow/top/image.tcl $<

$(TOP)/rast_top.png: $(TOP)/rast_top.key
	$(call run,$(TOP),image,$(TOP_ENV) $(OPENROAD) flow/top/image.tcl)
