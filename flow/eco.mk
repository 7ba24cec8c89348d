# release 1.1: symbol error insertion as a functional ECO of the routed release-1.0 tile
# The release-1.0 sources stay as they are. The patches in eco/ are applied, in the order
# below, to a copy of rtl/, tb/ and designs/, and the ECO's design descriptions name the
# copy's files.
ECO = build/eco
ECO_SOURCE = $(ECO)/src
ECO_PATCHES = eco/ppg_tile_rtl.patch $(wildcard eco/ppg_tile_bench.patch eco/ppg_top_bench.patch)

.PHONY: eco-source eco-bench eco-bench-tile eco-bench-top

eco-source: $(ECO)/ppg_tile.json $(ECO)/ppg_top.json

$(ECO_SOURCE)/.patched: $(call stamp,$(wildcard rtl/*.sv tb/*.sv designs/*.json) flow/eco.mk $(ECO_PATCHES))
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb designs $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "eco sources: $(ECO_PATCHES) applied to a copy in $(ECO_SOURCE)"
	@touch $@

$(ECO)/%.json: $(ECO_SOURCE)/.patched flow/eco_design.py
	@python3 flow/eco_design.py $(ECO_SOURCE)/designs/$*.json $(ECO_SOURCE) $@

eco-bench: eco-bench-tile eco-bench-top

eco-bench-tile: eco-source
	signoff run signoff/ppg_tile_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ppg_tile_eco.bench

eco-bench-top: eco-source
	signoff run signoff/ppg_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ppg_top_eco.bench

# bench and checks of the patched copy
.PHONY: eco-xcheck

eco-xcheck: eco-source
	XCHECK_DESIGNS=$(ECO) XCHECK_OUT=build/bench_eco/xcheck scripts/xcheck.sh

# the tile's ECO on its routed release-1.0 database
# Every stage reads the stage before from the ECO's own folder, and the start database is
# only read. Stages run on CPUs 0-7.
ECO_TILE = build/ppg_tile_eco
ECO_TILE_START = build/ppg_tile/6_final.odb
ECO_TILE_CPUS = 0-7
ECO_TILE_THREADS = 8
ECO_TILE_ENV = $(TILE_ENV) OUT=$(ECO_TILE) START=$(TILE_BUILD) TILE_REPAIR_THREADS=$(TILE_REPAIR_THREADS)
ECO_TILE_COMMON = $(call stamp,flow/common.tcl flow/ppg_tile.mk constraints/ppg_tile_flow.sdc constraints/ppg_tile_func.sdc)

# one stage: openroad on a script (the second argument), with extra settings (the third)
define eco_tile_stage
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@echo "$(TILE_DESIGN) eco $(1): $(2)"
	@$(ECO_TILE_ENV) $(3) THREADS=$(ECO_TILE_THREADS) /usr/bin/time -f '%e s %M kB' -o $(ECO_TILE)/logs/$(1).time \
	  taskset -c $(ECO_TILE_CPUS) openroad -no_init -no_splash -threads $(ECO_TILE_THREADS) -exit $(2) \
	  > $(ECO_TILE)/logs/$(1).log 2>&1 || (tail -30 $(ECO_TILE)/logs/$(1).log; exit 1)
endef

.PHONY: eco-tile eco-tile-synth eco-scan-shift

eco-tile-synth: $(ECO_TILE)/1_synth.v

# content stamp of the patched RTL
# The copy is written again whenever the patches or this file change, so synthesis waits on
# a stamp of its files' content, which is rewritten only when that changes.
$(ECO_TILE)/rtl.sha: $(ECO)/ppg_tile.json
	@mkdir -p $(@D)
	@sum=$$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< \
	  | xargs sha256sum | sha256sum | cut -d ' ' -f 1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || echo $$sum > $@

# resynthesis of the patched RTL, with the tile's own settings
$(ECO_TILE)/1_synth.v: $(ECO_TILE)/rtl.sha $(call stamp,flow/synth.tcl flow/ppg_tile.mk)
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@echo "$(TILE_DESIGN) eco 1_synth: flow/synth.tcl"
	@rtl="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/ppg_tile.json)"; \
	  test -n "$$rtl" || { echo "no RTL in $(ECO)/ppg_tile.json"; exit 1; }; \
	  $(ECO_TILE_ENV) RTL_FILES="$$rtl" SYNTH_VT="$(TILE_SYNTH_VT)" SYNTH_PERIOD=$(TILE_SYNTH_PERIOD) \
	  SYNTH_PARAMS="$(TILE_SYNTH_PARAMS)" /usr/bin/time -f '%e s %M kB' -o $(ECO_TILE)/logs/1_synth.time \
	  taskset -c $(ECO_TILE_CPUS) yosys -q -l $(ECO_TILE)/logs/1_synth.log -c flow/synth.tcl > /dev/null \
	  || (tail -30 $(ECO_TILE)/logs/1_synth.log; exit 1)

# power of the ECO tile: virus, sustained PRBS31, and the virus with insertion armed
ECO_POWER_OUT ?= build/signoff/ppg_tile_eco.power

.PHONY: power-compare-eco

power-compare-eco: build/ppg_tile_eco/6_final.gds eco-source
	signoff run signoff/ppg_tile_eco.toml --only power --out $(ECO_POWER_OUT)_virus
	signoff run signoff/ppg_tile_eco.toml --only power -D power_run=workload --out $(ECO_POWER_OUT)_workload
	signoff run signoff/ppg_tile_eco.toml --only power -D power_run=virus_insert --out $(ECO_POWER_OUT)_virus_insert
	$(PYTHON) flow/power_compare.py $(ECO_POWER_OUT)_virus/report.json $(ECO_POWER_OUT)_workload/report.json \
	  --insert $(ECO_POWER_OUT)_virus_insert/report.json

# changed registers' cones, new flops on the chains, dead gates swept
# Stages 2_patch, 5_repair, 7_hold and 8_final each write the record of the start cells that
# they removed, resized or moved beside their database.
ECO_TILE_RECORDS = $(foreach stage,2_patch 5_repair 7_hold 8_final,$(ECO_TILE)/records/$(stage).cells)

$(ECO_TILE)/2_patch.odb $(ECO_TILE)/records/2_patch.cells &: $(ECO_TILE)/1_synth.v $(ECO_TILE_START) \
  $(call stamp,flow/eco_patch.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,2_patch,flow/eco_patch.tcl)

# clock: new gates tapped a gate ahead of the leaves
$(ECO_TILE)/3_clock.odb: $(ECO_TILE)/2_patch.odb $(call stamp,flow/eco_clock.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,3_clock,flow/eco_clock.tcl)

# fill out, new cells placed around the start's locked cells
$(ECO_TILE)/4_place.odb: $(ECO_TILE)/3_clock.odb $(call stamp,flow/eco_place.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,4_place,flow/eco_place.tcl)

# repair of slew, capacitance, setup and hold at SS and FF, with the flow's margins
$(ECO_TILE)/5_repair.odb $(ECO_TILE)/records/5_repair.cells &: $(ECO_TILE)/4_place.odb $(call stamp,flow/eco_repair.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,5_repair,flow/eco_repair.tcl)

# wires of the changed nets destroyed and routed again, clock wires held
$(ECO_TILE)/6_route.odb: $(ECO_TILE)/5_repair.odb $(call stamp,flow/eco_route.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,6_route,flow/eco_route.tcl)

# extraction with sign-off's rules
$(ECO_TILE)/%.spef: $(ECO_TILE)/%.odb $(call stamp,flow/eco_extract.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,$*_extract,flow/eco_extract.tcl,STAGE=$*)

# hold and antennas on the extracted parasitics, routed again
$(ECO_TILE)/7_hold.odb $(ECO_TILE)/records/7_hold.cells &: $(ECO_TILE)/6_route.odb $(ECO_TILE)/6_route.spef \
  $(call stamp,flow/eco_hold.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,7_hold,flow/eco_hold.tcl)

# threshold voltage swaps for setup, fill and the final views
$(ECO_TILE)/6_final.odb $(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef $(ECO_TILE)/records/8_final.cells &: \
  $(ECO_TILE)/7_hold.odb $(ECO_TILE)/7_hold.spef $(call stamp,flow/eco_final.tcl flow/eco_common.tcl) $(ECO_TILE_COMMON)
	$(call eco_tile_stage,8_final,flow/eco_final.tcl)

# stream
# The tile's own recipe: a copy of the platform's .lyt beside the DEF, the DEF's short wire ends
# split, and any warning but the accepted ones fails the stream.
$(ECO_TILE)/6_final.gds: $(ECO_TILE)/6_final.def $(call stamp,flow/stream.mk flow/def_wire_ends.py)
	@echo "$(TILE_DESIGN) eco 6_final.gds: def2stream.py"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(ECO_TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(ECO_TILE)
	@python3 flow/def_wire_ends.py $(ECO_TILE)/6_final.def $(TILE_LEFS) > $(ECO_TILE)/6_final.stream.def
	@/usr/bin/time -f '%e s %M kB' -o $(ECO_TILE)/logs/9_gds.time taskset -c $(ECO_TILE_CPUS) klayout -zz -rd design_name=$(TILE_DESIGN) \
	  -rd in_def=$(ECO_TILE)/6_final.stream.def -rd in_files="$(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_TILE)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TILE)/logs/9_gds.log 2>&1 || (tail -30 $(ECO_TILE)/logs/9_gds.log; exit 1)
	@! grep -i -E "error|warning" $(ECO_TILE)/logs/9_gds.log | grep -v -E "$(STREAM_ACCEPTED)" || { rm -f $@; exit 1; }

# picture
$(ECO_TILE)/6_final.png: $(ECO_TILE)/6_final.def $(call stamp,flow/layout_png.py)
	@echo "$(TILE_DESIGN) eco 6_final.png: flow/layout_png.py"
	@klayout -zz -rd layout_def=$(ECO_TILE)/6_final.def -rd layout_png=$@ -rd layout_width=600 -rd layout_routes=1 \
	  -rd layout_lefs="$(TILE_LEFS)" -r flow/layout_png.py > $(ECO_TILE)/logs/6_final_png.log 2>&1

eco-tile: $(ECO_TILE)/6_final.odb $(ECO_TILE)/6_final.gds $(ECO_TILE)/6_final.png

eco-scan-shift: $(ECO_TILE)/6_final.odb
	scripts/scan_shift.sh -o build/scan/ppg_tile_eco $(ECO_TILE)/6_final.odb

# continuous integration of release 1.1: the patched copy's benches, coverage and mutants at
# both levels, the four-state reset check, and the constraints on the resynthesized tile and
# on the top's early netlist
.PHONY: eco-ci early-eco early-tile-eco early-top-eco

# The two benches run one after the other: side by side, one sign-off run's mutant scripts were
# found busy when the other started them (ETXTBSY).
eco-ci: eco-xcheck early-eco eco-bench

early-eco: early-tile-eco early-top-eco

early-tile-eco: $(ECO_TILE)/1_synth.v eco-source
	signoff run signoff/ppg_tile_eco.toml --early $(ECO_TILE)/1_synth.v --out build/signoff/ppg_tile_eco.early

# the top's early netlist, as the Makefile names it after this file is read
early-top-eco: build/ppg_top_early/1_synth.v eco-source
	signoff run signoff/ppg_top_eco.toml --early build/ppg_top_early/1_synth.v --out build/signoff/ppg_top_eco.early

# the start's cells that the ECO removed or moved, for the [frozen] check of its configuration
# Every difference between the start's and the final DEF must be explained by the stages'
# records, or nothing is written.
.PHONY: eco-frozen eco-frozen-fails

ECO_FROZEN = $(PYTHON) scripts/eco_frozen.py --records $(ECO_TILE_RECORDS) --lef $(TILE_LEFS) --

eco-frozen: $(ECO_TILE)/6_final.def $(ECO_TILE_RECORDS) scripts/eco_frozen.py
	$(ECO_FROZEN) $(TILE_BUILD)/6_final.def $(ECO_TILE)/6_final.def signoff/ppg_tile_eco.frozen.toml

# The check must fail, naming the cell and leaving its output as it was, on a copy of the final
# DEF in which tests/cases/eco_frozen_moved.py moved one start cell that the ECO left alone by a
# site. It needs the ECO's layout, so it stays out of CI.
ECO_FROZEN_CASE = $(ECO_TILE)/frozen_case

eco-frozen-fails: $(ECO_TILE)/6_final.def $(ECO_TILE_RECORDS) scripts/eco_frozen.py tests/cases/eco_frozen_moved.py
	@mkdir -p $(ECO_FROZEN_CASE)
	@cp signoff/ppg_tile_eco.frozen.toml $(ECO_FROZEN_CASE)/frozen.toml
	@cell=$$($(PYTHON) tests/cases/eco_frozen_moved.py $(TILE_BUILD)/6_final.def $(ECO_TILE)/6_final.def \
	  $(ECO_FROZEN_CASE)/6_final.def) || exit 1; \
	  echo "eco-frozen-fails: $$cell moved by one site in $(ECO_FROZEN_CASE)/6_final.def"; \
	  $(ECO_FROZEN) $(TILE_BUILD)/6_final.def $(ECO_FROZEN_CASE)/6_final.def $(ECO_FROZEN_CASE)/frozen.toml \
	    > $(ECO_FROZEN_CASE)/moved.txt 2>&1; status=$$?; \
	  cat $(ECO_FROZEN_CASE)/moved.txt; \
	  [ $$status -eq 1 ] || { echo "eco-frozen-fails: the check exited with $$status, not 1"; exit 1; }; \
	  grep -q -F -- "$$cell " $(ECO_FROZEN_CASE)/moved.txt || { echo "eco-frozen-fails: the check did not name $$cell"; exit 1; }; \
	  cmp -s signoff/ppg_tile_eco.frozen.toml $(ECO_FROZEN_CASE)/frozen.toml || { echo "eco-frozen-fails: the output was written"; exit 1; }
	@echo "eco-frozen-fails: the check fails on a start cell moved by hand"
