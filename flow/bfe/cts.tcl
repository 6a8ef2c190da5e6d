# Core top clock tree

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/bfe/common.tcl

# Slow corner for setup, fast for hold, typical for the clock slew limit.
# The SRAM has a typical view only, which stands in at every corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] {
  read_lef $lef
}
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIB) \
      $::env(PLANE_RESULTS)/plane_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/4_place.odb
read_sdc $::env(SDC_FILE)
set_estimate_layers
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7 -clock M5-M6
set_repair_effort high 10

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Group clock muxes
# Group 0's mux drives the whole top and tiles 0 and 1, so it stands at the
# middle of the strip, on the north edge of the tile row. From the west
# column, as first planned, the tree's trunk ran the length of the strip,
# and on global routes the east end came 240 ps later than the west, against
# about 100 ps from the middle. Groups 1 to 3 clock only their two tiles, so
# each of their muxes goes to the north edge of the tile row between the
# clock pins of its pair.
set tile_master [[$block findInst u_plane0] getMaster]
set clock_mpin [lindex [[$tile_master findMTerm clk] getMPins] 0]
set tile_clock_x [[$clock_mpin getBBox] xCenter]
set tile_top [[[$block findInst u_plane0] getBBox] yMax]
set west_column [[[$block findInst u_plane0] getBBox] xMin]
for {set group 0} {$group < 4} {incr group} {
  if {$group == 0} {
    set x [expr {[[$block getDieArea] xMax] / 2}]
  } else {
    set west [$block findInst u_plane[expr {2 * $group}]]
    set east [$block findInst u_plane[expr {2 * $group + 1}]]
    set x [expr {([[$west getBBox] xMin] + [[$east getBBox] xMin]) / 2 + $tile_clock_x}]
  }
  set y [expr {$tile_top + round(1.0 * $dbu)}]
  foreach {name offset} [list u_clk_mux${group}.u_mux 0 u_clk_mux${group}.u_sel_inv [expr {round(1.5 * $dbu)}]] {
    set inst [$block findInst $name]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Scan clock trunks
# Each scan clock runs from its port on the west edge to its group's mux
# through large buffers, one beside the mux and then one every 100 um back
# to the west column, on M5 and M6. Left to design repair, these nets got
# small buffers and took 0.8 to 2.0 ns at SS, which the chain inputs'
# hold could not absorb. The trunks are kept from every later repair.
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_y [expr {$tile_top / double($dbu) + 3.0}]
set trunk_step 100.0
set trunk_buffers {}
set trunk_nets {}
for {set group 0} {$group < 4} {incr group} {
  unset_dont_touch [get_nets scan_clk$group]
  set x [expr {[[[$block findInst u_clk_mux${group}.u_mux] getBBox] xMin] / double($dbu)}]
  set load u_clk_mux${group}.u_mux/A1
  set count 0
  while {1} {
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [list $load] -location [list $x $trunk_y] \
      -buffer_name scan_clock_${group}_$count -net_name scan_clock_${group}_$count]
    set name [get_full_name $buffer]
    lappend trunk_buffers $name
    lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    set load $name/A
    incr count
    if {$x <= $west_column / double($dbu)} {
      break
    }
    set x [expr {max($west_column / double($dbu) / 2, $x - $trunk_step)}]
  }
  puts "scan_clk$group: $count trunk buffer(s)"
}
set_net_layers [get_nets $trunk_nets] M5-M6
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets [concat $trunk_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]]
detailed_placement

# Left movable, a mux placed in the west column came out of this stage at
# the centre of its sinks, away from its trunk. The muxes stay put.
for {set group 0} {$group < 4} {incr group} {
  [$block findInst u_clk_mux${group}.u_mux] setPlacementStatus FIRM
}
estimate_parasitics -placement

# SRAM clock pins
# Left on the net, the SRAMs would get a macro tree of their own, clocked
# well before their registers. They are taken off for the tree and hung on
# it afterwards, a few levels above the leaves that clock their drivers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
foreach sram $srams {
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] disconnect
  }
}

