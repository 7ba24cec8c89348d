# release 1.1: the project's own checks on the ECO tile inside the top
# Release 1.0's checks run unchanged on the ECO's sign-off folders, in a folder of their own.
# The boundary check reads the ECO tile's early libraries as well, and the clock arrival
# check compares the ECO tile's sinks with release 1.0's.
ECO_CHECKS ?= build/checks_eco
ECO_TILE_SIGNOFF ?= build/signoff/ppg_tile_eco
ECO_TOP_SIGNOFF ?= build/signoff/ppg_top_eco
ECO_CHECK_CPUS ?= 8-11
ECO_CHECK_THREADS ?= 4

# the ECO tile's build and views, as flow/eco_views.mk names them, since this file is read
# ahead of it
ECO_TILE_BUILD ?= build/ppg_tile_eco
ECO_TILE_VIEWS ?= $(ECO_TILE_BUILD)/views

ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) TILE_SIGNOFF=$(ECO_TILE_SIGNOFF) TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) \
  CHECK_CPUS=$(ECO_CHECK_CPUS) CHECK_THREADS=$(ECO_CHECK_THREADS)
ECO_SESSION = flock $(ECO_CHECKS)/flat/session.lock taskset -c $(ECO_CHECK_CPUS) sta -no_init -no_splash -threads $(ECO_CHECK_THREADS) -exit

# the Makefile's default goal is restored at the end
eco_checks_default_goal := $(.DEFAULT_GOAL)

.PHONY: checks-eco check-boundary-eco boundary-eco-case check-arrival arrival-case eco-flat-func

checks-eco:
	@status=0; for check in flat-timing skew slvt utilization placement-ir; do \
	  $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-$$check || status=1; \
	done; \
	for check in boundary-eco arrival; do \
	  $(MAKE) --no-print-directory check-$$check || status=1; \
	done; exit $$status

# flat timing of func at SS and FF, by release 1.0's rules, for the comparisons below
# A session that stops leaves no result, which they count as a miss.
eco-flat-func:
	@$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $(foreach corner,SS FF,$(ECO_CHECKS)/flat/ppg_top.func.$(corner).timing)

