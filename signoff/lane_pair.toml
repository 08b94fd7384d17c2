include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/lane_pair/synth.v"
def = "build/lane_pair/final.def"
gds = "build/lane_pair/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/lane_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lane_pair.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
