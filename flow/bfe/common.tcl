# Settings that every layout stage of the top shares

# The cfg side runs on core_clk in capture, so the top's functional
# constraints give cfg_clk the core period when the layout flow reads them.
# One repair then serves func and capture.
set ::flow_cfg_period 677.9

# Test-mode inputs of the top
# The functional constraints hold scan_en0..3 and scan_in at 0, but they
# switch in shift mode, where their paths to the scan flops and the tiles'
# chain inputs need hold like any input's. They are freed here with an
# early arrival, so that hold repair sees them. Group 0's ports count from
# the top's registers, as in shift. Groups 1 to 3 clock only tiles, so in
# shift their ports count from the ideal edge and need as much delay as
# the tiles' clock latency: here they count from the ideal core_clk edge.
proc free_scan_ports {} {
  set group0 [get_ports {scan_en0 scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set later [get_ports {scan_en1 scan_en2 scan_en3 scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
  unset_case_analysis $group0
  unset_case_analysis $later
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 $group0
  set_input_delay -clock core_clk -min 0 $later

  # In shift the tester drives them 40% into the 5 ns scan period, which
  # leaves 3 ns to the next edge. Timed for hold alone, the top's hold
  # repair strung 2.3 ns of small buffers on scan_en3 and flat timing
  # missed shift setup by 453 ps (run 8). Here their paths to the flops
  # and the tiles' pins get 2.6 ns of the 3 ns, the rest kept as margin.
  # A late arrival given as a negative -max lies under the -min of 0, and
  # the timer swaps the two: the budget is a path delay instead.
  set_input_delay {*}[at_mean_arrival core_clk] -max 0 $group0
  set_input_delay -clock core_clk -max 0 $later
  set_max_delay 2600 -from [concat $group0 $later]

  # The tiles' timing views give their scan pins no setup, so the budget
  # above left the paths to them untimed, and scan_en3 took 2.23 ns to
  # tile 7 in flat timing (run 10), where the tile's own enable tree adds
  # 0.86 ns. The paths to the tile pins get 1.8 ns.
  set_max_delay 1800 -from [concat $group0 $later] -to [get_pins {u_plane*/scan_en u_plane*/scan_in[*]}]

  # In shift and capture the cfg flops take group 0's clock through the cfg
  # clock mux and the cfg side's own tree, after the top's registers that
  # the tester's edge counts from, so their inputs missed hold by 51 ps at
  # SS and 38 ps at FF. Hold repair gets the register port's inputs 45 ps
  # early. Hold binds at FF, where the repair's buffers are three times
  # faster than at SS: 80 ps early cost capture setup 22 ps at the same
  # inputs, and 150 ps cost 36 ps.
  set_input_delay {*}[at_mean_arrival cfg_clk] -min -45 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
}
