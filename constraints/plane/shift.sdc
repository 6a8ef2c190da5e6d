# Plane tile, shift mode (ps, fF)

# scan_clk of the tile's shift group
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Test mode on; scan_en is timed as a port
set_case_analysis 1 [get_ports test_mode]

# The tester drives and strobes every port at 40% of the shift period
set port_clock scan_clk
set port_in_max 2000
set port_out_max 2000
set port_misc_max 2000
source [file join [file dirname [info script]] common.sdc]

# Shift enable
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
