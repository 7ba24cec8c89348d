set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]

foreach corner $corners {
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
load_stage $out/8_route.odb

set block [ord::get_db_block]
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M6-M7

# extracted parasitics
# The routed database is extracted with sign-off's rules, and the repairs below read those
# parasitics, where the stages before read estimates. The balance and the slew misses of run 08
# showed only here.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::out/$name.spef
  }
}
extract 9_eco_routed
report_top_stage 9_eco_routed
report_hierarchy_skew 9_eco_routed

# the database as routed, to find what the ECO changes
proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  list $cells $nets
}
lassign [snapshot] cells_before nets_before

remove_fillers
global_route -start_incremental

# clock balance on the extracted trunk
# Each tile's registers are clocked at the arrival at its clock pin plus the tile's own
# insertion delay, earliest to latest. The knobs are delay buffers ahead of the register root
# (the top's registers and memories later), ahead of the trunk's root (all tiles later), and
# ahead of each pair buffer (that pair later). Their number is chosen to give the least skew
# through the hierarchy at the worse corner, then the fewest buffers.
proc arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core $corner]
}
lassign [::clock_arrival::measure clk_core] clock top_pins top_means
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ppg_tile"} continue
  $inst getName
}]]
set pairs {}
foreach tile $tiles {
  set leaf [[[[$block findInst $tile] findITerm clk_core] getNet] getFirstOutput]
  set driver NULL
  if {$leaf ne "NULL" && [[$leaf getInst] getName] eq "${tile}_clock_leaf"} {
    set driver [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match tile_trunk_*_pair_* [[$driver getInst] getName]]} {
    utl::error FLW 95 "$tile/clk_core is not driven through its leaf by a pair buffer of the tile trunk"
  }
  dict lappend pairs [[$driver getInst] getName] $tile
}
set figures {}
foreach corner $corners {
  set times [lmap times [dict values $top_pins] { sta::time_sta_ui [dict get $times $corner] }]
  lassign [tile_insertion $corner] tile_mean tile_earliest tile_latest
  dict set figures $corner [dict create top_min [tcl::mathfunc::min {*}$times] top_max [tcl::mathfunc::max {*}$times] \
    top_mean [sta::time_sta_ui [dict get $top_means $corner]] mean $tile_mean earliest $tile_earliest latest $tile_latest \
    tiles [dict create {*}[concat {*}[lmap tile $tiles { list $tile [arrival $tile/clk_core $corner] }]]]]
}
set eco_delays 0
proc delay_ahead {pin count} {
  lassign [split $pin /] name term
  set inst [$::block findInst $name]
  set location [lmap value [$inst getLocation] { expr {$value / double($::dbu)} }]
  for {set i 0} {$i < $count} {incr i} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell $::env(TOP_TRUNK_DELAY) -net [$net getName] -load_pins [get_pins $pin] \
      -location $location -buffer_name eco_clock_delay_$::eco_delays -net_name eco_clock_lead_$::eco_delays
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    [$iterm getNet] setDoNotTouch 1
    incr ::eco_delays
  }
}
# the step of one delay buffer
# A trial buffer is put ahead of the register root, its net estimated, and the root's arrival
# measured against the extracted one, then the trial is undone. The tree's own delay buffers
# drive root buffers, and counted at their own delay they overstated an inserted one by about
# 9 ps at SS: two buffers expected to leave 83.3 ps of skew through the hierarchy left 101.7 ps
# (run 29's first layout).
set step {}
set trial_pin clock_register_root/A
set trial_root [$block findInst clock_register_root]
set trial_net [[$trial_root findITerm A] getNet]
set trial_touch [list [$trial_root isDoNotTouch] [$trial_net isDoNotTouch]]
set trial_before [dict create {*}[concat {*}[lmap corner $corners { list $corner [arrival $trial_pin $corner] }]]]
odb::dbDatabase_beginEco $block
delay_ahead $trial_pin 1
set trial_lead [[$trial_root findITerm A] getNet]
set trial_buffer [[$trial_lead getFirstOutput] getInst]
foreach net [list $trial_net $trial_lead] {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
sta::find_timing_cmd 0
foreach corner $corners {
  dict set step $corner [expr {[arrival $trial_pin $corner] - [dict get $trial_before $corner]}]
}
foreach object [list $trial_root $trial_net $trial_buffer $trial_lead] {
  $object setDoNotTouch 0
}
odb::dbDatabase_undoEco $block
$trial_root setDoNotTouch [lindex $trial_touch 0]
$trial_net setDoNotTouch [lindex $trial_touch 1]
set eco_delays 0
sta::find_timing_cmd 0
if {[[$trial_root findITerm A] getNet] ne $trial_net || [$block findInst [$trial_buffer getName]] ne "NULL"} {
  utl::error FLW 96 "the trial delay buffer ahead of the register root was not undone"
}
foreach corner $corners {
  if {[dict get $step $corner] <= 0.0} {
    utl::error FLW 99 [format "the trial delay buffer gave a step of %.1f ps at %s" [dict get $step $corner] $corner]
  }
}

# The skew through the hierarchy at the worse corner, and the earliest tile's offset from the
# mean of the top's registers at SS, for a choice of delay buffers.
proc skew {lead pair_delays} {
  set worst 0.0
  set earliest_offset ""
  foreach corner $::corners {
    set f [dict get $::figures $corner]
    set unit [dict get $::step $corner]
    set top_shift [expr {max($lead, 0) * $unit}]
    set tile_shift [expr {max(-$lead, 0) * $unit}]
    set low [expr {[dict get $f top_min] + $top_shift}]
    set high [expr {[dict get $f top_max] + $top_shift}]
    foreach pair [dict keys $::pairs] count $pair_delays {
      foreach tile [dict get $::pairs $pair] {
        set at [expr {[dict get $f tiles $tile] + $tile_shift + $count * $unit}]
        set low [expr {min($low, $at + [dict get $f earliest])}]
        set high [expr {max($high, $at + [dict get $f latest])}]
        if {$corner eq "slow"} {
          set offset [expr {$at + [dict get $f mean] - [dict get $f top_mean] - $top_shift}]
          if {$earliest_offset eq "" || $offset < $earliest_offset} {
            set earliest_offset $offset
          }
        }
      }
    }
    set worst [expr {max($worst, $high - $low)}]
  }
  list $worst $earliest_offset
}

# The floor
# Setup from the hubs into the tiles was repaired at global route with the tiles' clocks where
# they were then. A balance that clocked a tile earlier at SS would take that slack away (in a
# trial on run 08's layout, 7 buffers ahead of the register root left -101 ps into u_tile_7),
# so no tile may end up more than 5 ps earlier than the earliest was after that repair.
set floor_report $out/reports/7_grt_repair.hierarchy.txt
set floor_file [open $floor_report]
set floor_text [read $floor_file]
close $floor_file
if {![regexp {(?n)^slow .*\n\s*tile offsets[^:]*: (.*)$} $floor_text -> floor_offsets]} {
  utl::error FLW 98 "no tile offsets at SS are found in $floor_report"
}
set floor [expr {[tcl::mathfunc::min {*}[regexp -all -inline {[-+]?\d+\.\d+} $floor_offsets]] - 5.0}]

# At most 16 buffers at a root and 4 at a pair: 290 and 70 ps at SS, more than the trunk of
# run 08 was off by. Choices that keep the floor come first, then the least skew, then the
# fewest buffers.
set limit 16
set pair_limit 4
set best {}
proc costs_less {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}
proc choices {depth} {
  if {$depth == 0} { return [list {}] }
  set found {}
  foreach rest [choices [expr {$depth - 1}]] {
    for {set count 0} {$count <= $::pair_limit} {incr count} {
      lappend found [list $count {*}$rest]
    }
  }
  return $found
}
foreach pair_delays [choices [dict size $pairs]] {
  for {set lead -$limit} {$lead <= $limit} {incr lead} {
    lassign [skew $lead $pair_delays] worst earliest_offset
    set cost [list [format %.1f [expr {max(0.0, $floor - $earliest_offset)}]] [format %.1f $worst] \
      [expr {abs($lead) + [tcl::mathop::+ {*}$pair_delays]}]]
    if {$best eq "" || [costs_less $cost [lindex $best 0]]} {
      set best [list $cost $lead $pair_delays]
    }
  }
}
lassign $best cost lead pair_delays
lassign [skew 0 [lrepeat [dict size $pairs] 0]] routed_skew routed_offset
utl::report [format "clock balance: delay step %.1f ps at SS and %.1f ps at FF; as routed, skew through the hierarchy %.1f ps, earliest tile %.1f ps at SS (floor %.1f ps)" \
  [dict get $step slow] [dict get $step fast] $routed_skew $routed_offset $floor]
lassign [skew $lead $pair_delays] balanced_skew balanced_offset
utl::report [format "clock balance: %d delay buffers ahead of the %s root, pair buffers %s; skew %.1f ps, earliest tile %.1f ps at SS expected" \
  [expr {abs($lead)}] [expr {$lead >= 0 ? "register" : "trunk"}] \
  [join [lmap pair [dict keys $pairs] count $pair_delays { format "%s %d" $pair $count }] {, }] $balanced_skew $balanced_offset]

delay_ahead [expr {$lead >= 0 ? "clock_register_root/A" : "tile_trunk_root/A"}] [expr {abs($lead)}]
foreach pair [dict keys $pairs] count $pair_delays {
  delay_ahead $pair/A $count
}
# global_connect skips cells under dont_touch, so the new ones are connected first.
global_connect
foreach inst [$block getInsts] {
  if {[string match eco_clock_delay_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# one round: repairs on the extracted parasitics, legalisation, a new route, and extraction
# Slew and capacitance first, with the same margin as at global route, then setup and hold.
# Nets that a repair creates or changes are estimated from placement. The cells that are unchanged
# since the round's starting point (the database as routed, for the first round) are locked, so
# that only new and resized ones move; they get their status back afterwards, and the clock's
# buffers stay FIRM.
proc eco_round {round before} {
  set block $::block
  lassign $before cells_before nets_before
  if {$round > 1} {
    remove_fillers
    global_route -start_incremental
  }
  repair_design -slew_margin $::env(TOP_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  filler_placement $::env(TOP_FILL_CELLS)
  check_placement -verbose
  global_connect

  lassign [snapshot] cells_after nets_after
  set changed_cells 0
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      incr changed_cells
    }
  }
  set changed_nets 0
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      incr changed_nets
    }
  }
  utl::report "ECO round $round: $changed_cells cells new, moved or resized, $changed_nets nets new or with other pins"
  global_route -end_incremental -congestion_report_file $::out/reports/9_eco.congestion_$round.rpt

  # wires
  # The detailed router does not patch a routed database here: with the old wires kept and the
  # changed nets' wires destroyed, its first pass on the top grew to a million violations. So
  # every signal wire is destroyed and the whole design is routed again on the global routes,
  # which are the earlier ones for every net that the round left alone.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::report "ECO round $round: wires of $destroyed nets destroyed"
  detailed_route -output_drc $::out/reports/9_eco.drc_$round.rpt -drc_report_iter_step 5 -verbose 1
  set violations 0
  if {[file exists $::out/reports/9_eco.drc_$round.rpt]} {
    set drc [open $::out/reports/9_eco.drc_$round.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  # The database is written before extraction, which drops the router's patches from it.
  write_stage 9_eco
  extract 9_eco_round_$round
  report_top_stage 9_eco_round_$round
  list $violations $changed_cells $changed_nets
}

# A second round runs where the first one's route leaves a miss: in run 11 one net that the repair
# had left alone came out 23 ps over the slew limit, and in run 17 the first route left hold at FF
# 17 ps short on the scan inputs of the tiles, which the first repair had seen met.
set rounds {}
set before [list $cells_before $nets_before]
for {set round 1} {$round <= 2} {incr round} {
  lappend rounds [eco_round $round $before]
  set before [snapshot]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::report [format "ECO round %d routed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $round $setup_slack $hold_slack $slews $caps]
  if {$setup_slack >= 0 && $hold_slack >= 0 && $slews == 0 && $caps == 0} break
}
lassign [lindex $rounds end] violations changed_cells changed_nets

check_antennas -report_file $out/reports/9_eco.antenna.rpt
check_supplies

set report [open $out/reports/9_eco.route.txt w]
puts $report "router_violations $violations"
puts $report "rounds [llength $rounds]"
foreach entry $rounds number [lsearch -all $rounds *] {
  lassign $entry round_violations round_cells round_nets
  puts $report "round_[expr {$number + 1}] changed_cells $round_cells changed_nets $round_nets router_violations $round_violations"
}
puts $report "clock_delay_buffers $eco_delays"
close $report
if {$violations > 0} {
  utl::warn FLW 97 "the ECO's detailed route left $violations violations, see $out/reports/9_eco.drc_[llength $rounds].rpt"
}
