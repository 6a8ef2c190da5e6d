# Plane tile: derates, port electrical and port budgets, shared by all modes.
# The mode file sets port_clock, port_in_max and port_out_max before sourcing this.

source /opt/signoff/sdc.tcl

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port electrical
# Views for the top are written without the driving cell, which would count into every arc.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

set outside [at_mean_arrival $port_clock]

# Lanes from the sprayer and the stage-1 credits back
set_input_delay {*}$outside -max $port_in_max [get_ports {lane_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_in[*]}]
set_output_delay {*}$outside -max $port_out_max [get_ports {lane_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_credit[*]}]

# Lanes to the reorder stage
set_output_delay {*}$outside -max $port_out_max [get_ports {lane_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {lane_out[*]}]

# Reset pipeline, strap and scan
set_input_delay {*}$outside -max $port_misc_max [get_ports {rst_n plane_id[*] scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n plane_id[*] scan_in[*]}]
set_output_delay {*}$outside -max $port_misc_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
