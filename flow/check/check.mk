# ----------------------------------------------------------------------------
# check.mk
# Own checks beside sign-off and their negative runs
# ----------------------------------------------------------------------------
# Included by the Makefile, whose BUILD, TILE, TOP and RTL lists it uses.
# The checks read the level databases and never rebuild them, so no target
# here depends on a flow target, and a missing input fails in the check.

CHECK          := $(BUILD)/check
CHECK_THREADS  ?= 2
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_STA      := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)

# Final databases of each level, with their SPEF files beside them
TILE_FINAL_DB      ?= $(TILE)/6_final.odb
TOP_FINAL_DB       ?= $(TOP)/6_final.odb
TILE_FINAL_NETLIST ?= $(TILE)/6_final.v
TOP_FINAL_NETLIST  ?= $(TOP)/6_final.v
TILE_CHAINS        ?= $(TILE)/reports/scan_chains.txt
TOP_CHAINS         ?= $(TOP)/reports/scan_chains.txt

.PHONY: xcheck xcheck-negative scan-sim-tile scan-sim-top scan-negative \
        scan-negative-tile scan-negative-top flat-timing flat-timing-negative flat-timing-negative-empty \
        figures-tile figures-top figures-negative rf-ports rf-ports-negative throughput throughput-negative units-top units-negative \
        check-negative compare-builds
.PHONY: ownership ownership-negative scan-en-hold scan-en-hold-negative

# ============================================================================
# Four-state simulation
# ============================================================================
XCHECK_SOURCES := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_64x64.v \
                  tb/models/fakeregfile_128x64.v $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) \
                  tb/rast_ahb_master.sv tests/xcheck/rast_xcheck_tb.sv

# Icarus drops the RTL's concurrent assertions (-gsupported-assertions),
# which it cannot compile. The bench checks outputs, not those properties.
XCHECK_IVERILOG := iverilog -g2012 -gsupported-assertions -s rast_xcheck_tb

xcheck:
	@mkdir -p $(CHECK)/xcheck
	$(XCHECK_IVERILOG) -o $(CHECK)/xcheck/xcheck.vvp $(XCHECK_SOURCES) \
	    > $(CHECK)/xcheck/build.log 2>&1 || (cat $(CHECK)/xcheck/build.log; exit 1)
	vvp -n $(CHECK)/xcheck/xcheck.vvp | tee $(CHECK)/xcheck/run.log
	@grep -q '^XCHECK PASS' $(CHECK)/xcheck/run.log

# A link counter held unknown through reset must show as an unknown tri_ready
xcheck-negative:
	@mkdir -p $(CHECK)/xcheck
	$(XCHECK_IVERILOG) -DXCHECK_INJECT -o $(CHECK)/xcheck/inject.vvp $(XCHECK_SOURCES) \
	    > $(CHECK)/xcheck/inject_build.log 2>&1 || (cat $(CHECK)/xcheck/inject_build.log; exit 1)
	@if vvp -n $(CHECK)/xcheck/inject.vvp > $(CHECK)/xcheck/inject.log 2>&1; then \
	    cat $(CHECK)/xcheck/inject.log; echo "xcheck passed with an unknown counter"; exit 1; \
	fi
	@grep -m 3 'tri_ready is x' $(CHECK)/xcheck/inject.log
	@grep 'XCHECK FAIL' $(CHECK)/xcheck/inject.log
	@echo "xcheck rejected the unknown counter"

# ============================================================================
# Scan shift simulation
# ============================================================================
SCAN           := $(CHECK)/scan
SCAN_CELLS     := $(SCAN)/cells.v
SCAN_MODELS    := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_64x64.v \
                  tb/models/fakeregfile_128x64.v
VERILATOR_SCAN := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -j $(CHECK_THREADS) --top-module rast_scan_tb

$(SCAN_CELLS): flow/check/scan_cells.tcl flow/common/kit.tcl
	@mkdir -p $(@D)
	OUT=$@ yosys -q -c flow/check/scan_cells.tcl

