# ----------------------------------------------------------------------------
# top.mk
# Top floorplan, power grid, placement, clock tree, routing and GDS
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
        cts-top grt-top route-top finish-top gds-top image-top top

floorplan-top:  $(TOP)/2_floorplan.odb
pdn-top:        $(TOP)/2_pdn.odb
place-top:      $(TOP)/3_place.odb
ir-top:         $(TOP)/reports/3_place.ir.txt
congestion-top: $(TOP)/reports/3_place.congestion.txt
cts-top:        $(TOP)/4_cts.odb
grt-top:        $(TOP)/5_grt.odb
route-top:      $(TOP)/5_route.odb
finish-top:     $(TOP)/6_final.odb
gds-top:        $(TOP)/6_final.gds
image-top:      doc/images/rast_top_routed.png
top: place-top ir-top cts-top grt-top route-top finish-top gds-top image-top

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
	@$(KEY) $@ $(TOP_SCRIPTS) flow/common/scan_chains.tcl flow/top/place.tcl $(TOP_CONSTRAINTS) $<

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

# ============================================================================
# Clock tree and routing
# ============================================================================
$(TOP)/4_cts.key: $(TOP)/3_place.odb $(TOP_TILE) FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/common/port_registers.tcl flow/top/cts.tcl $(TOP_CONSTRAINTS) \
	    $(filter-out FORCE,$^)

$(TOP)/4_cts.odb: $(TOP)/4_cts.key
	$(call run,$(TOP),4_cts,$(TOP_ENV) $(OPENROAD) flow/top/cts.tcl)
	@cat $(TOP)/reports/4_cts.summary.txt

$(TOP)/5_grt.key: $(TOP)/4_cts.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/grt.sh flow/top/grt.tcl $(TOP_CONSTRAINTS) $<

$(TOP)/5_grt.odb: $(TOP)/5_grt.key
	$(call run,$(TOP),5_grt,$(TOP_ENV) bash flow/top/grt.sh)
	@cat $(TOP)/reports/5_grt.summary.txt

$(TOP)/5_route.key: $(TOP)/5_grt.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/route.tcl $(TOP_CONSTRAINTS) $<

$(TOP)/5_route.odb: $(TOP)/5_route.key
	$(call run,$(TOP),5_route,$(TOP_ENV) $(OPENROAD) flow/top/route.tcl)
	@cat $(TOP)/reports/5_route.summary.txt

# ============================================================================
# Final database, parasitics and GDS
# ============================================================================
# The final stage reads the database that the second post-route ECO round
# wrote (flow/common/eco.mk)
$(TOP)/6_final.key: $(TOP)/5_eco2.odb FORCE
	@$(KEY) $@ $(TOP_SCRIPTS) flow/top/finish.tcl $(TOP_CONSTRAINTS) $<

$(TOP)/6_final.odb: $(TOP)/6_final.key
	$(call run,$(TOP),6_final,$(TOP_ENV) $(OPENROAD) flow/top/finish.tcl)
	@cat $(TOP)/reports/6_final.summary.txt

# The fakeregfiles have no layout, so they stay empty cells. The tile's own
# GDS is merged once its routed run has written one, with its vias renamed
# apart from the top's.
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_GDS       := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_TILE_GDS  := $(wildcard $(TILE)/6_final.gds)
TOP_GDS_FILES := $(KIT_GDS) $(if $(TOP_TILE_GDS),$(TOP)/rast_tile.merge.gds)
TOP_LEF_FILES := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef \
                 $(TOP_VIEWS)/rast_tile.lef

$(TOP)/6_final.gds.key: $(TOP)/6_final.odb FORCE
	@$(KEY) $@ $(TOP)/6_final.def $(KIT_GDS) $(TOP_TILE_GDS) flow/top/tile_gds.py \
	    $(TOP_VIEWS)/rast_tile.lef

$(TOP)/6_final.gds: $(TOP)/6_final.gds.key
	$(if $(TOP_TILE_GDS),$(call run,$(TOP),6_gds_tile,klayout -zz -rd in_gds=$(TOP_TILE_GDS) \
	    -rd out_gds=$(TOP)/rast_tile.merge.gds -rd tile_name=rast_tile -rd kit_files="$(KIT_GDS)" \
	    -r flow/top/tile_gds.py))
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT_DIR)/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	    --lef-files $(TOP_LEF_FILES) --reference-dir $(TOP)
	$(call run,$(TOP),6_gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz \
	    -rd design_name=rast_top -rd in_def=$(TOP)/6_final.def \
	    -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E 'ERROR|WARNING|All LEF' $(TOP)/logs/6_gds.log || true

# ============================================================================
# Picture of the routed top
# ============================================================================
$(TOP)/image.key: $(TOP)/6_final.odb FORCE
	@$(KEY) $@ flow/top/image.tcl $<

doc/images/rast_top_routed.png: $(TOP)/image.key
	@mkdir -p $(@D)
	$(call run,$(TOP),image,$(TOP_ENV) IMAGE=$@ $(OPENROAD) flow/top/image.tcl)
	@ls -l $@
