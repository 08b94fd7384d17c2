include = "signoff/lphy_top.limits.toml"
design = "designs/lphy_top_revd.json"
patience = 3

[files]
synth = "build/revd/lphy_top/synth.v"
def = "build/revd/lphy_top_reset/final.def"
gds = "build/revd/lphy_top_reset/final.gds"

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
lef = "build/revd/lane_pair/views/lane_pair.lef"
gds = "build/revd/lane_pair/final.gds"
lib = { slow = "build/revd/lane_pair/views/lane_pair_SS.lib", typical = "build/revd/lane_pair/views/lane_pair_TT.lib", fast = "build/revd/lane_pair/views/lane_pair_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# CLOCK CROSSINGS
# In test mode every reset bypass is open, so shift mode takes the resets
# by an entry of its own.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rx_n"]
reason = "in test mode both raw resets reach their registers straight from the pins, and the tester holds them deasserted while it shifts and captures"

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

# POWER
# Bumps as the integration notes give them: 28 for each rail with 16 um pads,
# each rail on its own 50 um grid and the two alternating 25 um apart along
# three rows, none over the notch. Each bump is fed at five points on each of
# the two M9 straps of its own rail under its pad.
[power]
sources.VDD = [
    ["M9", 17.757, 11.0], ["M9", 17.757, 14.5], ["M9", 17.757, 18.0], ["M9", 17.757, 21.5], ["M9", 17.757, 25.0],
    ["M9", 24.007, 11.0], ["M9", 24.007, 14.5], ["M9", 24.007, 18.0], ["M9", 24.007, 21.5], ["M9", 24.007, 25.0],
    ["M9", 67.757, 11.0], ["M9", 67.757, 14.5], ["M9", 67.757, 18.0], ["M9", 67.757, 21.5], ["M9", 67.757, 25.0],
    ["M9", 74.007, 11.0], ["M9", 74.007, 14.5], ["M9", 74.007, 18.0], ["M9", 74.007, 21.5], ["M9", 74.007, 25.0],
    ["M9", 117.757, 11.0], ["M9", 117.757, 14.5], ["M9", 117.757, 18.0], ["M9", 117.757, 21.5], ["M9", 117.757, 25.0],
    ["M9", 124.007, 11.0], ["M9", 124.007, 14.5], ["M9", 124.007, 18.0], ["M9", 124.007, 21.5], ["M9", 124.007, 25.0],
    ["M9", 167.757, 11.0], ["M9", 167.757, 14.5], ["M9", 167.757, 18.0], ["M9", 167.757, 21.5], ["M9", 167.757, 25.0],
    ["M9", 174.007, 11.0], ["M9", 174.007, 14.5], ["M9", 174.007, 18.0], ["M9", 174.007, 21.5], ["M9", 174.007, 25.0],
    ["M9", 317.757, 11.0], ["M9", 317.757, 14.5], ["M9", 317.757, 18.0], ["M9", 317.757, 21.5], ["M9", 317.757, 25.0],
    ["M9", 324.007, 11.0], ["M9", 324.007, 14.5], ["M9", 324.007, 18.0], ["M9", 324.007, 21.5], ["M9", 324.007, 25.0],
    ["M9", 367.757, 11.0], ["M9", 367.757, 14.5], ["M9", 367.757, 18.0], ["M9", 367.757, 21.5], ["M9", 367.757, 25.0],
    ["M9", 374.007, 11.0], ["M9", 374.007, 14.5], ["M9", 374.007, 18.0], ["M9", 374.007, 21.5], ["M9", 374.007, 25.0],
    ["M9", 417.757, 11.0], ["M9", 417.757, 14.5], ["M9", 417.757, 18.0], ["M9", 417.757, 21.5], ["M9", 417.757, 25.0],
    ["M9", 424.007, 11.0], ["M9", 424.007, 14.5], ["M9", 424.007, 18.0], ["M9", 424.007, 21.5], ["M9", 424.007, 25.0],
    ["M9", 467.757, 11.0], ["M9", 467.757, 14.5], ["M9", 467.757, 18.0], ["M9", 467.757, 21.5], ["M9", 467.757, 25.0],
    ["M9", 474.007, 11.0], ["M9", 474.007, 14.5], ["M9", 474.007, 18.0], ["M9", 474.007, 21.5], ["M9", 474.007, 25.0],
    ["M9", 17.757, 61.0], ["M9", 17.757, 64.5], ["M9", 17.757, 68.0], ["M9", 17.757, 71.5], ["M9", 17.757, 75.0],
    ["M9", 24.007, 61.0], ["M9", 24.007, 64.5], ["M9", 24.007, 68.0], ["M9", 24.007, 71.5], ["M9", 24.007, 75.0],
    ["M9", 67.757, 61.0], ["M9", 67.757, 64.5], ["M9", 67.757, 68.0], ["M9", 67.757, 71.5], ["M9", 67.757, 75.0],
    ["M9", 74.007, 61.0], ["M9", 74.007, 64.5], ["M9", 74.007, 68.0], ["M9", 74.007, 71.5], ["M9", 74.007, 75.0],
    ["M9", 117.757, 61.0], ["M9", 117.757, 64.5], ["M9", 117.757, 68.0], ["M9", 117.757, 71.5], ["M9", 117.757, 75.0],
    ["M9", 124.007, 61.0], ["M9", 124.007, 64.5], ["M9", 124.007, 68.0], ["M9", 124.007, 71.5], ["M9", 124.007, 75.0],
    ["M9", 167.757, 61.0], ["M9", 167.757, 64.5], ["M9", 167.757, 68.0], ["M9", 167.757, 71.5], ["M9", 167.757, 75.0],
    ["M9", 174.007, 61.0], ["M9", 174.007, 64.5], ["M9", 174.007, 68.0], ["M9", 174.007, 71.5], ["M9", 174.007, 75.0],
    ["M9", 217.757, 61.0], ["M9", 217.757, 64.5], ["M9", 217.757, 68.0], ["M9", 217.757, 71.5], ["M9", 217.757, 75.0],
    ["M9", 224.007, 61.0], ["M9", 224.007, 64.5], ["M9", 224.007, 68.0], ["M9", 224.007, 71.5], ["M9", 224.007, 75.0],
    ["M9", 267.757, 61.0], ["M9", 267.757, 64.5], ["M9", 267.757, 68.0], ["M9", 267.757, 71.5], ["M9", 267.757, 75.0],
    ["M9", 274.007, 61.0], ["M9", 274.007, 64.5], ["M9", 274.007, 68.0], ["M9", 274.007, 71.5], ["M9", 274.007, 75.0],
    ["M9", 317.757, 61.0], ["M9", 317.757, 64.5], ["M9", 317.757, 68.0], ["M9", 317.757, 71.5], ["M9", 317.757, 75.0],
    ["M9", 324.007, 61.0], ["M9", 324.007, 64.5], ["M9", 324.007, 68.0], ["M9", 324.007, 71.5], ["M9", 324.007, 75.0],
    ["M9", 367.757, 61.0], ["M9", 367.757, 64.5], ["M9", 367.757, 68.0], ["M9", 367.757, 71.5], ["M9", 367.757, 75.0],
    ["M9", 374.007, 61.0], ["M9", 374.007, 64.5], ["M9", 374.007, 68.0], ["M9", 374.007, 71.5], ["M9", 374.007, 75.0],
    ["M9", 417.757, 61.0], ["M9", 417.757, 64.5], ["M9", 417.757, 68.0], ["M9", 417.757, 71.5], ["M9", 417.757, 75.0],
    ["M9", 424.007, 61.0], ["M9", 424.007, 64.5], ["M9", 424.007, 68.0], ["M9", 424.007, 71.5], ["M9", 424.007, 75.0],
    ["M9", 467.757, 61.0], ["M9", 467.757, 64.5], ["M9", 467.757, 68.0], ["M9", 467.757, 71.5], ["M9", 467.757, 75.0],
    ["M9", 474.007, 61.0], ["M9", 474.007, 64.5], ["M9", 474.007, 68.0], ["M9", 474.007, 71.5], ["M9", 474.007, 75.0],
    ["M9", 17.757, 111.0], ["M9", 17.757, 114.5], ["M9", 17.757, 118.0], ["M9", 17.757, 121.5], ["M9", 17.757, 125.0],
    ["M9", 24.007, 111.0], ["M9", 24.007, 114.5], ["M9", 24.007, 118.0], ["M9", 24.007, 121.5], ["M9", 24.007, 125.0],
    ["M9", 67.757, 111.0], ["M9", 67.757, 114.5], ["M9", 67.757, 118.0], ["M9", 67.757, 121.5], ["M9", 67.757, 125.0],
    ["M9", 74.007, 111.0], ["M9", 74.007, 114.5], ["M9", 74.007, 118.0], ["M9", 74.007, 121.5], ["M9", 74.007, 125.0],
    ["M9", 117.757, 111.0], ["M9", 117.757, 114.5], ["M9", 117.757, 118.0], ["M9", 117.757, 121.5], ["M9", 117.757, 125.0],
    ["M9", 124.007, 111.0], ["M9", 124.007, 114.5], ["M9", 124.007, 118.0], ["M9", 124.007, 121.5], ["M9", 124.007, 125.0],
    ["M9", 167.757, 111.0], ["M9", 167.757, 114.5], ["M9", 167.757, 118.0], ["M9", 167.757, 121.5], ["M9", 167.757, 125.0],
    ["M9", 174.007, 111.0], ["M9", 174.007, 114.5], ["M9", 174.007, 118.0], ["M9", 174.007, 121.5], ["M9", 174.007, 125.0],
    ["M9", 217.757, 111.0], ["M9", 217.757, 114.5], ["M9", 217.757, 118.0], ["M9", 217.757, 121.5], ["M9", 217.757, 125.0],
    ["M9", 224.007, 111.0], ["M9", 224.007, 114.5], ["M9", 224.007, 118.0], ["M9", 224.007, 121.5], ["M9", 224.007, 125.0],
    ["M9", 267.757, 111.0], ["M9", 267.757, 114.5], ["M9", 267.757, 118.0], ["M9", 267.757, 121.5], ["M9", 267.757, 125.0],
    ["M9", 274.007, 111.0], ["M9", 274.007, 114.5], ["M9", 274.007, 118.0], ["M9", 274.007, 121.5], ["M9", 274.007, 125.0],
    ["M9", 317.757, 111.0], ["M9", 317.757, 114.5], ["M9", 317.757, 118.0], ["M9", 317.757, 121.5], ["M9", 317.757, 125.0],
    ["M9", 324.007, 111.0], ["M9", 324.007, 114.5], ["M9", 324.007, 118.0], ["M9", 324.007, 121.5], ["M9", 324.007, 125.0],
    ["M9", 367.757, 111.0], ["M9", 367.757, 114.5], ["M9", 367.757, 118.0], ["M9", 367.757, 121.5], ["M9", 367.757, 125.0],
    ["M9", 374.007, 111.0], ["M9", 374.007, 114.5], ["M9", 374.007, 118.0], ["M9", 374.007, 121.5], ["M9", 374.007, 125.0],
    ["M9", 417.757, 111.0], ["M9", 417.757, 114.5], ["M9", 417.757, 118.0], ["M9", 417.757, 121.5], ["M9", 417.757, 125.0],
    ["M9", 424.007, 111.0], ["M9", 424.007, 114.5], ["M9", 424.007, 118.0], ["M9", 424.007, 121.5], ["M9", 424.007, 125.0],
    ["M9", 467.757, 111.0], ["M9", 467.757, 114.5], ["M9", 467.757, 118.0], ["M9", 467.757, 121.5], ["M9", 467.757, 125.0],
    ["M9", 474.007, 111.0], ["M9", 474.007, 114.5], ["M9", 474.007, 118.0], ["M9", 474.007, 121.5], ["M9", 474.007, 125.0],
]
sources.VSS = [
    ["M9", 45.882, 11.0], ["M9", 45.882, 14.5], ["M9", 45.882, 18.0], ["M9", 45.882, 21.5], ["M9", 45.882, 25.0],
    ["M9", 52.132, 11.0], ["M9", 52.132, 14.5], ["M9", 52.132, 18.0], ["M9", 52.132, 21.5], ["M9", 52.132, 25.0],
    ["M9", 95.882, 11.0], ["M9", 95.882, 14.5], ["M9", 95.882, 18.0], ["M9", 95.882, 21.5], ["M9", 95.882, 25.0],
    ["M9", 102.132, 11.0], ["M9", 102.132, 14.5], ["M9", 102.132, 18.0], ["M9", 102.132, 21.5], ["M9", 102.132, 25.0],
    ["M9", 145.882, 11.0], ["M9", 145.882, 14.5], ["M9", 145.882, 18.0], ["M9", 145.882, 21.5], ["M9", 145.882, 25.0],
    ["M9", 152.132, 11.0], ["M9", 152.132, 14.5], ["M9", 152.132, 18.0], ["M9", 152.132, 21.5], ["M9", 152.132, 25.0],
    ["M9", 195.882, 11.0], ["M9", 195.882, 14.5], ["M9", 195.882, 18.0], ["M9", 195.882, 21.5], ["M9", 195.882, 25.0],
    ["M9", 202.132, 11.0], ["M9", 202.132, 14.5], ["M9", 202.132, 18.0], ["M9", 202.132, 21.5], ["M9", 202.132, 25.0],
    ["M9", 345.882, 11.0], ["M9", 345.882, 14.5], ["M9", 345.882, 18.0], ["M9", 345.882, 21.5], ["M9", 345.882, 25.0],
    ["M9", 352.132, 11.0], ["M9", 352.132, 14.5], ["M9", 352.132, 18.0], ["M9", 352.132, 21.5], ["M9", 352.132, 25.0],
    ["M9", 395.882, 11.0], ["M9", 395.882, 14.5], ["M9", 395.882, 18.0], ["M9", 395.882, 21.5], ["M9", 395.882, 25.0],
    ["M9", 402.132, 11.0], ["M9", 402.132, 14.5], ["M9", 402.132, 18.0], ["M9", 402.132, 21.5], ["M9", 402.132, 25.0],
    ["M9", 445.882, 11.0], ["M9", 445.882, 14.5], ["M9", 445.882, 18.0], ["M9", 445.882, 21.5], ["M9", 445.882, 25.0],
    ["M9", 452.132, 11.0], ["M9", 452.132, 14.5], ["M9", 452.132, 18.0], ["M9", 452.132, 21.5], ["M9", 452.132, 25.0],
    ["M9", 495.882, 11.0], ["M9", 495.882, 14.5], ["M9", 495.882, 18.0], ["M9", 495.882, 21.5], ["M9", 495.882, 25.0],
    ["M9", 502.132, 11.0], ["M9", 502.132, 14.5], ["M9", 502.132, 18.0], ["M9", 502.132, 21.5], ["M9", 502.132, 25.0],
    ["M9", 45.882, 61.0], ["M9", 45.882, 64.5], ["M9", 45.882, 68.0], ["M9", 45.882, 71.5], ["M9", 45.882, 75.0],
    ["M9", 52.132, 61.0], ["M9", 52.132, 64.5], ["M9", 52.132, 68.0], ["M9", 52.132, 71.5], ["M9", 52.132, 75.0],
    ["M9", 95.882, 61.0], ["M9", 95.882, 64.5], ["M9", 95.882, 68.0], ["M9", 95.882, 71.5], ["M9", 95.882, 75.0],
    ["M9", 102.132, 61.0], ["M9", 102.132, 64.5], ["M9", 102.132, 68.0], ["M9", 102.132, 71.5], ["M9", 102.132, 75.0],
    ["M9", 145.882, 61.0], ["M9", 145.882, 64.5], ["M9", 145.882, 68.0], ["M9", 145.882, 71.5], ["M9", 145.882, 75.0],
    ["M9", 152.132, 61.0], ["M9", 152.132, 64.5], ["M9", 152.132, 68.0], ["M9", 152.132, 71.5], ["M9", 152.132, 75.0],
    ["M9", 195.882, 61.0], ["M9", 195.882, 64.5], ["M9", 195.882, 68.0], ["M9", 195.882, 71.5], ["M9", 195.882, 75.0],
    ["M9", 202.132, 61.0], ["M9", 202.132, 64.5], ["M9", 202.132, 68.0], ["M9", 202.132, 71.5], ["M9", 202.132, 75.0],
    ["M9", 245.882, 61.0], ["M9", 245.882, 64.5], ["M9", 245.882, 68.0], ["M9", 245.882, 71.5], ["M9", 245.882, 75.0],
    ["M9", 252.132, 61.0], ["M9", 252.132, 64.5], ["M9", 252.132, 68.0], ["M9", 252.132, 71.5], ["M9", 252.132, 75.0],
    ["M9", 295.882, 61.0], ["M9", 295.882, 64.5], ["M9", 295.882, 68.0], ["M9", 295.882, 71.5], ["M9", 295.882, 75.0],
    ["M9", 302.132, 61.0], ["M9", 302.132, 64.5], ["M9", 302.132, 68.0], ["M9", 302.132, 71.5], ["M9", 302.132, 75.0],
    ["M9", 345.882, 61.0], ["M9", 345.882, 64.5], ["M9", 345.882, 68.0], ["M9", 345.882, 71.5], ["M9", 345.882, 75.0],
    ["M9", 352.132, 61.0], ["M9", 352.132, 64.5], ["M9", 352.132, 68.0], ["M9", 352.132, 71.5], ["M9", 352.132, 75.0],
    ["M9", 395.882, 61.0], ["M9", 395.882, 64.5], ["M9", 395.882, 68.0], ["M9", 395.882, 71.5], ["M9", 395.882, 75.0],
    ["M9", 402.132, 61.0], ["M9", 402.132, 64.5], ["M9", 402.132, 68.0], ["M9", 402.132, 71.5], ["M9", 402.132, 75.0],
    ["M9", 445.882, 61.0], ["M9", 445.882, 64.5], ["M9", 445.882, 68.0], ["M9", 445.882, 71.5], ["M9", 445.882, 75.0],
    ["M9", 452.132, 61.0], ["M9", 452.132, 64.5], ["M9", 452.132, 68.0], ["M9", 452.132, 71.5], ["M9", 452.132, 75.0],
    ["M9", 495.882, 61.0], ["M9", 495.882, 64.5], ["M9", 495.882, 68.0], ["M9", 495.882, 71.5], ["M9", 495.882, 75.0],
    ["M9", 502.132, 61.0], ["M9", 502.132, 64.5], ["M9", 502.132, 68.0], ["M9", 502.132, 71.5], ["M9", 502.132, 75.0],
    ["M9", 45.882, 111.0], ["M9", 45.882, 114.5], ["M9", 45.882, 118.0], ["M9", 45.882, 121.5], ["M9", 45.882, 125.0],
    ["M9", 52.132, 111.0], ["M9", 52.132, 114.5], ["M9", 52.132, 118.0], ["M9", 52.132, 121.5], ["M9", 52.132, 125.0],
    ["M9", 95.882, 111.0], ["M9", 95.882, 114.5], ["M9", 95.882, 118.0], ["M9", 95.882, 121.5], ["M9", 95.882, 125.0],
    ["M9", 102.132, 111.0], ["M9", 102.132, 114.5], ["M9", 102.132, 118.0], ["M9", 102.132, 121.5], ["M9", 102.132, 125.0],
    ["M9", 145.882, 111.0], ["M9", 145.882, 114.5], ["M9", 145.882, 118.0], ["M9", 145.882, 121.5], ["M9", 145.882, 125.0],
    ["M9", 152.132, 111.0], ["M9", 152.132, 114.5], ["M9", 152.132, 118.0], ["M9", 152.132, 121.5], ["M9", 152.132, 125.0],
    ["M9", 195.882, 111.0], ["M9", 195.882, 114.5], ["M9", 195.882, 118.0], ["M9", 195.882, 121.5], ["M9", 195.882, 125.0],
    ["M9", 202.132, 111.0], ["M9", 202.132, 114.5], ["M9", 202.132, 118.0], ["M9", 202.132, 121.5], ["M9", 202.132, 125.0],
    ["M9", 245.882, 111.0], ["M9", 245.882, 114.5], ["M9", 245.882, 118.0], ["M9", 245.882, 121.5], ["M9", 245.882, 125.0],
    ["M9", 252.132, 111.0], ["M9", 252.132, 114.5], ["M9", 252.132, 118.0], ["M9", 252.132, 121.5], ["M9", 252.132, 125.0],
    ["M9", 295.882, 111.0], ["M9", 295.882, 114.5], ["M9", 295.882, 118.0], ["M9", 295.882, 121.5], ["M9", 295.882, 125.0],
    ["M9", 302.132, 111.0], ["M9", 302.132, 114.5], ["M9", 302.132, 118.0], ["M9", 302.132, 121.5], ["M9", 302.132, 125.0],
    ["M9", 345.882, 111.0], ["M9", 345.882, 114.5], ["M9", 345.882, 118.0], ["M9", 345.882, 121.5], ["M9", 345.882, 125.0],
    ["M9", 352.132, 111.0], ["M9", 352.132, 114.5], ["M9", 352.132, 118.0], ["M9", 352.132, 121.5], ["M9", 352.132, 125.0],
    ["M9", 395.882, 111.0], ["M9", 395.882, 114.5], ["M9", 395.882, 118.0], ["M9", 395.882, 121.5], ["M9", 395.882, 125.0],
    ["M9", 402.132, 111.0], ["M9", 402.132, 114.5], ["M9", 402.132, 118.0], ["M9", 402.132, 121.5], ["M9", 402.132, 125.0],
    ["M9", 445.882, 111.0], ["M9", 445.882, 114.5], ["M9", 445.882, 118.0], ["M9", 445.882, 121.5], ["M9", 445.882, 125.0],
    ["M9", 452.132, 111.0], ["M9", 452.132, 114.5], ["M9", 452.132, 118.0], ["M9", 452.132, 121.5], ["M9", 452.132, 125.0],
    ["M9", 495.882, 111.0], ["M9", 495.882, 114.5], ["M9", 495.882, 118.0], ["M9", 495.882, 121.5], ["M9", 495.882, 125.0],
    ["M9", 502.132, 111.0], ["M9", 502.132, 114.5], ["M9", 502.132, 118.0], ["M9", 502.132, 121.5], ["M9", 502.132, 125.0],
]
