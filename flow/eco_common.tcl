# the start's cells: master, place and orientation, without fill
proc start_cells {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set cells {}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $database
  return $cells
}

proc new_cells {cells} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[dict exists $cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER" ? [continue] : $inst}
  }
}

# clock arrival at a pin, midway between early and late, or nothing where no clock arrives
proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times clk_core $corner]} {
    return ""
  }
  sta::time_sta_ui [dict get $times clk_core $corner]
}

# the start's nets and their pins, without supplies
proc start_nets {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set nets {}
  foreach net [[[$database getChip] getBlock] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  odb::dbDatabase_destroy $database
  return $nets
}

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { list PIN [$bterm getName] }]]
}

# nets that are new or whose pins differ from the start's
proc touched_nets {start} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ([dict exists $start [$net getName]] && [dict get $start [$net getName]] eq [net_pins $net])} continue
    set net
  }
}

# legalisation of new and resized cells
# Cells of the start that keep their width are LOCKED, and get their status back after. The
# cells that move keep one site clear on either side: abutting a start cell, a new cell left
# that cell's pin without an access point (DRT-1231) in the ECO route.
proc legalize {start} {
  set block [ord::get_db_block]
  set statuses {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set master [$inst getMaster]
    if {[dict exists $start $name]
        && [[[ord::get_db] findMaster [lindex [dict get $start $name] 0]] getWidth] == [$master getWidth]} {
      dict set statuses $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend moving $inst
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $moving {
    dpl::set_padding_inst $inst 0 0
  }
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_placement -verbose
  return [llength $moving]
}

# records of the start's cells
# A stage that can remove, resize or move start cells compares them before and after each of
# its steps, and writes one line for each change to records/STAGE.cells. make eco-frozen holds
# the final DEF to these lines and fails on a change that no step recorded.
set record {}

proc start_states {start} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

proc width_um {master} {
  format %.3f [expr {double([[[ord::get_db] findMaster $master] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc record_step {start before step {action moved}} {
  set after [start_states $start]
  dict for {name state} $before {
    lassign $state master x y orient
    if {![dict exists $after $name]} {
      lappend ::record "$name removed master=$master by=$step"
      continue
    }
    lassign [dict get $after $name] new_master new_x new_y new_orient
    if {$new_master ne $master} {
      lappend ::record "$name resized from=$master to=$new_master by=$step"
    }
    if {[list $x $y $orient] ne [list $new_x $new_y $new_orient]} {
      lappend ::record "$name $action from=$x,$y,$orient to=$new_x,$new_y,$new_orient master=$new_master\
        width=[width_um $new_master] start_width=[width_um [lindex [dict get $start $name] 0]] by=$step"
    }
  }
  return $after
}

proc write_record {stage} {
  file mkdir $::out/records
  set file [open $::out/records/$stage.cells w]
  foreach line $::record {
    puts $file $line
  }
  close $file
  set counts {}
  foreach line $::record {
    dict incr counts [lindex $line 1]
  }
  utl::report "record of $stage: [expr {[dict size $counts] ? $counts : {no start cell changed}}]"
}