# liberty per corner, with the clock gates' copies of flow/checks.mk
eco_liberty = $(foreach vt,RVT LVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(CHECK_LIB_DIR)/fakeram_256x128.lib
eco_liberty_copies = $(foreach corner,SS FF,$(filter $(ECO_CHECKS)/%,$(call eco_liberty,$(corner))))

$(ECO_CHECKS)/liberty/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# The sessions are run again when a folder or an input named by a variable changes.
ECO_SETTINGS = $(ECO_TILE_BUILD) $(ECO_TILE_VIEWS) $(ECO_TOP_SIGNOFF) $(ARRIVAL_REFERENCE) $(ARRIVAL_EXTRA_SDC) $(CHECK_LIB_DIR)

%/eco.settings: checks-always
	@mkdir -p $(@D)
	@echo '$(ECO_SETTINGS)' | cmp -s - $@ || echo '$(ECO_SETTINGS)' > $@

# tile pins: the views against flat timing
# As release 1.0's check-boundary, with the ECO tile's views: its late library for setup at SS
# and its early library, read with -min, for hold at FF. Hold is judged at the outputs too.
ECO_BOUNDARY = $(ECO_CHECKS)/boundary
ECO_BOUNDARY_SESSIONS = $(foreach corner,SS FF,$(ECO_BOUNDARY)/ppg_top.views.$(corner).boundary)
eco_view = $(ECO_TILE_VIEWS)/ppg_tile_$(subst S,s,$(subst F,f,$(1)))

$(ECO_BOUNDARY)/ppg_top.views.%.boundary: $(ECO_BOUNDARY)/eco.settings scripts/boundary_views.tcl $(eco_liberty_copies) \
  $(call eco_view,SS).lib $(call eco_view,SS)_early.lib $(call eco_view,FF).lib $(call eco_view,FF)_early.lib \
  $(wildcard $(ECO_TOP_SIGNOFF)/layout/final.v $(ECO_TOP_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(@D) $(ECO_CHECKS)/flat
	@rm -f $@
	@echo "tile views, early libraries for min: ppg_top func $*"
	@DESIGN=ppg_top CORNER=$* RESULT=$(basename $@) NETLIST=$(ECO_TOP_SIGNOFF)/layout/final.v \
	  LIBERTY="$(call eco_liberty,$*) $(call eco_view,$*).lib" LIBERTY_MIN=$(call eco_view,$*)_early.lib \
	  SPEF=$(ECO_TOP_SIGNOFF)/parasitics/$*.spef SDC=constraints/ppg_top_func.sdc \
	  $(ECO_SESSION) scripts/boundary_views.tcl > $(basename $@).log 2>&1 || true

check-boundary-eco: $(ECO_BOUNDARY_SESSIONS) eco-flat-func
	@status=0; for corner in SS FF; do \
	  $(PYTHON) scripts/boundary_compare.py --flat $(ECO_CHECKS)/flat/ppg_top.func.$$corner.boundary \
	    --views $(ECO_BOUNDARY)/ppg_top.views.$$corner.boundary --label "ppg_top func $$corner tile pins, early views" \
	    --tolerance $(BOUNDARY_TOLERANCE_PS) --judge all || status=1; \
	done; exit $$status

# Read without its early library, the views' clock to output arcs are the latest, and hold at
# the tiles' outputs at FF must then come out kinder than flat timing by more than the tolerance.
boundary-eco-case: $(ECO_BOUNDARY)/ppg_top.views.FF.boundary eco-flat-func
	@mkdir -p $(ECO_BOUNDARY)/case
	@rm -f $(ECO_BOUNDARY)/case/late.FF.boundary
	@DESIGN=ppg_top CORNER=FF RESULT=$(ECO_BOUNDARY)/case/late.FF NETLIST=$(ECO_TOP_SIGNOFF)/layout/final.v \
	  LIBERTY="$(call eco_liberty,FF) $(call eco_view,FF).lib" SPEF=$(ECO_TOP_SIGNOFF)/parasitics/FF.spef \
	  SDC=constraints/ppg_top_func.sdc $(ECO_SESSION) scripts/boundary_views.tcl > $(ECO_BOUNDARY)/case/late.FF.log 2>&1 || true
	@! $(PYTHON) scripts/boundary_compare.py --flat $(ECO_CHECKS)/flat/ppg_top.func.FF.boundary \
	  --views $(ECO_BOUNDARY)/case/late.FF.boundary --label "ppg_top func FF tile pins, late views only" \
	  --tolerance $(BOUNDARY_TOLERANCE_PS) --judge all > $(ECO_BOUNDARY)/case/late.FF.txt
	@cat $(ECO_BOUNDARY)/case/late.FF.txt
	@grep -q '^MISS .* kinder (u_tile_[0-7]/\(tile_status\|serdes_data\|scan_out\)' $(ECO_BOUNDARY)/case/late.FF.txt \
	  || { echo "boundary-eco-case: no output pin found kinder through the late views"; exit 1; }
	@echo "boundary-eco-case: hold through the late views alone misses at an output, as it must"

# clock arrival at every sink of the ECO tile
# Each register clock pin of the ECO tile, alone at SS and FF, lies within the earliest and
# latest arrival of release 1.0's tile at the same corner, and within the tile's skew limit.
# The flat sessions above give the skew through the hierarchy with the ECO tile in all eight
# placements.
ARRIVAL_REFERENCE ?= build/ppg_tile
ARRIVAL_EXTRA_SDC ?=
ECO_ARRIVAL ?= $(ECO_CHECKS)/arrival
ECO_ARRIVAL_SESSIONS = $(foreach corner,SS FF,$(ECO_ARRIVAL)/release.$(corner).sinks $(ECO_ARRIVAL)/eco.$(corner).sinks)
arrival_build = $(if $(filter release,$(1)),$(ARRIVAL_REFERENCE),$(ECO_TILE_BUILD))

$(ECO_ARRIVAL)/%.sinks: $(ECO_ARRIVAL)/eco.settings scripts/clock_sinks.tcl $(eco_liberty_copies) $(ARRIVAL_EXTRA_SDC) \
  $(wildcard $(ARRIVAL_REFERENCE)/6_final.v $(ARRIVAL_REFERENCE)/6_final.spef $(ECO_TILE_BUILD)/6_final.v $(ECO_TILE_BUILD)/6_final.spef)
	@mkdir -p $(@D) $(ECO_CHECKS)/flat
	@rm -f $@
	@echo "clock sinks: $(call arrival_build,$(basename $*)) $(subst .,,$(suffix $*))"
	@NETLIST=$(call arrival_build,$(basename $*))/6_final.v SPEF=$(call arrival_build,$(basename $*))/6_final.spef \
	  LIBERTY="$(call eco_liberty,$(subst .,,$(suffix $*)))" RESULT=$@ \
	  SDC="constraints/ppg_tile_func.sdc $(if $(filter eco,$(basename $*)),$(ARRIVAL_EXTRA_SDC))" \
	  $(ECO_SESSION) scripts/clock_sinks.tcl > $(basename $@).log 2>&1 || true

check-arrival: $(ECO_ARRIVAL_SESSIONS) eco-flat-func
	@status=0; for corner in SS FF; do \
	  $(PYTHON) scripts/sink_arrivals.py --corner $$corner --reference $(ECO_ARRIVAL)/release.$$corner.sinks \
	    --eco $(ECO_ARRIVAL)/eco.$$corner.sinks --hierarchy $(ECO_CHECKS)/flat/ppg_top.func.$$corner.skew \
	    --tile-limit $(TILE_SKEW_LIMIT_PS) --hierarchy-limit $(SKEW_LIMIT_PS) || status=1; \
	done; exit $$status

# The check must fail on release 1.0's tile with one sink made late by
# tests/cases/late_sink.sdc, and fail where a session has no parasitics to read.
ARRIVAL_CASE = $(ECO_CHECKS)/arrival_case

arrival-case: $(ECO_ARRIVAL)/release.SS.sinks
	@mkdir -p $(ARRIVAL_CASE)
	@rm -f $(ARRIVAL_CASE)/*.sinks
	@$(MAKE) --no-print-directory ECO_ARRIVAL=$(ARRIVAL_CASE) ECO_TILE_BUILD=$(ARRIVAL_REFERENCE) \
	  ARRIVAL_EXTRA_SDC=tests/cases/late_sink.sdc $(ARRIVAL_CASE)/eco.SS.sinks
	@! $(PYTHON) scripts/sink_arrivals.py --corner SS --reference $(ECO_ARRIVAL)/release.SS.sinks \
	  --eco $(ARRIVAL_CASE)/eco.SS.sinks --hierarchy $(ARRIVAL_CASE)/none.skew --tile-limit $(TILE_SKEW_LIMIT_PS) \
	  --hierarchy-limit $(SKEW_LIMIT_PS) > $(ARRIVAL_CASE)/late.txt
	@grep -q '^MISS clock arrival SS sinks: .* [1-9][0-9]* outside' $(ARRIVAL_CASE)/late.txt \
	  || { cat $(ARRIVAL_CASE)/late.txt; echo "arrival-case: the late sink was not found"; exit 1; }
	@NETLIST=$(ARRIVAL_REFERENCE)/6_final.v SPEF=$(ARRIVAL_CASE)/none.spef LIBERTY="$(call eco_liberty,SS)" \
	  RESULT=$(ARRIVAL_CASE)/unread.SS.sinks SDC=constraints/ppg_tile_func.sdc \
	  $(ECO_SESSION) scripts/clock_sinks.tcl > $(ARRIVAL_CASE)/unread.log 2>&1 || true
	@! $(PYTHON) scripts/sink_arrivals.py --corner SS --reference $(ECO_ARRIVAL)/release.SS.sinks \
	  --eco $(ARRIVAL_CASE)/unread.SS.sinks --hierarchy $(ARRIVAL_CASE)/none.skew --tile-limit $(TILE_SKEW_LIMIT_PS) \
	  --hierarchy-limit $(SKEW_LIMIT_PS) > $(ARRIVAL_CASE)/unread.txt
	@grep -q '^MISS clock arrival SS sinks: .*unread.SS.sinks' $(ARRIVAL_CASE)/unread.txt \
	  || { cat $(ARRIVAL_CASE)/unread.txt; echo "arrival-case: a missing input did not fail the check"; exit 1; }
	@grep '^MISS clock arrival SS sinks' $(ARRIVAL_CASE)/late.txt $(ARRIVAL_CASE)/unread.txt
	@echo "arrival-case: the check fails on a late sink and on a session without parasitics"

.DEFAULT_GOAL := $(eco_checks_default_goal)
