# Top-level metal-only ECO: the spliced layout, checked, timed and written

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
stage_begin eco_metal_final
set ::clock_tree_built 1

# Spares still free must lie within this distance of every placed function cell (um)
set spare_radius 100

# The spliced layout, with the timing views of both corners
read_kit_corners $repair_corners
foreach corner $repair_corners {
    set view [lindex [dict get $::corner_views $corner] 0]
    read_liberty -corner $corner $::anode_views/${::anode_master}_$view.lib
}
read_lef $::kit/lef/sg13g2_tech.lef
read_lef $::kit/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $::kit/lef/RM_IHPSG13_*.lef]] {
    read_lef $lef
}
read_lef $anode_lef
read_def [stage_file eco_metal spliced.def]
read_constraints
set block [ord::get_db_block]
run_hook parasitics
set_propagated_clock [all_clocks]
add_sram_hold_margin

# Routing and antenna checks of the whole layout
detailed_route -check_only -output_drc [stage_file eco_metal final_drc.rpt] -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5
set antenna_violations [check_antennas -report_file [stage_file eco_metal final_antenna.rpt]]

# Spares by type, used and free, and the fewest free spares within reach of a function cell
proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match spare_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc is_function {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        return 0
    }
    if {[string match sg13g2_decap* [$master getName]] || [string match sg13g2_fill* [$master getName]]} {
        return 0
    }
    return [expr {![string match spare_* [$inst getName]] || ![is_free_spare $inst]}]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free [dict create]
set used [dict create]
set bins [dict create]
set reach [dbu $spare_radius]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match *tie* $master]} continue
    if {[is_free_spare $inst]} {
        dict incr free $master
        lassign [center $inst] x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
    } else {
        dict incr used $master
        dict incr free $master 0
    }
}
set worst Inf
set worst_cell ""
set reach2 [expr {double($reach) * $reach}]
foreach inst [$block getInsts] {
    if {![is_function $inst]} continue
    lassign [center $inst] x y
    set count 0
    for {set bx [expr {$x / $reach - 1}]} {$bx <= $x / $reach + 1} {incr bx} {
        for {set by [expr {$y / $reach - 1}]} {$by <= $y / $reach + 1} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach point [dict get $bins $bx,$by] {
                lassign $point px py
                if {($px - $x) * double($px - $x) + ($py - $y) * double($py - $y) <= $reach2} {
                    incr count
                }
            }
        }
    }
    if {$count < $worst} {
        set worst $count
        set worst_cell [$inst getName]
    }
}

# Time the extracted layout at both corners, and each new net's worst paths
extract_parasitics -for_timing -ext_model_file $rcx_rules
set new_nets [lsort [lmap net [$block getNets] {expr {[string match eco12_* [$net getName]] ? [$net getName] : [continue]}}]]
set lines {}
lappend lines "Spares by type (used, left):"
foreach master [lsort [dict keys $free]] {
    lappend lines [format "  %-16s %3d %4d" $master [expr {[dict exists $used $master] ? [dict get $used $master] : 0}] \
        [dict get $free $master]]
}
lappend lines "Fewest free spares within $spare_radius um of a function cell: $worst (at $worst_cell)"
lappend lines "Antenna violations: $antenna_violations"
foreach corner $repair_corners {
    lappend lines [format "Slack at %s: setup %.3f ns, hold %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
lappend lines "New nets, worst slack through each (ns): setup slow, setup fast, hold slow, hold fast"
foreach name $new_nets {
    set slacks {}
    foreach delay {max min} {
        foreach corner $repair_corners {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -through [get_nets $name]] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
        }
    }
    lappend lines [format "  %-28s %s" $name [join $slacks "  "]]
}
set handle [open [stage_file eco_metal report.rpt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# The ECO's layout is the level's final layout, which GDS, views and sign-off read
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_spef $build/final.spef
report_stage_timing
foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> [stage_file eco_metal timing.rpt]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> [stage_file eco_metal timing.rpt]
}
