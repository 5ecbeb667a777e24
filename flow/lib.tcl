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

# Liberty of each corner: the cells' and the memory release's own names for it
set ::corner_views {
    slow    {slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p20V_25C}
    fast    {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_kit_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::corner_views $corner] cells macros
        read_liberty -corner $corner $::kit/lib/sg13g2_stdcell_$cells.lib
        foreach lib [lsort [glob $::kit/lib/RM_IHPSG13_*_$macros.lib]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Load an earlier stage with its timing views and constraints, at the slow corner or at each
# of the corners given
proc load_stage {name {corners {}}} {
    if {[llength $corners]} {
        read_kit_corners $corners
    } else {
        read_kit_timing
    }
    read_db [stage_file $name odb]
    read_constraints
}

proc read_constraints {} {
    read_sdc $::sdc
    source $::rc_script
    set_dont_use $::layout_dont_use
}

# Source the router's own commands for a step, which the tool layer keeps. A missing hook stops
# the stage, so that no step is left out unseen.
proc source_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        error "LAYOUT_HOOKS names no folder of layout hooks"
    }
    set hook $::env(LAYOUT_HOOKS)/$name.tcl
    if {![file exists $hook]} {
        error "no layout hook $hook"
    }
    puts "== hook: $hook"
    uplevel #0 [list source $hook]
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

# Timing summary of the stage, or of a step within it
proc report_stage_timing {{step ""}} {
    set report [stage_file $::stage[expr {$step eq "" ? "" : ".$step"}] timing.rpt]
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    puts [format "== timing%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
        [expr {$step eq "" ? "" : " ($step)"}] \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Share tie cells along a macro's pin edge: up to limit neighbouring pins of one value take one
# tie cell, placed just outside the edge. Repair leaves one tie cell per pin, and later repairs
# and the clock tree split them again, so the shared cells and nets are kept dont_touch.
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
            [$driver getInst] setDoNotTouch 1
            $net setDoNotTouch 1
            incr kept
        }
    }
    return [list $kept $removed]
}

# Mean clock arrival at a set of pins, midway between early and late, at one corner or the only one
proc mean_arrival {pins corner} {
    set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable report [list report_arrival {*}$scene -digits 6 $pin]
        foreach {- early late} [regexp -all -inline {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        return NaN
    }
    return [expr {$sum / $count}]
}

# Clock arrival at the macros' clock pins against the registers that feed and capture them
proc report_macro_clocks {master {corners {}}} {
    if {![llength $corners]} {
        set corners {{}}
    }
    foreach macro [instances_of $master] {
        set name [$macro getName]
        set clock_pins [get_pins [list $name/A_CLK $name/B_CLK]]
        set inputs [get_pins [list $name/A_DIN* $name/A_ADDR* $name/A_MEN $name/B_ADDR* $name/B_MEN]]
        set feeding [get_pins -of_objects [get_fanin -to $inputs -startpoints_only -only_cells] -filter "is_register_clock"]
        set capturing [get_pins -of_objects [get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only -only_cells] \
            -filter "is_register_clock"]
        foreach corner $corners {
            puts [format "== clock at %s%s: pins %.3f ns, %d feeding registers %.3f ns, %d capturing registers %.3f ns" \
                $name [expr {$corner eq "" ? "" : " ($corner)"}] [mean_arrival $clock_pins $corner] \
                [llength $feeding] [mean_arrival $feeding $corner] [llength $capturing] [mean_arrival $capturing $corner]]
        }
    }
}
