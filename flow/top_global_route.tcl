set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]

foreach corner $corners {
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
load_stage $out/6_cts.odb

# signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M6

# global route
# Without -allow_congestion the router stops on any overflow, and so does this stage. The
# broadcast runs about 110 um from each hub to each pair of tiles, so layers are chosen by
# their resistance, which puts such runs on M6 and M7.
pin_access
global_route -resistance_aware -congestion_report_file $out/reports/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_top_stage 7_grt
report_clock_tree 7_grt
report_hierarchy_skew 7_grt

# repair at global route
# Where the routed estimate shows a miss, with the same margins as after the tree. The slew
# margin stands for the detailed router's detours: in run 08, nets that met the limit here
# came out up to 36% over it once extracted. The clock network is held (6_cts), so the
# incremental route after a round leaves the tree's nets as they are. Up to three rounds run.
for {set round 1} {$round <= 3} {incr round} {
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $slews == 0} break
  utl::report [format "repair at global route, round %d: setup %.1f ps, hold %.1f ps, %d slew misses" $round \
    $setup_slack $hold_slack $slews]
  global_route -start_incremental
  repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/7_grt.congestion_repair.rpt
  estimate_parasitics -global_routing
  report_top_stage 7_grt_repair
  report_hierarchy_skew 7_grt_repair
}

check_placement -verbose
global_connect
check_supplies
check_constraints
write_stage 7_grt
