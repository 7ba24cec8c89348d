TOP_OUT ?= build/ppg_top

# The layout repeats only at the thread counts that it was built with, so they are set here
# rather than defaulted. The cores may be any.
TOP_THREADS = 8
TOP_CPUS ?= 7-14

# tile views
# The tile stands in the top as a black box. Its abstract LEF and its timing views, one
# corner per session with the built tree and the extracted parasitics, come from the routed
# tile.
TILE_BUILD ?= build/ppg_tile
TILE_SOURCE ?= $(TILE_BUILD)/6_final.odb
TILE_SPEF ?= $(TILE_BUILD)/6_final.spef
TILE_VIEW_SDC ?= constraints/ppg_tile_flow.sdc
# the specification's bound on the edge at each tile input, at SS, in ps
TILE_PIN_TRANSITION ?= 40
TILE_VIEWS ?= $(TOP_OUT)/tile
TILE_LAYOUT ?= $(TILE_BUILD)/6_final.gds

# top RTL: the design's files but the tile's own top, which its views stand for
TOP_JSON = designs/ppg_top.json
TOP_RTL_FILES ?= $(filter-out rtl/ppg_tile.sv,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)))
TOP_SYNTH_VT ?= RVT LVT

# floorplan, in rows of 0.27 um and in um
TOP_BAND_ROWS ?= 15
TOP_STRIP ?= 20
TOP_HEIGHT ?= 130
TOP_CHANNEL ?= 8
TOP_LOGIC_WIDTH ?= 40
TOP_MACRO_HALO ?= 1.08
TOP_RAM_GAP ?= 2

# grid, in um
# VDD and VSS straps on M3 stand half a pitch apart. The detailed placer keeps cells with M2
# pins, the scan flops among them, from under an M3 strap, so that half pitch must hold a
# scan flop: at 1.35 um no flop was placed.
TOP_M3_PITCH ?= 5.4
TOP_M7_WIDTH ?= 0.544
TOP_M7_PITCH ?= 5.4
TOP_M8_WIDTH ?= 2.0
TOP_M8_PITCH ?= 6.25
TOP_M9_WIDTH ?= 2.0
TOP_M9_PITCH ?= 6.25

# placement
TOP_PLACE_DENSITY ?= 0.55
TOP_HUB_PATTERN ?= u_bcast_hub_*
TOP_RESET_PORTS ?= rst_core_n rst_host_n
TOP_HUB_WIDTH ?= 40

# clock tree and repair at SS and FF, in ps
# The roots, the trunk, its copy and the hubs' branches take SLVT buffers: the clock reaches the
# registers about 540 ps after the port at SS with LVT ones (run 20), which leaves the resets'
# one-period bound too little.
TOP_CTS_ROOT ?= BUFx16f_ASAP7_75t_SL
TOP_CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_SETUP_MARGIN ?= 10
TOP_HOLD_MARGIN ?= 10
TOP_SLEW_MARGIN ?= 20
TOP_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_SL
TOP_TRUNK_DELAY ?= BUFx2_ASAP7_75t_L
TOP_TRUNK_TOLERANCE ?= 12
TOP_HUB_LEAF_BUFFER ?= BUFx8_ASAP7_75t_L

# routing and fill
TOP_ROUTE_THREADS = $(TOP_THREADS)
TOP_ROUTE_CPUS ?= $(TOP_CPUS)
TOP_FILL_CELLS ?= $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# trial drop: virus power of a tile at TT, and the memories' estimate, in mW
IR_TILE_MW ?= 35
IR_RAM_MW ?= 5
IR_BUDGET_PCT ?= 2.0

RAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
TOP_SDC := constraints/ppg_top_func.sdc constraints/ppg_top_shift.sdc

# From scan insertion on, the stages read the flow's constraints, which leave the scan
# controls free.
TOP_FLOW_SDC := constraints/ppg_top_flow.sdc

