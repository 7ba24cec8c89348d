source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $::env(TOP_THREADS)

foreach lef [concat $lef_files [list $platform/lef/fakeram_256x128.lef $::env(TILE_LEF)]] {
  read_lef $lef
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_LIB)
read_verilog $out/1_synth.v
link_design $::env(DESIGN)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
read_constraints $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    list [$inst getName] $inst
  }]
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# tiles and memories
set tiles [instances_of ppg_tile]
set rams [instances_of fakeram_256x128]
if {[llength $tiles] != 8 || [llength $rams] != 2} {
  utl::error FLW 50 "expected eight ppg_tile and two fakeram_256x128 instances, found [llength $tiles] and [llength $rams]"
}
set tile_master [[lindex $tiles 0] getMaster]
set ram_master [[lindex $rams 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]

# the tile's notch, from the outline that its abstract gives
set notch {}
set outline [open $::env(TILE_OUTLINE)]
foreach line [split [string trim [read $outline]] \n] {
  lassign [lmap value $line { um $value }] x y
  if {$x ni [list 0 $tile_width] && $y ni [list 0 $tile_height]} {
    set notch [list $x $y]
  }
}
close $outline
if {![llength $notch]} {
  utl::error FLW 51 "$::env(TILE_OUTLINE) gives no notch"
}
lassign $notch notch_x notch_y

# grid
# Tiles and memories stand on a step that is a whole number of sites and of M5 tracks,
# so that every placement sees the same rows and the same pin tracks.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}
set step [lcm $site_width [[$tech findLayer M5] getPitch]]
set ram_step [lcm $row_height [[$tech findLayer M4] getPitch]]

# outline
# One row of tiles over the south band, the centre column between tiles 3 and 4, and the
# strip above the row. A channel's width is left at either end, so that every tile has a
# channel on both sides. Each tile's notch runs down through the band to the south edge.
set band [expr {$::env(TOP_BAND_ROWS) * $row_height}]
set strip [expr {max(int(ceil([um $::env(TOP_STRIP)] / double($row_height))),
  int(ceil(([um $::env(TOP_HEIGHT)] - $band - $tile_height) / double($row_height)))) * $row_height}]
set tile_pitch [expr {round(double($tile_width + [um $::env(TOP_CHANNEL)]) / $step) * $step}]
set ram_gap [um $::env(TOP_RAM_GAP)]
set column [expr {2 * ($ram_width + 2 * $ram_gap) + [um $::env(TOP_LOGIC_WIDTH)]}]
set tile_x {}
set margin [expr {$tile_pitch - $tile_width}]
# The first tile stands on the step too: off it, the tile's pins miss the top's M5 tracks
# and the router finds no access to some of them.
set first_x [expr {int(ceil(double($margin) / $step)) * $step}]
for {set i 0} {$i < 8} {incr i} {
  if {$i < 4} {
    lappend tile_x [expr {$first_x + $i * $tile_pitch}]
  } elseif {$i == 4} {
    lappend tile_x [expr {int(ceil(double([lindex $tile_x 3] + $tile_width + $column) / $step)) * $step}]
  } else {
    lappend tile_x [expr {[lindex $tile_x 4] + ($i - 4) * $tile_pitch}]
  }
}
set die_width [expr {[lindex $tile_x 7] + $tile_width + $margin}]
set die_height [expr {$band + $tile_height + $strip}]

# The tiles stand on a whole number of M6 pitches, just above the band, so that the tile's
# credit pin, which is one M6 track wide, lies on one of the top's M6 tracks. The gap under
# each tile and the overlap with the strip's first row lie inside the tile's halo.
set m6_pitch [[$tech findLayer M6] getPitch]
set tile_y [expr {int(ceil(double($band) / $m6_pitch)) * $m6_pitch}]
set ceiling [expr {$tile_y + $notch_y}]

set slots {}
set die_outline [list 0 0]
foreach x $tile_x {
  set west [expr {$x + $notch_x}]
  set east [expr {$x + $tile_width}]
  lappend slots [list $west 0 $east $ceiling]
  lappend die_outline $west 0 $west $ceiling $east $ceiling
  lappend die_outline $east 0
}
lappend die_outline $die_width 0 $die_width $die_height 0 $die_height

# The rows keep one row clear of the south and north edges, where their outer rails would
# reach out of the die.
set core_outline {}
foreach {x y} $die_outline {
  if {$y == 0} {
    set y $row_height
  } elseif {$y == $die_height} {
    set y [expr {$die_height - $row_height}]
  }
  lappend core_outline $x $y
}
initialize_floorplan -site asap7sc7p5t -die_area [lmap value $die_outline { microns $value }] \
  -core_area [lmap value $core_outline { microns $value }]
source $platform/openRoad/make_tracks.tcl

# notch keep-out
# The chip's TX control block sits in each slot. The die's polygon already leaves the slots
# out of the rows, and these obstructions keep every wire and strap out of them too.
foreach slot $slots {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$slot
  }
}

# tiles
foreach inst $tiles x $tile_x {
  $inst setOrient R0
  $inst setLocation $x $tile_y
  $inst setPlacementStatus FIRM
}

