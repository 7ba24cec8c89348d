set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/ppg_top/2_floorplan.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/ppg_top.mk"}]
set outline_file [expr {[info exists ::env(TILE_OUTLINE)] ? $::env(TILE_OUTLINE) : "build/ppg_top/tile/ppg_tile.outline"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/ppg_top.limits.toml"}]
set integration_file [expr {[info exists ::env(INTEGRATION)] ? $::env(INTEGRATION) : "doc/integration.rst"}]

set failures 0
proc verdict {passed what} {
  puts [format "%-4s %s" [expr {$passed ? "ok" : "MISS"}] $what]
  if {!$passed} {
    incr ::failures
  }
}
proc give_up {what} {
  verdict 0 "$what, so the remaining items are not evaluated"
  puts "top floorplan check: $::failures misses"
  exit 1
}

# flow settings
if {[catch {open $settings_file} file]} {
  give_up "settings: $settings_file cannot be read"
}
set settings {}
foreach line [split [read $file] \n] {
  if {[regexp {^(TOP_\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
proc setting {name} {
  if {![dict exists $::settings $name] || ![string is double -strict [dict get $::settings $name]]} {
    give_up "settings: $::settings_file gives no number for $name"
  }
  dict get $::settings $name
}

# die area goal
set goal ""
if {![catch {open $limits_file} file]} {
  foreach section [lrange [split [regsub -all {\[\[goal\]\]} [read $file] "\x01"] "\x01"] 1 end] {
    if {[regexp {figure\s*=\s*"die_area_um2"} $section] && [regexp {\n\s*max\s*=\s*([0-9.]+)} $section -> value]} {
      set goal $value
    }
  }
  close $file
}
if {$goal eq ""} {
  give_up "limits: $limits_file gives no die_area_um2 goal"
}

# database
if {![file readable $database] || [catch {read_db $database} message]} {
  give_up "database: $database cannot be read"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {round($value * $::dbu)}
}
proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
proc level {layer} {
  $layer getRoutingLevel
}

# tile outline
if {[catch {open $outline_file} file]} {
  give_up "tile: $outline_file cannot be read"
}
set tile_corners {}
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
    give_up "tile: $outline_file has an unreadable line ($line)"
  }
  lappend tile_corners [lmap value $line { um $value }]
}
close $file
set tile_width [tcl::mathfunc::max {*}[lmap corner $tile_corners { lindex $corner 0 }]]
set tile_height [tcl::mathfunc::max {*}[lmap corner $tile_corners { lindex $corner 1 }]]
set tile_notch {}
foreach corner $tile_corners {
  lassign $corner x y
  if {$x ni [list 0 $tile_width] && $y ni [list 0 $tile_height]} {
    set tile_notch $corner
  }
}
if {![llength $tile_notch] || [list $tile_width 0] in $tile_corners} {
  give_up "tile: $outline_file gives no L with a south-east notch"
}
lassign $tile_notch notch_x notch_y

# expected floorplan
# The kit's site, pitches and the SRAM's size are read from the database's libraries. Every
# position is derived from them, the settings and the tile's outline, as the floorplan sets it.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set ram_master [[ord::get_db] findMaster fakeram_256x128]
if {$site eq "NULL" || $ram_master eq "NULL"} {
  give_up "kit: the database holds no asap7sc7p5t site or fakeram_256x128"
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set m5_pitch [[$tech findLayer M5] getPitch]
set m6_pitch [[$tech findLayer M6] getPitch]

# tiles stand on a step of whole sites and whole M5 tracks
set step $site_width
set other $m5_pitch
while {$other} {
  lassign [list $other [expr {$step % $other}]] step other
}
set step [expr {$site_width / $step * $m5_pitch}]

set band [expr {[setting TOP_BAND_ROWS] * $row_height}]
set tile_y [expr {int(ceil(double($band) / $m6_pitch)) * $m6_pitch}]
set ceiling [expr {$tile_y + $notch_y}]
set strip_rows [expr {max(int(ceil([um [setting TOP_STRIP]] / double($row_height))),
  int(ceil(([um [setting TOP_HEIGHT]] - $band - $tile_height) / double($row_height))))}]
set die_height [expr {$band + $tile_height + $strip_rows * $row_height}]

set tile_pitch [expr {round(double($tile_width + [um [setting TOP_CHANNEL]]) / $step) * $step}]
set margin [expr {$tile_pitch - $tile_width}]
set column [expr {2 * ([$ram_master getWidth] + 2 * [um [setting TOP_RAM_GAP]]) + [um [setting TOP_LOGIC_WIDTH]]}]
set tile_x [list [expr {int(ceil(double($margin) / $step)) * $step}]]
for {set i 1} {$i < 8} {incr i} {
  set previous [lindex $tile_x end]
  if {$i == 4} {
    lappend tile_x [expr {int(ceil(double($previous + $tile_width + $column) / $step)) * $step}]
  } else {
    lappend tile_x [expr {$previous + $tile_pitch}]
  }
}
set die_width [expr {[lindex $tile_x 7] + $tile_width + $margin}]
set column_west [expr {[lindex $tile_x 3] + $tile_width}]
set column_east [lindex $tile_x 4]
set notches [lmap x $tile_x { list [expr {$x + $notch_x}] 0 [expr {$x + $tile_width}] $ceiling }]

proc overlaps {box1 box2} {
  lassign $box1 x0 y0 x1 y1
  lassign $box2 u0 v0 u1 v1
  expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}
}
proc in_notch {box} {
  foreach notch $::notches {
    if {[overlaps $box $notch]} {
      return 1
    }
  }
  return 0
}
proc corners_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# outline
set die [$block getDieArea]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $die_width && [$die yMax] == $die_height}] \
  "outline: die [microns [$die dx]] x [microns [$die dy]] um at the origin, [microns $die_width] x [microns $die_height] from the settings"

set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
}
if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
  set corners [lrange $corners 0 end-1]
}
set start [lsearch -exact $corners [list [$die xMin] [$die yMin]]]
set found_notches {}
set walk_ok [expr {$start >= 0}]
if {$walk_ok} {
  set corners [concat [lrange $corners $start end] [lrange $corners 0 [expr {$start - 1}]]]
  if {[lindex $corners 1 1] != [$die yMin]} {
    set corners [concat [lrange $corners 0 0] [lreverse [lrange $corners 1 end]]]
  }

  # south edge from west to east, each notch four corners, then the three other corners
  set index 1
  while {$index + 4 <= [llength $corners] - 3} {
    lassign [lrange $corners $index [expr {$index + 3}]] a b c d
    if {[lindex $a 1] != [$die yMin] || [lindex $b 0] != [lindex $a 0] || [lindex $c 1] != [lindex $b 1]
        || [lindex $d 0] != [lindex $c 0] || [lindex $d 1] != [$die yMin] || [lindex $b 1] <= [$die yMin]
        || [lindex $c 0] <= [lindex $b 0]} {
      set walk_ok 0
      break
    }
    lappend found_notches [list [lindex $a 0] [$die yMin] [lindex $c 0] [lindex $c 1]]
    incr index 4
  }
  set rest [lrange $corners $index end]
  if {$rest ne [list [list [$die xMax] [$die yMin]] [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]} {
    set walk_ok 0
  }
}
verdict [expr {$walk_ok && [llength $found_notches] == 8}] \
  "outline: rectilinear die, a rectangle with [llength $found_notches] notches open to the south edge, 8 planned"
for {set i 0} {$i < 8} {incr i} {
  lassign [lindex $notches $i] west south east north
  verdict [expr {[lindex $found_notches $i] eq [lindex $notches $i]}] \
    "outline: notch $i from [microns $west] to [microns $east] um, [microns [expr {$east - $west}]] x [microns $north] um, under u_tile_$i's south-east corner"
}
set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
verdict [expr {$area <= $goal}] [format "outline: bounding box %.1f um2, goal at most %s um2" $area $goal]

# documented outline
set documented 0
if {![catch {open $integration_file} file]} {
  set text [read $file]
  close $file
  set first [string first "Placement and outline\n" $text]
  set last [string first "\nPins\n" $text]
  set section [regsub -all {\s+} [string range $text $first $last] " "]
  set table {}
  foreach {match index west east} [regexp -all -inline {(?:^| )(\d) ([0-9.]+) to ([0-9.]+)} $section] {
    dict set table $index [list [um $west] 0 [um $east]]
  }
  if {$first >= 0 && $last > $first
      && [regexp {block is ([0-9.]+) x ([0-9.]+) um} $section -> width height]
      && [regexp {each ([0-9.]+) um wide and ([0-9.]+) um high} $section -> wide high]
      && [dict size $table] == 8} {
    set documented [expr {[um $width] == [$die dx] && [um $height] == [$die dy] && [llength $found_notches] == 8}]
    for {set i 0} {$i < 8 && $documented} {incr i} {
      lassign [lindex $found_notches $i] west south east north
      set documented [expr {[dict get $table $i] eq [list $west 0 $east] && [um $wide] == $east - $west && [um $high] == $north}]
    }
  }
}
verdict $documented "documents: die, notch size and notch positions as the Integration document's Placement and outline gives"

# tiles
set tiles {}
for {set i 0} {$i < 8} {incr i} {
  set inst [$block findInst u_tile_$i]
  set x [lindex $tile_x $i]
  set placed [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "ppg_tile" && [$inst getOrient] eq "R0"
    && [$inst getPlacementStatus] in {FIRM LOCKED} && [lindex [$inst getLocation] 0] == $x && [lindex [$inst getLocation] 1] == $tile_y}]
  verdict $placed "tiles: u_tile_$i a fixed ppg_tile, R0 at ([microns $x], [microns $tile_y]) um"
  if {$inst eq "NULL"} {
    verdict 0 "tiles: u_tile_$i's notch over the top's notch $i (no instance)"
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  set own_notch [list [expr {[$box xMin] + $notch_x}] [$box yMin] [$box xMax] [expr {[$box yMin] + $notch_y}]]
  set top_notch [lindex $found_notches $i]
  verdict [expr {[llength $top_notch] && [lindex $own_notch 0] == [lindex $top_notch 0] && [lindex $own_notch 2] == [lindex $top_notch 2]
    && [lindex $own_notch 3] == [lindex $top_notch 3] && [$box getDX] == $tile_width && [$box getDY] == $tile_height}] \
    "tiles: u_tile_$i's notch over the top's notch $i, ceilings level"
}
set widest 0
foreach i {0 1 2 4 5 6} {
  set widest [expr {max($widest, [lindex $tile_x [expr {$i + 1}]] - [lindex $tile_x $i] - $tile_width)}]
}
set widest [expr {max($widest, [lindex $tile_x 0], $die_width - [lindex $tile_x 7] - $tile_width)}]
verdict [expr {$widest <= [um 10]}] "tiles: channels at most 10 um wide (widest [microns $widest] um)"

# memories
set rams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set ram_ok [expr {[llength $rams] == 2}]
if {$ram_ok} {
  set west_ram [$block findInst [lindex $rams 0]]
  set east_ram [$block findInst [lindex $rams 1]]
  if {[[$west_ram getBBox] xMin] > [[$east_ram getBBox] xMin]} {
    lassign [list $east_ram $west_ram] west_ram east_ram
  }
  set ram_ok [expr {[$west_ram getOrient] eq "MY" && [$east_ram getOrient] eq "R0"}]
  foreach inst [list $west_ram $east_ram] {
    set box [$inst getBBox]
    if {[$box xMin] < $column_west || [$box xMax] > $column_east || [$box yMin] < $tile_y || [$box yMax] > $tile_y + $tile_height
        || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      set ram_ok 0
    }
  }
}
verdict $ram_ok "memories: both SRAMs fixed in the centre column beside the tiles, the west one MY and the east one R0"

# band of rows under the tiles
set bare {}
for {set i 0} {$i < 8} {incr i} {
  set west [lindex $tile_x $i]
  set east [lindex $notches $i 0]
  set covered 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $tile_y && [$box xMin] <= $west && [$box xMax] >= $east} {
      incr covered
    }
  }
  if {!$covered} {
    lappend bare u_tile_$i
  }
}
verdict [expr {![llength $bare]}] "band: rows under every tile west of its notch, below [microns $tile_y] um ($bare)"

