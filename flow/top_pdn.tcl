source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]
set_thread_count $::env(TOP_THREADS)

read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $::env(TILE_LIB)
load_stage $out/2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the bump grid
# Bumps lie every 50 um from (25, 25) um, VDD where the column and row indices sum to an
# even number. M8 and M9 carry interleaved VDD and VSS straps at a pitch that divides 50 um,
# each pair centred on a bump row or column, so that every 20 um pad has whole straps of both
# nets under it.
set bump_offset 25.0
set core [$block getCoreArea]
proc strap_offset {width pitch start} {
  set spacing [expr {$pitch / 2 - $width}]
  set center [expr {$::bump_offset - $spacing / 2 - $width / 2 - $start / double($::dbu)}]
  expr {$center - floor($center / $pitch) * $pitch}
}

# grid
# Rows carry M1 and M2 rails, joined by M3 and M6 straps. M5 is left out of the core grid,
# since the tiles' serdes pins and the top's own sit on M5 across the south band. M7 runs
# over the tiles, where it meets the tiles' M6 supply pins. M8 and M9 carry power only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m3_pitch $::env(TOP_M3_PITCH)
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing [expr {$m3_pitch / 2 - 0.09}] -pitch $m3_pitch \
  -offset 1.2 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
set m7_width $::env(TOP_M7_WIDTH)
set m7_pitch $::env(TOP_M7_PITCH)
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
foreach layer {M8 M9} start [list [$core yMin] [$core xMin]] {
  set width $::env(TOP_${layer}_WIDTH)
  set pitch $::env(TOP_${layer}_PITCH)
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset [strap_offset $width $pitch $start] -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
# V6 cuts at the generated pitch stand 34 nm apart, and the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays at the generated pitch break the layout's via rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# The tile's M6 straps are its supply pins. The core grid's M7 passes over them and is
# joined to them wherever the two cross.
define_pdn_grid -name tiles -macro -cells ppg_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories
# Their supply pins run west to east on M4, so M5 straps over each memory join them to M6.
define_pdn_grid -name rams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# credit pins
# Each credit port lies on M6 on its slot's east wall, reaching into the channel, and the M6
# straps are kept 1 um clear of it while the grid is built.
set keepouts {}
foreach bterm [$block getBTerms] {
  if {![string match serdes_credit_* [$bterm getName]]} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend keepouts [odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [expr {[$box yMin] - [um 1.0]}] \
        [expr {[$box xMax] + [um 1.0]}] [expr {[$box yMax] + [um 1.0]}]]
    }
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

check_macros
check_supplies
check_constraints

# report
set report [open $out/reports/grid.txt w]
foreach net {VDD VSS} {
  set lengths {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  dict for {layer length} $lengths {
    puts $report [format "%-4s %-3s %10.1f um" $net $layer $length]
  }
}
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

write_stage 3_pdn
