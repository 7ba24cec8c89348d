source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]

read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_LIB)
load_stage $out/4_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set enable [[$block findBTerm scan_en] getNet]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the clock port that reaches a flop, through buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
    }] NULL]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# scan flops
# Each DFFHQN becomes the SDFH of its drive and threshold voltage, in its place, under the
# same name and on the same nets, with SE on the scan enable. The reset synchronizers'
# DFFASRHQN flops stay out of scan: no scan flop of the kit has an asynchronous clear, and
# the synchronizers must clear asynchronously.
set domains {clk_core {} clk_host {}}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([12])_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $domain]} {
    utl::error FLW 80 "[$inst getName] is clocked from '$domain', neither clk_core nor clk_host"
  }
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${flop_name}_scan]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $enable
  $scan_flop setOrient [$inst getOrient]
  $scan_flop setLocation {*}[$inst getLocation]
  $scan_flop setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  dict lappend domains $domain $scan_flop
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG|DFFASRHQN)} [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  utl::error FLW 81 "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}

# crossings
# A flop whose data comes from the other clock's flops captures a crossing (a synchronizer's
# first stage or a FIFO's data). The nets that each domain's flops reach through logic are
# marked, and such flops are kept off the ends of the chains, where the crossing check would
# take the scan port for a second source.
proc reached_from {flops} {
  set reached {}
  set front {}
  foreach flop $flops {
    lappend front [[$flop findITerm QN] getNet]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $reached $net]} continue
      dict set reached $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $reached
}
set crossing {}
foreach {domain other} {clk_core clk_host clk_host clk_core} {
  set reached [reached_from [dict get $domains $other]]
  foreach flop [dict get $domains $domain] {
    if {[dict exists $reached [[$flop findITerm D] getNet]]} {
      dict set crossing $flop 1
    }
  }
}

