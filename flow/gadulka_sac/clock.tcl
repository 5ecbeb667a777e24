# Top-level clock tree

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
stage_begin clock
load_top_corners scan_stitch slow
run_hook parasitics

# Buffer the ports. test_mode is held by case analysis, which port buffering skips, so its buffer
# goes in by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_port -net_name test_mode_buffered

# Build buffer trees for scan_en, test_mode and the resets, within the fanout limit
run_hook repair
repair_design -case_ports
detailed_placement

# Take the stream macros' clock pins off their clocks. The builder would put them on the partitions'
# tree, so they are hung on the register tree once it stands.
set sram_clocks {}
foreach macro [instances_of $sram_master] {
    foreach {pin clock} $sram_clock_pins {
        set iterm [$macro findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $clock} {
            error "[$macro getName]/$pin is not on $clock"
        }
        $iterm disconnect
        lappend sram_clocks [list $macro $pin $clock]
    }
}

# Build the trees of clk_core, clk_axi and clk_host. clk_core enters on the west edge and runs along
# the spine. The partitions' clock pins are balanced by the insertion delay of their timing views.
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Delay the root of the clk_axi tree until its registers are clocked with those of clk_core. Both
# clocks come from one source outside and are timed together, and the partitions' insertion delay
# makes the clk_core tree over 2 ns longer than the clk_axi tree would be alone. Left so, every path
# between the two domains needs that much hold delay, and the delay cells crowd the spine.
estimate_parasitics -placement
set core_pins [register_clock_pins clk_core $clock_sample]
set axi_pins [register_clock_pins clk_axi $clock_sample]
set target [lindex [clock_arrivals $core_pins clk_core slow] 0]
set delays 0
while {1} {
    set axi_arrival [lindex [clock_arrivals $axi_pins clk_axi slow] 0]
    if {$target - $axi_arrival < $axi_delay_step / 2 || $delays >= $axi_delay_limit} break
    set port [[ord::get_db_block] findBTerm clk_axi]
    set box [$port getBBox]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $axi_delay_cell \
        -location [list [um [expr {[$box xMin] - [dbu $axi_delay_inset]}]] [um [$box yMin]]] \
        -buffer_name clk_axi_delay_[incr delays] -net_name clk_axi_delay_net_$delays
    estimate_parasitics -placement
}
puts [format "== clk_axi delayed by %d cells: registers at %.3f ns, clk_core's at %.3f ns" $delays $axi_arrival $target]
if {$target - $axi_arrival >= $axi_delay_step} {
    error "clk_axi stays [format %.3f [expr {$target - $axi_arrival}]] ns ahead of clk_core after $delays cells"
}
detailed_placement

# Nets of a clock's own tree, through buffers only, with the input pins on each
proc tree_nets {clock} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::cts_buffers} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        lappend nets [list $net $loads]
    }
    return $nets
}

# Hang each stream macro clock pin on a net of its clock's own tree that drives buffers and registers
# alone and has room under the fanout limit. The net is the one whose arrival, with the wire to the
# pin, comes nearest the mean arrival at the registers around that port. The wire's delay is only
# guessed from its length, so the best few by that guess, near and anywhere, are tried and timed, and
# each um of wire counts against a net as a little time.
estimate_parasitics -placement
foreach entry $sram_clocks {
    lassign $entry macro pin clock
    set iterm [$macro findITerm $pin]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [registers_around $macro [dict get $sram_port_inputs $pin] [dict get $sram_port_outputs $pin]] \
        feeding capturing
    set target [lindex [clock_arrivals [concat $feeding $capturing] $clock slow] 0]
    set candidates {}
    foreach entry [tree_nets $clock] {
        lassign $entry net sinks
        if {![llength $sinks] || [llength $sinks] >= $cts_cluster_size} continue
        set plain 1
        foreach sink $sinks {
            set master [[$sink getInst] getMaster]
            set register [expr {[[$sink getMTerm] getName] eq "CLK" && ![$master isBlock] \
                && [$master getName] ne $clock_gate_master}]
            if {!$register && [$master getName] ni $cts_buffers} {
                set plain 0
            }
        }
        if {!$plain || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getBBox]
        set distance [um [expr {abs([$driver xMin] - $pin_x) + abs([$driver yMin] - $pin_y)}]]
        set sink [lindex $sinks 0]
        set sink_pin [string map {\\ {}} [[$sink getInst] getName]]/[[$sink getMTerm] getName]
        set at [lindex [clock_arrivals [get_pins $sink_pin] $clock slow] 0]
        if {$at eq "-"} continue
        lappend candidates [list [expr {abs($at + $sram_clock_wire_delay * $distance - $target)}] $net $distance]
    }
    if {![llength $candidates]} {
        error "no net of $clock has room for [$macro getName]/$pin"
    }
    set candidates [lsort -real -index 0 $candidates]
    set near [lmap candidate $candidates {
        if {[lindex $candidate 2] > $sram_clock_reach} continue
        set candidate
    }]
    set trials [lsort -unique [concat [lrange $near 0 $sram_clock_trials-1] [lrange $candidates 0 $sram_clock_trials-1]]]
    set best ""
    set sta_pin [get_pins [$macro getName]/$pin]
    foreach candidate $trials {
        lassign $candidate - net distance
        $iterm connect $net
        estimate_parasitics -placement
        set at [lindex [clock_arrivals $sta_pin $clock slow] 0]
        set slew [get_property $sta_pin slew_max]
        $iterm disconnect
        if {$at eq "-" || $slew > $sram_clock_max_slew} continue
        set score [expr {abs($at - $target) + $sram_clock_wire_penalty * $distance}]
        if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
            set best_offset [expr {abs($at - $target)}]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of $clock reaches [$macro getName]/$pin within [format %.2f $sram_clock_max_slew] ns of slew"
    }
    $iterm connect $best
    puts [format "== %s/%s on %s, %.1f um from its driver, %.3f ns off the registers' %.3f ns" \
        [$macro getName] $pin [$best getName] $best_distance $best_offset $target]
}

# Give a tree to every gated clock the builder left bare, because sign-off refuses a clock net
# without a buffer. A gate that clocks ten registers or fewer drives them straight.
set bare 0
foreach gate [instances_of $clock_gate_master] {
    set net [[$gate findITerm GCLK] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $cts_buffers} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $cts_small_buffer \
            -buffer_name clkbuf_bare_[$gate getId] -net_name clknet_bare_[$gate getId]
        incr bare
    }
}
puts "== $bare bare gated clocks buffered"
detailed_placement
check_placement

# Time the trees with propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_sram_clocks slow
report_partition_clocks slow
report_utilization
report_spine_utilization
report_stage_timing
save_stage
