source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage $::env(START)/6_final.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
interp recursionlimit {} 20000

# netlists
# Both synthesized netlists are read as yosys writes them: one cell a statement, one pin a
# line. Escaped names lose their backslash and trailing space, as the database's names lose
# the backslashes before brackets.
proc plain {name} {
  string trim [string map {\\ {}} $name]
}

proc read_netlist {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set cells {}
  set drivers {}
  set inputs {}
  set outputs {}
  foreach line $lines {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      set bits [list $name]
      if {$high ne ""} {
        set bits {}
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          lappend bits "$name\[$bit\]"
        }
      }
      lappend ${direction}s {*}$bits
    } elseif {[regexp {^\s+(\w+)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
      set cell [plain $name]
      set pins {}
    } elseif {[regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
      dict set pins $pin [plain $net]
    } elseif {[regexp {^\s+\);} $line]} {
      dict set cells $cell [list $master $pins]
      foreach {pin net} $pins {
        if {[pin_is_output $master $pin]} {
          dict set drivers $net [list $cell $pin]
        }
      }
    }
  }
  dict create cells $cells drivers $drivers inputs $inputs outputs $outputs
}

proc pin_is_output {master pin} {
  set key $master/$pin
  if {![info exists ::output_pins($key)]} {
    set mterm [[$::db findMaster $master] findMTerm $pin]
    set ::output_pins($key) [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return $::output_pins($key)
}

proc is_register {master} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} $master
}

# a register's name without the suffix that synthesis gives its kind of flop
proc base_name {cell} {
  regsub {\$_[A-Z0-9_]+_$} $cell {} base
  return $base
}

# structural identity
# Each net gets a number shared by both netlists: equal numbers are the same function of
# the same registers and ports, through gates of the same kind, whatever their names, drive
# or threshold voltage. Buffers pass their input's number on.
set signatures {}
proc net_id {netlist net} {
  upvar #0 ids_$netlist ids
  if {[info exists ids($net)]} {
    return $ids($net)
  }
  set design [set ::$netlist]
  if {![dict exists $design drivers $net]} {
    set signature [expr {$net in [dict get $design inputs] ? "port $net" : "open $net"}]
  } else {
    lassign [dict get $design drivers $net] cell pin
    lassign [dict get $design cells $cell] master pins
    regexp {^([A-Z0-9]+?)x\d} $master -> kind
    if {[is_register $master]} {
      set signature "register [base_name $cell]/$pin"
    } elseif {$kind eq "BUF"} {
      set ids($net) [net_id $netlist [dict get $pins A]]
      return $ids($net)
    } else {
      set signature "$kind/$pin"
      foreach input [lsort [dict keys $pins]] {
        if {![pin_is_output $master $input]} {
          append signature " $input=[net_id $netlist [dict get $pins $input]]"
        }
      }
    }
  }
  if {![dict exists $::signatures $signature]} {
    dict set ::signatures $signature [dict size $::signatures]
  }
  set ids($net) [dict get $::signatures $signature]
}

# cell functions
# Every combinational output's Liberty function becomes a procedure on bit vectors, one bit
# for each random pattern. Functions are the same in every threshold voltage.
set liberty_functions {}
foreach path [glob $lib_dir/asap7sc7p5t_*_RVT_SS_*.lib.gz $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib.gz $lib_dir/asap7sc7p5t_*_SLVT_SS_*.lib.gz] {
  set file [open $path rb]
  set text [zlib gunzip [read $file]]
  close $file
  set cell ""
  foreach {match keyword name function} [regexp -all -inline {\n\s*(cell|pin|function)\s*(?:\(\s*"?([^")]*)"?\s*\)|:\s*"([^"]*)")} $text] {
    switch $keyword {
      cell { set cell $name }
      pin { set pin $name }
      function { dict set liberty_functions $cell/$pin $function }
    }
  }
}
proc function_proc {master pin} {
  set name ::cell_function($master/$pin)
  if {[info exists $name]} {
    return [set $name]
  }
  if {![dict exists $::liberty_functions $master/$pin]} {
    utl::error FLW 79 "no Liberty function for $master/$pin"
  }
  set function [dict get $::liberty_functions $master/$pin]
  set inputs [lsort -unique [regexp -all -inline {[A-Z][A-Z0-9]*} $function]]
  set body [string map {! ~ * & + |} $function]
  regsub -all {([A-Z][A-Z0-9]*)} $body {$\1} body
  if {$body eq "1"} {
    set body -1
  }
  proc ::evaluate_[string map {/ _} $master/$pin] $inputs [list expr $body]
  set $name [list ::evaluate_[string map {/ _} $master/$pin] $inputs]
}

