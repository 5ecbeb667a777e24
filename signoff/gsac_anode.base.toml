# Gadulka-SAC anode partition: the sign-off configuration that the run at the 125 MHz grade and the
# timing run at the 115 MHz grade share. signoff/gsac_anode.toml and signoff/gsac_anode_115.toml
# include it, each with its own design file and modes.
[files]
synth = "build/gsac_anode/synth/gsac_anode.v"
def = "build/gsac_anode/final.def"
gds = "build/gsac_anode/final.gds"

# The partition's pins, their order and its outline are release 1.0's, judged against release 1.0's
# routed partition, which make rebuilds from that release's sources inside the nested rebuild of
# release 1.1.
[frozen]
start = "build/release-1.1/build/release-1.0/build/gsac_anode/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 places and routes the partition anew at the 125 MHz grade with the tapped clock tree of release 1.4, inside release 1.0's outline and pins"

# The memory release as the kit set-up installs it, without the withdrawn shape
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/sram_2p_model.sv"]

# Port budgets: every port faces a register of the top, which keeps 4.8 ns of the 7.74 ns that the
# 125 MHz grade leaves after uncertainty; the split is the specification's (section Release 2.0)
[[timing.port]]
name = ["*"]
input_ns = [0.1, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_2"
load_ff = 20.0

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

# min_resets from eight more random starts, seeds 2 to 9. The main run takes seed 1.
[[extra_bench]]
top = "tb_gadulka_sac"
files = [
    "rtl/gsac_sync.sv",
    "rtl/gsac_byte_register.sv",
    "rtl/gsac_event_counter.sv",
    "rtl/gsac_multiplier.sv",
    "rtl/gsac_divider.sv",
    "rtl/gsac_sqrt.sv",
    "rtl/gsac_landing.sv",
    "rtl/gsac_lock_tracker.sv",
    "rtl/gsac_lock_update.sv",
    "rtl/gsac_readout.sv",
    "rtl/gsac_stream_fifo.sv",
    "rtl/gsac_axil_regs.sv",
    "rtl/gadulka_sac.sv",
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

# Planted bugs, each of which one of the restored assertions must report, named by its file and line
[[fault]]
name = "bank_select_twice"
patch = "tests/cases/faults/bank_select_twice.patch"
command = "make bench-run BENCH_LEVEL=gsac_anode BENCH_RUN=hazards"
says = "gsac_bank.sv:284"

[[fault]]
name = "bank_collision_unforwarded"
patch = "tests/cases/faults/bank_collision_unforwarded.patch"
command = "make bench-run BENCH_LEVEL=gsac_anode BENCH_RUN=hazards"
says = "gsac_bank.sv:290"

[[fault]]
name = "readout_before_idle"
patch = "tests/cases/faults/readout_before_idle.patch"
command = "make bench-run BENCH_LEVEL=gsac_anode BENCH_RUN=push_fifo"
says = "gsac_anode.sv:259"

[[fault]]
name = "odd_bank_half_clear"
patch = "tests/cases/faults/odd_bank_half_clear.patch"
command = "make bench-run BENCH_LEVEL=gsac_anode BENCH_RUN=hazards"
says = "gsac_anode.sv:262"

[[fault]]
name = "commit_never_due"
patch = "tests/cases/faults/commit_never_due.patch"
command = "make bench-run BENCH_LEVEL=gsac_anode BENCH_RUN=hazards"
says = "gsac_convert.sv:157"