# Bench files for one level
# $(call scan_bench,DIR,LEVEL,NETLISTS,CHAINS,TILE_CHAINS)
define scan_bench
python3 flow/check/scan_bench.py --level $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
    --chains $(4) $(if $(5),--tile-chains $(5)) --model $(SCAN_CELLS) \
    $(foreach model,$(SCAN_MODELS),--model $(model)) --out $(1)
endef

# Simulator for one level from the netlist copies that scan_bench.py writes.
# The copies keep their time stamps while unchanged, so a build of the top
# (about 15 minutes) is redone only for new netlists, probes or bench.
# $(call scan_build,DIR,DEFINES,MODULES)
define scan_build
if [ ! -x $(1)/obj/scan_sim ] || [ -n "$$(find $(1)/*.v $(1)/*.svh $(SCAN_CELLS) $(SCAN_MODELS) \
        tests/scan/rast_scan_tb.sv -newer $(1)/obj/scan_sim)" ]; then \
    $(VERILATOR_SCAN) $(2) --Mdir $(1)/obj -o scan_sim -I$(1) $(SCAN_CELLS) $(SCAN_MODELS) \
        $(1)/stubs.v $(foreach module,$(3),$(1)/$(module).v) tests/scan/rast_scan_tb.sv \
        > $(1)/build.log 2>&1 || (tail -n 30 $(1)/build.log; exit 1); \
else \
    echo "scan simulator in $(1) is up to date"; \
fi
endef

# $(call scan_run,DIR,MAP,LOG)
define scan_run
status=0; $(1)/obj/scan_sim +map=$(2) > $(3) 2>&1 || status=$$?; grep '^SCAN' $(3) || true; exit $$status
endef

scan-sim-tile: $(SCAN_CELLS)
	@mkdir -p $(SCAN)/rast_tile
	$(call scan_bench,$(SCAN)/rast_tile,rast_tile,$(TILE_FINAL_NETLIST),$(TILE_CHAINS))
	$(call scan_build,$(SCAN)/rast_tile,,rast_tile)
	@$(call scan_run,$(SCAN)/rast_tile,$(SCAN)/rast_tile/scan_map.hex,$(SCAN)/rast_tile/run.log)

scan-sim-top: $(SCAN_CELLS)
	@mkdir -p $(SCAN)/rast_top
	$(call scan_bench,$(SCAN)/rast_top,rast_top,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST),$(TOP_CHAINS),$(TILE_CHAINS))
	$(call scan_build,$(SCAN)/rast_top,-DSCAN_TOP,rast_tile rast_top)
	@$(call scan_run,$(SCAN)/rast_top,$(SCAN)/rast_top/scan_map.hex,$(SCAN)/rast_top/run.log)

# Each faulted run must fail: two neighbours swapped in the tile report and
# in the top's core chain (same build, new map), and the tile netlist with
# one scan input tied low (new build)
scan-negative-tile: scan-sim-tile
	@mkdir -p $(SCAN)/swap $(SCAN)/cut
	python3 flow/check/scan_fault.py swap --chains $(TILE_CHAINS) --chain core --out $(SCAN)/swap/chains.txt
	$(call scan_bench,$(SCAN)/swap,rast_tile,$(TILE_FINAL_NETLIST),$(SCAN)/swap/chains.txt)
	@cmp $(SCAN)/swap/scan_probes.svh $(SCAN)/rast_tile/scan_probes.svh
	@if ($(call scan_run,$(SCAN)/rast_tile,$(SCAN)/swap/scan_map.hex,$(SCAN)/swap/run.log)); then \
	    echo "scan simulation passed a reordered tile chain"; exit 1; fi
	python3 flow/check/scan_fault.py cut --chains $(TILE_CHAINS) --chain core \
	    --netlist $(TILE_FINAL_NETLIST) --out $(SCAN)/cut/netlist.v
	$(call scan_bench,$(SCAN)/cut,rast_tile,$(SCAN)/cut/netlist.v,$(TILE_CHAINS))
	$(call scan_build,$(SCAN)/cut,,rast_tile)
	@if ($(call scan_run,$(SCAN)/cut,$(SCAN)/cut/scan_map.hex,$(SCAN)/cut/run.log)); then \
	    echo "scan simulation passed a cut tile chain"; exit 1; fi
	@echo "scan simulation rejected the reordered and the cut tile chain"