# simulation
# Registers, ports and open nets take random words, the same in both netlists, so that a net
# of either netlist with the same word computes, in all likelihood, the same function. Words
# of 16384 patterns: with 4096, a difference that needs one 8-bit address and a few more
# bits went unseen.
expr {srand(1)}
set width 16384
set mask [expr {(1 << $width) - 1}]
set leaf_values {}
proc leaf_value {signature} {
  if {![dict exists $::leaf_values $signature]} {
    set digits ""
    for {set digit 0} {$digit < $::width / 4} {incr digit} {
      append digits [format %x [expr {int(rand() * 16)}]]
    }
    dict set ::leaf_values $signature [expr "0x$digits"]
  }
  dict get $::leaf_values $signature
}
proc net_value {netlist net} {
  upvar #0 values_$netlist values
  if {[info exists values($net)]} {
    return $values($net)
  }
  set design [set ::$netlist]
  if {![dict exists $design drivers $net]} {
    set value [leaf_value [expr {$net in [dict get $design inputs] ? "port $net" : "open $net"}]]
  } else {
    lassign [dict get $design drivers $net] cell pin
    lassign [dict get $design cells $cell] master pins
    if {[is_register $master]} {
      set value [leaf_value "register [base_name $cell]/$pin"]
    } else {
      lassign [function_proc $master $pin] command inputs
      set arguments [lmap input $inputs { net_value $netlist [dict get $pins $input] }]
      set value [expr {[$command {*}$arguments] & $::mask}]
    }
  }
  set values($net) $value
}

set old [read_netlist $::env(START)/1_synth.v]
set new [read_netlist $::env(OUT)/1_synth.v]

proc registers {netlist} {
  set found {}
  dict for {cell entry} [dict get [set ::$netlist] cells] {
    if {[is_register [lindex $entry 0]]} {
      dict set found [base_name $cell] $cell
    }
  }
  return $found
}
set old_registers [registers old]
set new_registers [registers new]

# the start netlist's nets by structure and by word, to find what the database already computes
set old_nets {}
set old_words {}
foreach net [concat [dict keys [dict get $old drivers]] [dict get $old inputs]] {
  dict lappend old_nets [net_id old $net] $net
  dict lappend old_words [format %llx [net_value old $net]] $net
}

# changed registers
# A register is changed if it is new, or if its next state or its clock gate's enable
# computes another function, or its clock comes from another source. Output ports are
# compared the same way.
proc register_inputs {netlist cell} {
  lassign [dict get [set ::$netlist] cells $cell] master pins
  set inputs {}
  foreach pin [lsort [dict keys $pins]] {
    if {$pin in {CLK SE SI}} continue
    if {![pin_is_output $master $pin]} {
      lappend inputs $pin [net_value $netlist [dict get $pins $pin]]
    }
  }
  lappend inputs CLK [net_id $netlist [dict get $pins CLK]]
}

set changed {}
set added {}
dict for {base cell} $new_registers {
  if {![dict exists $old_registers $base]} {
    lappend added $base
    lappend changed $base
  } elseif {[register_inputs new $cell] ne [register_inputs old [dict get $old_registers $base]]} {
    lappend changed $base
  }
}
set removed [lmap base [dict keys $old_registers] { expr {[dict exists $new_registers $base] ? [continue] : $base} }]
set changed_outputs {}
foreach port [dict get $new outputs] {
  if {[string match $::env(SCAN_OUT)* $port]} continue
  if {$port ni [dict get $old outputs] || [net_value new $port] != [net_value old $port]} {
    lappend changed_outputs $port
  }
}
utl::report "registers: [llength $changed] changed, of which [llength $added] new; [llength $removed] removed; [llength $changed_outputs] outputs changed"

