include = "signoff/gsac_anode.limits.toml"
design = "designs/gsac_anode.json"

[files]
synth = "build/gsac_anode/synth/gsac_anode.v"
def = "build/gsac_anode/final.def"
gds = "build/gsac_anode/final.gds"

# The memory release as the kit set-up installs it, without the withdrawn shape
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/sram_2p_model.sv"]

# Port budgets: every port faces a register of the top, which keeps 5.2 ns of the cycle
[[timing.port]]
name = ["*"]
input_ns = [0.1, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[mode]]
name = "func"
sdc = ["constraints/gsac_anode/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsac_anode/shift.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the chains are stitched by layout after the first placement; the RTL declares the ports and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the raw core reset, released through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer passes rst_core_n straight to every flop, which is held inactive while the chains shift"
