# laypnr's own commands, which the layout scripts reach through these procs

# Repair effort and the area that one percent of the period is worth. At
# the top, setup repair at normal effort and the default price kept the
# BUFx2 chains of slew repair on the long lanes and missed by up to 320 ps.
proc set_repair_effort {effort area_per_period} {
  set_effort $effort
  set_opt_config -area_per_period $area_per_period
}

# Buffers of every net planned anew for timing. Slew repair leaves chains
# of BUFx2 on the long lanes (about 1.5 ps/um), and setup repair sometimes
# takes back its own rebuffering and keeps them.
proc rebuffer_for_timing {} {
  rsz::fully_rebuffer NULL
}

# Routing layers of single nets, which the routers and the estimates keep to
proc set_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Trial global route of a copy of the placement. Returns 1 if it will route
# and writes the crowded places, the worst first, as a DRC report.
proc check_routes {report} {
  return [check_routability -report_file $report]
}

# Clock tree from the given buffers, with all its skew bounded and, if
# given, the longest hop between its cells (um). Without the bound the tree
# builder spends skew on timing.
proc build_clock_tree {buffers max_skew {distance ""}} {
  if {$distance eq ""} {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew
  } else {
    clock_tree_synthesis -buf_list $buffers -max_skew $max_skew -distance_between_buffers $distance
  }
}

# Extracted parasitics handed straight to the timer, every net priced exactly
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -exact -ext_model_file $rules
}

# Setup and hold repair on the detailed routes. Each round is extracted,
# repaired and routed again, and a round that loses is taken back.
proc repair_routed {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -exact -ext_model_file $rules]
}

# The design with the layouts of its cells as one GDS, streamed by the
# layer list of the KLayout technology file. Masters that match the
# pattern may have no layout, as an SRAM given by its abstract alone.
proc write_layout_gds {file tech cells {allow_empty ""}} {
  if {$allow_empty eq ""} {
    write_gds -tech $tech -cells $cells $file
  } else {
    write_gds -tech $tech -cells $cells -allow_empty $allow_empty $file
  }
}

# Global route with its congestion report. Returns the number of gcell
# edges left over capacity, which the router passes on with a warning
# (GRT-9014) where OpenROAD's would stop.
proc route_globally {report} {
  file delete -force $report
  # The markers of an earlier route would be written to the report again
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -verbose -congestion_report_file $report
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Nets that the congestion report names on the edges over capacity
proc congested_nets {report} {
  set channel [open $report]
  set matches [regexp -all -inline {net:(\S+)} [read $channel]]
  close $channel
  return [lsort -unique [lmap {match name} $matches {set name}]]
}

# Slew, load and fanout repair that also buffers the nets of ports under
# case analysis. The functional constraints hold scan_en0..3, scan_in and
# test_mode constant, and without this their nets keep every load: at the
# top, a scan input crossed the strip to a far tile unbuffered (3.2 ns slew
# on global routes).
proc repair_design_all_ports {} {
  repair_design -case_ports
}