scan-negative-top: scan-sim-top
	@mkdir -p $(SCAN)/swap_top
	python3 flow/check/scan_fault.py swap --chains $(TOP_CHAINS) --chain chain8 --out $(SCAN)/swap_top/chains.txt
	$(call scan_bench,$(SCAN)/swap_top,rast_top,$(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST),$(SCAN)/swap_top/chains.txt,$(TILE_CHAINS))
	@cmp $(SCAN)/swap_top/scan_probes.svh $(SCAN)/rast_top/scan_probes.svh
	@if ($(call scan_run,$(SCAN)/rast_top,$(SCAN)/swap_top/scan_map.hex,$(SCAN)/swap_top/run.log)); then \
	    echo "scan simulation passed a reordered top chain"; exit 1; fi
	@echo "scan simulation rejected the reordered top chain"

scan-negative: scan-negative-tile scan-negative-top

# ============================================================================
# Flat timing
# ============================================================================
# One corner and mode a run, as flat-timing-CORNER-MODE
FLAT := $(CHECK)/flat

flat-timing-%:
	@mkdir -p $(FLAT)
	CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	    TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(TILE_FINAL_NETLIST) \
	    TOP_SPEF=$(basename $(TOP_FINAL_DB)).$(word 1,$(subst -, ,$*)).spef \
	    TILE_SPEF=$(basename $(TILE_FINAL_DB)).$(word 1,$(subst -, ,$*)).spef \
	    REPORT=$(FLAT)/$*.rpt $(CHECK_STA) flow/check/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	    || (sed -n '/^FLAT/,$$p' $(FLAT)/$*.log; exit 1)
	@sed -n '/^FLAT/,$$p' $(FLAT)/$*.log

# Every corner and mode runs, and the target fails at the end if any missed
FLAT_RUNS := ss-func ff-func ss-shift ff-shift

flat-timing:
	@failed=""; for run in $(FLAT_RUNS); do \
	    $(MAKE) --no-print-directory flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing missed in:$$failed"; exit 1; fi; \
	echo "flat timing met in $(FLAT_RUNS)"

# A missing tile netlist and a tile SPEF that names nothing of the tile
# must each fail
flat-timing-negative:
	@mkdir -p $(FLAT)
	@if CORNER=ss MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(FLAT)/absent.v \
	        TOP_SPEF=$(basename $(TOP_FINAL_DB)).ss.spef TILE_SPEF=$(basename $(TILE_FINAL_DB)).ss.spef \
	        REPORT=$(FLAT)/missing.rpt $(CHECK_STA) flow/check/flat_timing.tcl \
	        > $(FLAT)/missing.log 2>&1; then \
	    echo "flat timing passed without a tile netlist"; exit 1; fi
	@grep '^FLAT FAIL missing input' $(FLAT)/missing.log
	@if CORNER=ss MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(TILE_FINAL_NETLIST) \
	        TOP_SPEF=$(basename $(TOP_FINAL_DB)).ss.spef TILE_SPEF=$(basename $(TOP_FINAL_DB)).ss.spef \
	        REPORT=$(FLAT)/wrong_spef.rpt $(CHECK_STA) flow/check/flat_timing.tcl \
	        > $(FLAT)/wrong_spef.log 2>&1; then \
	    echo "flat timing passed with the top's SPEF on every tile"; exit 1; fi
	@grep 'drivers without parasitics' $(FLAT)/wrong_spef.log
	@echo "flat timing rejected the missing netlist and the wrong SPEF"

