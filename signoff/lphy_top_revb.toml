include = "signoff/lphy_top.limits.toml"
design = "designs/lphy_top_revb.json"
patience = 3

[files]
synth = "build/revb/lphy_top/synth/lphy_top.v"
def = "build/revb/lphy_top/final.def"
gds = "build/revb/lphy_top/final.gds"

# METAL-ONLY ECO
[frozen]
start = "build/lphy_top/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "revision B of the top is built from spare gates and new wires on revision A's routed layout"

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

# Revision B of the partition: revision A's pins, with its own obstructions and timing.
[[macro]]
name = "lane_pair"
lef = "build/revb/lane_pair/views/lane_pair.lef"
gds = "build/revb/lane_pair/final.gds"
lib = { slow = "build/revb/lane_pair/views/lane_pair_SS.lib", typical = "build/revb/lane_pair/views/lane_pair_TT.lib", fast = "build/revb/lane_pair/views/lane_pair_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync.stage"]
reason = "the raw core reset clears the two-flop reset synchronizer asynchronously and is released after two clk_core edges"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_pair*.rst_core_n"]
reason = "each partition synchronizes the raw core reset in its own reset synchronizers, which its own sign-off lists"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_pair*.rst_rx_n"]
reason = "each partition synchronizes the raw receive reset in its own reset synchronizers, which its own sign-off lists"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
reason = "the raw reset reaches the top's clk_core registers and tx_beat_ready only through the clear of u_reset_sync.stage[1], at assertion; release is synchronous to clk_core"

[[crossing]]
scheme = "other"
from = ["u_l0p_ctrl.lane_on"]
to = ["u_pair*.lane_on"]
reason = "each lane enable enters clk_rx inside its partition through a two-flop synchronizer, which the partition's own sign-off checks"

[[crossing]]
scheme = "static"
from = ["u_pair*.lane_status"]
to = ["u_rx_destripe.g_beat[*].g_byte[*].g_lane[*].beat_q"]
reason = "the top five bits of each lane's 32-bit status word are tied low inside the partition, so their pins have no timing arc"

