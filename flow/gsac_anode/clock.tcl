# Anode partition clock tree

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
source flow/clock_tap.tcl
stage_begin clock
load_stage scan_stitch $repair_corners
source_hook anode_parasitics
source_hook anode_repair
set block [ord::get_db_block]

# Buffer the ports
buffer_ports -buffer_cell $port_buffer
detailed_placement

# Regions of logic: the east column beside the macros, and each band between macro rows
set macro_east 0
set macro_rows {}
foreach macro [instances_of $sram_master] {
    set box [$macro getBBox]
    set macro_east [expr {max($macro_east, [$box xMax])}]
    lappend macro_rows [list [$box yMin] [$box yMax]]
}
set macro_rows [lsort -integer -index 0 $macro_rows]
set bands {}
foreach lower [lrange $macro_rows 0 end-1] upper [lrange $macro_rows 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > [dbu $clock_band_height]} {
        lappend bands [list [lindex $lower 1] [lindex $upper 0]]
    }
}
puts [format "== regions: east column from %.2f um, bands %s" [um $macro_east] \
    [join [lmap band $bands {format "%.2f-%.2f um" [um [lindex $band 0]] [um [lindex $band 1]]}] ", "]]

proc region_of {iterm} {
    lassign [pin_center $iterm] x y
    if {$x >= $::macro_east} {
        return east
    }
    set best ""
    foreach band $::bands {
        lassign $band y0 y1
        set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best band_[expr {[lsearch $::bands $band] + 1}]
            set best_distance $distance
        }
    }
    return $best
}

# Clone each clock gate whose registers lie in more than one region. The clone takes the gate's
# functional and test enables, and the registers of its region; the gate keeps its largest region.
set clones 0
foreach gate [instances_of $clock_gate_master] {
    set output [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [region_of $iterm] $iterm
        }
    }
    set sizes [lsort -integer -decreasing -index 1 [lmap region [dict keys $groups] {
        list $region [llength [dict get $groups $region]]}]]
    foreach entry [lrange $sizes 1 end] {
        lassign $entry region count
        if {$count < $clock_clone_min} continue
        set name [$gate getName]_$region
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {GATE SCE CLK} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_gclk]
        [$clone findITerm GCLK] connect $net
        foreach iterm [dict get $groups $region] {
            move_pin $iterm $net
        }
        $clone setLocation {*}[$gate getLocation]
        $clone setPlacementStatus PLACED
        incr clones
        puts "== clone $name: $count of the gate's [llength [$output getITerms]] registers lie in $region"
    }
}
puts "== $clones clock gates cloned"

# Move each gate to the middle of the registers that it clocks
foreach gate [instances_of $clock_gate_master] {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [pin_center $iterm]
        }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
}
detailed_placement

# Build the trees behind the gates, then take out each root buffer that only repeats its gate, so
# that a gated branch is one level shorter and can be tapped later in the tree. The builder sizes every
# cell of its trees, those built before included, to the strongest buffer that it may use, whatever
# the lists say: with sg13g2_buf_16 free it put 574 of them in the trees, and the clock group took
# 6.19 mW at sign-off (run dev2). The larger buffers are barred while trees are built.
set_cts_config -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance
set gates [instances_of $clock_gate_master]
set_dont_use $cts_tree_dont_use
clock_tree_synthesis -buf_list $cts_gated_buffers -root_buf $cts_small_buffer -max_skew $cts_gated_skew \
    -clk_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
unset_dont_use $cts_tree_dont_use
set collapsed 0
foreach gate $gates {
    incr collapsed [collapse_gate_root $gate $clock_gate_loads]
}
puts "== $collapsed gated root buffers taken out"

# Give a buffer to every gated clock the builder left bare, since sign-off refuses a clock net
# without one. A gate that clocks ten registers or fewer drives them straight.
set bare 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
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

# The rest of the tree by the tapping rule
set root_net [[$block findBTerm clk_core] getNet]
set tree [tapped_tree clk_core $root_net]
tap_tree clk_core $root_net $tree clk_core $repair_corners

# An SRAM clock pin loads the net that it is tapped from far more than a register does. Two pins of
# u_bank_odd.g_macro[0] on a free group's leaf of sg13g2_buf_2 came to 0.172 ns of slew at typical in
# run anode-2.0-dev2, against the specification's 150 ps, so a buffer that drives an SRAM clock pin is
# made at least the macro clock driver, as at the top.
set strong [[ord::get_db] findMaster $macro_clock_driver]
set least [regexp -inline {\d+$} $macro_clock_driver]
set resized 0
foreach macro [instances_of $sram_master] {
    foreach pin {A_CLK B_CLK} {
        set driver [[[$macro findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < $least} {
            $inst swapMaster $strong
            puts "== [$inst getName] drives [$macro getName]/$pin: $master made $macro_clock_driver"
            incr resized
        }
    }
}
puts "== $resized drivers of SRAM clock pins resized"
detailed_placement
check_placement

# Time the tree with propagated clocks
estimate_parasitics -placement
report_clock_skew -digits 3
report_macro_clocks $sram_master $repair_corners
report_utilization
report_stage_timing
save_stage
