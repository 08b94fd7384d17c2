include = "signoff/lphy_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lphy_top/synth.v"
def = "build/lphy_top/final.def"
gds = "build/lphy_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/lphy_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lphy_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "lane_pair"
lef = "build/lane_pair/views/lane_pair.lef"
gds = "build/lane_pair/final.gds"
lib = { slow = "build/lane_pair/views/lane_pair_SS.lib", typical = "build/lane_pair/views/lane_pair_TT.lib", fast = "build/lane_pair/views/lane_pair_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
