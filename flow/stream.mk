# streams from DEF to GDS
# KLayout's DEF reader joins a wire's points into one path where an end segment is shorter than
# half the wire's width and has no extension, and then loses the half-width extension that
# OpenROAD draws at the point before it (two M2 wires of run 12 ended 6 nm short, which only
# LVS found). flow/def_wire_ends.py moves each such segment into a statement of its own in a
# copy of the DEF, which is streamed instead. The reader's warning ("Joining path ...
# short-edged") still fails a stream.
STREAM_ACCEPTED = purpose 'BLK'|DEF UNITS does not match

# tile
# The technology file's LEF paths are relative to the DEF's folder, so a copy of the
# platform's .lyt is written there with every LEF the layout uses. A LEF that KLayout
# cannot find costs the GDS its vias with only a warning, so any warning stops the rule
# but those for the notch's obstructions, which have no GDS layer.
$(TILE_BUILD)/6_final.gds: $(TILE_BUILD)/6_final.def $(call stamp,flow/stream.mk flow/def_wire_ends.py)
	@echo "$(TILE_DESIGN) 6_final.gds: def2stream.py"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TILE_BUILD)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_BUILD)
	@python3 flow/def_wire_ends.py $(TILE_BUILD)/6_final.def $(TILE_LEFS) > $(TILE_BUILD)/6_final.stream.def
	@/usr/bin/time -f '%e s %M kB' -o $(TILE_BUILD)/logs/9_gds.time klayout -zz -rd design_name=$(TILE_DESIGN) \
	  -rd in_def=$(TILE_BUILD)/6_final.stream.def -rd in_files="$(TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TILE_BUILD)/logs/9_gds.log 2>&1 || (tail -30 $(TILE_BUILD)/logs/9_gds.log; exit 1)
	@! grep -i -E "error|warning" $(TILE_BUILD)/logs/9_gds.log | grep -v -E "$(STREAM_ACCEPTED)" || { rm -f $@; exit 1; }

# top
# The top's generated vias are renamed first: the tile's GDS has via cells of the same names and
# other shapes, and the merge would redraw the tile with the top's. Tiles and memories stay
# instances. The memory's kit has no layout for it, so its cell is left empty, and the tile's
# cell is the routed tile's own GDS. The technology file's LEF paths are relative to the DEF's
# folder, so a copy of the platform's .lyt is written there.
# Any warning of the stream fails the stage, and removes the GDS, but for these: blockages on
# layers without a GDS layer, the DEF's finer units and the memory's empty cell.
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.def $(TILE_LAYOUT) $(call stamp,flow/stream.mk flow/def_wire_ends.py)
	@echo klayout def2stream.py
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_OUT)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_OUT)
	@sed -E 's/\<(VIA[0-9]{2}_[0-9_]+)\>/ppg_top_\1/g' $(TOP_OUT)/6_final.def \
	  | python3 flow/def_wire_ends.py /dev/stdin $(TOP_LEFS) > $(TOP_OUT)/6_final.stream.def
	@GDS_ALLOW_EMPTY=fakeram_256x128 /usr/bin/time -f '%e s %M kB' -o $(TOP_OUT)/logs/9_gds.time \
	  klayout -zz -rd design_name=ppg_top -rd in_def=$(TOP_OUT)/6_final.stream.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_OUT)/logs/9_gds.log 2>&1 || { tail -30 $(TOP_OUT)/logs/9_gds.log; exit 1; }
	@! grep -i -E "error|warning" $(TOP_OUT)/logs/9_gds.log \
	  | grep -v -E "$(STREAM_ACCEPTED)|fakeram_256x128" || { rm -f $@; exit 1; }

# stream case
.PHONY: stream-case
STREAM_CASE ?= build/stream_case
STREAM_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# A crafted DEF with two wire ends that KLayout joins: the stream check must fire on the DEF
# as written, and the copy from flow/def_wire_ends.py must stream clean.
stream-case: tests/cases/stream_short_ends.def flow/def_wire_ends.py
	@mkdir -p $(STREAM_CASE)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(STREAM_CASE)/klayout.lyt --lef-files $(STREAM_TECH_LEF) --reference-dir $(STREAM_CASE)
	@cp tests/cases/stream_short_ends.def $(STREAM_CASE)/as_routed.def
	@python3 flow/def_wire_ends.py tests/cases/stream_short_ends.def $(STREAM_TECH_LEF) > $(STREAM_CASE)/split.def
	@for def in as_routed split; do \
	  klayout -zz -rd design_name=stream_case -rd in_def=$(STREAM_CASE)/$$def.def -rd in_files="" -rd seal_file="" \
	    -rd out_file=$(STREAM_CASE)/$$def.gds -rd tech_file=$(STREAM_CASE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(STREAM_CASE)/$$def.log 2>&1 || exit 1; \
	done
	@grep -i -E "error|warning" $(STREAM_CASE)/as_routed.log | grep -v -E "$(STREAM_ACCEPTED)" | grep -c "short-edged" | grep -qx 2 \
	  || { echo "stream-case: the check did not fire twice on the DEF as routed"; exit 1; }
	@! grep -i -E "error|warning" $(STREAM_CASE)/split.log | grep -v -E "$(STREAM_ACCEPTED)"
	@echo "stream-case: the check fires twice on the DEF as routed, and the split copy streams clean"
