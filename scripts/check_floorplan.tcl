set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/ppg_tile/6_place.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/ppg_tile.mk"}]

set failures 0
proc verdict {passed what} {
  puts [format "%-4s %s" [expr {$passed ? "ok" : "MISS"}] $what]
  if {!$passed} {
    incr ::failures
  }
}

# flow settings
set settings {}
set file [open $settings_file]
foreach line [split [read $file] \n] {
  if {[regexp {^(TILE_\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  if {![dict exists $::settings $name]} {
    verdict 0 "$::settings_file sets $name"
    return ""
  }
  dict get $::settings $name
}

verdict [expr {[setting TILE_UTILIZATION] == 52}] "settings: utilization target 52 % of the L"
verdict [expr {abs([setting TILE_NOTCH] - 1.0 / 3) < 0.01}] "settings: notch a third of the side"
verdict [expr {[setting TILE_MAX_LAYER] eq "M6"}] "settings: routing layers up to M6"
verdict [expr {[setting TILE_SCAN_CHAINS] == 4}] "settings: four scan chains"
verdict [expr {[setting TILE_PIN_CLOCK] eq "clk_core"}] "settings: clk_core is the clock pin"
set north_groups {rst_core_n tile_id bcast_data tile_status scan_en test_mode scan_in scan_out}
verdict [expr {[lsort [setting TILE_PINS_NORTH]] eq [lsort $north_groups]}] \
  "settings: north edge holds $north_groups"
verdict [expr {[setting TILE_PINS_SOUTH] eq "serdes_data"}] "settings: south edge holds serdes_data"
verdict [expr {[setting TILE_PINS_NOTCH] eq "serdes_credit"}] "settings: notch edge holds serdes_credit"

# outline
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
}
set notch_x ""
set notch_y ""
foreach corner $corners {
  lassign $corner x y
  if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
    lassign $corner notch_x notch_y
  }
}
set has_notch [expr {$notch_x ne "" && [lsearch -exact $corners [list [$die xMax] [$die yMin]]] < 0}]
verdict $has_notch "outline: the die is an L with its notch at the south-east"
if {!$has_notch} {
  puts "floorplan check: $failures misses"
  exit 1
}
set notch_width [expr {double([$die xMax] - $notch_x) / [$die dx]}]
set notch_height [expr {double($notch_y - [$die yMin]) / [$die dy]}]
verdict [expr {abs($notch_width - 1.0 / 3) < 0.02 && abs($notch_height - 1.0 / 3) < 0.02}] \
  [format "outline: notch %.3f of the width and %.3f of the height" $notch_width $notch_height]

# utilization of the L
# Cells and taps count against the L's rows, as when the outline was sized. Repair adds its
# buffers in the placement stage, so an earlier stage is held only to the upper bound.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set in_notch {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  if {[$box xMax] > $notch_x && [$box yMin] < $notch_y} {
    lappend in_notch [$inst getName]
  }
}
set utilization [expr {100 * $cell_area / $row_area}]
set target [setting TILE_UTILIZATION]
if {[string match 6_place* [file tail $database]]} {
  verdict [expr {abs($utilization - $target) <= 1}] \
    [format "placement: %.2f %% of the L's rows in cells and taps, target %s +- 1" $utilization $target]
} else {
  verdict [expr {$utilization <= $target + 1}] \
    [format "placement: %.2f %% of the L's rows in cells and taps, at most %s + 1 before repair" $utilization $target]
}
verdict [expr {$unplaced == 0}] "placement: every cell placed ($unplaced unplaced)"
verdict [expr {[llength $in_notch] == 0}] "notch: no cell in the notch ([lrange $in_notch 0 4])"

# notch routing keep-out
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $notch_x && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= $notch_y} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  verdict [expr {$layer in $blocked}] "notch: routing obstruction on $layer"
}