# database names
set db_insts {}
foreach inst [$block getInsts] {
  dict set db_insts [plain [$inst getName]] $inst
}
set db_nets {}
foreach net [$block getNets] {
  dict set db_nets [plain [$net getName]] $net
}
proc db_inst {name} {
  expr {[dict exists $::db_insts $name] ? [dict get $::db_insts $name] : "NULL"}
}
proc db_register {base} {
  if {[dict exists $::old_registers $base]} {
    return [db_inst [dict get $::old_registers $base]]
  }
  db_inst [dict get $::new_registers $base]
}

# dead cells of the start, which the sweep leaves alone
proc unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { return 0 }
    }
  }
  expr {$outputs > 0}
}
set dead_at_start {}
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {[unloaded $inst]} {
    dict set dead_at_start [$inst getName] 1
  }
}

# old cones
# Each logic cell of the start is marked with the first changed or removed register, or
# changed output, whose fan-in it lies in, so that the record of a swept cell names that cone.
set cone_of {}
proc mark_cone {owner nets} {
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $::cone_of [$inst getName]] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    dict set ::cone_of [$inst getName] $owner
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
foreach base [concat $changed $removed] {
  if {$base in $added} continue
  set inst [db_register $base]
  if {$inst eq "NULL"} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      lappend nets [$iterm getNet]
    }
  }
  mark_cone $base $nets
}
foreach port $changed_outputs {
  set bterm [$block findBTerm [string map {[ \\[ ] \\]} $port]]
  if {$bterm eq "NULL" || [[$bterm getNet] getFirstOutput] eq "NULL"} continue
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  mark_cone $port [list [[$buffer findITerm A] getNet]]
}

# new registers and clock gates
# A new flop is the scan flop of its synthesized drive and threshold voltage. Its clock
# starts on its synthesized source: a new gate's output, or the clock gate or port that the
# clock stage then taps properly.
set new_cells {}
set created 0
proc new_net {} {
  set net [odb::dbNet_create $::block eco_net_[incr ::created]]
  return $net
}
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net]
    $iterm connect $net
  }
  return $net
}

foreach base $added {
  set cell [dict get $new_registers $base]
  lassign [dict get $new cells $cell] master pins
  if {[regexp {^DFFHQNx([12])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set master SDFHx${drive}_ASAP7_75t_$vt
  } elseif {![string match ICG* $master]} {
    utl::error FLW 70 "new register $cell is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $cell]]
  dict set db_insts $cell $inst
  lappend new_cells $inst
  output_net [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "QN"}]]
}

# cones
# A new net whose number the start netlist already has is taken from the database, where a
# net of that name still computes it (repair renames no driven net). Anything else is built
# from copies of the new netlist's gates, down to registers, ports and such nets.
proc port_net {port} {
  set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $port]]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm $port]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 71 "the database has no port $port"
  }
  set net [$bterm getNet]
  # past the port's buffer
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

