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

# Setup on the routed wires
# Sign-off read setup up to 15.2 ps under the flow's timer: -20.2 against
# -5.0 ps on the admission path of run 14 before the steps below. The
# stage before lists every end under 100 ps as OpenROAD reads it, which is
# as sign-off reads it, and the steps below take each end's slack as that
# reading plus what this session's timer reads it to have gained since
# the start. Each end under the margin by that gets faster twins of the
# logic cells and buffers on its worst path, as below. A twin has the same
# footprint and pins, so the wires stay as they are.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set setup_margin 10.0
set setup_hold_margin 5.0

# An end by its name: a port, or a pin
proc end_object {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return $port
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  return $pin
}
set listed_setup [dict create]
foreach file $::env(TEST_SETUP) {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line]} {
      continue
    }
    lassign $line name slack
    if {![dict exists $listed_setup $name] || $slack < [dict get $listed_setup $name]} {
      dict set listed_setup $name $slack
    }
  }
  close $channel
}
# Ends under the margin, worst first, with the session's slack at the start
set setup_list {}
dict for {name slack} $listed_setup {
  if {$slack < $setup_margin} {
    lappend setup_list [list $name $slack]
  }
}
set setup_list [lsort -real -index 1 $setup_list]
set setup_start [dict create]
dict for {name slack} $listed_setup {
  set end [end_object $name]
  if {$end eq ""} {
    error "setup list: no port or pin $name"
  }
  dict set setup_start $name [get_property $end slack_max]
}
# An end's setup now; one that the lists leave out had 100 ps or more
proc setup_now {name} {
  global listed_setup setup_start
  if {![dict exists $listed_setup $name]} {
    return 100.0
  }
  set now [get_property [end_object $name] slack_max]
  return [expr {[dict get $listed_setup $name] + $now - [dict get $setup_start $name]}]
}
puts "setup: [llength $setup_list] ends under $setup_margin ps in the lists"

# Hold as the lists read it, every mode at each corner
set listed [dict create]
foreach file $::env(TEST_ENDS) {
  if {![regexp {_(slow|fast)\.txt$} $file -> corner]} {
    error "hold list $file names no corner"
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[string match #* $line]} {
      continue
    }
    lassign $line name slack
    set key [list $name $corner]
    if {![dict exists $listed $key] || $slack < [dict get $listed $key]} {
      dict set listed $key $slack
    }
  }
  close $channel
}
# An end's hold now, the least over the lists' modes at each corner less
# what this session reads it to have lost since hold_start, or the
# session's own reading where that is lower; INF where none times it
proc hold_now {name end hold_start} {
  global listed
  set hold [get_property $end slack_min]
  if {$hold eq "INF" || $hold_start eq "INF"} {
    return $hold
  }
  set lost [expr {$hold_start - $hold}]
  foreach corner {slow fast} {
    set key [list $name $corner]
    if {[dict exists $listed $key]} {
      set hold [expr {min($hold, [dict get $listed $key] - $lost)}]
    }
  }
  return $hold
}
# The lesser of setup and hold, the figure that the steps below balance
proc balance {setup hold} {
  if {$hold eq "INF"} {
    return $setup
  }
  return [expr {min($setup, $hold)}]
}

# One cell at a time, from the end back, each takes its SLVT twin, or its
# LVT twin if the SLVT one costs too much hold. A swap stays where hold
# keeps its margin, or where it raises the lesser of setup and hold. At
# the ingress inputs into the sprayers, sign-off found every end with 10
# ps or more between setup and hold (run 14), so the swaps must stop
# short of the hold margin there rather than take the whole path.
set setup_ends 0
set setup_swaps 0
set setup_undone 0
foreach item $setup_list {
  set name [lindex $item 0]
  set end [end_object $name]
  set path [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  set hold_start [get_property $end slack_min]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"
        || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> cell flavor]} {
      continue
    }
    set cells [linsert $cells 0 [list $inst $master $cell $flavor]]
  }
  set swapped 0
  set refused 0
  foreach entry $cells {
    lassign $entry inst master cell flavor
    set setup [setup_now $name]
    if {$setup >= $setup_margin} {
      break
    }
    set before [balance $setup [hold_now $name $end $hold_start]]
    set kept 0
    foreach twin_flavor [expr {$flavor eq "R" ? {SL L} : {SL}}] {
      set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_$twin_flavor]
      if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
        continue
      }
      set hold [hold_now $name $end $hold_start]
      if {$hold eq "INF" || $hold >= $setup_hold_margin || [balance [setup_now $name] $hold] > $before + 0.05} {
        set kept 1
        break
      }
      $inst swapMaster $master
    }
    if {$kept} {
      incr swapped
    } else {
      incr refused
    }
  }
  if {$swapped > 0} {
    incr setup_ends
    incr setup_swaps $swapped
  } elseif {$refused > 0} {
    incr setup_undone
  }
}
puts [format "setup: %d ends, %d cells swapped to a faster twin, %d ends left for their hold; worst setup in this session %.1f ps" \
  $setup_ends $setup_swaps $setup_undone [sta::worst_slack -max]]

