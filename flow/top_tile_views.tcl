set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
set view $::env(VIEW)

# one corner
# Each corner's view is written in a session of its own: with several corners loaded,
# every view would take the slow corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $view]
  }
}
read_db $::env(TILE_DB)
read_spef $::env(TILE_SPEF)

# constraints without input drivers, with the built tree
# write_timing_model counts a port's driving cell into every arc, and the top's pin buffers
# that drive these pins are timed there already, so set_driving_cell is skipped. Each input
# but the clock takes the specification's bound on its edge instead, and each output keeps
# the SDC's load; the view also gives the top both as max_transition and max_capacitance.
# The clock is propagated, so that every arc carries the tile's own insertion delay, which
# the top's tree drives the clock pin early by.
set ::clock_tree_built 1
set pin_transition $::env(TILE_PIN_TRANSITION)
set pin_load ""
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
rename set_load set_load_kept
proc set_load {args} {
  set ::pin_load [lindex $args end-1]
  set_load_kept {*}$args
}
set derates {}
rename set_timing_derate set_timing_derate_kept
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_kept {*}$args
}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
rename set_load {}
rename set_load_kept set_load
rename set_timing_derate {}
rename set_timing_derate_kept set_timing_derate
if {![string is double -strict $pin_transition] || ![string is double -strict $pin_load]} {
  utl::error FLW 97 "the bound on the inputs' edge is not a number, or the tile's SDC sets no load on its outputs"
}
set_input_transition -max $pin_transition [lmap port [all_inputs] {
  expr {[get_full_name $port] eq "clk_core" ? [continue] : $port}
}]
set_propagated_clock [all_clocks]

# insertion delay
# The mean arrival at the registers, as the port budgets count it, and the earliest and
# latest, for the top's tree and its skew through the hierarchy.
lassign [::clock_arrival::measure clk_core] clock pins means
set arrivals [lsort -real [lmap times [dict values $pins] { lindex [dict values $times] 0 }]]
set insertion [list [lindex [dict values $means] 0] [lindex $arrivals 0] [lindex $arrivals end]]
set report [open $out/ppg_tile_[string tolower $view].insertion w]
puts $report [join [lmap time $insertion { format %.1f [sta::time_sta_ui $time] }]]
close $report
utl::report [format "tile insertion delay at %s: mean %.1f ps, earliest %.1f ps, latest %.1f ps" $view \
  {*}[lmap time $insertion { sta::time_sta_ui $time }]]

source [file join [file dirname [info script]] timing_model.tcl]
write_derated_model ppg_tile_[string tolower $view] ppg_tile $out/ppg_tile_[string tolower $view].lib $derates \
  $pin_transition $pin_load
