set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage $out/4_place.odb

set block [ord::get_db_block]
set start [start_cells $::env(START)/6_final.odb]
set max_layer $::env(TILE_MAX_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_wire_rc -clock -layer M5

# parasitics
# Nets that the ECO left alone keep the start's extracted parasitics. New nets and nets whose
# pins changed are estimated from placement, and so are the nets that repair changes.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $::env(START)/6_final.spef
}
set touched [touched_nets [start_nets $::env(START)/6_final.odb]]
foreach net $touched {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
utl::report "parasitics: [llength $touched] nets estimated, the rest as extracted at the start"
report_stage 5_repair.before

# repair at SS and FF
# Flops and clock gates get no other size, so that no clock pin moves.
set_dont_use {SDFH* ICG*}
set cells [start_states $start]
repair_design -slew_margin $::env(TILE_SLEW_MARGIN) -cap_margin $::env(TILE_SLEW_MARGIN)
set cells [record_step $start $cells repair_design]
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
set cells [record_step $start $cells repair_timing_setup]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set cells [record_step $start $cells repair_timing_hold]

# legal places
legalize $start
record_step $start $cells legalize legalized
write_record 5_repair

global_connect
check_supplies
report_stage 5_repair
report_clock_tree 5_repair
write_stage 5_repair
