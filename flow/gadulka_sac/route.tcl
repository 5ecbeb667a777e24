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
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        check_antennas -report_file $build/route.antenna.rpt
        error "antenna violations are left after $antenna_rounds rounds of repair"
    }
    repair_antennas $antenna_diode -ratio_margin [expr {$round < $antenna_rounds ? $antenna_margin : $antenna_block_margin}]
    global_connect
    detailed_placement
    check_placement
    detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}
detailed_route -check_only -output_drc $build/route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $build/route.antenna.rpt

save_stage
