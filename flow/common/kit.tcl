# Kit, libraries and shared procedures of the layout scripts

# Commands of the layout tool that OpenROAD lacks
source $::env(PNR_HOOKS)

# Technology, cells and the macros of this level, with Liberty of one corner
proc read_kit {{corner slow} {macro_lefs {}} {macro_libs {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $macro_lefs] {
    read_lef $lef
  }
  set libs [dict get {slow SLOW_LIBS fast FAST_LIBS typ TYP_LIBS} $corner]
  foreach lib [concat $::env($libs) $macro_libs] {
    read_liberty $lib
  }
}

# Wire values for estimates. Signals are taken on M4 and the clock on M5,
# whose 19 ohm/um is far below the platform's clock figure.
proc set_estimate_layers {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layer M4
  set_wire_rc -clock -layer M5
}

# Scan twin of a plain flop, or nothing. SDFH and SDFL have only QN, like
# the flops that synthesis may use.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge size flavor]} {
    return SDF${edge}x${size}_$flavor
  }
  return ""
}

# Pins spread evenly along one edge of the die, in list order from west to
# east or from south to north, between two offsets along that edge.
proc place_edge_pins {pins edge layer from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach pin $pins {
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Cell count, area and threshold-voltage mix of the standard cells (taps
# and other physical cells aside), written to a report and the log
proc report_cell_mix {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set name [$master getName]
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_SL$} $name]} {
      dict incr counts SLVT
    } elseif {[regexp {_ASAP7_75t_L$} $name]} {
      dict incr counts LVT
    } else {
      dict incr counts RVT
    }
    if {[regexp {^DFF} $name]} {
      incr flops
    } elseif {[regexp {^SDF} $name]} {
      incr scan_flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set free_area [expr {$core_area - $macro_area}]

  set lines {}
  lappend lines [format "%-22s %10d" "standard cells" $cells]
  lappend lines [format "%-22s %10d" "plain flops" $flops]
  lappend lines [format "%-22s %10d" "scan flops" $scan_flops]
  dict for {flavor count} $counts {
    lappend lines [format "%-22s %10d %6.1f%%" "$flavor cells" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  lappend lines [format "%-22s %10.1f um2" "cell area" $area]
  lappend lines [format "%-22s %10.1f um2" "macro area" $macro_area]
  lappend lines [format "%-22s %10.1f um2" "core area" $core_area]
  lappend lines [format "%-22s %9.1f%%" "utilization" [expr {100.0 * $area / $free_area}]]
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
    puts $line
  }
  close $channel
  set ::summary(cells) [lindex $lines 0]
  set ::summary(slvt) [lsearch -inline $lines "SLVT cells*"]
  set ::summary(utilization) [lindex $lines end]
}

# Timing, placement and area after a step
proc report_stage {stage} {
  set prefix $::env(RESULTS)/$stage
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 1 > ${prefix}_paths.rpt
  report_failing_paths -format tsv -max_count 200 -file ${prefix}_failing.tsv
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
  report_cell_mix ${prefix}_cells.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set ::summary(wns) [format "worst setup slack %8.1f ps" $wns]
  set ::summary(tns) [format "total negative slack %8.1f ps" $tns]
  set channel [open ${prefix}_timing.rpt w]
  foreach line [list $::summary(wns) $::summary(tns)] {
    puts $channel $line
    puts $line
  }
  close $channel
}

# Closing lines of a placement log, from the last report_stage, which the
# project's flow check reads
proc report_summary {} {
  foreach key {cells slvt wns tns utilization} {
    puts $::summary($key)
  }
}
