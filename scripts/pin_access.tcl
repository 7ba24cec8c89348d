set work $::env(WORK)
set lef $::env(TOP_LEF)
set outline_file $::env(TOP_OUTLINE)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $work

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster ppg_top]
if {$master eq "NULL"} {
  puts "FAIL pin access: $lef has no macro ppg_top"
  exit 1
}

# outline and notches
# The notches are the bands under each horizontal edge of the outline that lies inside it.
set corners {}
set source [open $outline_file]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> x y]} {
    puts "FAIL pin access: unparsed line in $outline_file: $line"
    exit 1
  }
  lappend corners [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $source
set width [$master getWidth]
set height [$master getHeight]
set notches {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$y0 == $y1 && $y0 > 0 && $y0 < $height} {
    lappend notches [list [expr {min($x0, $x1)}] 0 [expr {max($x0, $x1)}] $y0]
  }
}
if {[llength $notches] != 8} {
  puts "FAIL pin access: $outline_file gives [llength $notches] notches, not 8"
  exit 1
}

# test design
# The block stands on a margin that is a whole number of every layer's track pitch, 8.64 um,
# so that its pins stay on the tracks that it was routed on. Each signal pin gets a net to a
# pin of the design: beyond the block's edge in line with it, or, for a pin on a wall or the
# ceiling of a notch, 2 um above the notch's mouth at its middle on M5, so that the wire must
# find its own way up the notch.
set margin [expr {round(8.64 * $dbu)}]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
set def [open $work/access.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN access ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $def "DIEAREA ( 0 0 ) ( $die_x $die_y ) ;"
puts $def "COMPONENTS 1 ;\n  - u_top ppg_top + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
set terms {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] != 1} {
    fail "pin access: [$mterm getName] has [llength $boxes] shapes, not one"
    continue
  }
  lappend terms [list $mterm [lindex $boxes 0]]
}
# x of the nearest track of a vertical layer, from the platform's tracks
set tracks [open $platform/openRoad/make_tracks.tcl]
set track_text [read $tracks]
close $tracks
proc on_track {layer x} {
  if {![regexp "make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+)" $::track_text -> offset pitch]} {
    puts "FAIL pin access: no tracks for $layer in the platform"
    exit 1
  }
  set offset [expr {round($offset * $::dbu)}]
  set pitch [expr {round($pitch * $::dbu)}]
  expr {$offset + round(double($x - $offset) / $pitch) * $pitch}
}

set pins {}
set index 0
foreach term $terms {
  lassign $term mterm box
  set name [$mterm getName]
  set layer [$box getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set centre_x [expr {$margin + ($x0 + $x1) / 2}]
  set centre_y [expr {$margin + ($y0 + $y1) / 2}]
  set notch ""
  foreach candidate $notches {
    lassign $candidate nx0 - nx1 ceiling
    if {($y0 == $ceiling && $x0 < $nx1 && $x1 > $nx0) || (($x0 == $nx1 || $x1 == $nx0) && $y1 <= $ceiling)} {
      set notch $candidate
    }
  }
  if {$notch ne ""} {
    lassign $notch nx0 - nx1 -
    set pin_layer M5
    set pin_half [expr {[[$tech findLayer M5] getWidth] / 2}]
    set x [on_track M5 [expr {$margin + ($nx0 + $nx1) / 2}]]
    set y [expr {$margin + round(2.0 * $dbu)}]
    set shape "( -$pin_half -100 ) ( $pin_half 100 )"
    set where notch
  } elseif {$y0 == 0} {
    set pin_layer [$layer getName]
    set x $centre_x
    set y $half
    set shape "( -$half -$half ) ( $half $half )"
    set where south
  } elseif {$y1 == $height} {
    set pin_layer [$layer getName]
    set x $centre_x
    set y [expr {$die_y - $half}]
    set shape "( -$half -$half ) ( $half $half )"
    set where north
  } elseif {$x0 == 0} {
    set pin_layer [$layer getName]
    set x $half
    set y $centre_y
    set shape "( -$half -$half ) ( $half $half )"
    set where west
  } elseif {$x1 == $width} {
    set pin_layer [$layer getName]
    set x [expr {$die_x - $half}]
    set y $centre_y
    set shape "( -$half -$half ) ( $half $half )"
    set where east
  } else {
    fail "pin access: $name lies on no edge of the outline and on no wall or ceiling of a notch"
    continue
  }
  set net "n$index"
  incr index
  set macro_box [list [expr {$margin + $x0}] [expr {$margin + $y0}] [expr {$margin + $x1}] [expr {$margin + $y1}]]
  lappend pins [list $name $net "p$index" $pin_layer $shape $x $y $layer $macro_box $where]
}
puts $def "PINS [llength $pins] ;"
foreach pin $pins {
  lassign $pin name net port layer shape x y
  puts $def "  - $port + NET $net + DIRECTION INPUT + USE SIGNAL + PORT + LAYER $layer $shape + FIXED ( $x $y ) N ;"
}
puts $def "END PINS"
puts $def "NETS [llength $pins] ;"
foreach pin $pins {
  lassign $pin name net port
  puts $def "  - $net ( PIN $port ) ( u_top $name ) + USE SIGNAL ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
set counts {}
foreach pin $pins {
  dict incr counts [lindex $pin end]
}
puts "pins: [llength $pins] ([join [lmap {where count} $counts { format "%s %d" $where $count }] {, }])"

read_def $work/access.def
set block [ord::get_db_block]
source $platform/openRoad/make_tracks.tcl

# route
# M8 and M9 carry only the block's supplies. Every error of the router, a pin without an
# access point among them, fails the check.
set_routing_layers -signal M2-M7
if {[catch {global_route -allow_congestion} message]} {
  puts "FAIL pin access: global route stopped: $message"
  exit 1
}
if {[catch {detailed_route -output_drc $work/drc.rpt -droute_end_iter 20 -verbose 0} message]} {
  puts "FAIL pin access: detailed route stopped: $message"
  exit 1
}
write_db $work/access.odb

# violations
set violations 0
if {![file exists $work/drc.rpt]} {
  fail "pin access: the router wrote no report of violations"
} else {
  set report [open $work/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  fail "pin access: $violations routing violations ($work/drc.rpt)"
}

# every wire joins its two pins
# A net passes when its wire has a shape on each pin's layer that overlaps that pin, or a via
# whose cut stands over it.
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}
proc reaches {net layer box} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set boxes [odb::dbShape_getViaBoxes $shape]
      } else {
        set boxes [list $shape]
      }
      foreach item $boxes {
        if {[$item getTechLayer] eq $layer && [overlaps [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]] $box]} {
          return 1
        }
      }
    }
  }
  return 0
}
set unjoined {}
foreach pin $pins {
  lassign $pin name net_name port - - - - layer macro_box
  set net [$block findNet $net_name]
  set bpin [lindex [[$block findBTerm $port] getBPins] 0]
  set bbox [lindex [$bpin getBoxes] 0]
  if {![reaches $net [$bbox getTechLayer] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]] ||
      ![reaches $net $layer $macro_box]} {
    lappend unjoined $name
  }
}
if {[llength $unjoined]} {
  fail "pin access: [llength $unjoined] pins not joined by their wires: [lrange $unjoined 0 9]"
}

if {$failures} {
  puts "pin access: $failures failures"
  exit 1
}
puts "ok pin access: [llength $pins] pins reached with no violation, each credit pin from inside its notch"
