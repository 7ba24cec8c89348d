source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $::env(TOP_THREADS)

read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_LIB)
load_stage $out/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# the floorplan, read back from the database
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ppg_tile"} {
    lappend tiles [list [[$inst getBBox] xMin] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set die [$block getDieArea]
set core [$block getCoreArea]
set first_box [[lindex $tiles 0] getBBox]
set band_top [$first_box yMin]
set strip_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {
  set y [[$row getBBox] yMin]
  expr {$y >= [$first_box yMax] ? $y : [continue]}
}]]

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# hub registers
# Each hub's registers are set in a block at its half row's quarter point, over the channel
# in the middle of its four tiles, in the middle of the strip, so that the broadcast reaches
# every tile through the same length of wire. They are held there while the logic is placed.
set hub_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(TOP_HUB_PATTERN) [$inst getName]]} {
    dict lappend hub_cells [lindex [split [$inst getName] .] 0] $inst
  }
}
if {[dict size $hub_cells] != 2} {
  utl::error FLW 60 "$::env(TOP_HUB_PATTERN) names [dict size $hub_cells] hubs, not two"
}
proc tiles_driven_by {cells} {
  set driven {}
  set front $cells
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set target [$load getInst]
          set master [$target getMaster]
          if {[$master getName] eq "ppg_tile"} {
            if {$target ni $driven} {
              lappend driven $target
            }
          } elseif {![$master isSequential] && ![$master isBlock]} {
            lappend next $target
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return $driven
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set hub_width [um $::env(TOP_HUB_WIDTH)]
set hubs {}
set held {}
dict for {hub cells} $hub_cells {
  set driven [tiles_driven_by $cells]
  if {[llength $driven] != 4} {
    utl::error FLW 61 "$hub drives [llength $driven] tiles, not four"
  }
  set center 0
  foreach tile $driven {
    set box [$tile getBBox]
    incr center [expr {([$box xMin] + [$box xMax]) / 8}]
  }
  set registers [lmap inst $cells {
    if {![[$inst getMaster] isSequential]} continue
    list [$inst getName] $inst
  }]
  set registers [lmap entry [lsort -dictionary -index 0 $registers] { lindex $entry 1 }]
  set per_row [expr {$hub_width / [[[lindex $registers 0] getMaster] getWidth]}]
  set rows [expr {([llength $registers] + $per_row - 1) / $per_row}]
  set west [expr {(($center - $hub_width / 2) / $site_width) * $site_width}]
  set bottom [expr {$strip_bottom + (([$core yMax] - $strip_bottom) / $row_height - $rows) / 2 * $row_height}]
  set x $west
  set y $bottom
  foreach inst $registers {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $west + $hub_width} {
      set x $west
      incr y $row_height
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr x $width
  }
  lappend hubs [format "%s %d registers in %d rows at x %.1f um" $hub [llength $registers] $rows [microns $center]]
}

# band and channels
# The band under the tiles holds the serdes port buffers alone, and the channels between
# tiles stay plain. Both are blocked while the logic is placed.
set blockages {}
lappend blockages [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $band_top]
set edges [list [$die xMin]]
foreach inst $tiles {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
foreach {west_edge east_edge} $edges {
  if {$east_edge > $west_edge && $east_edge - $west_edge < [um 10]} {
    lappend blockages [odb::dbBlockage_create $block $west_edge $band_top $east_edge $strip_bottom]
  }
}

global_placement -routability_driven -density $::env(TOP_PLACE_DENSITY) -skip_io

foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# port buffers next to their pins
# Each buffer goes beside its own pin: the serdes data buffers into the band under their
# tile, the credit buffers into the channel east of their slot, and the rest under the north
# edge. Legalization then spreads them over the nearest free sites.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set buffers [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {[llength $buffers] != 1} continue
  set buffer [lindex $buffers 0]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  if {$pin_y < $band_top} {
    set x [expr {$pin_x - $width / 2}]
    set y [$core yMin]
  } elseif {$pin_y < $strip_bottom} {
    set x [expr {$pin_x + [um 1.5]}]
    set y [expr {$pin_y - [um 1.0]}]
  } else {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}

# reset synchronizers beside their pins
# A reset's release is bounded from its pin to the first stages of its synchronizers, and
# the port budget leaves about 50 ps of that for the port buffer and its wire: with the
# synchronizers 55 um from the pin, recovery passed by 2.8 ps at SS (run 10). The flops that
# each reset's port buffer drives go in the rows under it.
foreach port $::env(TOP_RESET_PORTS) {
  set buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 62 "$port has no port buffer"
  }
  lassign [$buffer getLocation] x y
  set flops [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isSequential] ? $inst : [continue]}
  }]
  if {![llength $flops]} {
    utl::error FLW 63 "$port reaches no synchronizer flop through its port buffer"
  }
  set row [expr {$y - $row_height}]
  set column $x
  foreach inst $flops {
    $inst setLocation $column $row
    $inst setPlacementStatus PLACED
    incr column [[$inst getMaster] getWidth]
  }
  utl::report "$port: [llength $flops] synchronizer flops beside the port buffer [$buffer getName]"
}

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_macros
check_supplies
estimate_parasitics -placement
check_constraints

# report
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $out/reports/placement.txt w]
puts $report "top cells             $cells"
puts $report [format "top cell area         %.1f um2" $cell_area]
puts $report "port buffers moved    $moved"
foreach hub $hubs {
  puts $report "hub                   $hub"
}
puts $report [format "setup wns (func)      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup tns (func)      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold wns (func)       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out/reports/4_place.worst_path.txt

# scan shift mode
# The shift constraints are read over the functional ones, which they replace clock by clock
# and port by port. OpenSTA passes no edge through a clock gate whose SE is held at 1, so the
# registers behind the gates read as unconstrained here; that one check is left to the
# functional mode, and sign-off times those registers in both.
read_constraints $::env(SHIFT_SDC)
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
if {[string trim [utl::teeStringEnd]] ne ""} {
  utl::error FLW 56 "check_setup reports problems in the shift mode (see above)"
}

write_stage 4_place
