# Chinook-FHG lane partition: implementation settings
include = "signoff/fhg_lane.limits.toml"
design = "designs/fhg_lane.json"

[files]
synth = "build/fhg_lane/1_synth.v"
def = "build/fhg_lane/final.def"
gds = "build/fhg_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fhg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhg_lane.shift.sdc"]

# Lane ports on clk_core: the top's side takes 60% of the period
[[timing.port]]
name = ["lane_en", "lt_*", "ul_*", "dl_*", "reg_*", "lane_link_up", "lane_running", "lane_los"]
modes = ["func"]
input_ns = [0.0, 4.883]
output_ns = [0.0, 4.883]

# PHY ports: the PHY abuts the block, so budgets count from the clock at the pin
[[timing.port]]
name = ["phy_rx_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
against = "pin"

[[timing.port]]
name = ["phy_tx_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
against = "pin"

# Scan shift: a quarter of the clk_scan period outside, each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.138]
output_ns = [0.0, 8.138]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Asynchronous inputs of the lane
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released by a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["phy_los"]
modes = ["func"]
reason = "loss of lock from the PHY, asynchronous to every lane clock"

# Scan ports in functional mode: the north-edge budget of the chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.883]
output_ns = [0.0, 4.883]
