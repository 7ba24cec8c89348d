SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

# content stamps
# Stages depend on a stamp of each source file rather than on the file. The stamps are brought
# up to date as the Makefile is read, and one is rewritten only when its file's content has
# changed, so that a fresh checkout over an old build folder rebuilds only what its changes
# reach.
STAMPS := build/stamps
STAMPED := $(wildcard flow/*.tcl flow/*.mk flow/*.py scripts/*.tcl scripts/*.py scripts/*.sh constraints/*.sdc \
  rtl/*.sv tb/*.sv designs/*.json eco/*.patch)
STAMP_UPDATE := $(shell for file in $(STAMPED); do \
  stamp=$(STAMPS)/$$file.sha; sum=$$(sha256sum $$file | cut -d ' ' -f 1); \
  [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ] && continue; \
  mkdir -p $$(dirname $$stamp) && echo $$sum > $$stamp.$$$$ && mv $$stamp.$$$$ $$stamp && echo $$file; done)
ifneq ($(strip $(STAMP_UPDATE)),)
  $(info stamps renewed: $(STAMP_UPDATE))
endif
stamp = $(patsubst %,$(STAMPS)/%.sha,$(1))

$(STAMPS)/%.sha:
	@echo "$* has no content stamp: it is not among the stamped sources"; exit 1

include $(sort $(wildcard flow/*.mk))

.PHONY: all model model-check bench bench-tile bench-top xcheck early early-tile early-top ci signoff signoff-builds signoff-levels signoff-tile \
  signoff-top scan-shift scan-shift-tile scan-shift-top signoff-tile-eco signoff-top-eco scan-shift-top-eco clean

all: tile-place top-place
.DEFAULT_GOAL := all

# reference model and vectors
model:
	$(PYTHON) model/gen_vectors.py

model-check:
	$(PYTHON) model/rs.py
	$(PYTHON) model/gen_rs_parity_network.py --check
	$(PYTHON) model/lane.py --check

# benches and sign-off groups that need only the sources
bench: bench-tile bench-top

bench-tile:
	signoff run signoff/ppg_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ppg_tile.bench

bench-top:
	signoff run signoff/ppg_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ppg_top.bench

xcheck:
	scripts/xcheck.sh

# the top alone for CI's early check: the tiles stay black boxes with their RTL's ports
TOP_EARLY = build/ppg_top_early
TOP_EARLY_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/ppg_top.json)

$(TOP_EARLY)/1_synth.v: $(call stamp,$(TOP_EARLY_RTL) flow/synth.tcl)
	@mkdir -p $(TOP_EARLY)/logs $(TOP_EARLY)/reports
	@echo yosys flow/synth.tcl, ppg_tile as a black box
	@DESIGN=ppg_top OUT=$(TOP_EARLY) SYNTH_VT="RVT LVT" SYNTH_PARAMS="" SYNTH_PERIOD=888.9 SYNTH_BLACKBOX=ppg_tile SYNTH_BLACKBOX_PARAMETERS=MARKER_SYMBOLS \
	  RTL_FILES="$(TOP_EARLY_RTL)" yosys -q -l $(TOP_EARLY)/logs/1_synth.log \
	  -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib; tcl flow/synth.tcl" \
	  || { tail -n 30 $(TOP_EARLY)/logs/1_synth.log; exit 1; }

# constraints and taps before routing
early: early-tile early-top

early-tile: build/ppg_tile/5_gpl.odb
	signoff run signoff/ppg_tile.toml --early build/ppg_tile/5_gpl.odb --out build/signoff/ppg_tile.early

early-top: $(TOP_EARLY)/1_synth.v
	signoff run signoff/ppg_top.toml --early $(TOP_EARLY)/1_synth.v --out build/signoff/ppg_top.early

ci: model-check bench xcheck stream-case bcast-probe-case tile-gpl tile-check early eco-ci

# full sign-off
# Both levels to GDS, the command on each level beside the scan shift through every chain,
# then the project's own checks, which read sign-off's netlists and parasitics. Every part
# runs even when an earlier one misses, and make fails at the end if any did.
# Release 1.1 is the ECO of the routed tile inside the reference commit's top, so both
# releases are built and signed off in the same run, and the reference top is built beside
# them on cores of its own.
signoff:
	$(MAKE) -j 2 signoff-builds top-reference
	@status=0; $(MAKE) -k -j 2 signoff-levels scan-shift || status=1; \
	  $(MAKE) checks || status=1; $(MAKE) checks-eco || status=1; exit $$status

signoff-builds:
	$(MAKE) tile top
	$(MAKE) eco-tile eco-views top-eco-gds

# The top's run reads the tile's report, so the levels run in turn.
signoff-levels:
	$(MAKE) -k -j 1 signoff-tile signoff-top signoff-tile-eco signoff-top-eco

signoff-tile: $(TILE_BUILD)/6_final.gds
	signoff run signoff/ppg_tile.toml --out build/signoff/ppg_tile

signoff-top: $(TOP_OUT)/6_final.gds
	signoff run signoff/ppg_top.toml --out build/signoff/ppg_top

scan-shift: scan-shift-tile scan-shift-top eco-scan-shift scan-shift-top-eco

scan-shift-tile: $(TILE_BUILD)/6_final.odb
	scripts/scan_shift.sh -o build/scan/ppg_tile $(TILE_BUILD)/6_final.odb

scan-shift-top: $(TOP_OUT)/6_final.odb $(TILE_BUILD)/6_final.odb
	scripts/scan_shift.sh -o build/scan/ppg_top $(TOP_OUT)/6_final.odb $(TILE_BUILD)/6_final.odb

signoff-tile-eco: $(ECO_TILE)/6_final.gds eco-source
	signoff run signoff/ppg_tile_eco.toml --out build/signoff/ppg_tile_eco

signoff-top-eco: $(TOP_ECO)/6_final.gds eco-views eco-source top-reference
	signoff run signoff/ppg_top_eco.toml --out build/signoff/ppg_top_eco

scan-shift-top-eco: $(TOP_OUT)/6_final.odb $(ECO_TILE)/6_final.odb
	scripts/scan_shift.sh -o build/scan/ppg_top_eco $(TOP_OUT)/6_final.odb $(ECO_TILE)/6_final.odb

clean:
	rm -rf build/ppg_tile build/ppg_top build/signoff