# Clock tree
# LVT buffers, as in the tile. The tiles' clock pins are sinks with the
# insertion delay of their views, so the tree reaches them that much
# before the top's registers and the flops on both ends of a lane line up.
#
# Buffers stand at most 140 um apart. Left to itself, the tree builder ran
# its trunk in hops of up to 170 um, partly on M2 and M4 once routed, and
# the east end came out 115 ps later on global routes than estimated.
set clock_buffers {}
foreach size {4f 6f 8 10 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
build_clock_tree $clock_buffers 40 140
report_cts -out_file $::env(RESULTS)/5_cts_tree.rpt
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Mean clock arrival of a list of clock pins in one corner
proc mean_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Clock insertion delay of the tile in one corner's view, midway between
# its early and late tree paths at the given clock slew
proc view_insertion {corner slew} {
  set channel [open $::env(PLANE_RESULTS)/plane_$corner.lib]
  set text [read $channel]
  close $channel
  regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set pin [string first {pin("clk")} $text]
  set paths {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $pin]
    regexp -start $at {cell_rise\(template_2\) \{\s*values\("([^"]+)"\)} $text -> values
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Clock slew at a pin, the larger of rise and fall, in one corner
proc clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner $pin}
  return [tcl::mathfunc::max {*}[lmap value [regexp -all -inline {[\d.]+:[\d.]+} $text] {
    lindex [split $value :] 1
  }]]
}

# Register clock pins, clock gates and macros aside
proc register_clock_pins {} {
  set clock_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $out is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend clock_pins $pin
    }
  }
  return $clock_pins
}

# Tiles against the top's registers
# The tree builder reaches the tile pins by their views' late tree path,
# 15 to 30 ps sooner than their registers' mean. Each tile pin gets up to
# three buffers ahead of it, one at a time, while its registers stay more
# than 8 ps ahead of the top's mean at SS.
set clock_pins [register_clock_pins]
set top_mean [mean_arrival $clock_pins slow]
set tile_buffer_cell BUFx4f_ASAP7_75t_L
set tile_delays {}
for {set tile 0} {$tile < 8} {incr tile} {
  set pin u_plane$tile/clk
  set gap [expr {$top_mean - [clock_arrival [sta::find_pin $pin] slow] \
    - [view_insertion slow [clock_slew [sta::find_pin $pin] slow]]}]
  set count 0
  while {$count < 3 && $gap > 8.0} {
    insert_buffer -buffer_cell $tile_buffer_cell -load_pins [list $pin] \
      -buffer_name tile_clock_${tile}_$count -net_name tile_clock_${tile}_$count
    estimate_parasitics -placement
    set gap [expr {$top_mean - [clock_arrival [sta::find_pin $pin] slow] \
      - [view_insertion slow [clock_slew [sta::find_pin $pin] slow]]}]
    incr count
  }
  lappend tile_delays [format "u_plane%d %d buffer(s), %.1f ps off" $tile $count $gap]
}
detailed_placement
estimate_parasitics -placement

# Registers of a pin set, with their clock pins
proc driving_clock_pins {pins} {
  set clock_pins {}
  foreach inst [get_fanin -to $pins -startpoints_only -only_cells] {
    if {[get_property $inst is_macro]} {
      continue
    }
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  return $clock_pins
}

# Net that drives the given net's driver, one level up the tree
proc parent_net {net} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || ![[$driver getMaster] isCore]} {
    return ""
  }
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return ""
}

# Net a number of levels above a leaf net, or the highest one short of it
proc net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set parent [parent_net $net]
    if {$parent eq ""} {
      break
    }
    set net $parent
  }
  return $net
}