# A tile netlist with the tile's ports and no cells leaves the groups into
# and out of the tiles without a path, which must fail. The tile SPEF's
# nets and pins are missing from it, and those warnings are kept out of the
# log.
FLAT_NEGATIVE := $(CHECK)/flat_negative

flat-timing-negative-empty:
	@mkdir -p $(FLAT_NEGATIVE)
	awk '/^ *(input|output|inout) /{ports=1; print; next} ports{exit} {print} END{print "endmodule"}' \
	    $(TILE_FINAL_NETLIST) > $(FLAT_NEGATIVE)/rast_tile.v
	@test "$$(grep -cE '^ *(input|output|inout) ' $(FLAT_NEGATIVE)/rast_tile.v)" = \
	    "$$(grep -cE '^ *(input|output|inout) ' $(TILE_FINAL_NETLIST))"
	@if CORNER=ss MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(FLAT_NEGATIVE)/rast_tile.v \
	        TOP_SPEF=$(basename $(TOP_FINAL_DB)).ss.spef TILE_SPEF=$(basename $(TILE_FINAL_DB)).ss.spef \
	        REPORT=$(FLAT_NEGATIVE)/empty_tile.rpt $(CHECK_STA) flow/check/flat_timing.tcl 2>&1 \
	        | grep -Ev '^Warning 16(48|50): ' > $(FLAT_NEGATIVE)/empty_tile.log; then \
	    sed -n '/^FLAT/,$$p' $(FLAT_NEGATIVE)/empty_tile.log; echo "flat timing passed a tile without cells"; exit 1; fi
	@grep '^FLAT FAIL corner ss, mode func' $(FLAT_NEGATIVE)/empty_tile.log
	@grep 'no setup path into the tiles' $(FLAT_NEGATIVE)/empty_tile.log
	@grep 'no setup path out of the tiles' $(FLAT_NEGATIVE)/empty_tile.log
	@echo "flat timing rejected the tile without cells"

# ============================================================================
# scan_en into the fabric
# ============================================================================
# Setup and hold of every path from scan_en to the fabric chain and the
# fabric clock gates, flat at SS and FF in func mode (scan_en is a constant
# in shift mode)
SCAN_EN_HOLD         := $(CHECK)/scan_en_hold
SCAN_EN_HOLD_CORNERS := ss ff

# $(call scan_en_hold,CORNER,NAME,EXTRA_SDC)
define scan_en_hold
CORNER=$(1) MODE=func TOP_NETLIST=$(TOP_FINAL_NETLIST) TILE_NETLIST=$(TILE_FINAL_NETLIST) \
    TOP_SPEF=$(basename $(TOP_FINAL_DB)).$(1).spef TILE_SPEF=$(basename $(TILE_FINAL_DB)).$(1).spef \
    EXTRA_SDC=$(3) REPORT=$(SCAN_EN_HOLD)/$(2).rpt $(CHECK_STA) flow/check/scan_en_hold.tcl \
    > $(SCAN_EN_HOLD)/$(2).log 2>&1
endef

scan-en-hold:
	@mkdir -p $(SCAN_EN_HOLD)
	@failed=""; for corner in $(SCAN_EN_HOLD_CORNERS); do \
	    $(call scan_en_hold,$$corner,$$corner,) || failed="$$failed $$corner"; \
	    sed -n '/^SCAN_EN_HOLD/,$$p' $(SCAN_EN_HOLD)/$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "scan_en timing into the fabric missed at:$$failed"; exit 1; fi; \
	echo "scan_en timing into the fabric met at $(SCAN_EN_HOLD_CORNERS)"