TOP_ENV = DESIGN=ppg_top OUT=$(TOP_OUT) SDC=constraints/ppg_top_func.sdc TOP_THREADS=$(TOP_THREADS) THREADS=$(TOP_THREADS) \
  TILE_LEF=$(TILE_VIEWS)/ppg_tile.lef TILE_LIB=$(TILE_VIEWS)/ppg_tile_ss.lib TILE_OUTLINE=$(TILE_VIEWS)/ppg_tile.outline \
  TOP_BAND_ROWS=$(TOP_BAND_ROWS) TOP_STRIP=$(TOP_STRIP) TOP_HEIGHT=$(TOP_HEIGHT) TOP_CHANNEL=$(TOP_CHANNEL) \
  TOP_LOGIC_WIDTH=$(TOP_LOGIC_WIDTH) TOP_MACRO_HALO=$(TOP_MACRO_HALO) TOP_RAM_GAP=$(TOP_RAM_GAP) \
  TOP_M3_PITCH=$(TOP_M3_PITCH) TOP_M7_WIDTH=$(TOP_M7_WIDTH) TOP_M7_PITCH=$(TOP_M7_PITCH) TOP_M8_WIDTH=$(TOP_M8_WIDTH) \
  TOP_M8_PITCH=$(TOP_M8_PITCH) TOP_M9_WIDTH=$(TOP_M9_WIDTH) TOP_M9_PITCH=$(TOP_M9_PITCH) \
  TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_HUB_PATTERN='$(TOP_HUB_PATTERN)' TOP_RESET_PORTS='$(TOP_RESET_PORTS)' TOP_HUB_WIDTH=$(TOP_HUB_WIDTH) \
  SHIFT_SDC=constraints/ppg_top_shift.sdc TILE_LIB_SLOW=$(TILE_VIEWS)/ppg_tile_ss.lib TILE_LIB_FAST=$(TILE_VIEWS)/ppg_tile_ff.lib \
  TOP_CTS_ROOT=$(TOP_CTS_ROOT) TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
  TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_SLEW_MARGIN=$(TOP_SLEW_MARGIN) TOP_TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) TOP_TRUNK_DELAY=$(TOP_TRUNK_DELAY) \
  TOP_TRUNK_TOLERANCE=$(TOP_TRUNK_TOLERANCE) TOP_HUB_LEAF_BUFFER=$(TOP_HUB_LEAF_BUFFER) TOP_FILL_CELLS="$(TOP_FILL_CELLS)"

TOP_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef) $(TILE_VIEWS)/ppg_tile.lef
TOP_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds) $(TILE_LAYOUT)

# one OpenROAD session a stage, pinned to its own cores (the fourth and fifth arguments, if
# given, set cores and threads), with its run time and peak memory; on failure the log's tail
# is shown and the stage's product removed
define top_stage
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	@echo openroad $(1)
	@$(TOP_ENV) $(2) THREADS=$(or $(5),$(TOP_THREADS)) /usr/bin/time -f '%e s %M kB' -o $(TOP_OUT)/logs/$(3).time \
	  taskset -c $(or $(4),$(TOP_CPUS)) openroad -no_init -no_splash -threads $(or $(5),$(TOP_THREADS)) -exit $(1) \
	  > $(TOP_OUT)/logs/$(3).log 2>&1 || { rm -f $@; tail -n 30 $(TOP_OUT)/logs/$(3).log; exit 1; }
endef

.PHONY: top-views top-synth top-floorplan top-pdn top-place top-ir top-scan top-cts top-grt top-route top-final \
  top-gds top-png top top-timing top-signoff top-sources top-clean

