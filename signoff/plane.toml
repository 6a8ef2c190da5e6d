include = "signoff/plane.limits.toml"
design = "designs/plane.json"

[files]
synth = "build/plane/synth.v"
def = "build/plane/final.def"
gds = "build/plane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/plane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/plane/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
