# Plane tile clock tree

source $::env(FLOW_DIR)/common/kit.tcl

# Slow corner for setup, fast for hold, typical for the clock slew limit
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/4_place.odb
read_sdc $::env(SDC_FILE)
set_estimate_layers
set_dont_use $::env(DONT_USE)
# The clock trunk stays on M5 and M6, as the estimates assume. With M4 in
# the range the tree came out deeper and about 20 ps later once routed.
set_routing_layers -signal M2-M6 -clock M5-M6
estimate_parasitics -placement

# Port buffers
# Every switching port meets a buffer and nothing else, so the top sees
# the same drive and load at each pin whatever logic lies behind it.
buffer_ports
# Inputs under case analysis are left out, but scan_en switches in shift
# mode. Its buffer is kept from the repairs, which take the net for a
# constant in this mode.
set scan_enable_buffer [insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name scan_en_port -net_name scan_en_port]
set_dont_touch $scan_enable_buffer
detailed_placement
estimate_parasitics -placement

# Clock tree
# LVT buffers keep the tree near 200 ps at SS. The default choice took
# RVT, for 290 ps and more OCV on the paths.
set clock_buffers {}
foreach size {4f 6f 8 10 12f 16f 24} {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
build_clock_tree $clock_buffers 20
report_cts -out_file $::env(RESULTS)/5_cts_tree.rpt
global_connect

# The port budgets count from the register nearest the mean clock arrival
# once the tree is there, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Shift enable
# The functional constraints hold scan_en at 0, but it switches in shift
# mode, where its paths to the flops need hold like any input's. It is
# left free here with an early arrival, so that hold repair sees them.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
estimate_parasitics -placement

# Setup, then hold
# The top's flat timing reads hold inside the tile about 5 ps worse than
# the tile alone, so that much is kept in hand here.
repair_timing -setup
set block [ord::get_db_block]
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage 5_cts

# Hold buffers' share of the cell area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $size}]
  }
}
set lines {}
lappend lines [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
lappend lines [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Port registers
# These are the registers that a timed input reaches or that reach an
# output. Their clock must arrive within 5% of the period (30 ps at
# least) of the mean arrival at every corner, because the port budgets
# count from the mean. Clock gates are no sinks of the tree and are left
# out.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set gate 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set gate 1
    }
  }
  if {!$gate} {
    dict set clock_pins [get_full_name $inst] $pin
  }
}
set inputs [get_ports {lane_in[*] rst_n plane_id[*] scan_in[*]}]
set port_registers {}
foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set name [get_full_name $inst]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name 1
  }
}
set period [get_property [get_clocks core_clk] period]
set bound [expr {max(0.05 * $period, 30.0)}]
lappend lines [format "port registers %d, bound %.1f ps from the mean" [dict size $port_registers] $bound]

# Clock arrival, midway between early and late, at each corner
foreach corner {slow fast typ} {
  set arrivals {}
  dict for {name pin} $clock_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
      dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_name ""
  dict for {name arrival} $arrivals {
    if {[dict exists $port_registers $name] && abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_name $name
    }
  }
  lappend lines [format "%-4s clock arrival mean %5.1f ps, %5.1f to %5.1f, port registers up to %4.1f ps off (%s)" \
    $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $worst_name]
}

# Clock slew at the registers, held to 60 ps at the typical corner
set worst_slew 0.0
set over 0
dict for {name pin} $clock_pins {
  with_output_to_variable text {report_slews -scenes typ $pin}
  set slew [tcl::mathfunc::max {*}[lmap value [regexp -all -inline {[\d.]+:[\d.]+} $text] {
    lindex [split $value :] 1
  }]]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 60.0} {
    incr over
  }
}
lappend lines [format "clock slew at %d registers, typical: worst %.1f ps, %d over 60 ps" \
  [dict size $clock_pins] $worst_slew $over]

set channel [open $::env(RESULTS)/5_cts_clock.rpt w]
foreach line $lines {
  puts $channel $line
  puts $line
}
close $channel
report_clock_skew > $::env(RESULTS)/5_cts_skew.rpt
report_clock_skew -hold >> $::env(RESULTS)/5_cts_skew.rpt
report_clock_latency >> $::env(RESULTS)/5_cts_skew.rpt

write_db $::env(RESULTS)/5_cts.odb
report_summary