# Only the cells that the steps below add move, and the router joins them
# to the rest
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Useful skew at the last setup misses
# A register whose input still misses setup takes its clock through one
# more buffer beside it, where its outputs have the setup to spare and its
# inputs the hold: in the session's functional timing, and in the lists of
# the stage before, every mode at each corner, by the buffer's delay there
# and the hold margin. Slack and margin are those of the step above.
set skew_cell BUFx2_ASAP7_75t_L
# A skew buffer delays the clock by about 16 ps at SS and 10 ps at FF
# (trials on run 14). The count of buffers takes 15 ps each; the checks allow 20
# ps each at SS for the register's outputs and 12 ps at FF for its inputs.
set skew_gain 15.0
set skew_delay [dict create slow 20.0 fast 12.0]
set skew_most 3
set skew_hold_margin 5.0
# How much hold a pin lacks for a clock that comes later by the skew
# buffer's delay and the margin, by the lists and this session's timing
proc skew_hold_short {listed sta_pin pin skew_delay count margin} {
  set short 0.0
  foreach corner {slow fast} {
    set key [list $sta_pin $corner]
    if {[dict exists $listed $key]} {
      set need [expr {$count * [dict get $skew_delay $corner] + $margin}]
      set short [expr {max($short, $need - [dict get $listed $key])}]
    }
  }
  set hold [get_property $pin slack_min]
  if {$hold ne "INF"} {
    set short [expr {max($short, $count * [dict get $skew_delay fast] + $margin - $hold)}]
  }
  return $short
}
set buffer_delay 12.0
set skew_touched {}
set skew_scan_buffers 0
set skew_moved 0
set skew_buffers 0
set skew_left 0
foreach item $setup_list {
  set list_name [lindex $item 0]
  set setup [setup_now $list_name]
  if {$setup >= $setup_margin || ![string match */D $list_name]} {
    continue
  }
  set end [end_object $list_name]
  set inst [$block findInst [get_full_name [get_property $end instance]]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set clock_term [$inst findITerm CLK]
  set output_term [$inst findITerm QN]
  if {$clock_term eq "NULL" || $output_term eq "NULL"} {
    continue
  }
  # The lists name pins as the timer does, without escapes. The scan input
  # matters only for hold, so where it lacks hold it gets buffers of its
  # own; an input that lacks hold keeps the register's clock as it is.
  set sta_name [get_full_name [get_property $end instance]]
  set output_setup [get_property [get_pins $name/QN] slack_max]
  set input_hold [get_property [get_pins $name/D] slack_min]
  # As many buffers as the margin asks, or as fit
  set ok 0
  for {set count [expr {min($skew_most, int(ceil(($setup_margin - $setup) / $skew_gain)))}]} {$count > 0} {incr count -1} {
    if {($output_setup eq "INF" || $output_setup > $count * [dict get $skew_delay slow] + $setup_margin)
        && [skew_hold_short $listed $sta_name/D [get_pins $name/D] $skew_delay $count $skew_hold_margin] <= 0} {
      set ok 1
      break
    }
  }
  if {!$ok} {
    incr skew_left
    continue
  }
  set scan_short [skew_hold_short $listed $sta_name/SI [get_pins $name/SI] $skew_delay $count $skew_hold_margin]
  if {$scan_short > 0} {
    set scan_term [$inst findITerm SI]
    lappend skew_touched [$scan_term getNet]
    lassign [$inst getLocation] x y
    set load [get_full_name [get_pins $name/SI]]
    for {set index 0} {$index < int(ceil($scan_short / $buffer_delay))} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name hold_scan -net_name hold_scan]
      set load [get_full_name $buffer]/A
      incr skew_scan_buffers
    }
    lappend skew_touched [$scan_term getNet]
  }
  set leaf [$clock_term getNet]
  lassign [$inst getLocation] x y
  set load [get_full_name [get_pins $name/CLK]]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $skew_cell -load_pins [list $load] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name skew_clock -net_name skew_clock]
    set load [get_full_name $buffer]/A
  }
  set new_setup [setup_now $list_name]
  set new_output [get_property [get_pins $name/QN] slack_max]
  set new_hold [get_property [get_pins $name/D] slack_min]
  puts [format "skew: %s setup %.1f -> %.1f ps, its outputs %.1f -> %.1f, hold %.1f -> %.1f, scan input hold %.1f" \
    $name $setup $new_setup $output_setup $new_output $input_hold $new_hold [get_property [get_pins $name/SI] slack_min]]
  lappend skew_touched $leaf [$clock_term getNet]
  incr skew_moved
  incr skew_buffers $count
}
puts "skew: $skew_moved registers clocked later through $skew_buffers buffers, $skew_scan_buffers buffers ahead of their scan inputs, $skew_left left"

