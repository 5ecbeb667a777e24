# Layout flow library

set ::kit build/kit
set ::rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

proc stage_begin {name} {
    set ::stage $name
    set ::stage_start [clock seconds]
    puts "== $::design: $name"
}

proc stage_file {name suffix} {
    return $::build/$name.$suffix
}

# Read technology, cells and the memory release
proc read_kit_views {} {
    read_lef $::kit/lef/sg13g2_tech.lef
    read_lef $::kit/lef/sg13g2_stdcell.lef
    foreach lef [lsort [glob $::kit/lef/RM_IHPSG13_*.lef]] {
        read_lef $lef
    }
    read_kit_timing
}

proc read_kit_timing {} {
    read_liberty $::kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach lib [lsort [glob $::kit/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
        read_liberty $lib
    }
}

# Load an earlier stage with its timing views and constraints
proc load_stage {name} {
    read_kit_timing
    read_db [stage_file $name odb]
    read_constraints
}

proc read_constraints {} {
    read_sdc $::sdc
    source $::rc_script
    set_dont_use $::layout_dont_use
}

proc save_stage {} {
    write_db [stage_file $::stage odb]
    write_def [stage_file $::stage def]
    write_verilog [stage_file $::stage v]
    puts "== $::design: $::stage saved in [expr {[clock seconds] - $::stage_start}] s"
}

# Instances of a master, by query
proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Standard-cell area, and its share of the core less the macros
proc utilization {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list $cells $macros $core_area [expr {$cells / ($core_area - $macros)}]]
}

proc report_utilization {} {
    lassign [utilization] cells macros core share
    puts [format "== utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f%% of the core less macros" \
        $cells $macros $core [expr {100.0 * $share}]]
}

# Timing summary of the stage, ideal clocks
proc report_stage_timing {} {
    set report [stage_file $::stage timing.rpt]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    puts [format "== timing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Share tie cells along a macro's pin edge: up to limit neighbouring pins of one value take one
# tie cell, placed just outside the edge. Repair leaves one tie cell per pin.
proc share_macro_ties {macro limit clearance} {
    set tied {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set value [[[$driver getInst] getMaster] getName]
        if {$value ni {sg13g2_tiehi sg13g2_tielo}} continue
        lappend tied [list $value [[$iterm getBBox] xMin] $iterm $driver]
    }

    set box [$macro getBBox]
    set edge_up [expr {[$macro getOrient] eq "MX"}]
    set kept 0
    set removed 0
    foreach value {sg13g2_tiehi sg13g2_tielo} {
        set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $tied $value]]
        for {set first 0} {$first < [llength $pins]} {incr first $limit} {
            set group [lrange $pins $first [expr {$first + $limit - 1}]]
            lassign [lindex $group 0] - - - driver
            set net [$driver getNet]
            set xs {}
            foreach entry [lrange $group 1 end] {
                lassign $entry - x iterm other
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                odb::dbInst_destroy [$other getInst]
                odb::dbNet_destroy $old
                incr removed
            }
            foreach entry $group {
                lappend xs [lindex $entry 1]
            }
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {$edge_up ? [$box yMax] + [dbu $clearance] : [$box yMin] - [dbu $clearance] - [[[$driver getInst] getMaster] getHeight]}]
            [$driver getInst] setLocation $x $y
            [$driver getInst] setPlacementStatus PLACED
            incr kept
        }
    }
    return [list $kept $removed]
}
