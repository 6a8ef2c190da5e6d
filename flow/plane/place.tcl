# Plane tile placement: global, design repair, detailed, timing repair

source $::env(FLOW_DIR)/common/kit.tcl
read_kit slow
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC_FILE)
set_estimate_layers
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6

# Global placement
global_placement -timing_driven -density 0.72

# Scan chains
set scan_chains {}
foreach port {0 1} {
  lappend scan_chains [dict create in "scan_in\[$port\]" out "scan_out\[$port\]" enable scan_en]
}
source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_stage 4_1_global

# Slew, load and fanout
repair_design
detailed_placement
estimate_parasitics -placement

# Setup, on estimated wires with ideal clocks
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_place

# Congestion, from a trial global route of a copy
if {![check_routes $::env(RESULTS)/4_place_congestion.rpt]} {
  puts "routability: congested beyond repair"
}

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
report_summary
