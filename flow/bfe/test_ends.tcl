# Core top: hold ends of one test mode at SS and FF on the routed database

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIB) \
      $::env(PLANE_RESULTS)/plane_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Every end short of the ECO's hold margin, with its worst slack in ps
set margin 5.0
set channel [open $::env(TEST_ENDS) w]
puts $channel "# hold ends of [file tail $::env(TEST_SDC)] under $margin ps, worst slack of SS and FF"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
  puts $channel [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
  incr count
}
close $channel
puts "[file tail $::env(TEST_SDC)]: $count hold ends under $margin ps"