# The released hold exception between the clocks, read after the func
# constraints, must fail for want of hold paths, and a hold uncertainty of
# 2 ns on fabric_clk must fail on the violations
scan-en-hold-negative:
	@mkdir -p $(SCAN_EN_HOLD)
	@if $(call scan_en_hold,ff,released,tests/cases/scan_en_hold/released_crossing.sdc); then \
	    sed -n '/^SCAN_EN_HOLD/,$$p' $(SCAN_EN_HOLD)/released.log; \
	    echo "scan_en check passed the released hold exception"; exit 1; fi
	@grep '^SCAN_EN_HOLD FAIL' $(SCAN_EN_HOLD)/released.log
	@grep 'no hold path from scan_en to fabric_clk' $(SCAN_EN_HOLD)/released.log
	@if $(call scan_en_hold,ff,hold_miss,tests/cases/scan_en_hold/hold_miss.sdc); then \
	    sed -n '/^SCAN_EN_HOLD/,$$p' $(SCAN_EN_HOLD)/hold_miss.log; \
	    echo "scan_en check passed a hold uncertainty of 2 ns"; exit 1; fi
	@grep -m 3 'hold VIOLATED at' $(SCAN_EN_HOLD)/hold_miss.log
	@echo "scan_en check rejected the released hold exception and the missed hold"

# ============================================================================
# Tile ownership
# ============================================================================
# Setup's tile mask and the walker's own-block test, on the RTL, against the
# ownership rule of the specification
OWNERSHIP         := $(CHECK)/ownership
OWNERSHIP_JOBS    ?= 8
OWNERSHIP_SOURCES := tb/models/ICGx1_ASAP7_75t_R.v $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)
OWNERSHIP_FAULT   := $(OWNERSHIP)/fault

ownership:
	@mkdir -p $(OWNERSHIP)
	python3 flow/check/ownership.py --out $(OWNERSHIP)/rtl --jobs $(OWNERSHIP_JOBS) $(OWNERSHIP_SOURCES)

# Setup's copy with one-view ownership moved one bin column must fail on
# mismatches, not on a build or a time-out
ownership-negative:
	@rm -rf $(OWNERSHIP_FAULT)
	@mkdir -p $(OWNERSHIP_FAULT)
	sed "s/COL4      = 2'(t % 4);/COL4      = 2'((t + 1) % 4);/" rtl/top/rast_setup.sv > $(OWNERSHIP_FAULT)/rast_setup.sv
	@if cmp -s rtl/top/rast_setup.sv $(OWNERSHIP_FAULT)/rast_setup.sv; then \
	    echo "ownership fault did not apply to rast_setup.sv"; exit 1; fi
	@if python3 flow/check/ownership.py --out $(OWNERSHIP_FAULT) --jobs $(OWNERSHIP_JOBS) \
	        $(filter-out rtl/top/rast_setup.sv,$(OWNERSHIP_SOURCES)) $(OWNERSHIP_FAULT)/rast_setup.sv \
	        > $(OWNERSHIP_FAULT)/check.log 2>&1; then \
	    cat $(OWNERSHIP_FAULT)/check.log; echo "ownership check passed setup moved one bin"; exit 1; fi
	@grep -m 3 '^MISMATCH path setup tile mask' $(OWNERSHIP_FAULT)/check.log
	@grep '^ownership: .* cases compared, [1-9][0-9]* mismatches' $(OWNERSHIP_FAULT)/check.log
	@grep -q '^OWNERSHIP FAIL' $(OWNERSHIP_FAULT)/check.log
	@echo "ownership check rejected setup moved one bin"

# ============================================================================
# Repeated builds
# ============================================================================
# Content of every stage of this build against another one, OTHER=folder
compare-builds:
	@if [ -z "$(OTHER)" ]; then echo "compare-builds: OTHER names no build folder"; exit 1; fi
	@mkdir -p $(CHECK)
	bash flow/check/compare_builds.sh $(BUILD) $(OTHER) $(CHECK)/compare_builds.txt

# ============================================================================
# Figures
# ============================================================================
FIGURES := $(CHECK)/figures

