# Core top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 677.9 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The layout flow sets flow_cfg_period to the core period, since the cfg side runs on core_clk in capture.
set cfg_period 10000
if {[info exists ::flow_cfg_period]} {
  set cfg_period $::flow_cfg_period
}
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls are off: each group's clock mux passes core_clk
set_case_analysis 0 [get_ports test_mode]
# Shift enables of the four groups are low in functional operation
set_case_analysis 0 [get_ports {scan_en0 scan_en1 scan_en2 scan_en3}]

source [file join [file dirname [info script]] common.sdc]
set core_side [at_mean_arrival core_clk]
set cfg_side [at_mean_arrival cfg_clk]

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

# Register port, 40% of cfg_clk
set_input_delay {*}$cfg_side -max [expr {0.4 * $cfg_period}] $cfg_in_ports
set_input_delay {*}$cfg_side -min 0 $cfg_in_ports
set_output_delay {*}$cfg_side -max [expr {0.4 * $cfg_period}] $cfg_out_ports
set_output_delay {*}$cfg_side -min 0 $cfg_out_ports

# Crossings between cfg_clk and core_clk
# Requests and answers cross as levels through two-flop synchronizers, with the access fields
# held stable until the far side has answered, so one core period bounds every crossing path.
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 677.9 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold across the asynchronous pair has no meaning
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Asynchronous resets
# Each enters only its own two-flop reset synchronizer; the bound keeps the wire short.
set_max_delay 677.9 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# Assertion is asynchronous to both clocks, so hold does not apply
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
