# Port margins of the top for the Integration document
# Times the routed top at one corner with the constraints that sign-off wrote for the mode
# (its effective SDC, whose port delays count from the mean arrival at the top's registers) and
# its own extraction, and prints the worst setup and hold slack of each port group. A chip
# register that is late by s takes s from an input's setup slack and from an output's hold
# slack; one that is early takes it from an input's hold and an output's setup slack.
# Environment: CORNER (SS, TT or FF), TOP_DB, TILE_LIB, SIGNOFF (sign-off's folder of the top),
# MODE (func or shift), OUT (the report).
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
set views [dict create SS SS TT TT FF FF]
if {![dict exists $views $corner]} {
  puts stderr "port_margins.tcl: unknown corner $corner"
  exit 1
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_LIB)
read_db $::env(TOP_DB)
set spef $::env(SIGNOFF)/parasitics/$corner.spef
set sdc $::env(SIGNOFF)/timing/$mode/$corner/effective.sdc
foreach file [list $spef $sdc] {
  if {![file readable $file]} {
    puts stderr "port_margins.tcl: cannot read $file"
    exit 1
  }
}
read_spef $spef
# sign-off writes its constraints in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $sdc

# groups by the clock and direction of their budget
set groups {
  serdes_credit_N {serdes_credit_*}
  serdes_data_N {serdes_data_*}
  host_inputs {host_in_valid host_in_last host_in_data* host_out_ready}
  host_outputs {host_in_ready host_out_valid host_out_last host_out_data*}
}
proc worst {ports property} {
  set result ""
  foreach port $ports {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$result eq "" || $value < $result} {
      set result $value
    }
  }
  return $result
}
set report [open $::env(OUT) w]
puts $report [format "%-16s %-9s %6s %12s %12s" group direction ports setup_ps hold_ps]
set status 0
foreach {name patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  set directions [lsort -unique [lmap port $ports { get_property $port direction }]]
  set setup [worst $ports slack_max]
  set hold [worst $ports slack_min]
  if {[llength $directions] != 1 || $setup eq "" || $hold eq ""} {
    puts stderr "port_margins.tcl: group $name has no single direction or no timed path"
    set status 1
    continue
  }
  puts $report [format "%-16s %-9s %6d %12.1f %12.1f" $name $directions [llength $ports] \
    [expr {$setup * 1000}] [expr {$hold * 1000}]]
}
close $report
exit $status
