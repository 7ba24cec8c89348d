set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] top_common.tcl]

foreach corner $corners {
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
load_stage $out/9_eco.odb

# final views
# They are written before extraction, which drops the router's patches from the database.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$::env(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R] $out/6_final.v
write_sdc $out/6_final.sdc

# extracted timing
# The same rules and corners as sign-off, for the stage's own figures.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
report_top_stage 9_final
report_clock_tree 9_final
report_hierarchy_skew 9_final
