include = "signoff/bfe.limits.toml"
design = "design.json"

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


# Chain ends outside shift take the egress budget; the constraints then cut them, since only shift observes them
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.270]
