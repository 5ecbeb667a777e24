include = "signoff/gadulka_sac.limits.toml"
design = "designs/gadulka_sac.json"

# clk_axi is clk_core divided by two outside the block, with a fixed phase
related_clocks = [["clk_core", "clk_axi"]]

[vars]
anode = "build/gsac_anode"
anode_views = "build/gsac_anode/views"
layout = "build/gadulka_sac/final"

[files]
synth = "build/gadulka_sac/synth/gadulka_sac.v"
def = "$layout.def"
gds = "$layout.gds"

# The memory release as the kit set-up installs it, without the withdrawn shape
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The hardened anode partition, with the views that its own flow writes
[[macro]]
name = "gsac_anode"
lef = "$anode_views/gsac_anode.lef"
gds = "$anode/final.gds"
lib = { slow = "$anode_views/gsac_anode_slow_1p08V_125C.lib", typical = "$anode_views/gsac_anode_typ_1p20V_25C.lib", fast = "$anode_views/gsac_anode_fast_1p32V_m40C.lib" }

# Test pins, which the specification leaves without a budget: 2 ns outside the block in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = ["push"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["ts*"]
modes = ["shift"]
input_ns = [0.0, 5.65]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/gadulka_sac/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gadulka_sac/shift.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "chains 8 to 11 run through the top's own registers and are stitched by layout after the first placement; the RTL ties their scan_out bits low"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.write_gray", "u_stream_fifo.read_gray"]
reason = "Gray-coded stream FIFO pointers between clk_core and clk_host, each taken through a two-flop synchronizer; one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.host_acknowledged", "u_stream_fifo.in_reset_core", "u_stream_fifo.host_held"]
reason = "reset handshake of the stream FIFO, levels that change once per reset and are taken through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_axi_n", "rst_host_n"]
modes = ["func"]
reason = "raw resets from outside pins; each is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_axi_n", "rst_host_n"]
modes = ["shift"]
reason = "in test mode each reset synchronizer passes its raw reset straight to its domain, and the reset is held inactive while the chains shift"