# notch contents
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $ceiling} continue
  if {[[$inst getMaster] getName] eq "ppg_tile"} {
    set x [$box xMin]
    set y [$box yMin]
    set shapes [list [list $x [expr {$y + $notch_y}] [$box xMax] [$box yMax]] [list $x $y [expr {$x + $notch_x}] [$box yMax]]]
  } else {
    set shapes [list [corners_of $box]]
  }
  foreach shape $shapes {
    if {[in_notch $shape]} {
      lappend cells [$inst getName]
      break
    }
  }
}
verdict [expr {![llength $cells]}] "notch: no cell, SRAM or tile in a notch ([lrange $cells 0 4])"

set rows {}
foreach row [$block getRows] {
  if {[in_notch [corners_of [$row getBBox]]]} {
    lappend rows [$row getName]
  }
}
verdict [expr {![llength $rows]}] "notch: no row in a notch ([lrange $rows 0 4])"

# The floorplan and OpenROAD's rectilinear die both put obstructions exactly over the
# notches, which keep the router and the grid out. Those are required; any other
# obstruction or placement blockage that reaches into a notch is a shape of the block.
set keep_outs {}
set intruding {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set shape [corners_of $box]
  if {$shape in $notches} {
    dict lappend keep_outs [[$box getTechLayer] getName] $shape
  } elseif {[in_notch $shape]} {
    lappend intruding "[[$box getTechLayer] getName] [lmap value $shape { microns $value }]"
  }
}
foreach blockage [$block getBlockages] {
  set shape [corners_of [$blockage getBBox]]
  if {$shape ni $notches && [in_notch $shape]} {
    lappend intruding "placement [lmap value $shape { microns $value }]"
  }
}
set open {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covered [expr {[dict exists $keep_outs $layer] ? [lsort -unique [dict get $keep_outs $layer]] : {}}]
  if {[llength $covered] != 8} {
    lappend open $layer
  }
}
verdict [expr {![llength $open]}] "notch: routing keep-out exactly over every notch on M1 to M9 ($open)"
verdict [expr {![llength $intruding]}] "notch: no other obstruction or blockage reaches into a notch ([lrange $intruding 0 2])"

