# Core top routing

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
read_db $::env(RESULTS)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Shift enables and chain inputs
# The functional constraints hold scan_en0..3 and scan_in at 0, but they
# switch in shift mode, where their paths to the scan flops and the tiles'
# chain inputs need hold like any input's. They are left free here with an
# early arrival, so that hold repair sees them.
set scan_ports [get_ports {scan_en0 scan_en1 scan_en2 scan_en3 scan_in[*]}]
unset_case_analysis $scan_ports
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_ports

set_estimate_layers
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M6
set_repair_effort high 10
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
# An edge left over capacity was an M4 edge over port 3's SRAM pair,
# where nets between the pin sides of a pair cross the SRAMs' blockage.
# Holding all 5,800 such nets to M5-M7 made 21,000 M6 shorts in detailed
# routing, so only the nets on the edges that overflow are lifted, and
# the route is made once more. Any edge still over capacity stops the
# stage with the congestion report.
# The router stops with an error when it judges a small overflow unlikely
# to close; its report is then read the same way.
proc overflow_after_route {report} {
  if {[catch {route_globally $report} overflow]} {
    set channel [open $report]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
  }
  return $overflow
}

set congestion $::env(RESULTS)/6_route_congestion.rpt
set overflow [overflow_after_route $congestion]
if {$overflow > 0} {
  set lifted [congested_nets $congestion]
  puts "global route: $overflow gcell edges over capacity, [llength $lifted] nets held to M5-M7"
  set_net_layers [get_nets $lifted] M5-M7
  set overflow [overflow_after_route $congestion]
}
if {$overflow > 0} {
  puts "global route: $overflow gcell edges over capacity, see $congestion"
  exit 1
}
estimate_parasitics -global_routing
report_step 6_1_global

# Repair on global routes
# Slew repair here puts about 24,000 buffers on nets that it judges long or
# too slow into the tiles, and costs about 80 ps of setup. Left to the
# routed wires instead, the limits were not mended, because every round of
# repair that did not also close the router's violations was undone: 995
# pins stayed over the slew limit.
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

# Routed database, before fill, for the ECO stage
write_db $::env(RESULTS)/6_route.odb

# Timing on extracted wires
extract_for_timing $rules
report_step 6_route
report_summary
