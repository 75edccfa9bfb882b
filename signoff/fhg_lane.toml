# Chinook-FHG lane partition: implementation settings
include = "signoff/fhg_lane.limits.toml"
design = "designs/fhg_lane.json"

[files]
synth = "build/fhg_lane/1_synth.v"
def = "build/fhg_lane/final.def"
gds = "build/fhg_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's flow context SRAM, which the bench simulates around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
scheme = "reset"
from = ["phy_los"]
to = ["u_link_reset.stage1", "u_link_reset.stage2", "u_rx_reset.stage1", "u_rx_reset.stage2"]
modes = ["func"]
reason = "loss of lock asserts the link and rx resets at once, even with clk_rx stopped; each releases through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["phy_los"]
modes = ["func"]
reason = "loss of lock from the PHY, asynchronous to every lane clock, read as status on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_sequencer.release_n"]
modes = ["func"]
reason = "the enable sequencer's reset request on clk_core reaches the rx and tx reset synchronizers only"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink.u_playout.slot_gray", "u_uplink.u_demapper.frame_gray"]
modes = ["func"]
reason = "play slot in a Gray code cyclic over 68 values, and the rx frame count in Gray code; one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink.u_tick_launch.hf_toggle", "u_uplink.u_framer.link_up"]
modes = ["func"]
reason = "hyperframe tick as a toggle, and the framer's link state, each a single bit"

[[crossing]]
scheme = "qualified"
from = ["u_downlink.u_tick_launch.hf_slot"]
modes = ["func"]
reason = "slot snapshot held stable for a hyperframe and taken on clk_tx only after its toggle has passed the synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_downlink.u_tx_watch.unalign"]
to = ["u_downlink.u_align_reset.stage1", "u_downlink.u_align_reset.stage2"]
modes = ["func"]
reason = "a clk_tx stop seen on clk_core clears the transmit alignment asynchronously while the clock is stopped; the clear releases through its own synchronizer on clk_tx"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink.u_playout.aligned", "u_downlink.u_playout.word_count"]
modes = ["func"]
reason = "transmit alignment, and bit 1 of the word counter that shows clk_tx running, each a single bit read on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_downlink.u_tx_watch.drop_toggle"]
modes = ["func"]
reason = "request to drop the transmit alignment at a step of local time, a toggle taken on clk_tx"

[[crossing]]
scheme = "static"
from = ["u_regs.map_width", "u_regs.map_start", "u_regs.jb_base", "u_regs.rx_base"]
modes = ["func"]
reason = "mapping table and derived bases are written only while the lane is disabled and its rx and tx domains are in reset"

[[crossing]]
scheme = "other"
from = ["u_downlink.u_slot_valid.slot_valid"]
modes = ["func"]
reason = "a slot's flags are set at least five frames before clk_tx reads them and cleared only after the slot is played; test=depth checks the played IQ"

# Scan ports in functional mode carry no test data: a plain tester pin's 2.0 ns outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["dl_time[0]", "dl_time[1]", "dl_time[2]", "dl_time[3]", "dl_time[4]"]
reason = "the presentation-time check compares basic-frame numbers, so the low five bits of a packet's time are ignored by definition"

[[allow]]
what = "unread_input"
names = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no lane register has writable bits above bit 21 (MAP width field)"

[[allow]]
what = "unread_input"
names = ["lt_bf_tick"]
reason = "the top broadcasts the basic-frame tick to every lane; this lane times its basic frames from lt_time and the slot count"