figures-tile:
	@mkdir -p $(FIGURES)
	LEVEL=rast_tile BUILD_DIR=$(TILE) THREADS=$(CHECK_THREADS) DB=$(TILE_FINAL_DB) \
	    PARASITICS=spef REPORT=$(FIGURES)/rast_tile.txt \
	    $(CHECK_OPENROAD) flow/check/figures.tcl > $(FIGURES)/rast_tile.log 2>&1 \
	    || (sed -n '/^figure /,$$p' $(FIGURES)/rast_tile.log; exit 1)
	@sed -n '/^figure /,$$p' $(FIGURES)/rast_tile.log

figures-top:
	@mkdir -p $(FIGURES)
	LEVEL=rast_top BUILD_DIR=$(TOP) TILE_VIEWS=$(TILE)/views THREADS=$(CHECK_THREADS) \
	    DB=$(TOP_FINAL_DB) PARASITICS=spef REPORT=$(FIGURES)/rast_top.txt \
	    $(CHECK_OPENROAD) flow/check/figures.tcl > $(FIGURES)/rast_top.log 2>&1 \
	    || (sed -n '/^figure /,$$p' $(FIGURES)/rast_top.log; exit 1)
	@sed -n '/^figure /,$$p' $(FIGURES)/rast_top.log

# Copies with one tile moved east, one stamp pin moved west, an M6 wire
# across a tile below its band, and the tile's cells made SLVT must miss
# those figures
figures-negative:
	@mkdir -p $(FIGURES)/fault
	LEVEL=rast_top BUILD_DIR=$(TOP) TILE_VIEWS=$(TILE)/views THREADS=$(CHECK_THREADS) \
	    DB=$(TOP_FINAL_DB) OUT=$(FIGURES)/fault/rast_top.odb \
	    $(CHECK_OPENROAD) flow/check/figures_fault.tcl > $(FIGURES)/fault/prepare_top.log 2>&1
	LEVEL=rast_tile BUILD_DIR=$(TILE) THREADS=$(CHECK_THREADS) \
	    DB=$(TILE_FINAL_DB) OUT=$(FIGURES)/fault/rast_tile.odb \
	    $(CHECK_OPENROAD) flow/check/figures_fault.tcl > $(FIGURES)/fault/prepare_tile.log 2>&1
	@if LEVEL=rast_top BUILD_DIR=$(TOP) TILE_VIEWS=$(TILE)/views THREADS=$(CHECK_THREADS) \
	        DB=$(FIGURES)/fault/rast_top.odb SECTIONS="pins channels band" REPORT=$(FIGURES)/fault/rast_top.txt \
	        $(CHECK_OPENROAD) flow/check/figures.tcl > $(FIGURES)/fault/rast_top.log 2>&1; then \
	    cat $(FIGURES)/fault/rast_top.txt; echo "figures passed a moved tile, pin and wire"; exit 1; fi
	@grep -E 'MISSED' $(FIGURES)/fault/rast_top.txt
	@grep -q '^channels between tiles .*MISSED' $(FIGURES)/fault/rast_top.txt
	@grep -q '^top ports on the east edge .*MISSED' $(FIGURES)/fault/rast_top.txt
	@grep -q '^top M6 wires outside the bands .*MISSED' $(FIGURES)/fault/rast_top.txt
	@if LEVEL=rast_tile BUILD_DIR=$(TILE) THREADS=$(CHECK_THREADS) \
	        DB=$(FIGURES)/fault/rast_tile.odb SECTIONS="vt pins" REPORT=$(FIGURES)/fault/rast_tile.txt \
	        $(CHECK_OPENROAD) flow/check/figures.tcl > $(FIGURES)/fault/rast_tile.log 2>&1; then \
	    cat $(FIGURES)/fault/rast_tile.txt; echo "figures passed an SLVT tile with a moved pin"; exit 1; fi
	@grep -E 'MISSED' $(FIGURES)/fault/rast_tile.txt
	@grep -q '^SLVT share .*MISSED' $(FIGURES)/fault/rast_tile.txt
	@grep -q '^tile pins on the spine edge .*MISSED' $(FIGURES)/fault/rast_tile.txt
	@echo "figures rejected the moved tile, the moved pins, the stray M6 wire and the SLVT tile"