top-views: $(TILE_VIEWS)/ppg_tile.lef $(TILE_VIEWS)/ppg_tile_ss.lib $(TILE_VIEWS)/ppg_tile_tt.lib $(TILE_VIEWS)/ppg_tile_ff.lib
top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-place: $(TOP_OUT)/4_place.odb
top-ir: $(TOP_OUT)/reports/ir_trial.txt
top-scan: $(TOP_OUT)/5_scan.odb
top-sources: signoff/ppg_top.sources.toml
top-cts: $(TOP_OUT)/6_cts.odb
top-grt: $(TOP_OUT)/7_grt.odb
top-route: $(TOP_OUT)/8_route.odb
top-eco: $(TOP_OUT)/9_eco.odb
top-final: $(TOP_OUT)/6_final.odb
top-gds: $(TOP_OUT)/6_final.gds
top-png: $(TOP_OUT)/6_final.png
top: top-gds top-png

$(TILE_VIEWS)/ppg_tile.lef $(TILE_VIEWS)/ppg_tile.outline &: $(TILE_SOURCE) $(call stamp,flow/tile_abstract.tcl)
	@mkdir -p $(TILE_VIEWS) $(TOP_OUT)/logs
	@echo openroad flow/tile_abstract.tcl lef
	@OUT=$(TILE_VIEWS) TILE_DB=$(TILE_SOURCE) taskset -c $(TOP_CPUS) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/tile_abstract.tcl > $(TOP_OUT)/logs/tile_lef.log 2>&1 \
	  || { tail -n 30 $(TOP_OUT)/logs/tile_lef.log; exit 1; }

$(TILE_VIEWS)/ppg_tile_%.lib: $(TILE_SOURCE) $(TILE_SPEF) $(call stamp,$(TILE_VIEW_SDC) constraints/ppg_tile_func.sdc flow/top_tile_views.tcl flow/timing_model.tcl)
	@mkdir -p $(TILE_VIEWS) $(TOP_OUT)/logs
	@echo openroad flow/top_tile_views.tcl $*
	@OUT=$(TILE_VIEWS) VIEW=$(shell echo $* | tr a-z A-Z) TILE_DB=$(TILE_SOURCE) TILE_SPEF=$(TILE_SPEF) TILE_SDC=$(TILE_VIEW_SDC) \
	  TILE_PIN_TRANSITION=$(TILE_PIN_TRANSITION) \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top_tile_views.tcl \
	  > $(TOP_OUT)/logs/tile_$*.log 2>&1 || { tail -n 30 $(TOP_OUT)/logs/tile_$*.log; exit 1; }

# synthesis
# The memories and the tile enter as black boxes from their Liberty, read ahead of
# flow/synth.tcl.
$(TOP_OUT)/1_synth.v: $(call stamp,$(TOP_RTL_FILES) flow/synth.tcl) $(TILE_VIEWS)/ppg_tile_ss.lib
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	@echo yosys flow/synth.tcl
	@TMPDIR=/tmp DESIGN=ppg_top OUT=$(TOP_OUT) SYNTH_VT="$(TOP_SYNTH_VT)" SYNTH_PARAMS="" SYNTH_PERIOD=888.9 \
	  RTL_FILES="$(TOP_RTL_FILES)" FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(TOP_OUT)/logs/1_synth.log \
	  -p "read_liberty -lib $(RAM_LIB); read_liberty -lib $(TILE_VIEWS)/ppg_tile_ss.lib; tcl flow/synth.tcl" \
	  || { tail -n 30 $(TOP_OUT)/logs/1_synth.log; exit 1; }

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.v $(call stamp,flow/top_floorplan.tcl flow/common.tcl flow/top_common.tcl flow/ppg_top.mk $(TOP_SDC)) \
  $(TILE_VIEWS)/ppg_tile.lef $(TILE_VIEWS)/ppg_tile.outline
	$(call top_stage,flow/top_floorplan.tcl,,2_floorplan)

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_floorplan.odb $(call stamp,flow/top_pdn.tcl flow/common.tcl flow/top_common.tcl flow/ppg_top.mk)
	$(call top_stage,flow/top_pdn.tcl,,3_pdn)

$(TOP_OUT)/4_place.odb: $(TOP_OUT)/3_pdn.odb $(call stamp,flow/top_place.tcl flow/common.tcl flow/top_common.tcl flow/ppg_top.mk)
	$(call top_stage,flow/top_place.tcl,,4_place)

