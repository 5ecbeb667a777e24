# Gadulka-SAC top: the sign-off configuration that the whole run, the runs of the extra DRC and density
# rules and the timing run at the 115 MHz grade share. signoff/gadulka_sac.toml, gadulka_sac_drc.toml,
# gadulka_sac_density.toml and gadulka_sac_115.toml include it, each with its design file and modes.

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

# Release 1.3 is a new base layout of the top from the frozen RTL, with a designed clk_core trunk.
# The chip's floorplan and the top's abstract hold it to release 1.1's pins, their order and its outline.
[frozen]
start = "build/release-1.1/build/gadulka_sac/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.3 places and routes the top anew with designed clock trees, inside release 1.1's outline and pins"

# Feed points of the rails. The chip's supply ring runs round the block and meets both ends of every
# TopMetal2 strap at the west and east die edges. The straps run the full width of the die, VDD at
# y = 78.84 + 90k um and VSS at y = 33.84 + 90k um (k = 0 to 28). Each point lies 6 um inside the
# edge, in the middle of its 12 um strap.
[power]
sources.VDD = [
    ["TopMetal2", 6.0, 78.84], ["TopMetal2", 2151.12, 78.84],
    ["TopMetal2", 6.0, 168.84], ["TopMetal2", 2151.12, 168.84],
    ["TopMetal2", 6.0, 258.84], ["TopMetal2", 2151.12, 258.84],
    ["TopMetal2", 6.0, 348.84], ["TopMetal2", 2151.12, 348.84],
    ["TopMetal2", 6.0, 438.84], ["TopMetal2", 2151.12, 438.84],
    ["TopMetal2", 6.0, 528.84], ["TopMetal2", 2151.12, 528.84],
    ["TopMetal2", 6.0, 618.84], ["TopMetal2", 2151.12, 618.84],
    ["TopMetal2", 6.0, 708.84], ["TopMetal2", 2151.12, 708.84],
    ["TopMetal2", 6.0, 798.84], ["TopMetal2", 2151.12, 798.84],
    ["TopMetal2", 6.0, 888.84], ["TopMetal2", 2151.12, 888.84],
    ["TopMetal2", 6.0, 978.84], ["TopMetal2", 2151.12, 978.84],
    ["TopMetal2", 6.0, 1068.84], ["TopMetal2", 2151.12, 1068.84],
    ["TopMetal2", 6.0, 1158.84], ["TopMetal2", 2151.12, 1158.84],
    ["TopMetal2", 6.0, 1248.84], ["TopMetal2", 2151.12, 1248.84],
    ["TopMetal2", 6.0, 1338.84], ["TopMetal2", 2151.12, 1338.84],
    ["TopMetal2", 6.0, 1428.84], ["TopMetal2", 2151.12, 1428.84],
    ["TopMetal2", 6.0, 1518.84], ["TopMetal2", 2151.12, 1518.84],
    ["TopMetal2", 6.0, 1608.84], ["TopMetal2", 2151.12, 1608.84],
    ["TopMetal2", 6.0, 1698.84], ["TopMetal2", 2151.12, 1698.84],
    ["TopMetal2", 6.0, 1788.84], ["TopMetal2", 2151.12, 1788.84],
    ["TopMetal2", 6.0, 1878.84], ["TopMetal2", 2151.12, 1878.84],
    ["TopMetal2", 6.0, 1968.84], ["TopMetal2", 2151.12, 1968.84],
    ["TopMetal2", 6.0, 2058.84], ["TopMetal2", 2151.12, 2058.84],
    ["TopMetal2", 6.0, 2148.84], ["TopMetal2", 2151.12, 2148.84],
    ["TopMetal2", 6.0, 2238.84], ["TopMetal2", 2151.12, 2238.84],
    ["TopMetal2", 6.0, 2328.84], ["TopMetal2", 2151.12, 2328.84],
    ["TopMetal2", 6.0, 2418.84], ["TopMetal2", 2151.12, 2418.84],
    ["TopMetal2", 6.0, 2508.84], ["TopMetal2", 2151.12, 2508.84],
    ["TopMetal2", 6.0, 2598.84], ["TopMetal2", 2151.12, 2598.84],
]
sources.VSS = [
    ["TopMetal2", 6.0, 33.84], ["TopMetal2", 2151.12, 33.84],
    ["TopMetal2", 6.0, 123.84], ["TopMetal2", 2151.12, 123.84],
    ["TopMetal2", 6.0, 213.84], ["TopMetal2", 2151.12, 213.84],
    ["TopMetal2", 6.0, 303.84], ["TopMetal2", 2151.12, 303.84],
    ["TopMetal2", 6.0, 393.84], ["TopMetal2", 2151.12, 393.84],
    ["TopMetal2", 6.0, 483.84], ["TopMetal2", 2151.12, 483.84],
    ["TopMetal2", 6.0, 573.84], ["TopMetal2", 2151.12, 573.84],
    ["TopMetal2", 6.0, 663.84], ["TopMetal2", 2151.12, 663.84],
    ["TopMetal2", 6.0, 753.84], ["TopMetal2", 2151.12, 753.84],
    ["TopMetal2", 6.0, 843.84], ["TopMetal2", 2151.12, 843.84],
    ["TopMetal2", 6.0, 933.84], ["TopMetal2", 2151.12, 933.84],
    ["TopMetal2", 6.0, 1023.84], ["TopMetal2", 2151.12, 1023.84],
    ["TopMetal2", 6.0, 1113.84], ["TopMetal2", 2151.12, 1113.84],
    ["TopMetal2", 6.0, 1203.84], ["TopMetal2", 2151.12, 1203.84],
    ["TopMetal2", 6.0, 1293.84], ["TopMetal2", 2151.12, 1293.84],
    ["TopMetal2", 6.0, 1383.84], ["TopMetal2", 2151.12, 1383.84],
    ["TopMetal2", 6.0, 1473.84], ["TopMetal2", 2151.12, 1473.84],
    ["TopMetal2", 6.0, 1563.84], ["TopMetal2", 2151.12, 1563.84],
    ["TopMetal2", 6.0, 1653.84], ["TopMetal2", 2151.12, 1653.84],
    ["TopMetal2", 6.0, 1743.84], ["TopMetal2", 2151.12, 1743.84],
    ["TopMetal2", 6.0, 1833.84], ["TopMetal2", 2151.12, 1833.84],
    ["TopMetal2", 6.0, 1923.84], ["TopMetal2", 2151.12, 1923.84],
    ["TopMetal2", 6.0, 2013.84], ["TopMetal2", 2151.12, 2013.84],
    ["TopMetal2", 6.0, 2103.84], ["TopMetal2", 2151.12, 2103.84],
    ["TopMetal2", 6.0, 2193.84], ["TopMetal2", 2151.12, 2193.84],
    ["TopMetal2", 6.0, 2283.84], ["TopMetal2", 2151.12, 2283.84],
    ["TopMetal2", 6.0, 2373.84], ["TopMetal2", 2151.12, 2373.84],
    ["TopMetal2", 6.0, 2463.84], ["TopMetal2", 2151.12, 2463.84],
    ["TopMetal2", 6.0, 2553.84], ["TopMetal2", 2151.12, 2553.84],
]

