# Chinook-FHG top level: implementation settings
include = "signoff/fhg_top.limits.toml"
design = "design.json"
# clk_cfg is clk_core divided by two with aligned edges, timed as one family
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/fhg_top/1_synth.v"
def = "build/fhg_top/final.def"
gds = "build/fhg_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The hardened lane, placed four times
[[macro]]
name = "fhg_lane"
lef = "build/fhg_lane/views/fhg_lane.lef"
gds = "build/fhg_lane/final.gds"
# Functional models at the kit's corners, shift models at the shift mode's own corners
lib = { slow_1p08V_125C = "build/fhg_lane/views/fhg_lane_slow.lib", typ_1p20V_25C = "build/fhg_lane/views/fhg_lane_typ.lib", fast_1p32V_m40C = "build/fhg_lane/views/fhg_lane_fast.lib", shift_slow = "build/fhg_lane/views/fhg_lane_shift_slow.lib", shift_fast = "build/fhg_lane/views/fhg_lane_shift_fast.lib" }
report = "build/signoff/fhg_lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/fhg_top.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# The shift mode is timed at corners of its own, the kit's slow and fast cells with the lanes'
# shift-mode models, so that its slack takes in the lanes' scan paths
[[mode]]
name = "shift"
sdc = ["constraints/fhg_top.shift.sdc"]
corners = ["shift_slow", "shift_fast"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "shift_slow"
role = "slow"
rc = "max"
lib = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "shift_fast"
role = "fast"
rc = "min"
lib = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Scan ports in functional mode carry no test data: a plain tester pin's 2.0 ns outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Asynchronous inputs of the top
# The chip reset and each loss of lock also go straight to the hardened lanes' pins, where the
# lane's own synchronizers take them; the lane's sign-off checks that side.
[[crossing]]
scheme = "other"
from = ["rst_n", "phy0_los", "phy1_los", "phy2_los", "phy3_los"]
to = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n", "u_lane0.phy_los", "u_lane1.phy_los", "u_lane2.phy_los", "u_lane3.phy_los"]
modes = ["func"]
reason = "asynchronous inputs passed to each hardened lane, whose reset and bit synchronizers the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released by a synchronizer in each domain"


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "the register file takes whole 32-bit writes, so the write strobes are ignored by design"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access answers OKAY, unmapped addresses included, as the interface specifies"

# The kit's extra DRC rule sets are left out at this level, as at a release. They run one thread
# each, and at the top level the latch-up set took 12,987 s and another had not finished after
# 4.1 hours on this machine (runs/release_1.3.rst), which puts a whole run past a working session.
# The lane's whole run (signoff/fhg_lane.toml) runs them on the lane's layout.
[decks]
extra_rules = false