# Hold in every mode, one corner at a time
# Scan steps between the cfg side and the core side of the register port
# are timed for hold only in shift and capture, where both sides take group
# 0's clock, and the functional constraints keep them apart. The input
# budgets count from a reference register that sign-off chooses with one
# corner loaded, so the ends are listed that way too. Each end that misses
# the margin in a mode at SS or FF gets a buffer ahead of it for every 12
# ps it is short, unless that would cost its setup as the lists read it
# (24 ps a buffer by the layout tool's timer left ingress ends at -6.2 ps
# in run 14). Only the new buffers move, and the router joins them to the
# rest.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 5.0
set buffer_delay 12.0
# A BUFx2 takes about 31.6 ps at SS by its table at small slew and load,
# 33 ps with the late derate; setup keeps 2 ps beside it
set buffer_setup 33.0
set buffer_setup_margin 2.0
set balance_band 12.0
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

set touched $skew_touched
set hold_ends 0
set hold_twins 0
set hold_removed 0

# A single hold buffer takes the flavor, RVT, LVT or SLVT, that leaves the
# greater of the lesser of setup and hold, with hold read as the lists'
# slack plus what the buffer gives in this session. Where none beats the
# end without it, the buffer goes again and the end is left. Returns 1
# where the buffer stays.
proc balance_buffer {name end inst setup slack hold_start} {
  global hold_twins hold_removed buffer_setup_margin
  set best ""
  set best_score [balance [expr {$setup - $buffer_setup_margin}] $slack]
  foreach flavor {R L SL} {
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavor]
    set hold [expr {$slack + [get_property $end slack_min] - $hold_start}]
    set score [balance [expr {[setup_now $name] - $buffer_setup_margin}] $hold]
    if {$score > $best_score + 0.05} {
      set best $flavor
      set best_score $score
    }
  }
  if {$best eq ""} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $inst} {
        $term disconnect
        $term connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr hold_removed
    puts [format "hold: %s left at %.1f ps, its setup slack is %.1f ps, with no buffer flavor to spare" \
      $name $slack $setup]
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$best]
  if {$best ne "R"} {
    incr hold_twins
  }
  puts [format "hold: %s at %.1f ps, setup %.1f ps: one BUFx2 %s, setup %.1f ps, hold %.1f ps" $name $slack $setup \
    $best [setup_now $name] [expr {$slack + [get_property $end slack_min] - $hold_start}]]
  return 1
}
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
  if {$slack >= $margin} {
    continue
  }
  set end [expr {$pin eq "" ? $port : $pin}]
  # An end that the setup lists leave out has 100 ps or more, or none at
  # all where this session reads it unconstrained, as scan inputs in func
  set setup [get_property $end slack_max]
  if {[dict exists $listed_setup $name]} {
    set setup [setup_now $name]
  } elseif {$setup ne "INF"} {
    set setup [expr {max(100.0, $setup)}]
  }
  # As many buffers as the margin asks; where setup cannot pay for them,
  # as few as reach zero, if setup pays for those
  set count [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
  set least [expr {max(1, int(ceil((0.5 - $slack) / $buffer_delay)))}]
  while {$setup ne "INF" && $count > $least && $setup < $count * $buffer_setup + $buffer_setup_margin} {
    incr count -1
  }
  # One buffer that setup cannot pay for in RVT may fit as an LVT or SLVT
  # twin, whose delay grows less from FF to SS. Within balance_band of the
  # RVT buffer's price, the flavor is chosen by what each one does in this
  # session: an RVT buffer cost two ingress ends up to 36.6 ps at SS, where
  # 33 had been reckoned (OpenROAD's reading of the first trial).
  set single 0
  if {$setup ne "INF" && $pin ne "" && $count == 1 && $setup < $buffer_setup + $balance_band} {
    set single 1
  } elseif {$setup ne "INF" && $setup < $count * $buffer_setup + $buffer_setup_margin} {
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
    set hold_start [get_property $end slack_min]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] -location $location \
        -buffer_name hold_test -net_name hold_test]
      set load [get_full_name $buffer]/A
    }
    if {$single && ![balance_buffer $name $end [$block findInst [get_full_name $buffer]] $setup $slack $hold_start]} {
      continue
    }
  } else {
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
        -buffer_name hold_test -net_name hold_test]
      lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
    }
  }
  incr hold_ends
}
puts "hold: $hold_ends ends buffered, $hold_twins of them by an LVT or SLVT buffer, $hold_removed trial buffers taken out"

