set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage $out/6_route.odb

# parasitics
# Placement estimates first, so that repair estimates the nets it changes from placement,
# then the extraction for everything else.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/6_route.spef
}

set block [ord::get_db_block]
set start [start_cells $::env(START)/6_final.odb]
set max_layer $::env(TILE_MAX_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# hold on the extracted parasitics
# Nets that repair makes or changes are estimated from placement. Setup is left to the final
# stage: repair_timing -setup crashed here in rebuffering (grt::getPinGridPositions), with and
# without -skip_buffering.
set_dont_use {SDFH* ICG*}
set cells [start_states $start]
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
set cells [record_step $start $cells repair_timing_hold]

legalize $start
set cells [record_step $start $cells legalize legalized]

# guides for the routes to come
# Repair runs without the global router's incremental mode, in which rebuffering stopped on
# routes it could not build (RSZ-0074), so every net gets new guides once it is done.
pin_access
global_route -congestion_report_file $out/reports/7_hold.congestion.rpt

# wires of what changed, clock nets aside
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend changed [$iterm getNet]
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} {
    lappend changed $net
  }
}
set changed [lsort -unique $changed]
set destroyed 0
foreach net $changed {
  if {[$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
  }
  if {$clock} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
utl::report "hold: [llength $changed] nets changed, wires of $destroyed destroyed"
if {![llength $changed]} {
  write_record 7_hold
  write_stage 7_hold
  set report [open $out/reports/7_hold.txt w]
  puts $report "nets_changed 0"
  close $report
  exit
}

# As in the ECO route, a pin left without an access point (DRT-1231) costs its net the wire,
# and the route runs again.
proc route {name} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::out/reports/$name.drc.rpt -drc_report_iter_step 5 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 4} {
      utl::error FLW 89 "detailed route failed: $message"
    }
    foreach {match pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term
      set net [[[[ord::get_db_block] findInst $inst_name] findITerm $term] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::report "hold route: attempt $attempt stopped at $pin, the wire of [$net getName] destroyed"
    }
  }
  set violations 0
  if {[file exists $::out/reports/$name.drc.rpt]} {
    set drc [open $::out/reports/$name.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  return $violations
}
set violations [route 7_hold]

# antennas
# The kit's technology LEF has no antenna rules, so this finds nothing, but any violation
# found would be repaired with diodes and routed once more.
utl::teeStringBegin
check_antennas -report_file $out/reports/7_hold.antenna.rpt
set antenna_log [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_log -> antennas] && $antennas > 0} {
  repair_antennas -iterations 5
  set cells [record_step $start $cells repair_antennas]
  check_placement -verbose
  set violations [route 7_antenna]
  check_antennas -report_file $out/reports/7_antenna.antenna.rpt
}

global_connect
check_supplies
write_record 7_hold
write_stage 7_hold

set report [open $out/reports/7_hold.txt w]
puts $report "nets_changed [llength $changed]"
puts $report "wires_destroyed $destroyed"
puts $report "router_violations $violations"
close $report
if {$violations > 0} {
  utl::error FLW 87 "the hold repair's route left $violations violations"
}
