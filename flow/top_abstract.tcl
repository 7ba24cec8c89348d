set out $::env(OUT)

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set raw $out/ppg_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set source [open $raw]
set text [read $source]
close $source
file delete $raw

# supply pins
# The abstract also lists slivers of the M1, M2, M6 and M8 rails where they end on the die's
# east edge. The chip reaches the supplies from the bumps on M9 alone, so only the M9 straps
# stay pins.
foreach net {VDD VSS} {
  if {![regexp -indices "\n  PIN $net\n.*?\n  END $net\n" $text section]} {
    utl::error FLW 70 "the abstract of [$block getName] has no pin $net"
  }
  set kept {}
  set layer ""
  foreach line [split [string range $text {*}$section] \n] {
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer ne "M9"} continue
    if {[regexp {^\s+RECT } $line] && $layer ne "M9"} continue
    lappend kept $line
  }
  set text [string replace $text {*}$section [join $kept \n]]
}

# outline
# LEF gives only the bounding box, and the kit's technology LEF has no OVERLAP layer, so the
# notches show as the gaps between the obstructions and in this list of the outline's corners.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [expr {[$point getX] - [$die xMin]}] [expr {[$point getY] - [$die yMin]}]]
}
set outline [open $out/ppg_top.outline w]
foreach corner $corners {
  puts $outline [format "%.3f %.3f" {*}[lmap value $corner { expr {$value / double($dbu)} }]]
}
close $outline

# the outline as rectangles, in horizontal bands between the corners' heights
set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
set boxes {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $start x0 y0
    lassign $end x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    lappend boxes [list $left $low $right $high]
  }
}

# signal pins, relative to the die's corner
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$bterm getNet] [$box getTechLayer] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
}

# cut-outs
# A router spaces its wires from an obstruction as from wide metal, which on M4 to M7 needs
# 72 nm against 24 or 32 nm between minimum wires. Each signal pin is cut out of its own layer
# with that spacing around it.
set cutouts {}
foreach pin $pins {
  lassign $pin net layer x0 y0 x1 y1
  set spacing [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set spacing [expr {max($spacing, [$layer findV55Spacing [expr {10 * $dbu}] [expr {10 * $dbu}]])}]
  }
  dict lappend cutouts [$layer getName] [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] \
    [expr {$y1 + $spacing}]]
}

# obstructions
# M1 to M9 are the top's over its outline. The notches stay open on every layer for the TX
# control blocks, and M8 and M9 hold the top's supply straps, which carry no signal. A wire
# that lands on a pin runs on in line with it, since the kit's shapes must be rectangles, so
# it keeps the pin's own spacing to the top's metal. The ring that a cut-out leaves around a
# pin is narrower than a wire with its spacings to the pin and to the obstruction, so the
# chip can put no other metal there.
set covered "\n  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set region [odb::newSetFromRect 0 0 0 0]
  foreach box $boxes {
    set region [odb::orSet $region [odb::newSetFromRect {*}$box]]
  }
  if {[dict exists $cutouts $name]} {
    foreach cutout [dict get $cutouts $name] {
      set region [odb::subtractSet $region [odb::newSetFromRect {*}$cutout]]
    }
  }
  append covered "    LAYER $name ;\n"
  foreach rect [odb::getRectangles $region] {
    if {[$rect dx] == 0 || [$rect dy] == 0} continue
    append covered [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      expr {$value / double($dbu)} }]]
  }
}
append covered "  END\n"
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstruction]} {
  utl::error FLW 71 "the abstract of [$block getName] has no obstruction section"
}
set text [string replace $text {*}$obstruction $covered]
set lef [open $out/ppg_top.lef w]
puts -nonewline $lef $text
close $lef
