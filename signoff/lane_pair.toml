include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair.json"

[files]
synth = "build/lane_pair/synth.v"
def = "build/lane_pair/final.def"
gds = "build/lane_pair/final.gds"

# PORT BUDGETS
# Shares of the top's budgets and of the wire between the partition and the
# top's registers, as derived in the plan.
[[timing.port]]
name = "pipe_tx_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "pipe_rx_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tx_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "lane_on*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "precode_en*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "deskew_*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "skp_adjust*"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "count_clear"
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rx_*"
output_ns = [0.0, 0.50]

[[timing.port]]
name = "lane_status*"
output_ns = [0.0, 0.50]

# Scan ports are timed in both modes, because the scan flop's SI setup
# check holds whatever scan_en is.
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
