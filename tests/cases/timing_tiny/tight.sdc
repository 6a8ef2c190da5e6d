# Timing self-test: the four clocks at a period that no path between the tiles meets

foreach group {0 1 2 3} {
  create_clock -name scan_clk$group -period 50 [get_ports scan_clk$group]
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