# Worst slack at an SRAM's data inputs, clock pins aside
proc sram_input_slack {name side} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hang each SRAM on the tree
# The two clock pins of an SRAM load a net as much as 100 registers, so
# each SRAM gets a buffer of its own at its pins. The buffer starts two
# levels above the leaf that clocks most of the SRAM's drivers, so that it
# comes about one buffer delay ahead of them, and an SRAM that is less than
# 10 ps ahead at FF moves a level up. Hold at its inputs is left to repair.
# Hung three levels up, and higher where hold was short, the SRAMs came up
# to 66 ps ahead at SS and their write inputs missed setup by that much.
set sram_buffer_cell BUFx6f_ASAP7_75t_L
set hold_margin 5.0
set least_lead 10.0
set sram_hangs {}
foreach sram $srams {
  set name [$sram getName]
  set inputs [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"]
  set drivers [driving_clock_pins $inputs]
  set leaves {}
  foreach pin $drivers {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      dict incr leaves [get_full_name $net]
    }
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] connect [net_above $leaf 2]
  }
  set pin_box [[$sram findITerm wclk] getBBox]
  set side [expr {[$sram getOrient] eq "R0" ? -1.5 : 1.5}]
  set location [list [expr {[$pin_box xCenter] / double($dbu) + $side}] [expr {[$pin_box yCenter] / double($dbu)}]]
  set index [llength $sram_hangs]
  set buffer [insert_buffer -buffer_cell $sram_buffer_cell -load_pins [list $name/rclk $name/wclk] \
    -location $location -buffer_name sram_clock_$index -net_name sram_clock_$index]
  lappend sram_hangs [dict create name $name leaf $leaf levels 2 buffer [get_full_name $buffer] drivers $drivers]
}
detailed_placement
estimate_parasitics -placement

# SRAMs short of lead, a level up
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  set hangs {}
  foreach hang $sram_hangs {
    set name [dict get $hang name]
    set lead [expr {[mean_arrival [dict get $hang drivers] fast] - [clock_arrival [sta::find_pin $name/wclk] fast]}]
    if {$lead < $least_lead} {
      set input [[$block findInst [dict get $hang buffer]] findITerm A]
      set levels [expr {[dict get $hang levels] + 1}]
      set net [net_above [dict get $hang leaf] $levels]
      if {[$net getName] ne [[$input getNet] getName]} {
        $input disconnect
        $input connect $net
        dict set hang levels $levels
        incr moved
      }
    }
    lappend hangs $hang
  }
  set sram_hangs $hangs
  puts "SRAM clocks, round $round: $moved moved a level up"
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach hang $sram_hangs {
  set_dont_touch [get_cells [dict get $hang buffer]]
}

# Ingress registers, one buffer ahead of the tree
# The ingress budgets count from the mean clock arrival: in func at SS
# from the mean at the late derate to the capture register's clock at the
# early one, and in shift at FF from scan_clk0's mean at the early derate
# to the register's clock at the late one. With the capture registers at
# the mean, hold in shift at FF took a chain of hold buffers on each input
# that cost about 2.5 times as much at SS as it gave at FF, and the two
# checks left a window of 10 ps or less (record 015). A register whose
# clock comes a buffer earlier gains more hold at FF than it loses setup
# at SS once its hold buffers shrink, since the tree's buffers change less
# with the corner than a small hold buffer does. So the ingress registers
# on each leaf take their clock from a buffer of their own, hung two
# levels above the leaf. Hung higher, until 65 ps ahead at FF, these
# buffers loaded the trunk and spread the whole tree (record 015). The
# hold of the paths that these registers launch is left to repair.
set ingress_cell BUFx6f_ASAP7_75t_L
set ingress_leaves {}
foreach inst [get_fanout -from [get_ports {ing_req[*] ing_valid[*] ing_data[*]}] -endpoints_only -only_cells] {
  if {[get_property $inst is_macro]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend ingress_leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
}
set ingress_hangs {}
dict for {leaf pins} $ingress_leaves {
  set leaf_net [$block findNet $leaf]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[$block findInst [get_full_name [get_property [get_pins $pin] instance]]] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  set index [llength $ingress_hangs]
  set buffer [insert_buffer -buffer_cell $ingress_cell -load_pins $pins -location $location \
    -buffer_name ingress_clock_$index -net_name ingress_clock_$index]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  $input disconnect
  $input connect [net_above $leaf_net 2]
  lappend ingress_hangs [dict create leaf $leaf buffer [get_full_name $buffer] pins $pins]
}
detailed_placement
foreach hang $ingress_hangs {
  set_dont_touch [get_cells [dict get $hang buffer]]
}
puts [format "ingress registers: %d on %d buffers" \
  [tcl::mathop::+ {*}[lmap hang $ingress_hangs {llength [dict get $hang pins]}]] [llength $ingress_hangs]]
global_connect

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
free_scan_ports
estimate_parasitics -placement

# Flat timing counts the outputs' hold from the mean clock arrival of all
# registers, the tiles' among them, which comes later than the top's own:
# grant credits missed hold there by 7.2 ps at FF (run 8). The grant
# outputs are repaired with 15 ps to spare.
set_output_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {gnt_*}]