# wiring in the notches and on the supply layers
set routed_in_notch {}
set special_in_notch {}
set high_signal {}
set top_level [level [$tech findLayer M7]]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set signal [expr {[$net getSigType] ni {POWER GROUND}}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set highest [level [$via getTopLayer]]
        } else {
          set highest [level [$shape getTechLayer]]
        }
        if {[$shape yMin] < $ceiling && [in_notch [corners_of $shape]]} {
          lappend routed_in_notch [$net getName]
        }
        if {$signal && $highest > $top_level} {
          lappend high_signal [$net getName]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set highest [level [$via getTopLayer]]
      } else {
        set highest [level [$box getTechLayer]]
      }
      if {[$box yMin] < $ceiling && [in_notch [corners_of $box]]} {
        lappend special_in_notch [$net getName]
      }
      if {$signal && $highest > $top_level} {
        lappend high_signal [$net getName]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[in_notch [corners_of $fill]]} {
    lappend special_in_notch "fill on [[$fill getTechLayer] getName]"
  }
}
set routed_in_notch [lsort -unique $routed_in_notch]
set special_in_notch [lsort -unique $special_in_notch]
set high_signal [lsort -unique $high_signal]
verdict [expr {![llength $routed_in_notch]}] "notch: no wire or via of any net in a notch ([lrange $routed_in_notch 0 4])"
verdict [expr {![llength $special_in_notch]}] "notch: no special wire, via or fill in a notch ([lrange $special_in_notch 0 4])"
verdict [expr {![llength $high_signal]}] "layers: no signal wire or via on M8 or M9 ([lrange $high_signal 0 4])"

