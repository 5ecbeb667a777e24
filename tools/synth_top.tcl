# Top-level synthesis

# Words: top module, output folder, SDC, threads, hardened blocks, RTL files. The blocks are a list of
# {module liberty}; a liberty of "-" keeps the module a black box with the ports of its RTL.
lassign $argv top out sdc threads blocks
set sources [lrange $argv 5 end]
set kit build/kit
file mkdir $out $out/reports

set_thread_count $threads

# Read the kit: standard cells first (they set the units), then every macro of the memory release
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty {*}[lsort [glob $kit/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]]
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef

# Read the hardened blocks. A block with a Liberty view stands for its module, whose body is then not built.
set boxes {}
foreach {module liberty} $blocks {
    if {$liberty eq "-"} {
        lappend boxes $module
        puts "synth_top: $module is a black box with its RTL ports"
    } else {
        read_liberty $liberty
        puts "synth_top: $module from $liberty"
    }
}

# Clock gates come from the RTL's wrapper as slgcp_1; lgcp_1 has no test enable
set_dont_use sg13g2_lgcp_1

# Scan flops are swapped in by layout after the floorplan, one for one with plain flops
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}

# Latches have no scan twin and would leave holes in the chains
set_dont_use {sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# Three-state drivers, delay cells, a bus keeper and a diode
set_dont_use {sg13g2_ebufn_* sg13g2_einvn_*}
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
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
set box_options {}
foreach module $boxes {
    lappend box_options -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$box_options {*}$sources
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

# Count the top's own logic, without the hardened blocks and the macros
set block_masters [dict keys $blocks]
set own_cells 0
set own_area 0.0
set macro_cells 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $block_masters || [get_property $cell is_macro]} {
        incr macro_cells
        continue
    }
    incr own_cells
    set own_area [expr {$own_area + [get_property $cell area]}]
}
set summary [format "own cells %d, own area %.0f um2, blocks and macros %d" $own_cells $own_area $macro_cells]
set stream [open $out/reports/own_cells.txt w]
puts $stream $summary
close $stream
puts "synth_top: $summary"
