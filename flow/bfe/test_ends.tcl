# Core top: hold ends of one mode at one corner on the routed database

source $::env(FLOW_DIR)/common/kit.tcl

set corner $::env(TEST_CORNER)
read_kit $corner [list $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] \
  [list $::env(SRAM_LIB) $::env(PLANE_RESULTS)/plane_$corner.lib]
read_db $::env(RESULTS)/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Every end under 40 ps of hold, with its worst slack in ps. The ECO
# buffers those short of its hold margin, and moves no register's clock
# later where its inputs have too little.
set margin 40.0
set channel [open $::env(TEST_ENDS) w]
puts $channel "# hold ends of [file tail $::env(TEST_SDC)] at $corner under $margin ps"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
  puts $channel [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
  incr count
}
close $channel
puts "[file tail $::env(TEST_SDC)] at $corner: $count hold ends under $margin ps"
