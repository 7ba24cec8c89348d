set out $::env(OUT)

read_db $::env(TOP_DB)
set block [ord::get_db_block]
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

# obstructions
# M1 to M9 are the top's over its outline. The notches stay open on every layer for the TX
# control blocks, and M8 and M9 hold the top's supply straps, which carry no signal.
set covered "\n  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  append covered "    LAYER $layer ;\n"
  foreach box $boxes {
    append covered [format "      RECT %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box { expr {$value / double($dbu)} }]]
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
