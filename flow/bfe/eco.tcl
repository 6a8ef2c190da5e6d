# Core top ECO on the routed database: the last timing and limit misses,
# then fill, checks and the files that sign-off reads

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
read_db $::env(RESULTS)/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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

extract_for_timing $rules
report_step 7_eco_start

# Hold in every mode, one corner at a time
# Scan steps between the cfg side and the core side of the register port
# are timed for hold only in shift and capture, where both sides take group
# 0's clock, and the functional constraints keep them apart. The input
# budgets count from a reference register that sign-off chooses with one
# corner loaded, so the ends are listed that way too. Each end that misses
# the margin in a mode at SS or FF gets a buffer ahead of it for every 12
# ps it is short, unless that would cost its functional setup. Only the
# new buffers move, and the router joins them to the rest.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 5.0
set buffer_delay 12.0
set short {}
foreach file $::env(TEST_ENDS) {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line]} {
      continue
    }
    lassign $line name slack
    if {![dict exists $short $name] || $slack < [dict get $short $name]} {
      dict set short $name $slack
    }
  }
  close $channel
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set touched {}
set hold_ends 0
dict for {name slack} $short {
  # A port's name also finds its pin on the top instance
  set port [get_ports -quiet $name]
  set pin [expr {$port eq "" ? [sta::find_pin $name] : ""}]
  if {$pin eq "NULL"} {
    set pin ""
  }
  if {$pin eq "" && $port eq ""} {
    puts "hold: $name not found"
    continue
  }
  set end [expr {$pin eq "" ? $port : $pin}]
  set setup [get_property $end slack_max]
  set count [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
  if {$setup ne "INF" && $setup < 2 * $count * $buffer_delay + $margin} {
    puts [format "hold: %s left at %.1f ps, its setup slack is %.1f ps" $name $slack $setup]
    continue
  }
  set net [get_nets -of_objects $end]
  if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
    puts "hold: $name left, its net is kept"
    continue
  }
  lappend touched [sta::sta_to_db_net $net]
  if {$pin ne ""} {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set load [get_full_name $pin]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] -location $location \
        -buffer_name test_hold -net_name test_hold]
      set load [get_full_name $buffer]/A
    }
  } else {
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -buffer_name test_hold -net_name test_hold]
      lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
    }
  }
  incr hold_ends
}
puts "hold: $hold_ends ends buffered"

# Slew on the routed wires
# The nets over the slew limit are those that the router took round the
# SRAM pairs, some of them through the north band. A stronger or an added
# buffer had to be placed and its nets routed again, which left the
# router 634 violations over port 4's SRAM pair (run 10), and 1,757 with
# the swaps alone. Each driver gets its SLVT twin instead, which has the
# same footprint and pins, so the wires stay as they are.
set slew_report $::env(RESULTS)/7_eco_slew_start.rpt
report_check_types -max_slew -violators > $slew_report
set slew_drivers {}
set channel [open $slew_report]
foreach line [split [read $channel] \n] {
  if {[llength $line] < 4 || ![string match *VIOLATED* $line]} {
    continue
  }
  set pin [sta::find_pin [lindex $line 0]]
  if {$pin eq ""} {
    puts "slew: pin [lindex $line 0] not found"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set slew_drivers [get_full_name [get_property $driver instance]] 1
  }
}
close $channel
set slew_swapped 0
foreach name [dict keys $slew_drivers] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> cell]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slew_swapped
  }
}
report_check_types -max_slew -violators > $::env(RESULTS)/7_eco_slew.rpt
set channel [open $::env(RESULTS)/7_eco_slew.rpt]
set slew_left [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "slew: $slew_swapped drivers swapped to SLVT, $slew_left pins over the limit"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# Router violations
# The routing stage ends with its last repair round's wires, which may
# still break rules over the SRAM pairs. The router goes on from them.
# Further rounds of timing repair here were undone one after another,
# each leaving over 2,000 violations, so none is made. Routing the nets of
# the last violations again from new global routes made them worse in
# both trials (26 to 60 in two rounds on run 8, 1,507 to 2,790 in one on
# run 9), so that is not done either.
detailed_route -output_drc $::env(RESULTS)/7_eco_route_drc.rpt

# Antennas
check_antennas -report_file $::env(RESULTS)/7_eco_antenna.rpt

# Fill
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
drt::check_drc -output_file $::env(RESULTS)/7_eco_drc.rpt

# Routed database, netlist, GDS and DEF
# The SRAMs come as an abstract alone and stay empty cells in the GDS.
write_db $::env(RESULTS)/final.odb
write_verilog -remove_cells $fillers $::env(RESULTS)/final.v
write_layout_gds $::env(RESULTS)/final.gds $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  [concat $::env(CELL_GDS) $::env(PLANE_RESULTS)/final.gds] {fakeregfile.*}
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
report_step 7_eco
report_summary