# pins
proc port_group {name} {
  regsub {\[\d+\]$} $name {} group
  return $group
}
proc bit {name} {
  expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}
}
set centre_groups {host_in_valid host_in_last host_in_data host_in_ready rst_host_n clk_host clk_core rst_core_n
                   scan_en test_mode host_out_ready host_out_valid host_out_last host_out_data}
set control_groups {rst_host_n clk_host clk_core rst_core_n scan_en test_mode}
# a pin on the notch's east wall, one M6 track high, that a wire running east on its track
# inside the notch meets in line and with the spacing from the ceiling that an abstract's
# obstruction, read as wide metal, asks for
proc landing {box east ceiling} {
  set layer [$::tech findLayer M6]
  set half [expr {[$layer getWidth] / 2}]
  set wide [expr {10 * [$::block getDbUnitsPerMicron]}]
  set spacing [expr {max([$layer getSpacing], [$layer findV55Spacing $wide $wide])}]
  set grid [$::block findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count pitch
  set track [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {[$box xMin] == $east && [$box getDY] == [$layer getWidth] && ($track - $origin) % $pitch == 0
        && $track + $half + $spacing <= $ceiling}
}
set pins_in_notch {}
set unplanned {}
set high_pins {}
set centre_miss {}
set scan_miss {}
set data_miss {}
set data_count [lrepeat 8 0]
set credit_miss {}
set credit_seen {}
set host_in_east 0
set host_out_west $die_width
set control_west $die_width
set control_east 0
set clock_offsets {}
set north [$die yMax]
set south [$die yMin]
set centre [expr {$die_width / 2.0}]
foreach port [$block getBTerms] {
  set name [$port getName]
  set group [port_group $name]
  set boxes {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch [corners_of $box]]} {
        lappend pins_in_notch $name
      }
      lappend boxes $box
    }
  }
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[llength $boxes] != 1} {
    lappend unplanned "$name ([llength $boxes] shapes)"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[level [$box getTechLayer]] > $top_level} {
    lappend high_pins $name
  }
  set on_north [expr {[$box yMax] == $north && $layer eq "M5"}]
  if {$group in $centre_groups} {
    if {!$on_north || [$box xMin] < $column_west || [$box xMax] > $column_east} {
      lappend centre_miss $name
    }
    if {$group in $control_groups} {
      set control_west [expr {min($control_west, [$box xMin])}]
      set control_east [expr {max($control_east, [$box xMax])}]
    } elseif {[string match host_in* $group]} {
      set host_in_east [expr {max($host_in_east, [$box xMax])}]
    } else {
      set host_out_west [expr {min($host_out_west, [$box xMin])}]
    }
    if {$group in {clk_core clk_host}} {
      lappend clock_offsets [expr {abs($middle - $centre)}]
    }
  } elseif {$group in {scan_in scan_out}} {
    set chain [bit $name]
    if {$chain < 32} {
      set west [lindex $tile_x [expr {$chain / 4}]]
      set east [expr {$west + $tile_width}]
    } else {
      lassign [list $column_west $column_east] west east
    }
    if {!$on_north || [$box xMin] < $west || [$box xMax] > $east || $chain > 35} {
      lappend scan_miss $name
    }
  } elseif {[regexp {^serdes_data_([0-7])$} $group -> lane]} {
    if {[$box yMin] != $south || $layer ne "M5" || [$box xMin] < [lindex $tile_x $lane] || [$box xMax] > [lindex $notches $lane 0]} {
      lappend data_miss $name
    }
    lset data_count $lane [expr {[lindex $data_count $lane] + 1}]
  } elseif {[regexp {^serdes_credit_([0-7])$} $name -> lane]} {
    lassign [lindex $notches $lane] west - east ceiling_y
    if {$layer ne "M6" || ![landing $box $east $ceiling_y]} {
      lappend credit_miss $name
    }
    lappend credit_seen $lane
  } else {
    lappend unplanned $name
  }
}
verdict [expr {![llength $unplanned]}] \
  "pins: every signal pin one shape on a planned edge, none on the east or west edge ([lrange $unplanned 0 4])"