# memories
# Both face the logic between them. Their pins are all on the west edge, so the west one is
# mirrored. They stand clear of the tiles, on whole rows and on the M4 pin tracks.
set column_west [expr {[lindex $tile_x 3] + $tile_width}]
set column_east [lindex $tile_x 4]
set ram_y [expr {(($band + ($tile_height - $ram_height) / 2) / $ram_step) * $ram_step}]
set west_ram [lindex $rams 0]
set east_ram [lindex $rams 1]
$west_ram setOrient MY
$west_ram setLocation [expr {int(ceil(double($column_west + $ram_gap) / $site_width)) * $site_width}] $ram_y
$east_ram setOrient R0
$east_ram setLocation [expr {(($column_east - $ram_gap - $ram_width) / $site_width) * $site_width}] $ram_y
foreach inst $rams {
  $inst setPlacementStatus FIRM
}

# pins
proc place_port {bterm layer x_center y_low y_high {width 0}} {
  set layer [$::tech findLayer $layer]
  set half [expr {max($width, [$layer getWidth]) / 2}]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x_center - $half}] $y_low [expr {$x_center + $half}] $y_high
  $pin setPlacementStatus FIRM
}
proc on_track {x layer} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  expr {$origin + round(double($x - $origin) / $pitch) * $pitch}
}
set pin_depth [um 0.5]

# lane ports
# A port wired to a single tile pin stands at that pin's x on the top's own edge, on the tile
# pin's layer: serdes data under its tile on the south edge, and the tile's scan chains over it
# on the north edge. The credit port stands on the slot's east wall, on the M6 track nearest
# 1 um under the ceiling, and reaches 0.5 um into the channel. A pin on the ceiling cannot be
# met from both sides: the tile takes M1 to M6 above it, the top routes no higher than M7, whose
# tracks run north, and the kit's shapes must be rectangles, so a wire must run on in line with
# its pin. On the wall the TX control block's wire runs east on the pin's track, and the top's
# continues east in the channel to the port's buffer.
set placed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  set tile [$iterm getInst]
  if {[[$tile getMaster] getName] ne "ppg_tile"} continue
  set tile_box [$tile getBBox]
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$tile_box yMin]} {
    place_port $bterm [$layer getName] $pin_x 0 $pin_depth
  } elseif {[$box yMax] == [$tile_box yMax]} {
    place_port $bterm [$layer getName] $pin_x [expr {$die_height - $pin_depth}] $die_height
  } else {
    set m6 [$tech findLayer M6]
    set grid [$block findTrackGrid $m6]
    lassign [$grid getGridPatternY 0] origin count pitch
    set track [expr {$origin + (($ceiling - [um 1.0] - $origin) / $pitch) * $pitch}]
    set half [expr {[$m6 getWidth] / 2}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [$tile_box xMax] [expr {$track - $half}] [expr {[$tile_box xMax] + $pin_depth}] [expr {$track + $half}]
    $pin setPlacementStatus FIRM
  }
  lappend placed [$bterm getName]
}

# host port, clocks, resets, scan controls and the top's own chains on the north edge over
# the centre column, clocks in the middle
set north {}
foreach pattern {scan_in\[*\] host_in_valid host_in_last host_in_data\[*\] host_in_ready rst_host_n clk_host
                 clk_core rst_core_n scan_en test_mode host_out_ready host_out_valid host_out_last host_out_data\[*\]
                 scan_out\[*\]} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  if {![llength $names]} {
    utl::error FLW 53 "the pin plan names $pattern, which matches no port of $::env(DESIGN)"
  }
  foreach name $names {
    if {$name ni $placed} {
      lappend north $name
    }
  }
}
set span [expr {$column_east - $column_west}]
set north_pitch [expr {$span / ([llength $north] + 1)}]
set pin_x [expr {$column_west + $north_pitch}]
foreach name $north {
  place_port [$block findBTerm $name] M5 [on_track $pin_x M5] [expr {$die_height - $pin_depth}] $die_height
  set pin_x [expr {$pin_x + $north_pitch}]
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  utl::error FLW 54 "the pin plan leaves out [llength $unplaced] ports: [lrange $unplaced 0 9]"
}

# taps and row halos
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $::env(TOP_MACRO_HALO)
set ::env(MACRO_ROWS_HALO_Y) $::env(TOP_MACRO_HALO)
source $platform/openRoad/tapcell.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_macros
check_supplies 0
check_constraints

# report
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set report [open $out/reports/floorplan.txt w]
puts $report [format "die                 %.3f x %.3f um" [microns $die_width] [microns $die_height]]
puts $report [format "band, strip         %.3f um, %.3f um" [microns $band] [microns $strip]]
puts $report [format "tile                %.3f x %.3f um, notch %.3f x %.3f um" \
  [microns $tile_width] [microns $tile_height] [microns [expr {$tile_width - $notch_x}]] [microns $notch_y]]
puts $report [format "tile pitch          %.3f um, channel %.3f um" [microns $tile_pitch] [microns [expr {$tile_pitch - $tile_width}]]]
puts $report [format "centre column       %.3f to %.3f um" [microns $column_west] [microns $column_east]]
foreach inst [concat $tiles $rams] {
  set box [$inst getBBox]
  puts $report [format "%-28s %-3s (%.3f, %.3f)" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $report "outline             [join [lmap value $die_outline { format %.3f [microns $value] }]]"
puts $report [format "row area            %.1f um2" $row_area]
puts $report [format "cell area           %.1f um2 (%.1f %% of the rows)" $cell_area [expr {100 * $cell_area / $row_area}]]
close $report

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

write_stage 2_floorplan