# ============================================================================
# Top cells by unit
# ============================================================================
# The top synthesized once more with its hierarchy kept, and its cells
# counted by unit; the flat netlist of the flow must be refused
UNITS := $(CHECK)/units

units-top:
	$(call run,$(UNITS),units,LEVEL=rast_top OUT_DIR=$(UNITS) \
	    RTL_FILES="$(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	    $(YOSYS) -c flow/synth/units.tcl)
	python3 flow/synth/units.py $(UNITS)/1_synth.v | tee $(UNITS)/units.txt

units-negative: $(TOP)/1_synth.v
	@mkdir -p $(CHECK)
	@if python3 flow/synth/units.py $< > $(UNITS)-negative.log 2>&1; then \
	    cat $(UNITS)-negative.log; echo "unit count passed the flat netlist"; exit 1; fi
	@grep 'has no unit hierarchy' $(UNITS)-negative.log
	@echo "unit count refused the flat netlist"

# ============================================================================
# Throughput
# ============================================================================
# The sign-off bench's throughput figures by order and view count, from the
# top's sign-off run: RTL, synthesis netlist and final netlists
THROUGHPUT       := $(CHECK)/throughput
SIGNOFF_TOP_RUN  ?= $(BUILD)/signoff/rast_top
THROUGHPUT_FAULT := $(THROUGHPUT)/fault

throughput:
	@mkdir -p $(THROUGHPUT)
	python3 flow/check/throughput.py --run $(SIGNOFF_TOP_RUN) --out $(THROUGHPUT)/throughput.rst

# A copy of the logs with one order removed and one figure lowered must fail
throughput-negative:
	@rm -rf $(THROUGHPUT_FAULT)
	@for folder in bench gatesim/synth gatesim/final; do mkdir -p $(THROUGHPUT_FAULT)/$$folder; \
	    cp $(SIGNOFF_TOP_RUN)/$$folder/run.test=workload*.log* $(THROUGHPUT_FAULT)/$$folder/; done
	sed -i '/^triangles_per_kcycle_four_views rows:/d' $(THROUGHPUT_FAULT)/bench/run.test=workload.log
	sed -i 's/^FIGURE triangles_per_kcycle_four_views 500$$/FIGURE triangles_per_kcycle_four_views 480/' \
	    $(THROUGHPUT_FAULT)/gatesim/final/run.test=workload.seed1.log
	@if python3 flow/check/throughput.py --run $(THROUGHPUT_FAULT) > $(THROUGHPUT_FAULT)/run.log 2>&1; then \
	    cat $(THROUGHPUT_FAULT)/run.log; echo "throughput check passed a missing order and a low figure"; exit 1; fi
	@grep 'four views, order rows missing' $(THROUGHPUT_FAULT)/run.log
	@grep 'four views, FIGURE 480 below the target 500' $(THROUGHPUT_FAULT)/run.log
	@echo "throughput check rejected the missing order and the low figure"

# ============================================================================
# Register-file ports
# ============================================================================
RF := $(CHECK)/rf

rf-ports:
	@mkdir -p $(RF)
	LEVEL=rast_tile BUILD_DIR=$(TILE) THREADS=$(CHECK_THREADS) CORNERS="ss ff" \
	    DB=$(TILE_FINAL_DB) PARASITICS=spef REPORT=$(RF)/rf_ports.txt \
	    $(CHECK_OPENROAD) flow/check/rf_ports.tcl > $(RF)/rf_ports.log 2>&1 \
	    || (sed -n '/^register-file ports/,$$p' $(RF)/rf_ports.log; exit 1)
	@sed -n '/^register-file ports/,$$p' $(RF)/rf_ports.log

# A copy of the tile with 60 buffers ahead of one evaluator step register
# must miss setup on R2
rf-ports-negative:
	@mkdir -p $(RF)/fault
	LEVEL=rast_tile BUILD_DIR=$(TILE) THREADS=$(CHECK_THREADS) DB=$(TILE_FINAL_DB) \
	    OUT=$(RF)/fault/rast_tile.odb $(CHECK_OPENROAD) flow/check/rf_slow_path.tcl \
	    > $(RF)/fault/prepare.log 2>&1
	@if LEVEL=rast_tile BUILD_DIR=$(TILE) THREADS=$(CHECK_THREADS) CORNERS="ss ff" \
	        DB=$(RF)/fault/rast_tile.odb REPORT=$(RF)/fault/rf_ports.txt \
	        $(CHECK_OPENROAD) flow/check/rf_ports.tcl > $(RF)/fault/rf_ports.log 2>&1; then \
	    cat $(RF)/fault/rf_ports.txt; echo "register-file report passed a slowed R2 path"; exit 1; fi
	@grep -E '^ +R2 setup at ss' $(RF)/fault/rf_ports.log
	@echo "register-file report rejected the slowed R2 path"


# ============================================================================
# scan_en usage rule
# ============================================================================
# The top bench's scan_enable run takes scan_en through a shift window under
# the watch of tb/rast_scan_en_check.sv. The run lasts under a second, so its
# C++ is compiled without optimization, which more than halves the build.
SCAN_ENABLE         := $(CHECK)/scan_enable
SCAN_ENABLE_SOURCES := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeregfile_64x64.v \
                       tb/models/fakeregfile_128x64.v $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) \
                       tb/rast_ahb_master.sv tb/rast_top_tb.sv
