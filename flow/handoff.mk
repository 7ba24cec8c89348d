.PHONY: handoff handoff-files handoff-check port-margins

# hand-off views
# Both levels' layouts, abstracts, timing models, netlists, parasitics and constraints, the
# per-placement drop, the virus activity and the power, in one folder for the chip's top.
# The rule works from the built and signed-off layouts as they stand, and remakes none of
# them: databases, streams and the tile's views (which the top was built and signed off
# with) are taken as old, and only views that are missing or out of date are written.
HANDOFF ?= build/handoff
HANDOFF_VIEWS ?= build/handoff_views
HANDOFF_CPUS ?= 5-7
HANDOFF_THREADS ?= 3
HANDOFF_RUN ?= commit $(shell git rev-parse --short HEAD)
HANDOFF_CORNERS = ss tt ff

# the levels' builds, as flow/ppg_tile.mk and flow/ppg_top.mk name them, since this file is
# read ahead of them
TILE_BUILD ?= build/ppg_tile
TOP_OUT ?= build/ppg_top
TILE_VIEWS ?= $(TOP_OUT)/tile
TILE_SIGNOFF ?= build/signoff/ppg_tile
TOP_SIGNOFF ?= build/signoff/ppg_top
POWER_OUT ?= build/signoff/ppg_tile.power

# A later release hands off another tile in the same top: its build, its views with the
# rule that writes them, the early libraries' suffix where it has them, and the top's GDS
# streamed with it.
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TILE_DIR ?= $(TILE_VIEWS)
HANDOFF_TILE_RULE ?= top-views
HANDOFF_TILE_EARLY ?=
HANDOFF_TOP_GDS ?= $(TOP_OUT)/6_final.gds

HANDOFF_LAYOUTS = $(addprefix $(HANDOFF_TILE_BUILD)/6_final.,odb gds v def spef) $(TOP_OUT)/6_final.odb $(HANDOFF_TOP_GDS) $(addprefix $(TOP_OUT)/6_final.,v def spef)
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE_DIR)/ppg_tile.lef $(HANDOFF_TILE_DIR)/ppg_tile.outline \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/ppg_tile_$(corner).lib $(HANDOFF_TILE_DIR)/ppg_tile_$(corner).insertion \
    $(if $(HANDOFF_TILE_EARLY),$(HANDOFF_TILE_DIR)/ppg_tile_$(corner)$(HANDOFF_TILE_EARLY).lib))
HANDOFF_OLD = $(addprefix -o ,$(HANDOFF_LAYOUTS) $(HANDOFF_TILE_VIEWS))

# parasitics per corner: sign-off's extraction where it exists, else the flow's
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
handoff_spef = $(firstword $(wildcard $(if $(filter ppg_tile,$(1)),$(TILE_SIGNOFF),$(TOP_SIGNOFF))/parasitics/$(2).spef) \
  $(if $(filter ppg_tile,$(1)),$(HANDOFF_TILE_BUILD),$(TOP_OUT))/6_final.spef)

HANDOFF_TOP_VIEWS = $(HANDOFF_VIEWS)/ppg_top.lef $(HANDOFF_VIEWS)/ppg_top.outline \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_VIEWS)/ppg_top_$(corner),.lib _min.lib .insertion .ports .edges)) \
  $(HANDOFF_VIEWS)/ppg_tile.v $(HANDOFF_VIEWS)/ppg_top.v

# The tile's views enter the top's view rules through a pattern, which would make them
# intermediate files that make deletes once it has used them.
.SECONDARY: $(HANDOFF_TILE_VIEWS)

handoff:
	@for file in $(HANDOFF_LAYOUTS); do \
	  test -f $$file || { echo "handoff: $$file is missing; build the layouts first (make tile top)"; exit 1; }; done
	@if ! ls $(HANDOFF_TILE_VIEWS) > /dev/null 2>&1; then \
	  $(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_LAYOUTS)) $(HANDOFF_TILE_RULE); fi
	@$(MAKE) --no-print-directory $(HANDOFF_OLD) handoff-files