# Slew on the routed wires
# The flow's timer reads slews on long resistive nets far under sign-off's:
# at reorder clock gates' enables, on a net of 18 loads and 250 um that a
# BUFx2 drove, 205 ps where sign-off read 471 ps, and 326 ps on another
# that the flow read under 192 ps (run 14). Every net with a pin over 60%
# of the 320 ps limit in the flow's view, or over 90% in the lists of the
# stage before, which OpenROAD reads as sign-off does, is repaired with
# every other net held, and routed again: to 60% in the flow's view, or to
# 40% where the lists name a net. Their drivers may grow, so they are free
# to move. The functional constraints hold the scan enables constant, so
# their ports are freed here as in the layout stages.
free_scan_ports
set slew_limit 320.0
set_max_transition [expr {0.6 * $slew_limit}] [current_design]
set slew_report $::env(RESULTS)/7_eco_slew_start.rpt
report_check_types -max_slew -max_capacitance -violators > $slew_report
set slew_nets [dict create]
set channel [open $slew_report]
foreach line [split [read $channel] \n] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set name [lindex [split [string trim $line]] 0]
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set bterm [$block findBTerm [string map {\\ ""} $name]]
    if {$bterm eq "NULL"} {
      error "slew: no pin or port $name"
    }
    dict set slew_nets [[$bterm getNet] getName] 1
    continue
  }
  set net [sta::sta_to_db_net [$pin net]]
  if {$net ne "NULL"} {
    dict set slew_nets [$net getName] 1
  }
}
close $channel
set slew_listed 0
foreach file $::env(TEST_SLEW) {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex [split [string trim $line]] 0]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "slew list $file: no pin or port $name"
      }
      set net [$bterm getNet]
    } else {
      set net [sta::sta_to_db_net [$pin net]]
    }
    if {$net ne "NULL" && ![dict exists $slew_nets [$net getName]]} {
      dict set slew_nets [$net getName] 1
      incr slew_listed
    }
  }
  close $channel
}
if {$slew_listed > 0} {
  set_max_transition [expr {0.4 * $slew_limit}] [current_design]
}
set slew_held {}
set slew_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  if {[dict exists $slew_nets [$net getName]]} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        if {[$driver getPlacementStatus] eq "LOCKED"} {
          $driver setPlacementStatus PLACED
        }
        lappend slew_drivers $driver [[$driver getMaster] getName]
      }
    }
    lappend touched $net
  } else {
    $net setDoNotTouch 1
    lappend slew_held $net
  }
}
repair_design
foreach net $slew_held {
  $net setDoNotTouch 0
}
set slew_resized 0
foreach {driver master} $slew_drivers {
  if {[[$driver getMaster] getName] ne $master} {
    incr slew_resized
    foreach term [$driver getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$term getNet]
      }
    }
  }
}
set_max_transition $slew_limit [current_design]
report_check_types -max_slew -violators > $::env(RESULTS)/7_eco_slew.rpt
set channel [open $::env(RESULTS)/7_eco_slew.rpt]
set slew_left [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "slew: [dict size $slew_nets] nets repaired, $slew_listed of them from the lists, $slew_resized drivers resized, $slew_left pins over the limit"
set_case_analysis 0 [get_ports {scan_en0 scan_en1 scan_en2 scan_en3 scan_in[*]}]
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
