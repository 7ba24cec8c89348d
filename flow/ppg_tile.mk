TILE_DESIGN = ppg_tile
TILE_BUILD = build/ppg_tile
TILE_JSON = designs/ppg_tile.json
TILE_RTL = $(if $(wildcard $(TILE_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_JSON)),$(wildcard rtl/*.sv))
TILE_SDC = constraints/ppg_tile_flow.sdc
TILE_THREADS = 4

# synthesis
TILE_SYNTH_VT = RVT LVT
TILE_SYNTH_PERIOD = 888.9
TILE_SYNTH_PARAMS =

# floorplan
TILE_UTILIZATION = 52
TILE_GROWTH = 1.17
TILE_NOTCH = 0.3333
TILE_MARGIN = 1.08
TILE_PIN_LAYER = M5
TILE_PIN_CLOCK = clk_core
TILE_PINS_NORTH = tile_status scan_out rst_core_n tile_id bcast_data scan_in scan_en test_mode
TILE_PINS_SOUTH = serdes_data
TILE_PINS_NOTCH = serdes_credit
TILE_NOTCH_PIN_LAYER = M6
TILE_MAX_LAYER = M6

# power grid
TILE_M5_PITCH = 2.7
TILE_M6_PITCH = 5.4
TILE_SOUTH_BAND = 2.16

# power grid estimate at placement
TILE_IR_ACTIVITY = 0.2

# scan and placement
TILE_SCAN_CHAINS = 4
TILE_PLACE_DENSITY = 0.60
TILE_FANOUT_CENTRE = 100
TILE_CHECK_STAGE = 5_gpl

# clock tree and repair at SS and FF, in ps
TILE_CTS_ROOT = BUFx16f_ASAP7_75t_L
TILE_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TILE_SETUP_MARGIN = 25
TILE_HOLD_MARGIN = 15
TILE_SLEW_MARGIN = 20
TILE_ECO_MARGIN = 12
TILE_REPAIR_THREADS = 8

# routing and fill
TILE_ROUTE_THREADS = 8
TILE_FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

TILE_ENV = OUT=$(TILE_BUILD) DESIGN=$(TILE_DESIGN) SDC=$(TILE_SDC) TMPDIR=/tmp \
  TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_GROWTH=$(TILE_GROWTH) TILE_NOTCH=$(TILE_NOTCH) \
  TILE_MARGIN=$(TILE_MARGIN) TILE_PIN_LAYER=$(TILE_PIN_LAYER) TILE_PIN_CLOCK="$(TILE_PIN_CLOCK)" \
  TILE_PINS_NORTH="$(TILE_PINS_NORTH)" TILE_PINS_SOUTH="$(TILE_PINS_SOUTH)" \
  TILE_PINS_NOTCH="$(TILE_PINS_NOTCH)" TILE_NOTCH_PIN_LAYER=$(TILE_NOTCH_PIN_LAYER) TILE_MAX_LAYER=$(TILE_MAX_LAYER) \
  TILE_M5_PITCH=$(TILE_M5_PITCH) TILE_M6_PITCH=$(TILE_M6_PITCH) TILE_SOUTH_BAND=$(TILE_SOUTH_BAND) \
  SCAN_ENABLE=scan_en SCAN_IN=scan_in SCAN_OUT=scan_out SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
  TILE_PLACE_DENSITY=$(TILE_PLACE_DENSITY) TILE_FANOUT_CENTRE=$(TILE_FANOUT_CENTRE) TILE_IR_ACTIVITY=$(TILE_IR_ACTIVITY) \
  TILE_CTS_ROOT=$(TILE_CTS_ROOT) TILE_CTS_BUFFERS="$(TILE_CTS_BUFFERS)" \
  TILE_SETUP_MARGIN=$(TILE_SETUP_MARGIN) TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
  TILE_SLEW_MARGIN=$(TILE_SLEW_MARGIN) TILE_ECO_MARGIN=$(TILE_ECO_MARGIN) \
  TILE_FILL_CELLS="$(TILE_FILL_CELLS)"

TILE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TILE_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# one stage: openroad on a script, pinned to its thread count (the third argument, if given)
# on the first cores or on TILE_CPUS,
# with its log, run time and peak memory under logs/
define tile_stage
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@echo "$(TILE_DESIGN) $(1): $(2)"
	@$(TILE_ENV) THREADS=$(or $(3),$(TILE_THREADS)) /usr/bin/time -f '%e s %M kB' -o $(TILE_BUILD)/logs/$(1).time \
	  taskset -c $(or $(TILE_CPUS),0-$$(( $(or $(3),$(TILE_THREADS)) - 1 ))) \
	  openroad -no_init -no_splash -threads $(or $(3),$(TILE_THREADS)) -exit $(2) > $(TILE_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -30 $(TILE_BUILD)/logs/$(1).log; exit 1)
endef

TILE_COMMON = $(call stamp,flow/common.tcl flow/ppg_tile.mk $(TILE_SDC) constraints/ppg_tile_func.sdc)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-png tile-check tile-early tile-ir tile \
  tile-cts tile-grt tile-route tile-final tile-gds tile-views tile-signoff

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-scan: $(TILE_BUILD)/4_scan.odb
tile-gpl: $(TILE_BUILD)/5_gpl.odb
tile-place: $(TILE_BUILD)/6_place.odb
tile-png: $(TILE_BUILD)/6_place.png
tile-cts: $(TILE_BUILD)/7_cts.odb
tile-grt: $(TILE_BUILD)/8_grt.odb
tile-route: $(TILE_BUILD)/8_route.odb
tile-final: $(TILE_BUILD)/6_final.odb
tile-gds: $(TILE_BUILD)/6_final.gds
tile: tile-gds tile-views $(TILE_BUILD)/6_final.png
	$(MAKE) tile-check TILE_CHECK_STAGE=6_place

$(TILE_BUILD)/1_synth.v: $(call stamp,flow/synth.tcl flow/ppg_tile.mk $(TILE_RTL))
	@mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	@test -n "$(TILE_RTL)" || (echo "no RTL for $(TILE_DESIGN)"; exit 1)
	@echo "$(TILE_DESIGN) 1_synth: flow/synth.tcl"
	@$(TILE_ENV) RTL_FILES="$(TILE_RTL)" SYNTH_VT="$(TILE_SYNTH_VT)" SYNTH_PERIOD=$(TILE_SYNTH_PERIOD) \
	  SYNTH_PARAMS="$(TILE_SYNTH_PARAMS)" /usr/bin/time -f '%e s' -o $(TILE_BUILD)/logs/1_synth.time \
	  yosys -q -l $(TILE_BUILD)/logs/1_synth.log -c flow/synth.tcl > /dev/null \
	  || (tail -30 $(TILE_BUILD)/logs/1_synth.log; exit 1)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth.v $(call stamp,flow/tile_floorplan.tcl) $(TILE_COMMON)
	$(call tile_stage,2_floorplan,flow/tile_floorplan.tcl)

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/2_floorplan.odb $(call stamp,flow/tile_pdn.tcl) $(TILE_COMMON)
	$(call tile_stage,3_pdn,flow/tile_pdn.tcl)

$(TILE_BUILD)/4_scan.odb: $(TILE_BUILD)/3_pdn.odb $(call stamp,flow/scan_swap.tcl) $(TILE_COMMON)
	$(call tile_stage,4_scan,flow/scan_swap.tcl)

$(TILE_BUILD)/5_gpl.odb: $(TILE_BUILD)/4_scan.odb $(call stamp,flow/tile_global_place.tcl) $(call stamp,flow/scan_stitch.tcl) $(TILE_COMMON)
	$(call tile_stage,5_gpl,flow/tile_global_place.tcl)

$(TILE_BUILD)/6_place.odb: $(TILE_BUILD)/5_gpl.odb $(call stamp,flow/tile_place.tcl) $(TILE_COMMON)
	$(call tile_stage,6_place,flow/tile_place.tcl)

$(TILE_BUILD)/6_place.png: $(TILE_BUILD)/6_place.odb $(call stamp,flow/layout_png.py)
	@echo "$(TILE_DESIGN) 6_place.png: flow/layout_png.py"
	@klayout -zz -rd layout_def=$(TILE_BUILD)/6_place.def -rd layout_png=$@ -rd layout_width=600 \
	  -rd layout_lefs="$(TILE_LEFS)" -r flow/layout_png.py > $(TILE_BUILD)/logs/6_place_png.log 2>&1

$(TILE_BUILD)/7_cts.odb: $(TILE_BUILD)/6_place.odb $(call stamp,flow/tile_cts.tcl) $(TILE_COMMON)
	$(call tile_stage,7_cts,flow/tile_cts.tcl,$(TILE_REPAIR_THREADS))

$(TILE_BUILD)/8_grt.odb: $(TILE_BUILD)/7_cts.odb $(call stamp,flow/tile_global_route.tcl) $(TILE_COMMON)
	$(call tile_stage,8_grt,flow/tile_global_route.tcl,$(TILE_REPAIR_THREADS))

$(TILE_BUILD)/8_route.odb: $(TILE_BUILD)/8_grt.odb $(call stamp,flow/tile_route.tcl) $(TILE_COMMON)
	$(call tile_stage,8_route,flow/tile_route.tcl,$(TILE_ROUTE_THREADS))

$(TILE_BUILD)/8_route.spef: $(TILE_BUILD)/8_route.odb $(call stamp,flow/tile_extract.tcl)
	$(call tile_stage,8_extract,flow/tile_extract.tcl)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.v $(TILE_BUILD)/6_final.spef &: \
  $(TILE_BUILD)/8_route.odb \
  $(TILE_BUILD)/8_route.spef $(call stamp,flow/tile_final.tcl) $(TILE_COMMON)
	$(call tile_stage,9_final,flow/tile_final.tcl)

# picture
$(TILE_BUILD)/6_final.png: $(TILE_BUILD)/6_final.def $(call stamp,flow/layout_png.py)
	@echo "$(TILE_DESIGN) 6_final.png: flow/layout_png.py"
	@klayout -zz -rd layout_def=$(TILE_BUILD)/6_final.def -rd layout_png=$@ -rd layout_width=600 -rd layout_routes=1 \
	  -rd layout_lefs="$(TILE_LEFS)" -r flow/layout_png.py > $(TILE_BUILD)/logs/6_final_png.log 2>&1

# views for the top
# The top's own rules write the abstract and the timing views from this build's 6_final
# database and parasitics, one corner per session.
tile-views: $(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.spef
	$(MAKE) top-views

tile-signoff: signoff-tile

tile-ir: $(TILE_BUILD)/6_place.odb flow/tile_ir.tcl
	$(call tile_stage,7_ir,flow/tile_ir.tcl)
	@grep -h -A8 "IR report" $(TILE_BUILD)/logs/7_ir.log

tile-check: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	@ODB=$(TILE_BUILD)/$(TILE_CHECK_STAGE).odb SETTINGS=flow/ppg_tile.mk \
	  openroad -no_init -no_splash -threads $(TILE_THREADS) -exit scripts/check_floorplan.tcl

tile-early: $(TILE_BUILD)/6_place.odb
	signoff run signoff/ppg_tile.toml --early $(TILE_BUILD)/6_place.odb
