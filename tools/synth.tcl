# Partition synthesis

# Words: top module, output folder, SDC, threads, RTL files
lassign $argv top out sdc threads
set sources [lrange $argv 4 end]
set kit build/kit
file mkdir $out $out/reports

set_thread_count $threads

# Read the kit: standard cells first (they set the units), then every macro of the memory release.
# The withdrawn 1,024 x 32 shape is not installed, so an instance of it ends the run as an unknown module.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty {*}[lsort [glob $kit/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]]
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef

# Clock gates come from the RTL's wrapper as slgcp_1; lgcp_1 has no test enable
set_dont_use sg13g2_lgcp_1

# Scan flops are swapped in by layout after the floorplan, one for one with plain flops
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Latches have no scan twin and would leave holes in the chains
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Three-state drivers: the partition has no shared bus
set_dont_use {sg13g2_ebufn_* sg13g2_einvn_*}

# Delay cells are kept for hold repair in layout, and are too slow for logic
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# A bus keeper and a diode, not logic
set_dont_use {sg13g2_sighold sg13g2_antennanp}

# Tie cells
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep registers as the RTL names them, so that the register-by-register checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the SRAM wrapper, so that the macro and its tied pins stay one module
set_keep_hierarchy gsac_sram_2p

# Read and constrain
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints/$top $sdc

# Build
synthesize -stages $out/stages

# Write
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
