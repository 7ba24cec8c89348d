set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
load_stage $out/7_hold.odb
foreach corner $corners {
  read_spef -corner $corner $out/7_hold.spef
}
report_stage 8_hold

# setup closure by threshold voltage
# As at the start's final stage: logic cells on paths within the margin go to the next
# faster threshold voltage, which keeps outline, pins, place and wires.
proc faster_variant {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

set start [start_cells $::env(START)/6_final.odb]
set states [start_states $start]
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(TILE_ECO_MARGIN)]
  if {![llength $ends]} {
    break
  }
  set cells {}
  foreach end $ends {
    foreach pin [lrange [[$end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [$pin instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      if {[$master isSequential] || [string match ICG* [$master getName]]} {
        break
      }
      set faster [faster_variant [$master getName]]
      if {$faster ne "" && [get_full_name $inst] ni $cells} {
        lappend cells [get_full_name $inst]
        replace_cell $inst $faster
      }
    }
  }
  if {![llength $cells]} {
    break
  }
  incr swapped [llength $cells]
  utl::report [format "round %d: %d paths within %s ps, %d cells made faster, worst slack now %.1f ps" \
    $round [llength $ends] $::env(TILE_ECO_MARGIN) [llength $cells] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
utl::report "threshold voltage swaps: $swapped"
set states [record_step $start $states threshold_voltage]

# fill
filler_placement $::env(TILE_FILL_CELLS)
record_step $start $states filler_placement
check_placement -verbose
global_connect
check_supplies

# final views
# They are written before extraction, which drops the router's patches from the database.
write_record 8_final
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$::env(TILE_FILL_CELLS) TAPCELL_ASAP7_75t_R] $out/6_final.v
write_sdc $out/6_final.sdc

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_stage 9_final
report_clock_tree 9_final

set share [expr {100.0 * [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] *_SL]] \
  / [llength [[ord::get_db_block] getInsts]]}]
if {$share > 32} {
  utl::error FLW 60 [format "%.1f %% of the cells are SLVT, over the 32 %% allowed" $share]
}
