# Abstract and timing views of the routed top, one corner a session

source $::env(FLOW_DIR)/common/kit.tcl
set corner $::env(VIEW_CORNER)
set plane $::env(PLANE_RESULTS)
read_kit $corner [list $::env(SRAM_LEF) $plane/plane.lef] [list $::env(SRAM_LIB) $plane/plane_$corner.lib]
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# The chip balances its port registers against this latency
puts [format "%s: mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival core_clk]]

set views $::env(VIEW_DIR)
write_timing_model -library_name bfe_$corner -cell_name bfe $views/bfe_$corner.lib

# The abstract is the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bfe.lef
}