# the top's abstract, and a netlist of each level with its fill and tap cells
$(HANDOFF_VIEWS)/ppg_top.lef $(HANDOFF_VIEWS)/ppg_top.outline &: $(TOP_OUT)/6_final.odb $(call stamp,flow/top_abstract.tcl)
	@mkdir -p $(HANDOFF_VIEWS)/logs
	@echo openroad flow/top_abstract.tcl
	@OUT=$(HANDOFF_VIEWS) TOP_DB=$(TOP_OUT)/6_final.odb taskset -c $(HANDOFF_CPUS) \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top_abstract.tcl > $(HANDOFF_VIEWS)/logs/top_abstract.log 2>&1 \
	  || { rm -f $(HANDOFF_VIEWS)/ppg_top.lef; tail -n 30 $(HANDOFF_VIEWS)/logs/top_abstract.log; exit 1; }

$(HANDOFF_VIEWS)/ppg_tile.v: $(HANDOFF_TILE_BUILD)/6_final.odb $(call stamp,flow/handoff_netlist.tcl)
$(HANDOFF_VIEWS)/ppg_top.v: $(TOP_OUT)/6_final.odb $(call stamp,flow/handoff_netlist.tcl)
$(HANDOFF_VIEWS)/ppg_tile.v $(HANDOFF_VIEWS)/ppg_top.v:
	@mkdir -p $(HANDOFF_VIEWS)/logs
	@echo openroad flow/handoff_netlist.tcl $(notdir $@)
	@DB=$< NETLIST=$@ taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) \
	  -exit flow/handoff_netlist.tcl > $(HANDOFF_VIEWS)/logs/$(basename $(notdir $@))_netlist.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(HANDOFF_VIEWS)/logs/$(basename $(notdir $@))_netlist.log; exit 1; }

# the top's timing models, one corner per session, with its insertion delays and the flat
# slack of its ports for the read-back check
# The first session times the top flat with the SDC's drivers and notes the edge each driver
# gives its input. The second writes the models with those edges in place of the drivers.
$(HANDOFF_VIEWS)/ppg_top_%.lib $(HANDOFF_VIEWS)/ppg_top_%_min.lib $(HANDOFF_VIEWS)/ppg_top_%.insertion \
  $(HANDOFF_VIEWS)/ppg_top_%.ports $(HANDOFF_VIEWS)/ppg_top_%.edges: \
  $(TOP_OUT)/6_final.odb $(HANDOFF_TILE_DIR)/ppg_tile_%.lib $(HANDOFF_TILE_DIR)/ppg_tile_%.insertion \
  $(call stamp,flow/top_views.tcl flow/timing_model.tcl constraints/ppg_top_func.sdc)
	@mkdir -p $(HANDOFF_VIEWS)/logs
	@rm -f $(addprefix $(HANDOFF_VIEWS)/ppg_top_$*,.lib _min.lib .insertion .ports .edges)
	@for stage in ports model; do \
	  echo "openroad flow/top_views.tcl $* $$stage, $(call handoff_spef,ppg_top,$(call handoff_upper,$*))"; \
	  STAGE=$$stage OUT=$(HANDOFF_VIEWS) VIEW=$* TOP_DB=$(TOP_OUT)/6_final.odb TOP_SDC=constraints/ppg_top_func.sdc \
	    TOP_SPEF=$(call handoff_spef,ppg_top,$(call handoff_upper,$*)) \
	    TILE_LIB=$(HANDOFF_TILE_DIR)/ppg_tile_$*.lib TILE_INSERTION=$(HANDOFF_TILE_DIR)/ppg_tile_$*.insertion \
	    TILE_LIB_MIN=$(if $(HANDOFF_TILE_EARLY),$(HANDOFF_TILE_DIR)/ppg_tile_$*$(HANDOFF_TILE_EARLY).lib) \
	    taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/top_views.tcl \
	    > $(HANDOFF_VIEWS)/logs/top_$*_$$stage.log 2>&1 \
	    || { rm -f $(addprefix $(HANDOFF_VIEWS)/ppg_top_$*,.lib _min.lib .insertion .ports .edges); \
	         tail -n 30 $(HANDOFF_VIEWS)/logs/top_$*_$$stage.log; exit 1; }; \
	done

