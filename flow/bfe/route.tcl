# Core top routing

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/bfe/common.tcl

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

free_scan_ports

# Flat timing counts the outputs' hold from the mean clock arrival of all
# registers, the tiles' among them, which comes later than the top's own:
# grant credits missed hold there by 7.2 ps at FF (run 8). The grant
# outputs are repaired with 15 ps to spare.
set_output_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {gnt_*}]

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
# Slew repair over the whole design here put 19,851 buffers on 18,388 nets
# (run 12), nearly all of them nets into or over the tiles that broke no
# limit but that the repair wanted with sharper edges: it strung the long
# lanes with a buffer every 17 to 50 um (850 to 900 ps/mm against 335 for
# well spaced repeaters) and took setup from -61.5 to -757 ps, of which
# timing repair won back all but 97 ps. Only 10 nets break a limit on the
# global routes: high-fanout test and BIST selects whose trees the earlier
# repairs took away. So every other signal net is held while slew repair
# runs, and timing repair alone buffers the rest. Left to the routed wires
# instead, the limits were not mended, because every round of repair that
# did not also close the router's violations was undone (995 pins stayed
# over the slew limit).
proc repair_limit_violators {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set free [dict create]
  foreach line $lines {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    # Names may come with their brackets escaped
    set name [lindex [split [string trim $line]] 0]
    set bterm [[ord::get_db_block] findBTerm [string map {\\ ""} $name]]
    if {$bterm ne "NULL"} {
      dict set free [[$bterm getNet] getName] 1
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      set pin [sta::find_pin [string map {\\ ""} $name]]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      error "limit report: no pin $name"
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net ne "NULL"} {
      dict set free [$net getName] 1
    }
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $free [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "slew repair on global routes: [dict size $free] nets over a limit, [llength $held] held"
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
}

global_route -start_incremental
repair_limit_violators $::env(RESULTS)/6_1_global_violators.rpt
repair_timing -setup
repair_timing -hold -hold_margin 5

# Port buffers
# Every port but the clocks meets a buffer of its own, beside its pin.
# Repair buffers most port nets by now, but leaves short ones alone (53 in
# the west column in run 7), and buffer_ports on every port overflowed the
# channel between tiles 0 and 1, so only the ports without one get it here.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set port_buffer_cell BUFx4f_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$bterm getName] in {core_clk cfg_clk}} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] == 1 && [string match BUF* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$die xMin] + 3 * $dbu), [$die xMax] - 3 * $dbu) / double($dbu)}]
  set y [expr {min(max([$box yCenter], [$die yMin] + 3 * $dbu), [$die yMax] - 3 * $dbu) / double($dbu)}]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer
  incr port_buffers
}
puts "port buffers added: $port_buffers"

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
