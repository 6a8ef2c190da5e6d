# Abstract and timing views of the routed tile, one corner a session

source $::env(FLOW_DIR)/common/kit.tcl
set corner $::env(VIEW_CORNER)
read_kit $corner
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# The top balances its own registers against this latency
puts [format "%s: mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival core_clk]]

write_timing_model -library_name plane_$corner -cell_name plane $::env(RESULTS)/plane_$corner.lib

# The abstract is the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/plane.lef
}
