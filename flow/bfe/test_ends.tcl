# Core top: hold ends, setup ends and slew pins of one mode at one corner
# on the routed design, in OpenROAD from the DEF that route_def.tcl writes.
# OpenROAD's extraction and timer read hold as the sign-off does, where the
# layout tool's read up to 36 ps better on long wires, and slew up to 2.3
# times lower on resistive nets (run 14).

source $::env(FLOW_DIR)/common/kit.tcl

set corner $::env(TEST_CORNER)
read_kit $corner [list $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] \
  [list $::env(SRAM_LIB) $::env(PLANE_RESULTS)/plane_$corner.lib]
read_def $::env(RESULTS)/6_route.def

# The technology LEF gives the cuts no resistance: they take the values of
# the platform's wire settings
set cuts 0
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohms}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "setRC.tcl: no cut resistance"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(TEST_ENDS).spef
write_spef $spef
read_spef $spef
file delete $spef

# The constraints come after the parasitics, as in the sign-off: the port
# budgets count from the register whose clock arrives nearest the mean,
# which read without wires was another register, up to 8 ps off (run 14)
set ::clock_tree_built 1
read_sdc $::env(TEST_SDC)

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

# Every end under 100 ps of setup, which the ECO's hold buffers may spend
set setup_margin 100.0
set channel [open $::env(TEST_SETUP) w]
puts $channel "# setup ends of [file tail $::env(TEST_SDC)] at $corner under $setup_margin ps"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $setup_margin] {
  puts $channel [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
  incr count
}
close $channel
puts "[file tail $::env(TEST_SDC)] at $corner: $count setup ends under $setup_margin ps"

# Every pin over 90% of the 320 ps slew limit
set_max_transition 288 [current_design]
with_output_to_variable report {report_check_types -max_slew -violators}
set channel [open $::env(TEST_SLEW) w]
puts $channel "# slew of [file tail $::env(TEST_SDC)] at $corner: pins over 288 ps"
puts -nonewline $channel $report
close $channel
