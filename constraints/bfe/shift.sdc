# Core top, shift mode (ps, fF)

# scan_clk0 to scan_clk3, rising edges 1 ns apart so that the groups switch at different times
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1000 3500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2000 4500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3000 5500} [get_ports scan_clk3]
set_clock_uncertainty -setup 20 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode on; the shift enables are timed as ports
set_case_analysis 1 [get_ports test_mode]
# The tester holds scan_en0..3 high through every shift cycle, so each group mux selects its scan clock.
# The case sits on the mux's own select pins, since the enable ports stay free for the scan flops.
foreach group {0 1 2 3} {
  set_case_analysis 1 [get_pins "u_clk_mux${group}.u_mux/A2"]
  set_case_analysis 1 [get_pins "u_clk_mux${group}.u_sel_inv/A"]
}
# core_clk is stopped low while the tester shifts, so only the scan clocks pass the group muxes
set_case_analysis 0 [get_ports core_clk]
# The reset synchronizers are scan flops that the chains control, so the reset ports stay released
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

source [file join [file dirname [info script]] common.sdc]

# The tester drives and strobes every port at 40% of the shift period, against group 0 unless named below
set group0 [at_mean_arrival scan_clk0]
set functional_in [get_ports {ing_req[*] ing_valid[*] ing_data[*] egr_credit[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$group0 -max 2000 $functional_in
set_input_delay {*}$group0 -min 0 $functional_in
set functional_out [get_ports {gnt_* egr_valid[*] egr_last[*] egr_data[*] egr_ready cfg_ack cfg_rdata[*]}]
set_output_delay {*}$group0 -max 2000 $functional_out
set_output_delay {*}$group0 -min 0 $functional_out

# Shift enables and chain inputs, each against its own group's clock
foreach group {0 1 2 3} {
  set edge [at_mean_arrival scan_clk$group]
  set_input_delay {*}$edge -max 2000 [get_ports scan_en$group]
  set_input_delay {*}$edge -min 0 [get_ports scan_en$group]
  set first [expr {4 * $group}]
  set chain_in [get_ports [list "scan_in\[$first\]" "scan_in\[[expr {$first + 1}]\]" "scan_in\[[expr {$first + 2}]\]" "scan_in\[[expr {$first + 3}]\]"]]
  set_input_delay {*}$edge -max 2000 $chain_in
  set_input_delay {*}$edge -min 0 $chain_in
}

# Chain outputs leave from top segments, which are in group 0
set_output_delay {*}$group0 -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$group0 -min 0 [get_ports {scan_out[*]}]

# Functional paths from the top into tiles 2 to 7
# In shift every scan flop takes its scan input, because the tester holds scan_en0..3 high, and no
# chain runs from group 0 into a later group (chains go tile first, then top). The lanes, credits and
# tile resets that a group 0 edge launches into a later group's flops are therefore never captured in
# this mode. Their setup would compare a capture edge only 1 to 3 ns later, across trees of different
# depth, and their hold the edge before it. They keep a bound of one shift period, with the clock
# trees left out, and no hold check. The paths from later groups into group 0, which include every
# chain's step from tile to top segment, keep both checks.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
set_false_path -hold -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
