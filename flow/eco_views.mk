# release 1.1: views of the ECO tile, and the top streamed with it
# The top keeps its own database. Its views of the tile and its GDS come from the ECO tile's
# build folder, which ECO_TILE_BUILD names.
ECO_TILE_BUILD ?= build/ppg_tile_eco
ECO_TILE_VIEWS ?= $(ECO_TILE_BUILD)/views
ECO_VIEW_SDC ?= constraints/ppg_tile_flow.sdc
ECO_VIEW_CORNERS = ss tt ff
ECO_CPUS ?= 8-11
ECO_THREADS ?= 4
# the specification's bound on the edge at each tile input, at SS, in ps
ECO_PIN_TRANSITION ?= 40
# the edge at the tiles' clock pins, in ps, as the top's tree gives it at each corner (17.0 to
# 18.2 ps at SS, 13.0 to 13.9 at TT and 11.6 to 12.5 at FF over the eight tiles of release
# 1.0's top; not measured on the current top)
ECO_CLOCK_TRANSITION_ss ?= 18
ECO_CLOCK_TRANSITION_tt ?= 14
ECO_CLOCK_TRANSITION_ff ?= 12

# the top, as flow/ppg_top.mk names it since this file is read ahead of it, and the top's
# folder for release 1.1
TOP_OUT ?= build/ppg_top
TOP_ECO ?= build/ppg_top_eco

.PHONY: eco-views top-eco-gds

eco-views: $(ECO_TILE_VIEWS)/ppg_tile.lef \
  $(foreach corner,$(ECO_VIEW_CORNERS),$(addprefix $(ECO_TILE_VIEWS)/ppg_tile_$(corner),.lib _early.lib .insertion))

# The top's stream below runs make again with these views as the top's, whose rules then
# stand instead.
ifneq ($(TILE_VIEWS),$(ECO_TILE_VIEWS))
$(ECO_TILE_VIEWS)/ppg_tile.lef $(ECO_TILE_VIEWS)/ppg_tile.outline &: $(ECO_TILE_BUILD)/6_final.odb $(call stamp,flow/tile_abstract.tcl)
	@mkdir -p $(ECO_TILE_VIEWS)/logs
	@echo openroad flow/tile_abstract.tcl, $(ECO_TILE_BUILD)
	@OUT=$(ECO_TILE_VIEWS) TILE_DB=$(ECO_TILE_BUILD)/6_final.odb taskset -c $(ECO_CPUS) \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/tile_abstract.tcl > $(ECO_TILE_VIEWS)/logs/lef.log 2>&1 \
	  || { rm -f $(ECO_TILE_VIEWS)/ppg_tile.lef; tail -n 30 $(ECO_TILE_VIEWS)/logs/lef.log; exit 1; }

# timing views, one session a corner: the late library that sign-off names, the early one
# for min analysis, and the insertion delays
define eco_view_rule
$(ECO_TILE_VIEWS)/ppg_tile_$(1).lib $(ECO_TILE_VIEWS)/ppg_tile_$(1)_early.lib $(ECO_TILE_VIEWS)/ppg_tile_$(1).insertion &: \
  $(ECO_TILE_BUILD)/6_final.odb $(ECO_TILE_BUILD)/6_final.spef \
  $(call stamp,$(ECO_VIEW_SDC) constraints/ppg_tile_func.sdc flow/eco_views.tcl flow/timing_model.tcl)
	@mkdir -p $(ECO_TILE_VIEWS)/logs
	@rm -f $(addprefix $(ECO_TILE_VIEWS)/ppg_tile_$(1),.lib _early.lib .insertion)
	@echo openroad flow/eco_views.tcl $(1), $(ECO_TILE_BUILD)
	@OUT=$(ECO_TILE_VIEWS) VIEW=$(1) TILE_DB=$(ECO_TILE_BUILD)/6_final.odb TILE_SPEF=$(ECO_TILE_BUILD)/6_final.spef \
	  TILE_SDC=$(ECO_VIEW_SDC) TILE_PIN_TRANSITION=$(ECO_PIN_TRANSITION) TILE_CLOCK_TRANSITION=$(ECO_CLOCK_TRANSITION_$(1)) \
	  taskset -c $(ECO_CPUS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco_views.tcl \
	  > $(ECO_TILE_VIEWS)/logs/$(1).log 2>&1 \
	  || { rm -f $(addprefix $(ECO_TILE_VIEWS)/ppg_tile_$(1),.lib _early.lib .insertion); \
	       tail -n 30 $(ECO_TILE_VIEWS)/logs/$(1).log; exit 1; }
	@grep -E '^(tile insertion|ppg_tile_)' $(ECO_TILE_VIEWS)/logs/$(1).log
endef
$(foreach corner,$(ECO_VIEW_CORNERS),$(eval $(call eco_view_rule,$(corner))))
endif

# top GDS with the ECO tile
# The top's DEF is copied and streamed by flow/stream.mk's own rule with the ECO tile's GDS
# and abstract in place of release 1.0's.
top-eco-gds: $(TOP_ECO)/6_final.gds

ifneq ($(TOP_OUT),$(TOP_ECO))
$(TOP_ECO)/6_final.gds: $(TOP_OUT)/6_final.def $(ECO_TILE_BUILD)/6_final.gds $(ECO_TILE_VIEWS)/ppg_tile.lef \
  $(call stamp,flow/stream.mk flow/def_wire_ends.py)
	@mkdir -p $(TOP_ECO)/logs
	@cp $(TOP_OUT)/6_final.def $(TOP_ECO)/6_final.def
	@$(MAKE) --no-print-directory -o $(TOP_ECO)/6_final.def -o $(ECO_TILE_BUILD)/6_final.gds -o $(ECO_TILE_VIEWS)/ppg_tile.lef \
	  TOP_OUT=$(TOP_ECO) TILE_VIEWS=$(ECO_TILE_VIEWS) TILE_LAYOUT=$(ECO_TILE_BUILD)/6_final.gds $@
endif

# hand-off of release 1.1
# flow/handoff.mk's rules with the ECO tile's build, views and sign-off runs, the top's GDS
# streamed with it, and the tile's early libraries, which the top's own views read for min
# analysis too. The top's views and the read-back check's work go to the top's ECO folder.
HANDOFF_ECO ?= build/handoff_1_1
ECO_HANDOFF_SETTINGS = HANDOFF=$(HANDOFF_ECO) HANDOFF_VIEWS=$(TOP_ECO)/handoff_views \
  HANDOFF_TILE_BUILD=$(ECO_TILE_BUILD) HANDOFF_TILE_DIR=$(ECO_TILE_VIEWS) HANDOFF_TILE_RULE=eco-views \
  HANDOFF_TILE_EARLY=_early HANDOFF_TOP_GDS=$(TOP_ECO)/6_final.gds TILE_SIGNOFF=$(ECO_TILE_SIGNOFF) \
  TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) HANDOFF_CPUS=$(ECO_CPUS) HANDOFF_THREADS=$(ECO_THREADS)

.PHONY: handoff-eco handoff-eco-check

handoff-eco:
	@test -f $(TOP_ECO)/6_final.gds || $(MAKE) --no-print-directory top-eco-gds
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_SETTINGS) handoff

handoff-eco-check:
	@$(MAKE) --no-print-directory $(ECO_HANDOFF_SETTINGS) TILE_EARLY=_early handoff-check
