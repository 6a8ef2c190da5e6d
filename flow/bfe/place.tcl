# Core top placement: global, design repair, detailed, timing repair

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/bfe/common.tcl
read_kit slow [list $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] \
  [list $::env(SRAM_LIB) $::env(PLANE_RESULTS)/plane_slow.lib]
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC_FILE)

set_estimate_layers
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M7
set_repair_effort high 10

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAM halos
# The floorplan's soft blockages keep the 3 um at each pin edge free. The
# halos mark the same strips in the DEF. They are set only now, because the
# power grid refuses a macro halo over rows.
set halo [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {[$inst getOrient] eq "R0"} {
    odb::dbBox_create $inst $halo 0 0 0
  } else {
    odb::dbBox_create $inst 0 0 $halo 0
  }
}

# Register port
# In capture mode the cfg side runs on the core clock, and its ports keep
# 40% of that period. Left to the functional timing, which gives cfg_clk
# 10 ns, placement put the bridge 900 ps of wire from its pins. Its cells
# stay in the west column beside them.
set cfg_region [odb::dbRegion_create $block cfg_port]
odb::dbBox_create $cfg_region 0 0 [[[$block findInst u_plane0] getBBox] xMin] [[$block getDieArea] yMax]
set cfg_group [odb::dbGroup_create $cfg_region cfg_port]
set cfg_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_cfg_bridge.*} [$inst getName]]} {
    $cfg_group addInst $inst
    incr cfg_cells
  }
}
puts "register port cells in the west column: $cfg_cells"

# Scan nets
# The functional constraints hold scan_en0..3 and scan_in constant, so
# their nets show no slew and repair would leave a scan input to cross the
# strip unbuffered. They are timed here as plain inputs instead.
set scan_ports [get_ports {scan_en0 scan_en1 scan_en2 scan_en3 scan_in[*]}]
unset_case_analysis $scan_ports
set_input_delay 0 -clock core_clk $scan_ports

# Scan clocks
# Their ports reach the group muxes as data nets, which the functional
# constraints do not time. The clock-tree stage builds their trunks, so
# design repair leaves them alone.
set_dont_touch [get_nets {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Global placement
global_placement -timing_driven -density 0.72

# Scan chains
# Chain c runs through chain c mod 2 of tile c/2 and then through a segment
# of the top's own flops beside that tile, which all shift on group 0.
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [dict create in "scan_in\[$chain\]" out "scan_out\[$chain\]" enable scan_en0 \
    tile u_plane[expr {$chain / 2}] tile_chain [expr {$chain % 2}]]
}
set tile_chains $::env(PLANE_RESULTS)/scan_chains.txt
source $::env(FLOW_DIR)/scan_stitch.tcl

# Tie cells
# A single tie cell drove the wmask pins of all 32 SRAMs, a net of 2,048
# pins across the die. Each pin gets a tie cell of its own beside it.
repair_tie_fanout -separation 0.5

# Long nets
# Placement buffers most lanes into pieces under 450 um. The point-to-point
# nets that stay longer are routed and estimated on M6, the rest on M4
# (set_wire_rc). Giving all lanes over 450 um M6 ahead of placement was worse
# by 385 ps, since design repair then split them with chains of BUFx2. Clock
# and high-fanout nets are left out, because the buffers of their trees would
# take over the layer.
set long_nets {}
foreach net [$block getNets] {
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {[$net getSigType] ne "SIGNAL" || $pins < 2 || $pins > 4} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= 450 * $dbu} {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend long_nets [$net getName]
  }
}
if {[llength $long_nets] > 0} {
  set_net_layers [get_nets $long_nets] M6
}
puts "nets on M6: [llength $long_nets]"
estimate_parasitics -placement
report_stage 4_1_global

# Slew, load and fanout, scan and test nets included
repair_design_all_ports
detailed_placement
estimate_parasitics -placement

# Setup, on estimated wires with ideal clocks. The buffers of slew repair are
# planned anew first, and a second pass on the legal placement recovered up
# to 32 ps where the first ended early.
rebuffer_for_timing
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_place

# Congestion, from a trial global route of a copy
if {![check_routes $::env(RESULTS)/4_place_congestion.rpt]} {
  puts "routability: congested beyond repair"
}

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
report_summary
