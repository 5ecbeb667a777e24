# Anode partition clock tree

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin clock
load_stage scan_stitch
source_hook anode_parasitics
source_hook anode_repair

# Buffer the ports
buffer_ports -buffer_cell $port_buffer
detailed_placement

# Build the tree of clk_core
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
source_hook anode_clock_tree

# Give a tree to every gated clock the builder left bare. A gate that clocks ten registers or
# fewer drives them straight, and sign-off refuses a clock net without a buffer.
set bare 0
foreach gate [instances_of $clock_gate_master] {
    set net [[$gate findITerm GCLK] getNet]
    set drives_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $cts_buffers} {
            set drives_buffer 1
        }
    }
    if {!$drives_buffer} {
        insert_buffer -net [$net getName] -buffer_cell $cts_small_buffer \
            -buffer_name clkbuf_bare_[$gate getId] -net_name clknet_bare_[$gate getId]
        incr bare
    }
}
puts "== $bare bare gated clocks buffered"
detailed_placement
check_placement

# Time the tree with propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_macro_clocks $sram_master
report_utilization
report_stage_timing
save_stage
