# Core top: derates and port electrical, shared by all modes

source /opt/signoff/sdc.tcl

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Port electrical
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4.0 [all_outputs]

set ingress_ports [get_ports {ing_req[*] ing_valid[*] ing_data[*]}]
set grant_ports [get_ports {gnt_valid[*] gnt_plane[*] gnt_dest[*] gnt_credit[*] gnt_ready}]
set egress_ports [get_ports {egr_valid[*] egr_last[*] egr_data[*] egr_ready}]
set cfg_in_ports [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out_ports [get_ports {cfg_ack cfg_rdata[*]}]
