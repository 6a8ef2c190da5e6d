include = "signoff/bfe.limits.toml"
design = "design.json"

# The constraint audits of the top run one job each and took over an hour
# a mode at 215,531 cells (run 009), past the command's time-out
patience = 3

# The tester drives the four scan clocks from one source, 1 ns apart
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/bfe/1_synth.v"
def = "build/bfe/final.def"
gds = "build/bfe/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/fakeregfile_64x64.v"]

[[macro]]
name = "plane"
lef = "build/plane/plane.lef"
gds = "build/plane/final.gds"
lib = { slow = "build/plane/plane_slow.lib", typical = "build/plane/plane_typ.lib", fast = "build/plane/plane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bfe/capture.sdc"]

[[inserted]]
hold = { scan_en0 = 0, scan_en1 = 0, scan_en2 = 0, scan_en3 = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"


[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]",
  "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
  "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable bit above bit 15 (the widest field is TIMEOUT's 15..0), and the interface page says that bits not listed ignore writes"


# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.cfg_req_level", "u_cfg_bridge.core_ack_level", "u_cfg_bridge.rst_q", "u_cfg_rst_sync.sync_q2"]
reason = "request and acknowledge levels of the four-phase handshake, and each side's reset state seen by the other, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.cfg_we_q", "u_cfg_bridge.cfg_addr_q", "u_cfg_bridge.cfg_wdata_q"]
to = ["u_cfg_bridge.reg_we_q", "u_cfg_bridge.reg_addr_q", "u_cfg_bridge.reg_wdata_q"]
reason = "access fields held from before the request level rises until after the acknowledge; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.core_rdata_hold"]
to = ["u_cfg_bridge.cfg_rdata_q"]
reason = "read data held by the core from before the acknowledge level rises; the cfg side loads it on the synchronized acknowledge"

# Shift-mode paths between groups
[[crossing]]
scheme = "other"
from = ["g_port[*].u_spray.g_lane[*].u_lane.lane_out", "u_plane*.lane_credit", "u_plane*.lane_out", "rst_pipe_tile_q2"]
to = ["u_plane*.lane_in", "g_port[*].u_spray.lane_credit_q", "g_port[*].u_reorder.lane_q", "u_plane*.rst_n"]
modes = ["shift"]
reason = "functional lanes, credits and tile resets between shift groups; in shift every scan flop takes its scan input, so no flop captures them, and the scan simulation shifts every chain with the staggered clocks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_rst_sync.sync_q1", "u_cfg_rst_sync.sync_q1"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its domain's two-flop reset synchronizer; in test modes the constraints hold both high"

# Chain ends outside shift take the egress budget; the constraints then cut them, since only shift observes them
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.270]

# Ingress registers, a buffer ahead of the tree
[[timing.offset]]
name = ["g_port*.u_spray.ing_req_q*", "g_port*.u_spray.ing_valid_q*", "g_port*.u_spray.ing_data_q*"]
reason = "the ingress capture registers take their clock one buffer ahead of the tree (7 to 50 ps ahead of the mean at SS), so that hold in shift at FF needs fewer hold buffers and setup in func and capture at SS keeps the margin that they cost (record 017)"