# POWER
# Bumps as the integration notes assume them: each rail on its own 50 um grid,
# the two grids interleaved, none over the notch. Each bump is fed over the
# 16 um of M9 strap under its pad, at five points 4 um apart.
[power]
sources.VDD = [
    ["M9", 8.68, 10.0], ["M9", 8.68, 14.0], ["M9", 8.68, 18.0], ["M9", 8.68, 22.0], ["M9", 8.68, 26.0],
    ["M9", 8.68, 60.0], ["M9", 8.68, 64.0], ["M9", 8.68, 68.0], ["M9", 8.68, 72.0], ["M9", 8.68, 76.0],
    ["M9", 8.68, 110.0], ["M9", 8.68, 114.0], ["M9", 8.68, 118.0], ["M9", 8.68, 122.0], ["M9", 8.68, 126.0],
    ["M9", 58.68, 10.0], ["M9", 58.68, 14.0], ["M9", 58.68, 18.0], ["M9", 58.68, 22.0], ["M9", 58.68, 26.0],
    ["M9", 58.68, 60.0], ["M9", 58.68, 64.0], ["M9", 58.68, 68.0], ["M9", 58.68, 72.0], ["M9", 58.68, 76.0],
    ["M9", 58.68, 110.0], ["M9", 58.68, 114.0], ["M9", 58.68, 118.0], ["M9", 58.68, 122.0], ["M9", 58.68, 126.0],
    ["M9", 108.68, 10.0], ["M9", 108.68, 14.0], ["M9", 108.68, 18.0], ["M9", 108.68, 22.0], ["M9", 108.68, 26.0],
    ["M9", 108.68, 60.0], ["M9", 108.68, 64.0], ["M9", 108.68, 68.0], ["M9", 108.68, 72.0], ["M9", 108.68, 76.0],
    ["M9", 108.68, 110.0], ["M9", 108.68, 114.0], ["M9", 108.68, 118.0], ["M9", 108.68, 122.0], ["M9", 108.68, 126.0],
    ["M9", 158.68, 10.0], ["M9", 158.68, 14.0], ["M9", 158.68, 18.0], ["M9", 158.68, 22.0], ["M9", 158.68, 26.0],
    ["M9", 158.68, 60.0], ["M9", 158.68, 64.0], ["M9", 158.68, 68.0], ["M9", 158.68, 72.0], ["M9", 158.68, 76.0],
    ["M9", 158.68, 110.0], ["M9", 158.68, 114.0], ["M9", 158.68, 118.0], ["M9", 158.68, 122.0], ["M9", 158.68, 126.0],
    ["M9", 208.68, 10.0], ["M9", 208.68, 14.0], ["M9", 208.68, 18.0], ["M9", 208.68, 22.0], ["M9", 208.68, 26.0],
    ["M9", 208.68, 60.0], ["M9", 208.68, 64.0], ["M9", 208.68, 68.0], ["M9", 208.68, 72.0], ["M9", 208.68, 76.0],
    ["M9", 208.68, 110.0], ["M9", 208.68, 114.0], ["M9", 208.68, 118.0], ["M9", 208.68, 122.0], ["M9", 208.68, 126.0],
    ["M9", 258.68, 60.0], ["M9", 258.68, 64.0], ["M9", 258.68, 68.0], ["M9", 258.68, 72.0], ["M9", 258.68, 76.0],
    ["M9", 258.68, 110.0], ["M9", 258.68, 114.0], ["M9", 258.68, 118.0], ["M9", 258.68, 122.0], ["M9", 258.68, 126.0],
    ["M9", 308.68, 10.0], ["M9", 308.68, 14.0], ["M9", 308.68, 18.0], ["M9", 308.68, 22.0], ["M9", 308.68, 26.0],
    ["M9", 308.68, 60.0], ["M9", 308.68, 64.0], ["M9", 308.68, 68.0], ["M9", 308.68, 72.0], ["M9", 308.68, 76.0],
    ["M9", 308.68, 110.0], ["M9", 308.68, 114.0], ["M9", 308.68, 118.0], ["M9", 308.68, 122.0], ["M9", 308.68, 126.0],
    ["M9", 358.68, 10.0], ["M9", 358.68, 14.0], ["M9", 358.68, 18.0], ["M9", 358.68, 22.0], ["M9", 358.68, 26.0],
    ["M9", 358.68, 60.0], ["M9", 358.68, 64.0], ["M9", 358.68, 68.0], ["M9", 358.68, 72.0], ["M9", 358.68, 76.0],
    ["M9", 358.68, 110.0], ["M9", 358.68, 114.0], ["M9", 358.68, 118.0], ["M9", 358.68, 122.0], ["M9", 358.68, 126.0],
    ["M9", 408.68, 10.0], ["M9", 408.68, 14.0], ["M9", 408.68, 18.0], ["M9", 408.68, 22.0], ["M9", 408.68, 26.0],
    ["M9", 408.68, 60.0], ["M9", 408.68, 64.0], ["M9", 408.68, 68.0], ["M9", 408.68, 72.0], ["M9", 408.68, 76.0],
    ["M9", 408.68, 110.0], ["M9", 408.68, 114.0], ["M9", 408.68, 118.0], ["M9", 408.68, 122.0], ["M9", 408.68, 126.0],
    ["M9", 458.68, 10.0], ["M9", 458.68, 14.0], ["M9", 458.68, 18.0], ["M9", 458.68, 22.0], ["M9", 458.68, 26.0],
    ["M9", 458.68, 60.0], ["M9", 458.68, 64.0], ["M9", 458.68, 68.0], ["M9", 458.68, 72.0], ["M9", 458.68, 76.0],
    ["M9", 458.68, 110.0], ["M9", 458.68, 114.0], ["M9", 458.68, 118.0], ["M9", 458.68, 122.0], ["M9", 458.68, 126.0],
    ["M9", 508.68, 10.0], ["M9", 508.68, 14.0], ["M9", 508.68, 18.0], ["M9", 508.68, 22.0], ["M9", 508.68, 26.0],
    ["M9", 508.68, 60.0], ["M9", 508.68, 64.0], ["M9", 508.68, 68.0], ["M9", 508.68, 72.0], ["M9", 508.68, 76.0],
    ["M9", 508.68, 110.0], ["M9", 508.68, 114.0], ["M9", 508.68, 118.0], ["M9", 508.68, 122.0], ["M9", 508.68, 126.0],
]
sources.VSS = [
    ["M9", 30.08, 35.0], ["M9", 30.08, 39.0], ["M9", 30.08, 43.0], ["M9", 30.08, 47.0], ["M9", 30.08, 51.0],
    ["M9", 30.08, 85.0], ["M9", 30.08, 89.0], ["M9", 30.08, 93.0], ["M9", 30.08, 97.0], ["M9", 30.08, 101.0],
    ["M9", 80.08, 35.0], ["M9", 80.08, 39.0], ["M9", 80.08, 43.0], ["M9", 80.08, 47.0], ["M9", 80.08, 51.0],
    ["M9", 80.08, 85.0], ["M9", 80.08, 89.0], ["M9", 80.08, 93.0], ["M9", 80.08, 97.0], ["M9", 80.08, 101.0],
    ["M9", 130.08, 35.0], ["M9", 130.08, 39.0], ["M9", 130.08, 43.0], ["M9", 130.08, 47.0], ["M9", 130.08, 51.0],
    ["M9", 130.08, 85.0], ["M9", 130.08, 89.0], ["M9", 130.08, 93.0], ["M9", 130.08, 97.0], ["M9", 130.08, 101.0],
    ["M9", 180.08, 35.0], ["M9", 180.08, 39.0], ["M9", 180.08, 43.0], ["M9", 180.08, 47.0], ["M9", 180.08, 51.0],
    ["M9", 180.08, 85.0], ["M9", 180.08, 89.0], ["M9", 180.08, 93.0], ["M9", 180.08, 97.0], ["M9", 180.08, 101.0],
    ["M9", 230.08, 85.0], ["M9", 230.08, 89.0], ["M9", 230.08, 93.0], ["M9", 230.08, 97.0], ["M9", 230.08, 101.0],
    ["M9", 280.08, 85.0], ["M9", 280.08, 89.0], ["M9", 280.08, 93.0], ["M9", 280.08, 97.0], ["M9", 280.08, 101.0],
    ["M9", 330.08, 35.0], ["M9", 330.08, 39.0], ["M9", 330.08, 43.0], ["M9", 330.08, 47.0], ["M9", 330.08, 51.0],
    ["M9", 330.08, 85.0], ["M9", 330.08, 89.0], ["M9", 330.08, 93.0], ["M9", 330.08, 97.0], ["M9", 330.08, 101.0],
    ["M9", 380.08, 35.0], ["M9", 380.08, 39.0], ["M9", 380.08, 43.0], ["M9", 380.08, 47.0], ["M9", 380.08, 51.0],
    ["M9", 380.08, 85.0], ["M9", 380.08, 89.0], ["M9", 380.08, 93.0], ["M9", 380.08, 97.0], ["M9", 380.08, 101.0],
    ["M9", 430.08, 35.0], ["M9", 430.08, 39.0], ["M9", 430.08, 43.0], ["M9", 430.08, 47.0], ["M9", 430.08, 51.0],
    ["M9", 430.08, 85.0], ["M9", 430.08, 89.0], ["M9", 430.08, 93.0], ["M9", 430.08, 97.0], ["M9", 430.08, 101.0],
    ["M9", 480.08, 35.0], ["M9", 480.08, 39.0], ["M9", 480.08, 43.0], ["M9", 480.08, 47.0], ["M9", 480.08, 51.0],
    ["M9", 480.08, 85.0], ["M9", 480.08, 89.0], ["M9", 480.08, 93.0], ["M9", 480.08, 97.0], ["M9", 480.08, 101.0],
]
