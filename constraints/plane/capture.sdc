# Plane tile, capture mode (ps, fF)

# core_clk
create_clock -name core_clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Test mode on, scan enable low: the flops capture on core_clk
set_case_analysis 1 [get_ports test_mode]
# Capture takes the functional path of every scan flop
set_case_analysis 0 [get_ports scan_en]

set port_clock core_clk
set port_in_max 450
set port_out_max 450
set port_misc_max 300
source [file join [file dirname [info script]] common.sdc]