set carried {}
set reused 0
proc carry {net} {
  if {[dict exists $::carried $net]} {
    return [dict get $::carried $net]
  }
  set result NULL
  set names {}
  foreach {table key} [list $::old_nets [net_id new $net] $::old_words [format %llx [net_value new $net]]] {
    if {[dict exists $table $key]} {
      lappend names {*}[dict get $table $key]
    }
  }
  if {[llength $names]} {
    foreach name $names {
      if {$name in [dict get $::old inputs]} {
        set result [port_net $name]
        break
      }
      if {[dict exists $::db_nets $name]} {
        set candidate [dict get $::db_nets $name]
        if {[$candidate getFirstOutput] ne "NULL" && ![$candidate isSpecial]} {
          set result $candidate
          incr ::reused
          break
        }
      }
    }
  }
  if {$result eq "NULL"} {
    if {$net in [dict get $::new inputs]} {
      set result [port_net $net]
    } elseif {![dict exists $::new drivers $net]} {
      utl::error FLW 72 "net $net of the new netlist has no driver"
    } else {
      lassign [dict get $::new drivers $net] cell pin
      lassign [dict get $::new cells $cell] master pins
      if {[is_register $master]} {
        set inst [db_register [base_name $cell]]
        if {$inst eq "NULL"} {
          utl::error FLW 73 "register $cell is not in the database"
        }
        set result [output_net [$inst findITerm [expr {$pin eq "GCLK" ? "GCLK" : "QN"}]]]
      } else {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_cell_[incr ::created]]
        lappend ::new_cells $inst
        set result [output_net [$inst findITerm $pin]]
        dict set ::carried $net $result
        foreach {input input_net} $pins {
          if {[pin_is_output $master $input]} continue
          [$inst findITerm $input] connect [carry $input_net]
        }
      }
    }
  }
  dict set ::carried $net $result
  return $result
}

# changed registers and gates take their new inputs
set rewired 0
foreach base $changed {
  set cell [dict get $new_registers $base]
  set inst [db_register $base]
  lassign [dict get $new cells $cell] master pins
  foreach {pin net} $pins {
    if {[pin_is_output $master $pin] || $pin in {SE SI}} continue
    set iterm [$inst findITerm $pin]
    if {$pin eq "CLK"} {
      if {$base in $added} {
        $iterm connect [carry $net]
      } elseif {[net_id new $net] != [net_id old [dict get [lindex [dict get $old cells [dict get $old_registers $base]] 1] CLK]]} {
        utl::error FLW 74 "register $base changes its clock source, which the ECO does not move"
      }
      continue
    }
    set target [carry $net]
    if {[$iterm getNet] ne $target} {
      $iterm connect $target
      incr rewired
    }
  }
}
foreach port $changed_outputs {
  set bterm [$block findBTerm [string map {[ \\[ ] \\]} $port]]
  set driver [[$bterm getNet] getFirstOutput]
  set target [carry $port]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $target
  } else {
    utl::error FLW 75 "output $port has no port buffer to take its new cone"
  }
}

# scan chains
# A chain is traced from its scan input through buffers to each flop's scan input in turn,
# and ends at its scan output.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $::env(SCAN_OUT)* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $sinks
}

proc trace_chain {chain} {
  set bterm [$::block findBTerm $::env(SCAN_IN)\[$chain\]]
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 76 "chain $chain has [llength $sinks] successors after [llength $flops] flops"
    }
    set sink [lindex $sinks 0]
    if {[string match *dbBTerm* $sink]} {
      if {[$sink getName] ne "$::env(SCAN_OUT)\[$chain\]"} {
        utl::error FLW 78 "chain $chain ends at [$sink getName]"
      }
      return $flops
    }
    set flop [$sink getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  dict set chains $chain [trace_chain $chain]
}

# removed registers leave their chain and the database
foreach base $removed {
  set inst [db_register $base]
  if {$inst eq "NULL"} continue
  lappend record "[$inst getName] removed master=[[$inst getMaster] getName] by=patch register=$base"
  foreach sink [scan_sinks [[$inst findITerm QN] getNet]] {
    $sink connect [[$inst findITerm SI] getNet]
  }
  dict for {chain flops} $chains {
    dict set chains $chain [lsearch -all -inline -not $flops $inst]
  }
  odb::dbInst_destroy $inst
}

# sweep
# Cells whose outputs nobody reads any more go, back through their cones, and nets left
# without pins with them. Cells that were already unloaded at the start stay.
proc sweep {after} {
  set swept 0
  while {1} {
    set dead {}
    foreach inst [$::block getInsts] {
      if {[dict exists $::dead_at_start [$inst getName]]} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} continue
      if {[unloaded $inst]} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set name [$inst getName]
      if {[dict exists $::start_names $name]} {
        set cone [expr {[dict exists $::cone_of $name] ? [dict get $::cone_of $name] : "none"}]
        lappend ::record "$name swept master=[[$inst getMaster] getName] loads=0 after=$after cone=$cone"
      }
      set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
      set ::new_cells [lsearch -all -inline -not $::new_cells $inst]
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
      incr swept
    }
  }
  return $swept
}
set swept [sweep rewiring]

