set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
set view [string tolower $::env(VIEW)]

# one corner
# As for the tile, each corner's view is written in a session of its own, so that no view
# takes the slow corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt [string toupper $view]]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

# constraints without input drivers, with the built tree
# write_timing_model would count each input's driving cell into its arcs, and the chip's own
# drivers are timed there, so set_driving_cell is held back until the model is written. The
# SDC is read before the clocks are propagated, so that its port delays count from the clock
# edge as a chip's budgets do, rather than from one of the top's own registers. The clocks
# are then propagated, so that every arc carries the top's own insertion delay.
set drivers {}
rename set_driving_cell set_driving_cell_held
proc set_driving_cell {args} { lappend ::drivers $args }
set derates {}
rename set_timing_derate set_timing_derate_kept
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_kept {*}$args
}
read_sdc $::env(TOP_SDC)
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell
rename set_timing_derate {}
rename set_timing_derate_kept set_timing_derate
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# insertion delay
# For each clock the mean register arrival, from which the port budgets count, and the
# earliest and latest register of both levels. A tile's registers are clocked at its clock
# pin's arrival plus the tile's own insertion delay.
set tile_file [open $::env(TILE_INSERTION)]
lassign [string trim [read $tile_file]] tile_mean tile_earliest tile_latest
close $tile_file

proc picoseconds {time} { sta::time_sta_ui $time }

set insertion [open $out/ppg_top_$view.insertion w]
puts $insertion [format "%-10s %8s %9s %8s" clock mean earliest latest]
foreach clock {clk_core clk_host} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [picoseconds [lindex [dict values $means] 0]]
  set times [lmap corners [dict values $pins] { picoseconds [lindex [dict values $corners] 0] }]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]

  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == ppg_tile" *] -filter "name == $clock"] {
    set arrival [picoseconds [lindex [dict values [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]] 0]]
    set earliest [expr {min($earliest, $arrival + $tile_earliest)}]
    set latest [expr {max($latest, $arrival + $tile_latest)}]
  }

  puts $insertion [format "%-10s %8.1f %9.1f %8.1f" $clock $mean $earliest $latest]
  utl::report [format "%s insertion delay at %s: mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
    $clock [string toupper $view] $mean $earliest $latest]
}
close $insertion

source [file join [file dirname [info script]] timing_model.tcl]
write_derated_model ppg_top_$view ppg_top $out/ppg_top_$view.lib $derates

# port slack, flat
# With the drivers back, the worst setup and hold slack of each port's paths, for the
# read-back check to time the model against.
foreach call $drivers {
  set_driving_cell {*}$call
}
proc slack {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.1f $value
}
set block [ord::get_db_block]
set ports [lmap port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {[[$block findBTerm $port] getSigType] in {POWER GROUND}} continue
  set port
}]
set table [open $out/ppg_top_$view.ports w]
puts $table [format "%-24s %-9s %10s %10s" port direction setup_ps hold_ps]
foreach port $ports {
  set object [get_ports $port]
  puts $table [format "%-24s %-9s %10s %10s" $port [get_property $object direction] [slack $object max] [slack $object min]]
}
close $table
