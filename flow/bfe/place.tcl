# Core top placement: global, design repair, detailed, timing repair

source $::env(FLOW_DIR)/common/kit.tcl
read_kit slow [list $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] \
  [list $::env(SRAM_LIB) $::env(PLANE_RESULTS)/plane_slow.lib]
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC_FILE)

# The clock muxes are built glitch-free, with a consensus term that case
# analysis cannot cut. In functional mode the cfg mux passes cfg_clk alone,
# so core_clk is stopped at its output.
set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] \
  [get_pins -of_objects [get_cells u_cfg_clk_mux/*] -filter "direction==output"]

set_estimate_layers
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7

# Global placement
global_placement -timing_driven -density 0.72

# Long nets
# Placement buffers most lanes into pieces under 450 um. The nets that stay
# longer are routed and estimated on M6, the rest on M4 (set_wire_rc).
# Giving all lanes over 450 um M6 ahead of placement was worse by 385 ps,
# since design repair then split them with chains of BUFx2.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > 450 * $dbu} {
    lappend long_nets [$net getName]
  }
}
if {[llength $long_nets] > 0} {
  set_net_routing -layers M6 [get_nets $long_nets]
}
puts "nets on M6: [llength $long_nets]"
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
if {![check_routability -report_file $::env(RESULTS)/4_place_congestion.rpt]} {
  puts "routability: congested beyond repair"
}

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
