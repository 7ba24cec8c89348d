set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
set result $::env(RESULT)
set label "$design $mode $corner"

# verdicts, kept apart for the timing and skew checks
set group timing
set failures(timing) 0
set verdicts(timing) {}
proc verdict {passed what} {
  note [format "%-4s %s" [expr {$passed ? "ok" : "MISS"}] $what]
  if {!$passed} {
    incr ::failures($::group)
  }
}
proc note {line} {
  puts $line
  lappend ::verdicts($::group) $line
}

# A result file is written whole at the end, so that a session that stops early leaves none.
proc finish {} {
  set missed 0
  foreach group [array names ::failures] {
    set channel [open $::result.$group.new w]
    puts $channel [join $::verdicts($group) \n]
    puts $channel "$group $::label: $::failures($group) misses"
    close $channel
    file rename -force $::result.$group.new $::result.$group
    incr missed $::failures($group)
  }
  exit [expr {$missed > 0}]
}

# inputs
set missing {}
foreach file [concat $::env(LIBERTY) $::env(NETLISTS) $::env(SPEF) $::env(TILE_SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
verdict [expr {![llength $missing]}] "$label inputs: every netlist, SPEF, Liberty and SDC file readable ($missing)"
if {[llength $missing]} {
  finish
}

# libraries and netlists
suppress_msg 1212
foreach file $::env(LIBERTY) {
  read_liberty $file
}
foreach file $::env(NETLISTS) {
  read_verilog $file
}
link_design $design

# tile copies
# Every copy is a module instance of the tile's own netlist, so it takes the tile's SPEF under its
# own path, and the top's SPEF covers only the top's nets.
set tile_copies {}
if {$design ne "ppg_tile"} {
  foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] eq "ppg_tile" && [get_property $instance is_hierarchical]} {
      lappend tile_copies [get_full_name $instance]
    }
  }
  set tile_copies [lsort -dictionary $tile_copies]
  verdict [expr {[llength $tile_copies] == $::env(TILE_COPIES)}] \
    "$label tiles: [llength $tile_copies] copies of ppg_tile linked as modules, $::env(TILE_COPIES) expected ($tile_copies)"
}

proc read_parasitics {} {
  read_spef $::env(SPEF)
  foreach instance $::tile_copies {
    read_spef -path $instance $::env(TILE_SPEF)
  }
}
read_parasitics

# constraints
# A warning that an object was not found means an SDC command matched nothing in the flat
# netlist. The warnings are caught while the SDC is read, and each is a miss.
set unmatched {}
rename ::sta::sta_warn ::sta::sdc_warn
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched "[file tail [sdc_filename]]:[sdc_file_line] $message"
  }
  sdc_warn $id $message
}
set ::clock_tree_built 1
set sdc_error ""
foreach file $::env(SDC) {
  if {[catch { read_sdc $file } message]} {
    append sdc_error "$file: $message "
  }
}
rename ::sta::sta_warn {}
rename ::sta::sdc_warn ::sta::sta_warn
verdict [expr {$sdc_error eq ""}] "$label SDC: read without error ($sdc_error)"
verdict [expr {![llength $unmatched]}] "$label SDC: every object named matches the flat netlist ([lrange $unmatched 0 9])"

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals before its loads and delays were all in place, so the
# parasitics are read again to rebuild every net's reduced model.
read_parasitics

# annotation
# Drivers that reach no load (the tree's dummy loads, an unread input) need no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set counts [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]
if {[llength $counts] != 2} {
  verdict 0 "$label parasitics: report_parasitic_annotation not understood"
} else {
  set bare {}
  set broken {}
  set list bare
  foreach line $annotation {
    if {[string match "Found * partially*" $line]} {
      set list broken
    }
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq "" || [llength [get_fanout -from $object -levels 1 -flat]] > 1} {
      lappend $list $name
    }
  }
  verdict [expr {![llength $bare] && ![llength $broken]}] \
    "$label parasitics: [llength $bare] loaded drivers unannotated, [llength $broken] partly annotated ([lrange [concat $bare $broken] 0 9])"
}

# slack
if {$corner eq "SS"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {[llength $ends]} {
  set end [lindex $ends 0]
  set path "from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
} else {
  set path "no constrained path"
}
verdict [expr {[llength $ends] && $worst >= 0}] \
  [format "%s %s: WNS %.1f ps, TNS %.1f ps, worst path %s" $label $check $worst $total $path]
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1 > $result.$check.rpt

# slack at the tiles' pins
# The worst slack of the paths through each tile pin, read at the cells inside the tile that
# the pin's net reaches, for the comparison with the tile's views (check-boundary). Paths from
# and to the top's ports are left out: their budgets count from the mean arrival of the
# registers that a session sees, which flat timing takes over the tiles' registers as well.
# set_false_path is given plain variables: OpenSTA's warnings read the calling command as a list.
proc remove_port_paths {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
  set_false_path -from $inputs
  set_false_path -to [all_outputs]
}
if {$mode eq "func" && [llength $tile_copies]} {
  remove_port_paths
  set boundary [open $result.boundary.new w]
  set counted 0
  foreach instance $tile_copies {
    foreach pin [get_pins $instance/*] {
      set name [get_full_name $pin]
      set net [get_nets -quiet $name]
      if {$net eq "" || [get_full_name $pin] eq "$instance/clk_core"} continue
      set direction [get_property $pin direction]
      set worst ""
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
        set slack [get_property $leaf slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        puts $boundary [format "%s %.1f %s" $name $worst $direction]
        incr counted
      }
    }
  }
  close $boundary
  file rename -force $result.boundary.new $result.boundary
  verdict [expr {$counted > 0}] "$label boundary: $check slack read at $counted tile pins"
}

# skew through the hierarchy
if {$mode eq "func"} {
  source [file join [file dirname [info script]] hierarchy_skew.tcl]
}

finish