verdict [expr {![llength $pins_in_notch]}] "notch: no pin in a notch ([lrange $pins_in_notch 0 4])"
verdict [expr {![llength $high_pins]}] "pins: no pin above M7 ([lrange $high_pins 0 4])"
verdict [expr {![llength $centre_miss] && $control_east > 0}] \
  "pins: host port, clocks, resets, scan_en and test_mode on M5 on the north edge in the centre column ([lrange $centre_miss 0 4])"
verdict [expr {$host_in_east < $control_west && $control_east < $host_out_west}] \
  "pins: host_in group, then clocks, resets and scan controls, then host_out group, from west to east"
verdict [expr {[llength $clock_offsets] == 2 && [tcl::mathfunc::max {*}$clock_offsets] <= [um 2]}] \
  "pins: clk_core and clk_host within 2 um of the north edge's centre ([lmap value $clock_offsets { microns $value }])"
verdict [expr {![llength $scan_miss]}] \
  "pins: scan_in and scan_out on M5 on the north edge, chain 4t+c over tile t, 32 to 35 over the centre column ([lrange $scan_miss 0 4])"
verdict [expr {![llength $data_miss] && $data_count eq [lrepeat 8 200]}] \
  "pins: serdes_data_N on M5 on the south edge under tile N west of notch N, 200 each ($data_count) ([lrange $data_miss 0 4])"
for {set i 0} {$i < 8} {incr i} {
  lassign [lindex $notches $i] west - east ceiling_y
  verdict [expr {$i in $credit_seen && "serdes_credit_$i" ni $credit_miss}] \
    "pins: serdes_credit_$i on M6 on notch $i's east wall at [microns $east] um, on a track that a wire inside the notch meets in line, clear of the ceiling"
}

puts "top floorplan check: $failures misses"
exit [expr {$failures > 0}]