# The virus activity comes from the rule in flow/power.mk, on this build's tile netlist and
# pinned to the hand-off's cores.
# A placement's drop is read from sign-off's analyses: the map and its table where the
# checks give them, otherwise the table alone.
HANDOFF_ACTIVITY = $(HANDOFF_VIEWS)/virus_activity

handoff-files: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TILE_VIEWS)
	@rm -rf $(HANDOFF)/ppg_tile $(HANDOFF)/ppg_top $(HANDOFF)/ir $(HANDOFF)/MANIFEST $(HANDOFF)/README.txt
	@mkdir -p $(HANDOFF)/ppg_tile $(HANDOFF)/ppg_top $(HANDOFF)/ir
	@echo "hand-off of $(HANDOFF_RUN) in $(HANDOFF)"
	cp $(HANDOFF_TILE_BUILD)/6_final.gds $(HANDOFF)/ppg_tile/ppg_tile.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/ppg_top/ppg_top.gds
	cp $(HANDOFF_TILE_DIR)/ppg_tile.lef $(HANDOFF_TILE_DIR)/ppg_tile.outline $(HANDOFF)/ppg_tile/
	cp $(HANDOFF_VIEWS)/ppg_top.lef $(HANDOFF_VIEWS)/ppg_top.outline $(HANDOFF)/ppg_top/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_DIR)/ppg_tile_$(corner).lib $(HANDOFF_TILE_DIR)/ppg_tile_$(corner).insertion \
	  $(if $(HANDOFF_TILE_EARLY),$(HANDOFF_TILE_DIR)/ppg_tile_$(corner)$(HANDOFF_TILE_EARLY).lib)) \
	  $(HANDOFF)/ppg_tile/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_VIEWS)/ppg_top_$(corner),.lib _min.lib .insertion .ports .edges)) \
	  $(HANDOFF)/ppg_top/
	cp $(HANDOFF_VIEWS)/ppg_tile.v $(HANDOFF)/ppg_tile/ppg_tile.v
	cp $(HANDOFF_TILE_BUILD)/6_final.v $(HANDOFF)/ppg_tile/ppg_tile_sim.v
	cp $(HANDOFF_VIEWS)/ppg_top.v $(HANDOFF)/ppg_top/ppg_top.v
	cp $(TOP_OUT)/6_final.v $(HANDOFF)/ppg_top/ppg_top_sim.v
	$(foreach level,ppg_tile ppg_top,$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_spef,$(level),$(call handoff_upper,$(corner))) $(HANDOFF)/$(level)/$(level)_$(corner).spef &&)) true
	cp constraints/ppg_tile_func.sdc constraints/ppg_tile_shift.sdc $(HANDOFF)/ppg_tile/
	cp constraints/ppg_top_func.sdc constraints/ppg_top_shift.sdc $(HANDOFF)/ppg_top/
	@if $(MAKE) --no-print-directory -n ir-map > /dev/null 2>&1; then \
	  echo "make ir-map IR_MAP_DIR=$(HANDOFF)/ir"; \
	  $(MAKE) --no-print-directory ir-map IR_MAP_DIR=$(HANDOFF)/ir CHECK_CPUS=$(HANDOFF_CPUS) \
	    TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) > $(HANDOFF)/ir/placement_ir.txt; \
	  test -s $(HANDOFF)/ir/ir_map.png || { echo "handoff: make ir-map gave no drop map"; exit 1; }; \
	else \
	  echo "make check-placement-ir > $(HANDOFF)/ir/placement_ir.txt"; \
	  $(MAKE) --no-print-directory check-placement-ir TOP_SIGNOFF=$(TOP_SIGNOFF) TILE_SIGNOFF=$(TILE_SIGNOFF) \
	    > $(HANDOFF)/ir/placement_ir.txt; \
	fi; grep -q "^placement IR: [0-9]* misses" $(HANDOFF)/ir/placement_ir.txt \
	  || { cat $(HANDOFF)/ir/placement_ir.txt; echo "handoff: no per-placement drop table"; exit 1; }
	@rm -f $(HANDOFF)/ppg_tile/ppg_tile_virus.saif
	taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory $(HANDOFF_OLD) virus-activity \
	  ACTIVITY_NETLIST=$(HANDOFF_TILE_BUILD)/6_final.v ACTIVITY_OUT=$(HANDOFF_ACTIVITY) ACTIVITY_SAIF=$(HANDOFF)/ppg_tile/ppg_tile_virus.saif
	$(PYTHON) scripts/handoff_notes.py --handoff $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --virus-log $(HANDOFF_ACTIVITY)/virus.log \
	  $(foreach level,ppg_tile ppg_top,--spef $(level) $(call handoff_spef,$(level),SS)) \
	  --tile-report $(TILE_SIGNOFF)/report.json --top-report $(TOP_SIGNOFF)/report.json \
	  --virus-power $(wildcard $(POWER_OUT)_virus/report.json) --workload-power $(wildcard $(POWER_OUT)_workload/report.json)
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@echo "$(HANDOFF)/MANIFEST: $$(wc -l < $(HANDOFF)/MANIFEST) files"