# places of the new cells
# Each new cell starts at the centre of the placed cells it shares a net with, over a few
# passes so that cells joined only to new cells follow them. Clock, scan enable and nets of
# many pins are left out. Legal places are found at the placement stage.
set die [$block getDieArea]
set places {}
foreach inst $new_cells {
  dict set places $inst [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI GCLK}} continue
      if {[llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          if {$pass == 0} continue
          lassign [dict get $places $neighbour] x y
        } else {
          lassign [center $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
dict for {inst place} $places {
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# scan enable from the nearest scan flop's branch of the enable's tree
set old_flops [concat {*}[dict values $chains]]
foreach inst $new_cells {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} continue
  set place [dict get $places $inst]
  set best ""
  foreach flop $old_flops {
    set d [distance $place [center $flop]]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $flop]
    }
  }
  $se connect [[[lindex $best 1] findITerm SE] getNet]
}

# restitch
# The chains take the new flops so that their lengths end within one of each other. Each
# flop goes between the two neighbours of a chain whose detour it lengthens least, the
# cheapest first, while its chain has room.
set new_flops [lmap inst $new_cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set total [expr {[llength $new_flops] + [llength $old_flops]}]
set base [expr {$total / [dict size $chains]}]
set extra [expr {$total % [dict size $chains]}]
set room {}
set rank 0
foreach entry [lsort -integer -decreasing -index 1 [lmap {chain flops} $chains { list $chain [llength $flops] }]] {
  lassign $entry chain length
  set target [expr {$base + ($rank < $extra ? 1 : 0)}]
  if {$length > $target} {
    utl::error FLW 77 "chain $chain already holds $length flops, more than the $target that balance allows"
  }
  dict set room $chain [expr {$target - $length}]
  incr rank
}
set options {}
foreach inst $new_flops {
  set place [dict get $places $inst]
  dict for {chain flops} $chains {
    set best ""
    for {set k 0} {$k < [llength $flops] - 1} {incr k} {
      set a [center [lindex $flops $k]]
      set b [center [lindex $flops [expr {$k + 1}]]]
      set cost [expr {[distance $place $a] + [distance $place $b] - [distance $a $b]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $k]
      }
    }
    lappend options [list [lindex $best 0] $inst $chain [lindex $best 1]]
  }
}
set slots {}
set placed {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost inst chain k
  if {[dict exists $placed $inst] || [dict get $room $chain] == 0} continue
  dict set placed $inst 1
  dict incr room $chain -1
  dict lappend slots [list $chain $k] [list [distance [dict get $places $inst] [center [lindex [dict get $chains $chain] $k]]] $inst]
}
dict for {slot entries} $slots {
  lassign $slot chain k
  set flops [dict get $chains $chain]
  set previous [lindex $flops $k]
  set next [lindex $flops [expr {$k + 1}]]
  set net [[$previous findITerm QN] getNet]
  foreach entry [lsort -integer -index 0 $entries] {
    set inst [lindex $entry 1]
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN]]
  }
  [$next findITerm SI] connect $net
}
incr swept [sweep restitch]

# report
set report [open $out/reports/2_patch.txt w]
puts $report "registers_changed $changed"
puts $report "registers_added $added"
puts $report "registers_removed $removed"
puts $report "outputs_changed $changed_outputs"
puts $report "cells_created [llength $new_cells]"
puts $report "nets_reused $reused"
puts $report "pins_rewired $rewired"
puts $report "cells_swept $swept"
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  puts $report "chain_$chain [llength [trace_chain $chain]]"
}
close $report
foreach inst $new_cells {
  puts "new cell [$inst getName] [[$inst getMaster] getName]"
}

global_connect
check_supplies 0
write_record 2_patch
write_stage 2_patch
