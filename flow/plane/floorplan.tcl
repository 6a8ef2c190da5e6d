# Plane tile: outline, pins, taps and scan flops

source $::env(FLOW_DIR)/common/kit.tcl
read_kit slow
read_verilog $::env(RESULTS)/1_synth.v
link_design plane
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Outline
# The core is sized for the cells as they will be once every flop is a
# scan flop, so the swap does not raise the utilization.
set utilization 0.68
set aspect [expr {78.0 / 83.0}]
set margin 1.08

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Rows come in pairs and rows of 8 sites, so the die stays on the top's
# placement grid (0.432 um across, 0.54 um up)
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites [expr {8 * int(ceil($core_width / $site_width / 8.0))}]
set rows [expr {2 * int(ceil($core_area / ($sites * $site_width) / $row_height / 2.0))}]
puts [format "outline: cell area %.1f um2, core %.2f x %.2f um" $cell_area \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

# Pins
# Input p's lane and its credit sit together on the north edge, ports in
# order from west to east, with clock, reset, strap and scan in the middle.
# Outputs are in order along the south edge. Both edges use M5.
proc lane_pins {port index} {
  set pins {}
  for {set bit [expr {20 * $index}]} {$bit < 20 * ($index + 1)} {incr bit} {
    lappend pins "${port}\[$bit\]"
  }
  return $pins
}

set north {}
for {set input 0} {$input < 8} {incr input} {
  if {$input == 4} {
    lappend north clk rst_n {plane_id[0]} {plane_id[1]} {plane_id[2]} test_mode scan_en \
      {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}
  }
  lappend north {*}[lane_pins lane_in $input] "lane_credit\[$input\]"
}
set south {}
for {set output 0} {$output < 8} {incr output} {
  lappend south {*}[lane_pins lane_out $output]
}

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
place_edge_pins $north north M5 $margin [expr {$width - $margin}]
place_edge_pins $south south M5 $margin [expr {$width - $margin}]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Scan flops
set scan_enable_net [$block findNet scan_en]
source $::env(FLOW_DIR)/scan_swap.tcl

report_cell_mix $::env(RESULTS)/2_floorplan_cells.rpt
write_db $::env(RESULTS)/2_floorplan.odb
