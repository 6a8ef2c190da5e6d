# Core top: a strip with the sprayers in the north band, the plane tiles in a
# row, and the reorder ports with their SRAMs in the south band

source $::env(FLOW_DIR)/common/kit.tcl
set plane_lef $::env(PLANE_RESULTS)/plane.lef
set plane_lib $::env(PLANE_RESULTS)/plane_slow.lib
read_kit slow [list $::env(SRAM_LEF) $plane_lef] [list $::env(SRAM_LIB) $plane_lib]
read_verilog $::env(RESULTS)/1_synth.v
link_design bfe
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Macros by query
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    plane             { lappend tiles $inst }
    fakeregfile_64x64 { lappend srams $inst }
  }
}
set tiles [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> first
  regexp {(\d+)$} [$b getName] -> second
  expr {$first - $second}
}}} $tiles]
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Outline
# Every x is a multiple of 0.432 um (8 sites, 9 M5 tracks) and every y of
# 0.54 um (two rows), so macros land on the site grid and on their tracks.
proc on_grid {value step} {
  return [expr {$step * round($value / $step)}]
}
set x_step 0.432
set y_step 0.54

set west_column [on_grid 20.0 $x_step]
set channel [expr {$x_step * floor(12.0 / $x_step)}]
set east_margin [on_grid [expr {$channel / 2.0}] $x_step]
set north_band [on_grid 30.0 $y_step]
# SRAMs and the egress bus above them, which the reorder logic shares
set south_band [on_grid 47.5 $y_step]

set die_width [expr {$west_column + 8 * $tile_width + 7 * $channel + $east_margin}]
set die_height [expr {$south_band + $tile_height + $north_band}]
puts [format "outline: %.3f x %.3f um, channels %.3f um" $die_width $die_height $channel]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

# Plane tiles, u_plane0 to u_plane7 from west to east
set tile_y $south_band
set index 0
foreach tile $tiles {
  set x [expr {$west_column + $index * ($tile_width + $channel)}]
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0
  incr index
}

# Ports share the strip east of the west column evenly
set port_pitch [expr {($die_width - $west_column) / 8.0}]
proc port_west {port} {
  return [expr {$::west_column + $port * $::port_pitch}]
}

# SRAMs
# Each port's four banks stand on the south edge as two back-to-back pairs:
# R0 on the west with its pins facing west, MY on the east with its pins
# facing east, so that both pin edges face the port's logic.
set halo 3.0
set blockages {}
foreach sram $srams {
  regexp {g_port\\?\[(\d+)\\?\]\.u_reorder\.u_bank(\d)\.} [$sram getName] -> port bank
  set pair [expr {$bank / 2}]
  set pair_x [on_grid [expr {[port_west $port] + (0.25 + 0.5 * $pair) * $port_pitch - $sram_width}] $x_step]
  if {$bank % 2 == 0} {
    place_macro -macro_name [$sram getName] -location [list $pair_x 0] -orientation R0
    lappend blockages [list [expr {$pair_x - $halo}] 0 $pair_x $sram_height]
    lappend blockages [list [expr {$pair_x - $halo}] $sram_height \
      [expr {$pair_x + 2 * $sram_width + $halo}] $south_band]
  } else {
    set x [expr {$pair_x + $sram_width}]
    place_macro -macro_name [$sram getName] -location [list $x 0] -orientation MY
    lappend blockages [list [expr {$x + $sram_width}] 0 [expr {$x + $sram_width + $halo}] $sram_height]
  }
}

# The strips at the SRAM pins are kept for the hold buffers that their
# inputs need later. The channel above each pair is kept too. The SRAMs block
# M1 to M4, so every wire that crosses a pair below M6 runs through that
# channel, and filled with cells it overflowed at the middle ports. All are
# soft, so that global placement leaves them free and repair can still use
# them.
foreach box $blockages {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# Pins
proc bits {port from count} {
  set pins {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend pins "${port}\[$bit\]"
  }
  return $pins
}

# Ingress and grants over each spray port, egress under each reorder port,
# port 0 at the west
for {set port 0} {$port < 8} {incr port} {
  set north [concat [bits ing_req [expr {8 * $port}] 8] [bits ing_valid [expr {8 * $port}] 8] \
    [bits ing_data [expr {128 * $port}] 128] [bits gnt_valid $port 1] \
    [bits gnt_plane [expr {3 * $port}] 3] [bits gnt_dest [expr {3 * $port}] 3] \
    [bits gnt_credit [expr {8 * $port}] 8]]
  place_edge_pins $north north M5 [port_west $port] [port_west [expr {$port + 1}]]
  set south [concat [bits egr_valid $port 1] [bits egr_last $port 1] \
    [bits egr_data [expr {64 * $port}] 64] [bits egr_credit $port 1]]
  place_edge_pins $south south M5 [port_west $port] [port_west [expr {$port + 1}]]
}

# The ready outputs leave from the reset pipeline in the west column
place_edge_pins gnt_ready north M5 0 $west_column
place_edge_pins egr_ready south M5 0 $west_column

# Clocks, resets, the register port and scan on the west edge, from north
# to south
set west [concat core_clk core_rst_n cfg_clk cfg_rst_n cfg_req cfg_we [bits cfg_addr 0 8] \
  [bits cfg_wdata 0 32] cfg_ack [bits cfg_rdata 0 32] test_mode \
  scan_clk0 scan_en0 scan_clk1 scan_en1 scan_clk2 scan_en2 scan_clk3 scan_en3 \
  [bits scan_in 0 16] [bits scan_out 0 16]]
place_edge_pins [lreverse $west] west M4 0 $die_height

# Taps, with rows cut a little clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

# Scan flops
# Every register of the top runs on the clock of shift group 0, directly or
# through the cfg clock mux in test mode.
set scan_enable_net [$block findNet scan_en0]
source $::env(FLOW_DIR)/scan_swap.tcl

report_cell_mix $::env(RESULTS)/2_floorplan_cells.rpt
write_db $::env(RESULTS)/2_floorplan.odb
