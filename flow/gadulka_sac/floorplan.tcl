# Top-level floorplan

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
stage_begin floorplan
load_top_stage setup

set block [ord::get_db_block]
set db [ord::get_db]

# Size the die from the partition's abstract: two partitions and the channel across, two partitions and
# the spine up. Both partition edges are whole sites and rows, so every edge falls on the grid.
set anode [$db findMaster $anode_master]
set anode_width [um [$anode getWidth]]
set anode_height [um [$anode getHeight]]
set channel_width [expr {$channel_sites * $site_width}]
set spine_height [expr {$spine_rows * $row_height}]
set sites [expr {int(ceil((2 * $anode_width + $channel_width) / $site_width - 1e-6))}]
set rows [expr {int(ceil((2 * $anode_height + $spine_height) / $row_height - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x $die_margin_x
set core_y $die_margin_y
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "== partition %.2f x %.2f um, channel %.2f um, spine %.2f um" $anode_width $anode_height \
    $channel_width $spine_height]
puts [format "== core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, aspect %.2f" \
    $core_width $core_height $rows $sites $die_width $die_height [expr {$die_height / $die_width}]]

# Make tracks on the cells' grid: 0.48 um across and 0.42 um along the rows on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Route signals on Metal1 to Metal5, clock nets from Metal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the partitions: anode 0 and 1 north in R0, anode 2 and 3 south mirrored (MX), so that every
# pin edge faces the spine. The anode number is the last digit of the instance name.
set anodes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $anode_master]]
if {[llength $anodes] != 4} {
    error "expected four instances of $anode_master, found [llength $anodes]"
}
set spine_bottom [expr {$core_y + $anode_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set east_x [expr {$core_x + $anode_width + $channel_width}]
set slots [list \
    [list $core_x $spine_top R0] \
    [list $east_x $spine_top R0] \
    [list $core_x $core_y MX] \
    [list $east_x $core_y MX]]
foreach partition $anodes {
    set index [string index [$partition getName] end]
    lassign [lindex $slots $index] x y orientation
    place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation -exact
    $partition setPlacementStatus FIRM
    set box [$partition getBBox]
    puts [format "== %s %s at %.2f %.2f to %.2f %.2f" [$partition getName] $orientation \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Find each north partition's pin region, the span of its signal pins along the spine
set pin_spans {}
foreach partition [lrange $anodes 0 1] {
    set low 1e9
    set high -1e9
    foreach iterm [$partition getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set low [expr {min($low, [um [$box xMin]])}]
        set high [expr {max($high, [um [$box xMax]])}]
    }
    lappend pin_spans [list [um [[$partition getBBox] xMin]] $low $high]
    puts [format "== %s pin region %.2f to %.2f um" [$partition getName] $low $high]
}

# Place the stream FIFO macros against the spine's north edge in R0, pins down, each at the west end of
# a north partition where no pin region faces the spine
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $sram_master]]
if {[llength $srams] != 2} {
    error "expected two instances of $sram_master, found [llength $srams]"
}
set sram_width [um [[$db findMaster $sram_master] getWidth]]
set sram_height [um [[$db findMaster $sram_master] getHeight]]
foreach sram $srams span $pin_spans {
    lassign $span x pin_low pin_high
    if {$x + $sram_width + $sram_halo_side > $pin_low} {
        error [format "%s at %.2f um would reach the pin region at %.2f um" [$sram getName] $x $pin_low]
    }
    set y [expr {$spine_top - $sram_height}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation R0 -exact
    $sram setPlacementStatus FIRM
    puts [format "== %s R0 at %.2f %.2f" [$sram getName] $x $y]
}

# Keep rows off the macros. The partitions' pin edges keep room to reach their pins, and the side halo
# clears the channel of rows, so that no cell lands in it.
cut_rows -halo_width_x $channel_halo -halo_width_y $partition_halo

# Find the pin stretches of the side edges: the spine, and on the west only below the macro at the west end
set west_low [expr {$spine_bottom + $partition_halo + $pin_edge_margin}]
set west_high [expr {$spine_top - $pin_edge_margin}]
set east_low $west_low
set east_high $west_high
foreach sram $srams {
    set box [$sram getBBox]
    if {[um [$box xMin]] < $core_x + $landing_reach} {
        set west_high [expr {min($west_high, [um [$box yMin]] - $sram_halo_pins - $pin_edge_margin)}]
    }
    if {[um [$box xMax]] > $die_width - $core_x - $pin_edge_margin} {
        set east_high [expr {min($east_high, [um [$box yMin]] - $sram_halo_pins - $pin_edge_margin)}]
    }
}

# Place the pins, each edge from its first group on: west from the north down in anode order,
# east from the north down, south across the channel's mouth
set pin_groups {
    left {
        anode0 {ts0_valid ts0_time[*]}
        anode1 {ts1_valid ts1_time[*]}
        anode2 {ts2_valid ts2_time[*]}
        anode3 {ts3_valid ts3_time[*]}
        push {push}
        core {clk_core rst_core_n}
    }
    right {
        axi {s_axil_*}
        axi_clock {clk_axi rst_axi_n}
        stream {m_axis_*}
        host_clock {clk_host rst_host_n}
    }
    bottom {
        test {test_mode scan_en scan_in[*] scan_out[*]}
    }
}
set stretches [dict create \
    left [list $west_high $west_low] \
    right [list $east_high $east_low] \
    bottom [list [expr {$core_x + $anode_width}] [expr {$core_x + $anode_width + $channel_width}]]]
set pin_count 0
dict for {edge groups} $pin_groups {
    set edge_names {}
    dict for {group patterns} $groups {
        set names [lmap port [get_ports $patterns] {get_full_name $port}]
        dict set edge_names $group $names
        incr pin_count [llength $names]
    }
    set total [tcl::mathop::+ {*}[lmap {group names} $edge_names {llength $names}]]
    lassign [dict get $stretches $edge] start end
    set length [expr {$end - $start}]
    dict for {group names} $edge_names {
        set stop [expr {$start + $length * [llength $names] / $total}]
        set low [expr {min($start, $stop)}]
        set high [expr {max($start, $stop)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $low $high]
        set_io_pin_constraint -pin_names $names -group
        puts [format "== pins %s: %d on %s %.1f to %.1f um" $group [llength $names] $edge $low $high]
        set start $stop
    }
}
if {$pin_count != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pin groups hold $pin_count ports, the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}
place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_south -corner_avoidance $pin_edge_margin

# Put every signal pin where release 1.1's top has it. The chip's floorplan and the top's abstract keep
# those pins, and the pin placer follows the netlist, which the later RTL changed (117 pins moved in run
# dev3).
set handle [open $frozen_pins_def]
set text [read $handle]
close $handle
regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
set copied 0
foreach {- name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;} $pins_text] {
    if {$orient ne "N"} {
        error "pin $name of the frozen top stands in orientation $orient"
    }
    place_pin -pin_name [string map {\\ {}} $name] -layer $layer \
        -location [list [um [expr {$x + ($x0 + $x1) / 2}]] [um [expr {$y + ($y0 + $y1) / 2}]]] \
        -pin_size [list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
    incr copied
}
if {$copied != $pin_count} {
    error "$copied pins copied from $frozen_pins_def, the design has $pin_count"
}
puts "== pins: $copied placed as in $frozen_pins_def"

# Keep the landing registers within reach of the west pins: a region at the west end of the spine,
# below any macro there
set landing_box [list $core_x [expr {$spine_bottom + $partition_halo}] [expr {$landing_reach}] \
    [expr {$spine_top - $partition_halo}]]
foreach sram $srams {
    set box [$sram getBBox]
    if {[um [$box xMin]] < [lindex $landing_box 2]} {
        lset landing_box 3 [expr {min([lindex $landing_box 3], [um [$box yMin]] - $sram_halo_pins)}]
    }
}
set region [odb::dbRegion_create $block landing]
odb::dbBox_create $region {*}[lmap value $landing_box {dbu $value}]
set group [odb::dbGroup_create $region landing]
set landing 0
foreach inst [$block getInsts] {
    if {[string match $landing_pattern [$inst getName]]} {
        $group addInst $inst
        incr landing
    }
}
if {!$landing} {
    error "no instance matches $landing_pattern"
}
puts [format "== landing: %d instances in %.2f %.2f to %.2f %.2f" $landing {*}$landing_box]

report_utilization
report_spine_utilization
save_stage
