# Abstract and timing views of the placed tile, one corner a session

source $::env(FLOW_DIR)/common/kit.tcl
set corner $::env(VIEW_CORNER)
read_kit $corner
read_db $::env(RESULTS)/4_place.odb
read_sdc $::env(SDC_FILE)
set_estimate_layers
estimate_parasitics -placement

write_timing_model -library_name plane_$corner -cell_name plane $::env(RESULTS)/plane_$corner.lib

# The abstract is the same at every corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/plane.lef
}
