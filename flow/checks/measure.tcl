# Layout figures of one level

set design_file $::env(MEASURE_DESIGN)
set liberty $::env(MEASURE_LIBERTY)
puts "measure: stage $design_file"

# Read the corner's timing views, then the layout
foreach file $liberty {
    read_liberty $file
}
if {[file extension $design_file] eq ".def"} {
    foreach file $::env(MEASURE_LEF) {
        read_lef $file
    }
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Count placed instances by the class of their master. Fill and decap cells are spacers,
# taps are well taps and antenna diodes have a class of their own, so none of them counts
# as a standard cell.
set kinds {cell filler tap diode macro other unplaced}
foreach kind $kinds {
    dict set numbers $kind 0
    dict set areas $kind 0.0
}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![$inst isPlaced]} {
        set kind unplaced
    } elseif {[$master isBlock]} {
        set kind macro
        dict lappend macros [$master getName] $inst
    } elseif {$type eq "CORE_SPACER"} {
        set kind filler
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind diode
    } elseif {[$master isCore]} {
        set kind cell
    } else {
        set kind other
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    dict incr numbers $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
foreach kind $kinds {
    puts [format "measure: count %s %d %.3f" $kind [dict get $numbers $kind] [dict get $areas $kind]]
}
dict for {name instances} $macros {
    set master [[lindex $instances 0] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    puts [format "measure: macro %s %d %.3f" $name [llength $instances] [expr {[llength $instances] * $area}]]
}
set core [$block getCoreArea]
puts [format "measure: core %.3f" [expr {double([$core dx]) * [$core dy] / $microns / $microns}]]

# Stop here for a placement without timing views
if {![llength $liberty]} {
    puts "measure: end"
    exit
}

# Time the tree with the mode's constraints, as after clock tree synthesis
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# Extract a routed layout, else estimate from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(MEASURE_RCX_RULES)
    write_spef $::env(MEASURE_SPEF)
    read_spef $::env(MEASURE_SPEF)
    puts "measure: parasitics extracted"
} else {
    source $::env(MEASURE_RC_SCRIPT)
    estimate_parasitics -placement
    puts "measure: parasitics estimated"
}

# Write the early and late rising arrival and slew at every register and macro clock pin
foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set group [expr {$master ne "NULL" && [$master isBlock] ? "macro" : "register"}]
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts "measure: unclocked $name"
        continue
    }
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    foreach clock $clocks {
        set clock_name [get_full_name $clock]
        if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
            error "no rising arrival of $clock_name at $name"
        }
        puts [format "measure: sink %s %s %s %s %s %s %.6f %.6f" $clock_name $group \
            [get_property [get_cells -of_objects $pin] ref_name] $name $early $late \
            [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
    }
}

# Write the worst setup skew of each clock, macros' own tree delay included
with_output_to_variable skew_report {report_clock_skew -setup -include_internal_latency -digits 6}
foreach section [lrange [split [regsub -all -line {^Clock } $skew_report \x01] \x01] 1 end] {
    if {![regexp {^(\S+)\n.*\n\s*([-0-9.]+) setup skew} $section -> clock_name skew]} {
        error "report_clock_skew could not be read: [string range $section 0 80]"
    }
    puts "measure: skew $clock_name $skew"
}
puts "measure: end"