# read-back check
# Every LEF, Liberty model and netlist of both levels in one session, then the top's model at
# each corner against the flat timing of its ports, then the top's pins reached from outside
# its abstract by a router (scripts/pin_access.tcl). Every part runs, and the check fails at
# the end if any did.
HANDOFF_TOLERANCE_PS ?= 3.0
HANDOFF_CHECK = $(HANDOFF_VIEWS)/check

handoff-check:
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; for part in views $(HANDOFF_CORNERS); do \
	  HANDOFF=$(HANDOFF) WORK=$(HANDOFF_CHECK)/$$part CHECK=$$part TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	  TOP_SDC=constraints/ppg_top_func.sdc \
	  taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl \
	    > $(HANDOFF_CHECK)/$$part.log 2>&1 || status=1; \
	  grep -E "^(ok|FAIL|note|handoff check)" $(HANDOFF_CHECK)/$$part.log \
	    || { echo "FAIL handoff check $$part: no result, see $(HANDOFF_CHECK)/$$part.log"; status=1; }; \
	done; \
	WORK=$(HANDOFF_CHECK)/access TOP_LEF=$(HANDOFF)/ppg_top/ppg_top.lef TOP_OUTLINE=$(HANDOFF)/ppg_top/ppg_top.outline \
	  taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/pin_access.tcl \
	  > $(HANDOFF_CHECK)/access.log 2>&1 || status=1; \
	grep -E "^(ok|FAIL|pins:)" $(HANDOFF_CHECK)/access.log \
	  || { echo "FAIL handoff check access: no result, see $(HANDOFF_CHECK)/access.log"; status=1; }; \
	exit $$status

# port margins for the Integration document
# The worst setup and hold slack of each port group at each corner, timed with sign-off's own
# constraints and extraction of the top's func mode, which count from the mean arrival at the
# top's registers. Read from a finished sign-off run; nothing is rebuilt.
PORT_MARGINS = $(HANDOFF_VIEWS)/port_margins

port-margins:
	@mkdir -p $(PORT_MARGINS)
	@status=0; for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CORNER=$$corner MODE=func TOP_DB=$(TOP_OUT)/6_final.odb TILE_LIB=$(TILE_VIEWS)/ppg_tile_$$lower.lib SIGNOFF=$(TOP_SIGNOFF) \
	    OUT=$(PORT_MARGINS)/func_$$lower.txt \
	    taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/port_margins.tcl \
	    > $(PORT_MARGINS)/func_$$lower.log 2>&1 \
	    || { echo "FAIL port margins at $$corner, see $(PORT_MARGINS)/func_$$lower.log"; rm -f $(PORT_MARGINS)/func_$$lower.txt; status=1; continue; }; \
	  echo "func at $$corner"; cat $(PORT_MARGINS)/func_$$lower.txt; \
	done; exit $$status
