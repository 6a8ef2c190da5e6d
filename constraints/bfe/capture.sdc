# Core top, capture mode (ps, fF)

# core_clk clocks every flop, the cfg side included
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode on with every shift enable low: each group's mux passes core_clk, and the cfg clock mux passes group 0
set_case_analysis 1 [get_ports test_mode]
# Capture takes the functional path of every scan flop
set_case_analysis 0 [get_ports {scan_en0 scan_en1 scan_en2 scan_en3}]
# The reset synchronizers are scan flops that the chains control, so the reset ports stay released
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

source [file join [file dirname [info script]] common.sdc]
set core_side [at_mean_arrival core_clk]

# Ingress lanes, requests and egress credits
set_input_delay {*}$core_side -max 305 $ingress_ports
set_input_delay {*}$core_side -min 0 $ingress_ports
set_input_delay {*}$core_side -max 305 [get_ports {egr_credit[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {egr_credit[*]}]

# Grants and lane credits
set_output_delay {*}$core_side -max 340 $grant_ports
set_output_delay {*}$core_side -min 0 $grant_ports

# Egress streams
set_output_delay {*}$core_side -max 270 $egress_ports
set_output_delay {*}$core_side -min 0 $egress_ports

# Scan ports outside shift
# The chip holds scan_in low outside shift, and the chains carry data only while a scan enable is high.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_side -max 270 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]
# scan_out is strobed by the tester only in shift; outside it the chain's last flop drives nothing that is observed.
set_false_path -to [get_ports {scan_out[*]}]

# Register port, 40% of the clock that now runs the cfg side
set_input_delay {*}$core_side -max 271.2 $cfg_in_ports
set_input_delay {*}$core_side -min 0 $cfg_in_ports
set_output_delay {*}$core_side -max 271.2 $cfg_out_ports
set_output_delay {*}$core_side -min 0 $cfg_out_ports
