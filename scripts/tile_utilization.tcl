set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)

# Cells and taps count, fill and decap do not, because the outline was sized from the growth
# from synthesis to placement, taps included. The L's rows cover its core exactly.
proc measure {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $square}]
  }

  set areas {cells 0.0 taps 0.0 fill 0.0 other 0.0}
  set counts {cells 0 taps 0 fill 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
      CORE_SPACER { set kind fill }
      CORE_WELLTAP { set kind taps }
      CORE* { set kind cells }
      default { set kind other }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $square}]
    dict incr counts $kind
  }
  dict set areas used [expr {[dict get $areas cells] + [dict get $areas taps]}]
  dict set areas rows $row_area
  list $areas $counts
}

set failures 0
foreach {stage variable} {placement PLACE_ODB "the final layout" FINAL_ODB} {
  set path $::env($variable)
  if {![file readable $path]} {
    puts "MISS utilization at $stage: no database $path"
    incr failures
    continue
  }
  lassign [measure $path] areas counts
  set rows [dict get $areas rows]
  if {$rows <= 0 || [dict get $counts cells] == 0} {
    puts "MISS utilization at $stage: no rows or no cells in $path"
    incr failures
    continue
  }
  set utilization [expr {100 * [dict get $areas used] / $rows}]
  set figure [format "%.2f %% of the L's rows in cells and taps (%.1f of %.1f um2)" \
    $utilization [dict get $areas used] $rows]

  # only the placement is judged
  if {$stage eq "placement"} {
    set passed [expr {abs($utilization - $target) <= $tolerance}]
    puts [format "%-4s utilization at placement: %s, target %s +- %s" \
      [expr {$passed ? "ok" : "MISS"}] $figure $target $tolerance]
    if {!$passed} {
      incr failures
    }
  } else {
    puts "     utilization at $stage: $figure, reported only"
  }
  puts [format "       %d cells, %d taps; left out %d fill and decap cells (%.1f um2), %d others; %s" \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts fill] [dict get $areas fill] \
    [dict get $counts other] $path]
}
exit [expr {$failures > 0}]
