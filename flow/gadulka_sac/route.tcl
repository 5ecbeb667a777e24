# Top-level routing

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
stage_begin route
set ::clock_tree_built 1
load_top_corners repair $repair_corners
run_hook parasitics
set_propagated_clock [all_clocks]
add_sram_hold_margin
source_hook trunk

# Place a diode near a point, outside a partition's halo; detailed placement legalizes it. The
# trunk's nets into the partition clock pins are dont_touch, and take their diodes too.
proc add_diode {net name x y} {
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::antenna_diode] $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

# Protect the partitions' pins. An abstract may carry no antenna values, and then the router can't see
# a long wire into a partition input or out of a partition output. A diode goes beside each partition
# input, outside the halo, and beside each gate that a partition drives.
set diode_height [[[ord::get_db] findMaster $antenna_diode] getHeight]
set inputs 0
set gates 0
foreach partition [instances_of $anode_master] {
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - [dbu $partition_halo] - $diode_height}]
            } else {
                set y [expr {[$box yMax] + [dbu $partition_halo]}]
            }
            add_diode $net partition_diode_[incr inputs] $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                lassign [$inst getLocation] x y
                add_diode $net gate_diode_[incr gates] $x $y
            }
        }
    }
}
puts "== diodes: $inputs at partition inputs, $gates at gates the partitions drive"
global_connect
detailed_placement
check_placement

# Keep signal wires off the die's margins round the partitions and out of the channel between the north
# partitions, where the chip's supply ring and straps run. The south channel stays open for the test
# pins on the bottom edge. A scan net from the spine took a 4 mm detour round u_anode3 along the bottom
# margin in run dev6 and broke the slew limit at sign-off.
set die [[ord::get_db_block] getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set xs0 {}
set ys0 {}
set xs1 {}
set ys1 {}
foreach partition [instances_of $anode_master] {
    set box [$partition getBBox]
    lappend xs0 [$box xMin]
    lappend ys0 [$box yMin]
    lappend xs1 [$box xMax]
    lappend ys1 [$box yMax]
}
lassign [list [tcl::mathfunc::min {*}$xs0] [tcl::mathfunc::min {*}$ys0] [tcl::mathfunc::max {*}$xs1] \
    [tcl::mathfunc::max {*}$ys1]] outer_x0 outer_y0 outer_x1 outer_y1
set west_x1 {}
set east_x0 {}
set south_y1 {}
set north_y0 {}
foreach partition [instances_of $anode_master] {
    set box [$partition getBBox]
    if {[$box xMin] == $outer_x0} {
        lappend west_x1 [$box xMax]
    } else {
        lappend east_x0 [$box xMin]
    }
    if {[$box yMin] == $outer_y0} {
        lappend south_y1 [$box yMax]
    } else {
        lappend north_y0 [$box yMin]
    }
}
set channel_x0 [tcl::mathfunc::max {*}$west_x1]
set channel_x1 [tcl::mathfunc::min {*}$east_x0]
set spine_y0 [tcl::mathfunc::max {*}$south_y1]
set spine_y1 [tcl::mathfunc::min {*}$north_y0]
set margins [list \
    [list $die_x0 $die_y0 $channel_x0 $outer_y0] [list $channel_x1 $die_y0 $die_x1 $outer_y0] \
    [list $die_x0 $outer_y1 $die_x1 $die_y1] \
    [list $die_x0 $die_y0 $outer_x0 $spine_y0] [list $die_x0 $spine_y1 $outer_x0 $die_y1] \
    [list $outer_x1 $die_y0 $die_x1 $spine_y0] [list $outer_x1 $spine_y1 $die_x1 $die_y1] \
    [list $channel_x0 $spine_y1 $channel_x1 $outer_y1]]
set margin_obstructions {}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach box $margins {
        lappend margin_obstructions [odb::dbObstruction_create [ord::get_db_block] $layer {*}$box]
    }
}
puts [format "== margins kept clear: channel %.2f to %.2f um, partitions' outer edge %.2f %.2f %.2f %.2f um" \
    [um $channel_x0] [um $channel_x1] [um $outer_x0] [um $outer_y0] [um $outer_x1] [um $outer_y1]]

# Route globally with less room on the crowded lower layers. Metal1 and Metal2 carry most pin
# access, and the cut on every layer brings the tracks of the cells' grid closer to what detailed
# routing finds.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global

# Repair on the global routes
run_hook repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_means {clk_core clk_axi} $repair_corners
report_sram_clocks $repair_corners
report_stage_timing repaired

# Stop before detailed routing unless timing is nearly met on the global routes
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $route_setup_limit || $hold_slack < $route_setup_limit} {
    error [format "global routes miss timing: setup %.3f ns, hold %.3f ns, limit %.3f ns" \
        $setup_slack $hold_slack $route_setup_limit]
}

# Repair antennas on the global routes
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_placement
check_placement
global_route -end_incremental

# Route in detail on Metal1 to Metal5; TopMetal1 and TopMetal2 carry only the grid
detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Repair on the extracted routes
run_hook routed

# Repair the antennas that detailed routing left. Its own repair is skipped while a route does not
# close, and at a few partition pins the wire's last jog lands beside the pin, against the abstract's
# obstruction there. The last round takes the smaller margin at which the repair can bridge a wire
# into a partition where no row near the wire has room for a diode (one net in run dev2).
#
# The tie nets shared by the stream macros' unused pins are dont_touch, which keeps a diode off them, so
# they are released while antennas are repaired (one such net crossed the limit in run dev4).
set tie_nets {}
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net isDoNotTouch] && $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        check_antennas -report_file $build/route.antenna.rpt

# Take the margins' obstructions out again, so that the abstract and the DEF carry only the layout's own
foreach obstruction $margin_obstructions {
    odb::dbObstruction_destroy $obstruction
}
        error "antenna violations are left after $antenna_rounds rounds of repair"
    }
    repair_antennas $antenna_diode -ratio_margin [expr {$round < $antenna_rounds ? $antenna_margin : $antenna_block_margin}]
    global_connect
    detailed_placement
    check_placement
    detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
detailed_route -check_only -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $build/route.antenna.rpt

# Take the margins' obstructions out again, so that the abstract and the DEF carry only the layout's own
foreach obstruction $margin_obstructions {
    odb::dbObstruction_destroy $obstruction
}

save_stage