# Setup, then hold
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage 5_cts

# Hold buffers' share of the cell area
# Setup repair pads a few hold ends too. The repairs name every hold
# buffer hold*, which tells them from the buffers of setup repair.
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $size}]
  if {![dict exists $before_repair [$inst getName]] && [string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $size}]
  }
}
set lines {}
lappend lines [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
lappend lines [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Registers, tiles and SRAMs at each corner
set clock_pins [register_clock_pins]
foreach corner {slow fast typ} {
  set arrivals {}
  foreach pin $clock_pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-4s registers %d, clock arrival mean %5.1f ps, %5.1f to %5.1f" $corner \
    [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set tiles {}
  set offsets {}
  for {set tile 0} {$tile < 8} {incr tile} {
    set pin [sta::find_pin u_plane$tile/clk]
    set arrival [clock_arrival $pin $corner]
    lappend tiles [format %.1f $arrival]
    lappend offsets [format %+.1f [expr {$arrival + [view_insertion $corner [clock_slew $pin $corner]] - $mean}]]
  }
  lappend lines [format "%-4s tile clock pins (u_plane0 to 7): %s ps" $corner [join $tiles " "]]
  lappend lines [format "%-4s tile registers by their view, against the top's mean: %s ps" $corner [join $offsets " "]]
}

# SRAMs against their drivers, at FF and SS
foreach hang $sram_hangs {
  set name [dict get $hang name]
  set fields [list [dict get $hang levels]]
  foreach corner {fast slow} {
    set sram [clock_arrival [sta::find_pin $name/wclk] $corner]
    set drivers [mean_arrival [dict get $hang drivers] $corner]
    lappend fields $sram [expr {$drivers - $sram}]
  }
  lappend lines [format "%-40s levels %d, FF %5.1f ps (%5.1f ahead), SS %5.1f ps (%5.1f ahead), input hold %5.1f, setup %5.1f" \
    [string map {\\ {}} $name] {*}$fields [sram_input_slack $name min] [sram_input_slack $name max]]
}

# Ingress registers against the registers' mean, at FF and SS
foreach corner {fast slow} {
  set mean [mean_arrival [register_clock_pins] $corner]
  set leads {}
  foreach hang $ingress_hangs {
    foreach pin [dict get $hang pins] {
      set arrival [clock_arrival [sta::find_pin $pin] $corner]
      if {$arrival ne ""} {
        lappend leads [expr {$mean - $arrival}]
      }
    }
  }
  lappend lines [format "%-4s ingress registers %d ahead of the mean by %.1f to %.1f ps" $corner [llength $leads] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

foreach line $tile_delays {
  lappend lines "tile clock buffers: $line"
}

set channel [open $::env(RESULTS)/5_cts_clock.rpt w]
foreach line $lines {
  puts $channel $line
  puts $line
}
close $channel
report_clock_skew > $::env(RESULTS)/5_cts_skew.rpt
report_clock_skew -hold >> $::env(RESULTS)/5_cts_skew.rpt
report_clock_skew -include_internal_latency >> $::env(RESULTS)/5_cts_skew.rpt
report_clock_latency >> $::env(RESULTS)/5_cts_skew.rpt

write_db $::env(RESULTS)/5_cts.odb
report_summary
