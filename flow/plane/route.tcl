# Plane tile routing

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Shift enable
# The functional constraints hold scan_en at 0, but it switches in shift
# mode, where its paths to the flops need hold like any input's. It is
# left free here with an early arrival, so that hold repair sees them.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

set_estimate_layers
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M5-M6
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Timing of a step, with hold beside setup
proc report_step {stage} {
  report_stage $stage
  set line [format "worst hold slack %8.1f ps" [sta::worst_slack -min]]
  set channel [open $::env(RESULTS)/${stage}_timing.rpt a]
  puts $channel $line
  close $channel
  puts $line
}

# Global route
global_route -verbose -congestion_report_file $::env(RESULTS)/6_route_congestion.rpt
estimate_parasitics -global_routing
report_step 6_1_global

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_step 6_2_repair

# Detailed route
detailed_route -output_drc $::env(RESULTS)/6_route_drc.rpt
repair_routed 5 $rules

# Antennas
check_antennas -report_file $::env(RESULTS)/6_route_antenna.rpt

# Fill
# Each threshold voltage has its own fillers, which match the implant of
# the cells beside them.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(RESULTS)/6_route_drc.rpt

# Routed database, netlist, GDS and DEF
write_db $::env(RESULTS)/final.odb
write_verilog -remove_cells $fillers $::env(RESULTS)/final.v
write_layout_gds $::env(RESULTS)/final.gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt $::env(CELL_GDS)
write_def $::env(RESULTS)/final.def

# OpenROAD's DEF reader stops at the scan chain section that the layout
# tool writes, and the sign-off reads this DEF, so the section is dropped.
# The chains are wired in the netlist and stay in the database.
set channel [open $::env(RESULTS)/final.def]
set text [read $channel]
close $channel
set start [string first "\nSCANCHAINS " $text]
if {$start >= 0} {
  set end [string first "\nEND SCANCHAINS\n" $text $start]
  set channel [open $::env(RESULTS)/final.def w]
  puts -nonewline $channel [string replace $text [expr {$start + 1}] [expr {$end + 15}]]
  close $channel
}

# Timing on extracted wires
extract_for_timing $rules
report_step 6_route
report_summary
