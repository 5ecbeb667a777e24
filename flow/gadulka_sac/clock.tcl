# Top-level clock trees

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
source flow/gadulka_sac/clock_lib.tcl
source flow/clock_tap.tcl
stage_begin clock
load_top_corners scan_stitch $repair_corners
run_hook parasitics
set block [ord::get_db_block]

# Buffer the ports. test_mode is held by case analysis, which port buffering skips, so its buffer
# goes in by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_port -net_name test_mode_buffered

# Build buffer trees for scan_en, test_mode and the resets, within the fanout limit
run_hook repair
repair_design -case_ports
detailed_placement

# Sinks of clk_core: the four partition clock pins and everything else
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set partition_pins {}
set core_sinks {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $anode_master} {
        lappend partition_pins $iterm
    } else {
        lappend core_sinks $iterm
    }
}
if {[llength $partition_pins] != 4} {
    error "clk_core reaches [llength $partition_pins] partition clock pins, not 4"
}
puts "== clk_core: [llength $partition_pins] partition clock pins, [llength $core_sinks] other sinks"

# Pair the partition pins west and east; each pair shares one column, north and south of the spine
set pairs {}
foreach iterm $partition_pins {
    lassign [pin_center $iterm] x y
    dict lappend pairs $x $iterm
}
if {[dict size $pairs] != 2} {
    error "the partition clock pins stand in [dict size $pairs] columns, not 2"
}
lassign [lsort -integer [dict keys $pairs]] west_x east_x
set junctions {}
foreach x [list $west_x $east_x] side {west east} {
    set ys [lmap iterm [dict get $pairs $x] {lindex [pin_center $iterm] 1}]
    dict set junctions $side [list $x [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The trunk runs along the spine's strip below the stream macros, from the port to a branch point
# midway between the pin columns. Equal legs from there reach a junction between the pins of each
# pair, so all four pins see the same cells and lengths of wire.
lassign [spine_box] spine_x0 spine_y0 spine_x1 spine_y1
set macro_bottom $spine_y1
foreach macro [instances_of $sram_master] {
    set macro_bottom [expr {min($macro_bottom, [[$macro getBBox] yMin] - [dbu $sram_halo_pins])}]
}
set trunk_y [expr {($spine_y0 + $macro_bottom) / 2}]
set branch_x [expr {($west_x + $east_x) / 2}]
lassign [pin_center $port] port_x port_y
set start [list [expr {$spine_x0 + [dbu $trunk_port_inset]}] $port_y]
set main_path [list $start [list [lindex $start 0] $trunk_y] [list $branch_x $trunk_y]]
puts [format "== trunk: along y %.1f um, branch point at x %.1f um, pin columns at %.1f and %.1f um" \
    [um $trunk_y] [um $branch_x] [um $west_x] [um $east_x]]

# Cut clk_core from its sinks, then build the trunk: the port buffer, repeaters along the main
# path, the branch buffer, a leg to each junction, and the junction buffers that drive the pins
foreach iterm [concat $partition_pins $core_sinks] {
    $iterm disconnect
}
set net $port_net
set points [concat [list $start] [path_points $main_path [dbu $trunk_segment]]]
set index 0
foreach point $points {
    incr index
    if {$index == 1} {
        set name clk_core_trunk_port
    } elseif {$index == [llength $points]} {
        set name clk_core_trunk_branch
    } else {
        set name clk_core_trunk_main_[expr {$index - 1}]
    }
    set net [add_repeater $name $trunk_buffer $net $point]
}
set branch_net $net
set tap_nets {}
foreach side {west east} {
    lassign [dict get $junctions $side] junction_x junction_y
    set leg [list [list $branch_x $trunk_y] [list $junction_x $trunk_y] [list $junction_x $junction_y]]
    set net $branch_net
    set points [path_points $leg [dbu $trunk_segment]]
    set index 0
    foreach point $points {
        incr index
        if {$index == [llength $points]} {
            dict set tap_nets $side $net
            set net [add_repeater clk_core_trunk_${side}_junction $trunk_buffer $net $point]
        } else {
            set net [add_repeater clk_core_trunk_${side}_leg_$index $trunk_buffer $net $point]
        }
    }
    foreach iterm [dict get $pairs [expr {$side eq "west" ? $west_x : $east_x}]] {
        $iterm connect $net
    }
}
puts "== trunk: [llength $::trunk_cells] cells, [llength $::trunk_nets] nets"

# Tap each half of the top's clk_core sinks from its leg, beside the junction. The halves divide at
# the branch point.
set roots {}
foreach side {west east} {
    lassign [dict get $junctions $side] junction_x junction_y
    set root [add_repeater clk_core_tap_${side} $tap_buffer [dict get $tap_nets $side] \
        [list [expr {$junction_x + [dbu $tap_offset]}] $junction_y] 0]
    dict set roots $side $root
}
# A clock gate goes with its registers, where the step below moves it. Placed by its enable's logic,
# the gate of an echo counter stood 1,100 um east of its registers in run top-2.1-dev1, and the east
# tree's reach to it delayed every east register by about 1 ns.
foreach iterm $core_sinks {
    lassign [pin_center $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_master} {
        set xs {}
        foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend xs [lindex [pin_center $sink] 0]
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        }
    }
    $iterm connect [dict get $roots [expr {$x < $branch_x ? "west" : "east"}]]
}
foreach side {west east} {
    puts "== local tree $side: [llength [[dict get $roots $side] getITerms]] pins on [[dict get $roots $side] getName]"
}
detailed_placement
set_dont_touch [concat $::trunk_cells $::trunk_nets]
source_hook trunk

# Move each clock gate to the middle of the registers that it clocks. Placed by its enable's logic,
# the capture gate of clk_host stood 1,000 um from half its registers, and its branch took 2 ns, which
# the builder then added to every other branch of clk_host.
set moved 0
foreach gate [instances_of $clock_gate_master] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [pin_center $iterm]
        }
    }
    if {[llength $points] < 2} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    incr moved
}
detailed_placement
puts "== $moved clock gates moved to their registers"