# The memory release as the kit set-up installs it, without the withdrawn shape
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/sram_2p_model.sv"]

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

# AXI4-Lite responses are OKAY or SLVERR, which differ in bit 1 alone
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

# The registers are 32-bit words, addressed by bits 11 to 2
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1 and 0 select nothing"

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

# min_resets from eight more random starts, seeds 2 to 9. The main run takes seed 1.
[[extra_bench]]
top = "tb_gadulka_sac"
files = [
    "tb/tb_gadulka_sac_pkg.sv",
    "tb/tb_gadulka_sac_if.sv",
    "tb/tb_frontend_pkg.sv",
    "tb/tb_axil_master_pkg.sv",
    "tb/tb_environment_pkg.sv",
    "tb/tb_scenario_player_pkg.sv",
    "tb/tb_directed_tests_pkg.sv",
    "tb/tb_clocks.sv",
    "tb/tb_axis_sink.sv",
    "tb/tb_watchdog.sv",
    "tb/tb_gadulka_sac.sv",
]
plusargs = [
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+2",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+3",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+4",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+5",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+6",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+7",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+8",
    "+test=min_resets +verilator+rand+reset+2 +verilator+seed+9",
]

# The lock counts past 2^24 - 1, one window at a time: 2^24 stamps at four a cycle take about 34 ms of
# simulated time, far too long for the main runs, which gate simulation repeats
[[extra_bench]]
top = "tb_gadulka_sac"
files = [
    "tb/tb_gadulka_sac_pkg.sv",
    "tb/tb_gadulka_sac_if.sv",
    "tb/tb_frontend_pkg.sv",
    "tb/tb_axil_master_pkg.sv",
    "tb/tb_environment_pkg.sv",
    "tb/tb_scenario_player_pkg.sv",
    "tb/tb_directed_tests_pkg.sv",
    "tb/tb_clocks.sv",
    "tb/tb_axis_sink.sv",
    "tb/tb_watchdog.sv",
    "tb/tb_gadulka_sac.sv",
]
plusargs = [
    "+test=lock_overflow_mono",
    "+test=lock_overflow_m1",
]

# Planted bugs, each of which one of the RTL's assertions must report. They have no labels, so each is
# named by its file and line.
[[fault]]
name = "anode3_reads_even"
patch = "tests/cases/faults/anode3_reads_even.patch"
command = "make bench-run BENCH_RUN=hazards"
says = "gadulka_sac.sv:540"

[[fault]]
name = "axil_bvalid_dropped"
patch = "tests/cases/faults/axil_bvalid_dropped.patch"
command = "make bench-run BENCH_RUN=stream_random"
says = "gsac_axil_regs.sv:878"

[[fault]]
name = "axil_rvalid_dropped"
patch = "tests/cases/faults/axil_rvalid_dropped.patch"
command = "make bench-run BENCH_RUN=stream_random"
says = "gsac_axil_regs.sv:880"

[[fault]]
name = "axil_read_during_write"
patch = "tests/cases/faults/axil_read_during_write.patch"
command = "make bench-run BENCH_RUN=axi_map"
says = "gsac_axil_regs.sv:884"

[[fault]]
name = "axil_ready_with_response"
patch = "tests/cases/faults/axil_ready_with_response.patch"
command = "make bench-run BENCH_RUN=axi_map"
says = "gsac_axil_regs.sv:886"

[[fault]]
name = "stream_write_binary"
patch = "tests/cases/faults/stream_write_binary.patch"
command = "make bench-run BENCH_RUN=hazards"
says = "gsac_stream_fifo.sv:407"

[[fault]]
name = "stream_read_binary"
patch = "tests/cases/faults/stream_read_binary.patch"
command = "make bench-run BENCH_RUN=hazards"
says = "gsac_stream_fifo.sv:410"

[[fault]]
name = "readout_ignores_flight"
patch = "tests/cases/faults/readout_ignores_flight.patch"
command = "make bench-run BENCH_RUN=stream_stall"
says = "gsac_stream_fifo.sv:418"

[[fault]]
name = "stream_tvalid_dropped"
patch = "tests/cases/faults/stream_tvalid_dropped.patch"
command = "make bench-run BENCH_RUN=stream_stall"
says = "gsac_stream_fifo.sv:422"