# order
# The clk_core flops are cut into three groups from west to east, one for each of chains
# 32 to 34, and the clk_host flops make chain 35. A chain leaves its ports at the north edge
# of the centre column, runs out through the north half of its group and back through the
# south half, in columns 2 um wide crossed alternately, so that it starts and ends near the
# ports.
set ports_x 0
foreach chain {32 33 34 35} {
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    incr ports_x [expr {([$box xMin] + [$box xMax]) / 16}]
  }
}
set column_width [expr {2 * $dbu}]
proc loop_order {flops} {
  set ys [lsort -integer [lmap flop $flops { lindex [center $flop] 1 }]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set xs [lmap flop $flops { lindex [center $flop] 0 }]
  set outward [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) < $::ports_x ? -1 : 1}]
  set out {}
  set back {}
  foreach flop $flops {
    lassign [center $flop] x y
    set column [expr {int(floor(double($outward * ($x - $::ports_x)) / $::column_width))}]
    if {$y >= $median} {
      lappend out [list $flop $column [expr {$column % 2 ? -$y : $y}]]
    } else {
      lappend back [list $flop [expr {-$column}] [expr {$column % 2 ? $y : -$y}]]
    }
  }
  set ordered {}
  foreach half [list $out $back] {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Crossing flops at an end trade places with the nearest plain flop inside the chain.
proc clear_ends {ordered} {
  foreach end {first last} {
    set index [expr {$end eq "first" ? 0 : [llength $ordered] - 1}]
    set step [expr {$end eq "first" ? 1 : -1}]
    for {set i $index} {[dict exists $::crossing [lindex $ordered $i]]} {incr i $step} {}
    if {$i != $index} {
      set flop [lindex $ordered $i]
      set ordered [lreplace $ordered $i $i]
      set ordered [expr {$end eq "first" ? [linsert $ordered 0 $flop] : [linsert $ordered end $flop]}]
    }
  }
  return $ordered
}

set core_flops [lsort -integer -index 1 [lmap flop [dict get $domains clk_core] { list $flop [lindex [center $flop] 0] }]]
set chains {}
for {set group 0} {$group < 3} {incr group} {
  set first [expr {$group * [llength $core_flops] / 3}]
  set last [expr {($group + 1) * [llength $core_flops] / 3 - 1}]
  dict set chains [expr {32 + $group}] [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]
}
dict set chains 35 [dict get $domains clk_host]

# a port's buffer, and the net on its inner side
proc port_buffer {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a net left without loads loses its driver, back to the first cell with other loads
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    if {[llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]} {
      return
    }
    set driver [$net getFirstOutput]
    set next "NULL"
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# connect
# Each chain starts at the inner side of its scan_in port's buffer, which is added under the
# pin since the RTL left the port unread, and ends at the input of its scan_out port's buffer,
# which loses the tie-low that the RTL left there.
set report [open $out/reports/scan_chains.txt w]
dict for {chain ordered} $chains {
  set ordered [clear_ends [loop_order $ordered]]
  set input_port [$block findBTerm scan_in\[$chain\]]
  set input_buffer [port_buffer $input_port]
  if {$input_buffer eq ""} {
    set input_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_in_${chain}_buffer]
    if {[$input_port getNet] eq "NULL"} {
      $input_port connect [odb::dbNet_create $block scan_in\[$chain\]]
    }
    [$input_buffer findITerm A] connect [$input_port getNet]
    set pin [lindex [[lindex [$input_port getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $input_buffer setLocation [expr {[$pin xMin]}] [expr {[$core yMax] - [[$input_buffer getMaster] getHeight]}]
    $input_buffer setPlacementStatus PLACED
  }
  set output_buffer [port_buffer [$block findBTerm scan_out\[$chain\]]]
  if {$output_buffer eq ""} {
    utl::error FLW 82 "scan_out\[$chain\] has no port buffer"
  }
  set net [[$input_buffer findITerm Y] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$input_buffer findITerm Y] connect $net
  }
  set domain [expr {$chain == 35 ? "clk_host" : "clk_core"}]
  puts $report "chain $chain $domain [llength $ordered] flops from scan_in\[$chain\]"
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $net
    }
    lassign [center $flop] x y
    puts $report [format "  %-60s %9.3f %8.3f%s" [$flop getName] [microns $x] [microns $y] \
      [expr {[dict exists $crossing $flop] ? "  crossing" : ""}]]
  }
  set tied [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $net
  remove_unloaded $tied
  puts $report "  to scan_out\[$chain\]"
}
close $report
utl::report [format "scan flops: %d (clk_core %d, clk_host %d), %d capturing crossings" $swapped \
  [llength [dict get $domains clk_core]] [llength [dict get $domains clk_host]] [dict size $crossing]]

# legal placement
# The scan flops are a quarter wider than the flops they replace.
detailed_placement
optimize_mirroring
check_placement -verbose

# tile pin buffers
# The specification bounds the edge at each tile input to 40 ps at SS and the load on each
# output to 4 fF, and the tile's views are written with those bounds. repair_design leaves
# nets into the tiles' pins unbuffered (it reports them repaired and inserts nothing), so
# each pin on the north edge gets a buffer of its own one row above it, where the strip
# begins, and the broadcast bits then reach up to eight buffers, not pins. The clock has its
# trunk, the credit and SerDes data pins their port buffers in the band. The tiles' tie-offs
# (tile_id and the unused inputs) get a tie cell of their own at each pin instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ties 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] ne "ppg_tile"} continue
    set box [$iterm getBBox]
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] tile_tie_$ties]
    $tie setLocation [$box xMin] [expr {[$box yMax] + $row_height}]
    $tie setPlacementStatus PLACED
    set tied [odb::dbNet_create $block tile_tie_net_$ties]
    [lindex [lmap output [$tie getITerms] { expr {[$output isOutputSignal] ? $output : [continue]} }] 0] connect $tied
    $iterm disconnect
    $iterm connect $tied
    incr ties
  }
}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [$iterm getNet]
      }
    }
  }
}
foreach net $tie_nets {
  remove_unloaded $net
}
utl::report "tile tie cells: $ties"

set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ppg_tile"} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {clk_core serdes_credit}} {
      set side A
    } elseif {[$iterm isOutputSignal] && ![string match serdes_data* $pin]} {
      set side Y
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] tile_pin_buffer_$pin_buffers]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $row_height}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block tile_pin_net_$pin_buffers]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm $side] connect $net
    [$buffer findITerm [expr {$side eq "A" ? "Y" : "A"}]] connect $branch
    incr pin_buffers
  }
}
utl::report "tile pin buffers: $pin_buffers"

# electrical repair
# The scan enable now reaches every flop, and some chain links cross the row.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_supplies
estimate_parasitics -placement
check_constraints
report_top_stage 5_scan

write_stage 5_scan
