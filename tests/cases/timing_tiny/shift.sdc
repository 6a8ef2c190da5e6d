# Timing self-test: the shift clocks of the design, 1 ns apart

create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1000 3500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2000 4500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3000 5500} [get_ports scan_clk3]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