# pins
set top_level 6
proc level {layer} {
  [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}
proc port_group {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}
proc bit {name} {
  expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}
}
set north_miss {}
set south_miss {}
set notch_miss {}
set high_pins {}
set south_bits {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set group [port_group $name]
  set pins [$port getBPins]
  if {![llength $pins]} {
    lappend north_miss "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[level [[$box getTechLayer] getName]] > $top_level} {
    lappend high_pins $name
  }
  if {$group in [concat $north_groups clk_core]} {
    if {[$box yMax] != [$die yMax]} {
      lappend north_miss $name
    }
  } elseif {$group eq "serdes_data"} {
    if {[$box yMin] != [$die yMin] || [$box xMax] > $notch_x} {
      lappend south_miss $name
    }
    lappend south_bits [list [bit $name] [$box xMin]]
  } elseif {$group eq "serdes_credit"} {
    if {[$box yMin] < $notch_y || [$box yMin] - $notch_y > 0.2 * $dbu || [$box xMin] < $notch_x || [$box xMax] != [$die xMax]} {
      lappend notch_miss $name
    }
  } else {
    lappend north_miss "$name (in no group)"
  }
  if {$name eq "clk_core"} {
    set clock_offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
  }
}
verdict [expr {![llength $north_miss]}] "pins: north group on the north edge ([lrange $north_miss 0 4])"
verdict [expr {![llength $south_miss]}] "pins: serdes_data on the south edge west of the notch ([lrange $south_miss 0 4])"
verdict [expr {![llength $notch_miss]}] "pins: serdes_credit at the east end of the notch's inner north edge ($notch_miss)"
verdict [expr {[info exists clock_offset] && $clock_offset < 2.0}] "pins: clk_core within 2 um of the north centre"
set in_order [lmap entry [lsort -integer -index 1 $south_bits] { lindex $entry 0 }]
verdict [expr {[llength $south_bits] == 200 && $in_order eq [lsort -integer $in_order]}] \
  "pins: 200 serdes_data pins in bit order from west to east"
verdict [expr {![llength $high_pins]}] "pins: no pin above M6 ([lrange $high_pins 0 4])"

# supply and wiring layers
set high_wires {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [level [[$box getTechLayer] getName]] > $top_level} {
        lappend high_wires [$net getName]
      }
    }
  }
}
verdict [expr {![llength $high_wires]}] "layers: no supply or signal wiring above M6"

# scan
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found $port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc driver_port {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops [$inst getName]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $scan_flops] > 0 && ![llength $plain_flops]}] \
  "scan: [llength $scan_flops] scan flops, [llength $plain_flops] flops without scan ([lrange $plain_flops 0 4])"

set bad_enable {}
foreach name $scan_flops {
  if {[driver_port [[[$block findInst $name] findITerm SE] getNet]] ne "scan_en"} {
    lappend bad_enable $name
  }
}
verdict [expr {![llength $bad_enable]}] "scan: SE of every scan flop on scan_en ([lrange $bad_enable 0 4])"

set on_chain {}
set lengths {}
set broken {}
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set loads [loads_through_buffers $net]
    if {[llength $loads] != 1} {
      lappend broken "chain $chain splits or ends after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *BTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on [$load getName]"
      }
      break
    }
    set flop [[$load getInst] getName]
    if {$flop in $on_chain} {
      lappend broken "chain $chain passes $flop twice"
      break
    }
    lappend on_chain $flop
    incr length
    set net [[[$load getInst] findITerm QN] getNet]
  }
  lappend lengths $length
}
verdict [expr {![llength $broken]}] "scan: four chains from scan_in\[c\] to scan_out\[c\] ([lrange $broken 0 3])"
verdict [expr {[llength $on_chain] == [llength $scan_flops]}] \
  "scan: every scan flop on a chain ([llength $on_chain] of [llength $scan_flops])"
verdict [expr {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "scan: chain lengths {$lengths} differ by at most one"

puts "floorplan check: $failures misses"
exit [expr {$failures > 0}]
