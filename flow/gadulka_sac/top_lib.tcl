# Top-level flow procedures

# Load an earlier stage with the kit's and the partition's timing views
proc load_top_stage {name} {
    read_kit_timing
    read_liberty $::anode_lib
    read_db [stage_file $name odb]
    read_constraints
}

# The spine, between the pin edges of the north (R0) and south (MX) partitions
proc spine_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bottom [$core yMin]
    set top [$core yMax]
    foreach partition [instances_of $::anode_master] {
        set box [$partition getBBox]
        if {[$partition getOrient] eq "MX"} {
            set bottom [expr {max($bottom, [$box yMax])}]
        } else {
            set top [expr {min($top, [$box yMin])}]
        }
    }
    return [list [$core xMin] $bottom [$core xMax] $top]
}

# Standard-cell area in the spine over the spine less its macros
proc report_spine_utilization {} {
    lassign [spine_box] x0 y0 x1 y1
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq $::sram_master} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    set spine [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    puts [format "== spine: %.2f x %.2f um, cells %.0f um2, macros %.0f um2, %.2f%% of the spine less macros" \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $cells $macros [expr {100.0 * $cells / ($spine - $macros)}]]
}

# The clock port that reaches a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