# Build the trees behind the clock gates first, and take out each root buffer that only repeats its
# gate. The builder sizes every cell of a tree, the gated ones built before included, to the
# strongest buffer that it may use, whatever the lists say: with sg13g2_buf_16 free it put 680 of
# them in the trees, and the clock group took 4.58 mW at sign-off (run dev1) against release 1.2's
# 3.78 mW. The larger buffers are barred while the trees are built, and the leaves drive eight pins
# at most.
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
set gates {}
foreach gate [instances_of $clock_gate_master] {
    if {[[$gate findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $gate
    }
}
set_dont_use $cts_tree_dont_use
clock_tree_synthesis -buf_list $cts_gated_buffers -root_buf $cts_small_buffer -max_skew $cts_max_skew \
    -clk_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
unset_dont_use $cts_tree_dont_use
# Only the gates of the clk_core local trees lose their root buffers. clk_axi and clk_host keep the
# builder's balance, and shorter gated branches there took 0.12 mW more of delay-only buffers (run dev2).
set local_nets [lmap side {west east} {[dict get $roots $side] getName}]
set collapsed 0
foreach gate $gates {
    if {[[[$gate findITerm CLK] getNet] getName] in $local_nets} {
        incr collapsed [collapse_gate_root $gate $clock_gate_loads]
    }
}
puts "== $collapsed gated root buffers taken out"

# Give a tree to every gated clock the builder left bare, because sign-off refuses a clock net
# without a buffer. A gate that clocks ten registers or fewer drives them straight.
set bare 0
foreach gate [instances_of $clock_gate_master] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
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

# clk_axi and clk_host on trees of their own, as at release 1.3
set_dont_use $cts_tree_dont_use
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
clock_tree_synthesis -buf_list $cts_local_buffers -root_buf $cts_local_root_buffer -max_skew $cts_max_skew \
    -no_tree_balance -clk_nets {clk_axi clk_host}
unset_dont_use $cts_tree_dont_use

# Each local tree of clk_core by the partition's tapping rule, its free registers in groups along the
# spine. Both trees are built before either is tapped, because the builder would size a tapped tree's
# buffers again.
proc region_of {iterm} {
    return spine
}
set trees {}
foreach side {west east} {
    dict set trees $side [tapped_tree clk_core_$side [dict get $roots $side]]
}

# The registers that capture the partitions' outputs and the time stamp and push pins hold those
# paths at fast, where a partition port may take no hold delay cell and a late landing register
# puts one on every pin it captures. Each branch that holds such a register, a gate's or a free
# group's, is aimed ahead of the tree's mean by the boundary lead, as the macro clock pins are.
set boundary_starts [concat [get_pins -of_objects [get_cells -filter "ref_name == $anode_master"] -filter "direction == output"] \
    [get_ports $boundary_input_ports]]
set boundary_registers {}
foreach cell [get_fanout -from $boundary_starts -endpoints_only -only_cells] {
    dict set boundary_registers [get_full_name $cell] 1
}
foreach side {west east} {
    lassign [dict get $trees $side] branches free_nets
    set led 0
    foreach name [dict keys $branches] {
        if {[dict exists $branches $name reference]} continue
        foreach pin [dict get $branches $name sinks] {
            if {[dict exists $boundary_registers [get_full_name [get_cells -of_objects $pin]]]} {
                dict set branches $name lead $boundary_lead
                incr led
                break
            }
        }
    }
    dict set trees $side [list $branches $free_nets]
    puts "== clk_core_$side: $led of [dict size $branches] branches aimed ahead by the boundary lead"
}
foreach side {west east} {
    tap_tree clk_core_$side [dict get $roots $side] [dict get $trees $side] clk_core $repair_corners
}

# A stream macro's clock pin loads the net that it is tapped from far more than a register does. A
# leaf of a free group's tree that took one in run top-2.0-dev2 gave its two registers 169 ps of
# slew at typical, against the sign-off's 150 ps, so a buffer that drives a macro clock pin is made
# at least the macro clock driver.
set strong [[ord::get_db] findMaster $macro_clock_driver]
set resized 0
foreach macro [instances_of $sram_master] {
    foreach {pin clock} $sram_clock_pins {
        if {$clock ne "clk_core"} continue
        set net [[$macro findITerm $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < [regexp -inline {\d+$} $macro_clock_driver]} {
            $inst swapMaster $strong
            puts "== [$inst getName] drives [$macro getName]/$pin: $master made $macro_clock_driver"
            incr resized
        }
    }
}
puts "== $resized drivers of macro clock pins resized"
estimate_parasitics -placement
report_trunk $repair_corners

# Delay each local tree at its root until its registers are clocked with the partition registers,
# the partition pins' arrival plus the insertion delay of the partition's timing view, at slow and
# at fast
set partition_target {}
foreach corner $repair_corners {
    dict set partition_target $corner [expr {[partition_register_arrival $partition_pins $corner] \
        + [dict get $trunk_extraction_offset $corner] - [dict get $local_align_lead $corner]}]
    puts [format "== local trees aimed at %.3f ns (%s): the partition registers, %+.3f ns for the trunk's extraction, %.3f ns ahead" \
        [dict get $partition_target $corner] $corner [dict get $trunk_extraction_offset $corner] [dict get $local_align_lead $corner]]
}

# Tap each local tree from the latest net of the trunk, on the way from the port to its junction, at
# which its registers come no later than the partition registers at either corner. The new partition
# takes about 1 ns less than release 1.3's, so the local trees no longer fit below the junction.
foreach side {west east} {
    set tap [$block findInst clk_core_tap_$side]
    set input [$tap findITerm A]
    set sinks [tree_register_pins [dict get $roots $side] $clock_sample]
    set ways {}
    for {set net [$input getNet]} {[$net getFirstOutput] ne "NULL"} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]} {
        lappend ways $net
    }
    set best ""
    foreach net $ways {
        set previous [$input getNet]
        $previous setDoNotTouch 0
        $net setDoNotTouch 0
        move_pin $input $net
        $previous setDoNotTouch 1
        $net setDoNotTouch 1
        estimate_parasitics -placement
        set fits 1
        foreach corner $repair_corners {
            if {[lindex [clock_arrivals $sinks clk_core $corner] 0] > [dict get $partition_target $corner]} {
                set fits 0
            }
        }
        if {$fits} {
            set best $net
            break
        }
    }
    if {$best eq ""} {
        error "no net of the trunk taps the $side local tree in time"
    }
    puts "== local tree $side tapped from [$best getName]"
    align_root clk_core_tap_${side} clk_core $sinks $partition_target $local_delay_cells
}
set_dont_touch {clk_core_tap_west clk_core_tap_east}

# Delay the root of clk_axi until its registers are clocked with the clk_core registers that they
# exchange data with, by the fewest cells that reach them. The estimate here puts clk_axi's registers
# later against those registers than the sign-off's extraction does, so the target carries that offset.
set axi_pins [register_clock_pins clk_axi]
set partners [exchange_partners $axi_pins clk_core]
set axi_target {}
foreach corner $repair_corners {
    dict set axi_target $corner [expr {[lindex [clock_arrivals $partners clk_core $corner] 0] \
        + [dict get $axi_align_offset $corner]}]
}
align_root clk_axi clk_axi $axi_pins $axi_target $axi_delay_cells
detailed_placement

detailed_placement
check_placement

# Time the trees with propagated clocks
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_trunk $repair_corners
report_clock_means {clk_core clk_axi clk_host} $repair_corners
report_sram_clocks $repair_corners
report_utilization
report_spine_utilization
report_stage_timing
save_stage
