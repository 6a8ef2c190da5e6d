# Routed level: the checks that the landing runs read

source $::env(FLOW_DIR)/common/kit.tcl

# Checks of a routed level that the landing runs read: endpoints without a
# check, supply nets that don't reach every cell, signal nets without
# wires, and macros off the die, off the grid or on each other
proc report_routed_checks {file} {
  set block [ord::get_db_block]
  set lines {}

  # The timer lists an endpoint reached only from an unclocked input as
  # unconstrained, even where a set_max_delay bounds it (the reset
  # synchronizers' first stages), so such endpoints count only without a
  # finite slack.
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set endpoints 0
  foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set slack [expr {$pin eq "" ? "" : [get_property $pin slack_max]}]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
      incr endpoints
    }
  }
  lappend lines [format "%-24s %d" "unconstrained endpoints" $endpoints]

  set unconnected 0
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} result] || $result == 0} {
      incr unconnected
    }
  }
  lappend lines [format "%-24s %d" "supply nets not whole" $unconnected]

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  lappend lines [format "%-24s %d" "unrouted nets" $unrouted]

  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || ![$inst isFixed]} {
      incr illegal
    }
    foreach other $boxes {
      if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]
          && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
        incr illegal
      }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend lines [format "%-24s %d" "illegal macros" $illegal]

  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
    puts $line
  }
  close $channel
}

read_kit slow $::env(MACRO_LEFS) $::env(MACRO_LIBS)
read_db $::env(RESULTS)/final.odb
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_routed_checks $::env(RESULTS)/6_route_checks.rpt
