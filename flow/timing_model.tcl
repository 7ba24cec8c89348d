# timing model with the derates in its check values
# write_timing_model leaves the SDC's derates out of the setup and hold values at the inputs,
# while flat timing applies them to the paths behind each input and to the clock tree (27 ps of
# setup at SS at the tile's broadcast inputs). Each input's values take the difference between
# its slacks without and with the derates, edge by edge. The derates are taken off for that and
# set again from the calls that the SDC made (derates), which the caller records.
# A bound on the inputs' edge or the outputs' load, where given, goes on each such pin as its
# max_transition or max_capacitance.
proc port_slacks {clocks} {
  set slacks {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks $name $property [get_property $port $property]
    }
  }
  return $slacks
}

proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && abs($value) < 1e6}
}

proc write_derated_model {library cell path derates {transition ""} {load ""}} {
  write_timing_model -library_name $library -cell_name $cell $path.model
  set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]

  set derated [port_slacks $clocks]
  unset_timing_derate
  set plain [port_slacks $clocks]
  foreach call $derates {
    set_timing_derate {*}$call
  }
  if {![llength $derates]} {
    utl::error FLW 96 "no derate of the SDC was recorded for $library"
  }
  set corrections {}
  set largest {0 ""}
  dict for {name properties} $derated {
    dict for {property slack} $properties {
      set before [dict get $plain $name $property]
      if {![finite $slack] || ![finite $before]} continue
      set difference [expr {$before - $slack}]
      dict set corrections $name $property $difference
      if {$difference > [lindex $largest 0]} {
        set largest [list $difference "$name $property"]
      }
    }
  }

  set model [open $path.model]
  set lines [split [read $model] \n]
  close $model
  set pin ""
  set check ""
  set edge ""
  set changed 0
  set bounded 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni $clocks && $transition ne ""} {
      lappend result $line
      set line "${indent}max_transition : [format %.1f $transition];"
      incr bounded
    } elseif {[regexp {^(\s*)direction : output;} $line -> indent] && $load ne ""} {
      lappend result $line
      set line "${indent}max_capacitance : [format %.1f $load];"
      incr bounded
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set check [string map {_rising "" _falling ""} [lsearch -inline -exact {setup_rising hold_rising setup_falling hold_falling} $type]]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set property [expr {$check eq "setup" ? "slack_max_$edge" : "slack_min_$edge"}]
      if {[dict exists $corrections $pin $property]} {
        set line [format "%s%.5f%s" $head [expr {$value + [dict get $corrections $pin $property]}] $tail]
        incr changed
      }
      set edge ""
    }
    lappend result $line
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result \n]
  close $channel
  file delete $path.model
  utl::report [format "%s: %d check values corrected for the derates, largest %.1f ps (%s); %d pins bounded" \
    $library $changed [lindex $largest 0] [lindex $largest 1] $bounded]
  if {$changed == 0} {
    utl::error FLW 98 "no check value of $library was corrected for the derates"
  }
}
