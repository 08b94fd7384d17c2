include = "signoff/lane_pair.limits.toml"
design = "designs/lane_pair_revd.json"

[files]
synth = "build/revd/lane_pair/synth.v"
def = "build/revd/lane_pair/final.def"
gds = "build/revd/lane_pair/final.gds"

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
name = "join_wait"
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

# scan_en is timed as a signal in shift mode only; func holds it at 0. The
# pin is driven only through the top's distribution, so its minimum follows
# the top's as its maximum does: 30 ps of the 67.2 ps by which the top brings
# scan_en to every partition after the partition's own clocks at FF.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.03, 5.0]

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
sdc = ["build/revd/sdc/lane_pair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/revd/sdc/lane_pair.shift.sdc"]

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

# CLOCK CROSSINGS
# In test mode every reset bypass is open, so shift mode takes the resets
# by an entry of its own.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rx_n", "u_core_reset.stage[1]", "u_rx_reset.stage[1]"]
reason = "in test mode both raw resets reach their registers straight from the pins, and the tester holds them deasserted while it shifts and captures, so the synchronized resets that cross to the other domain hold their value too"

[[crossing]]
scheme = "synchroniser"
from = ["lane_on"]
to = ["g_lane[*].u_lane_on_sync.stage1"]
reason = "the lane enable from the top enters clk_rx through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx.aligned", "g_lane[*].u_rx.enabled", "g_lane[*].u_rx.idle", "g_lane[*].u_rx.wptr_gray"]
reason = "receive flags and the Gray-coded write pointer enter clk_core bit by bit through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx.tags"]
reason = "a tag is read only below the synchronized write pointer, so it has been stable for at least two clk_core edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_rx_n"]
to = ["u_core_reset.stage", "u_rx_reset.stage", "u_read_reset.stage", "u_write_reset.stage"]
reason = "each raw reset clears its reset synchronizers asynchronously and is released after two edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage[1]", "u_rx_reset.stage[1]"]
reason = "each domain's synchronized reset also clears the other domain's pointer reset synchronizer, so both pointers restart together"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n"]
reason = "the raw reset reaches the clk_core registers only through the clear of u_core_reset.stage[1], at assertion; release is synchronous to clk_core"

[[crossing]]
scheme = "static"
from = ["pair_id"]
reason = "pair_id is tied off at the top and never changes"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["lane_status[27]", "lane_status[28]", "lane_status[29]", "lane_status[30]", "lane_status[31]",
    "lane_status[59]", "lane_status[60]", "lane_status[61]", "lane_status[62]", "lane_status[63]"]
reason = "bits 31:27 of each lane's status word are zero in the status packet format"
