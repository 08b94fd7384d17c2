include = "signoff/lphy_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/lphy_top/synth.v"
def = "build/lphy_top/final.def"
gds = "build/lphy_top/final.gds"

# PORT BUDGETS IN SHIFT MODE
# The functional ports keep their budgets while the clocks run at 100 MHz.
[[timing.port]]
name = "tx_beat_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rx_beat_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "pipe_tx_*"
modes = ["shift"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "pipe_rx_*"
modes = ["shift"]
input_ns = [0.0, 0.40]

# Scan ports are timed in both modes, because the scan flop's SI setup
# check holds whatever scan_en is.
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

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