# trial drop at placement, at the typical corner
$(TOP_OUT)/reports/ir_trial.txt: $(TOP_OUT)/4_place.odb $(call stamp,scripts/ir_trial.tcl) $(TILE_VIEWS)/ppg_tile_tt.lib
	$(call top_stage,scripts/ir_trial.tcl,TILE_LIB_TYPICAL=$(TILE_VIEWS)/ppg_tile_tt.lib IR_TILE_MW=$(IR_TILE_MW) IR_RAM_MW=$(IR_RAM_MW) IR_BUDGET_PCT=$(IR_BUDGET_PCT),ir_trial)

# feed points for sign-off's drop analysis, the same as the trial's: the M9 straps under each
# bump's pad, which depend on the floorplan and the grid alone
signoff/ppg_top.sources.toml: $(TOP_OUT)/reports/ir_trial.txt
	cp $(TOP_OUT)/reports/ir_sources.toml $@

# scan chains 32 to 35, from the top's own flops
$(TOP_OUT)/5_scan.odb: $(TOP_OUT)/4_place.odb $(call stamp,flow/top_scan.tcl flow/common.tcl flow/top_common.tcl flow/ppg_top.mk $(TOP_FLOW_SDC))
	$(call top_stage,flow/top_scan.tcl,SDC=$(TOP_FLOW_SDC),5_scan)

TOP_LATE = $(call stamp,flow/common.tcl flow/top_common.tcl flow/ppg_top.mk $(TOP_FLOW_SDC)) $(TILE_VIEWS)/ppg_tile_ff.lib

# clock tree, and repair at SS and FF
$(TOP_OUT)/6_cts.odb: $(TOP_OUT)/5_scan.odb $(call stamp,flow/top_cts.tcl) $(TOP_LATE)
	$(call top_stage,flow/top_cts.tcl,SDC=$(TOP_FLOW_SDC),6_cts)

$(TOP_OUT)/7_grt.odb: $(TOP_OUT)/6_cts.odb $(call stamp,flow/top_global_route.tcl) $(TOP_LATE)
	$(call top_stage,flow/top_global_route.tcl,SDC=$(TOP_FLOW_SDC),7_grt)

$(TOP_OUT)/8_route.odb: $(TOP_OUT)/7_grt.odb $(call stamp,flow/top_route.tcl) $(TOP_LATE)
	$(call top_stage,flow/top_route.tcl,SDC=$(TOP_FLOW_SDC),8_route,$(TOP_ROUTE_CPUS),$(TOP_ROUTE_THREADS))

# the last repairs and the clock's balance, on the routed and extracted database
$(TOP_OUT)/9_eco.odb: $(TOP_OUT)/8_route.odb $(call stamp,flow/top_eco.tcl) $(TOP_LATE)
	$(call top_stage,flow/top_eco.tcl,SDC=$(TOP_FLOW_SDC),9_eco,$(TOP_ROUTE_CPUS),$(TOP_ROUTE_THREADS))

$(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v &: $(TOP_OUT)/9_eco.odb $(call stamp,flow/top_final.tcl) $(TOP_LATE)
	$(call top_stage,flow/top_final.tcl,SDC=$(TOP_FLOW_SDC),9_final)

$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.def $(call stamp,flow/layout_png.py)
	@echo klayout layout_png.py
	@klayout -zz -rd layout_def=$(TOP_OUT)/6_final.def -rd layout_png=$@ -rd layout_width=1200 -rd layout_routes=1 \
	  -rd layout_lefs="$(TOP_LEFS)" -r flow/layout_png.py > $(TOP_OUT)/logs/6_final_png.log 2>&1

# sign-off groups that the tile's own run is not needed for, and the full run
top-timing: $(TOP_OUT)/6_final.gds
	signoff run signoff/ppg_top.toml --only timing,layout --out build/signoff/ppg_top.timing

top-signoff: signoff-top

top-clean:
	rm -rf $(TOP_OUT)