VERILATOR_BENCH     := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                       -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -j $(CHECK_THREADS) \
                       --top-module rast_top_tb

.PHONY: scan-enable scan-enable-negative

$(SCAN_ENABLE)/obj/bench: $(SCAN_ENABLE_SOURCES) tb/rast_scan_en_check.sv
	@mkdir -p $(SCAN_ENABLE)
	$(VERILATOR_BENCH) --Mdir $(@D) -o bench $(SCAN_ENABLE_SOURCES) \
	    > $(SCAN_ENABLE)/build.log 2>&1 || (tail -n 30 $(SCAN_ENABLE)/build.log; exit 1)

scan-enable: $(SCAN_ENABLE)/obj/bench
	$< +test=scan_enable > $(SCAN_ENABLE)/run.log 2>&1 || (tail -n 20 $(SCAN_ENABLE)/run.log; exit 1)
	@grep -E '^(scan enable|BENCH)' $(SCAN_ENABLE)/run.log
	@grep -q '^BENCH PASS' $(SCAN_ENABLE)/run.log

# scan_en raised at functional speed, and raised at the shift period shortly
# before a clock edge, must each stop the run in the checker
scan-enable-negative: $(SCAN_ENABLE)/obj/bench
	@for fault in speed edge; do \
	    if $< +test=scan_enable +scan_fault=$$fault > $(SCAN_ENABLE)/$$fault.log 2>&1; then \
	        tail -n 20 $(SCAN_ENABLE)/$$fault.log; echo "bench passed scan_en fault $$fault"; exit 1; \
	    fi; \
	    grep -m 1 'scan_en rule' $(SCAN_ENABLE)/$$fault.log; \
	done
	@grep -q 'scan_en rule: changed to 1 with core_clk at 0.909 ns' $(SCAN_ENABLE)/speed.log
	@grep -q 'scan_en rule: [a-z]*_clk rose [0-9.]* ns after scan_en changed' $(SCAN_ENABLE)/edge.log
	@echo "scan_en checker stopped the run at speed and the run close to an edge"

check-negative: xcheck-negative scan-negative flat-timing-negative flat-timing-negative-empty figures-negative \
                rf-ports-negative scan-enable-negative units-negative ownership-negative scan-en-hold-negative
