# Anode partition placement checks

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin ci_checks
set failures {}

# Note every query of the constraints that finds nothing
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_kit_timing
set checked [stage_file scan_stitch odb]
if {[info exists ::env(CHECKED_DB)]} {
    set checked $::env(CHECKED_DB)
}
read_db $checked
set report_base $build/[file rootname [file tail $checked]]
if {[info exists ::env(CHECKED_SDC)]} {
    set sdc $::env(CHECKED_SDC)
}
read_constraints
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}
foreach query $empty_queries {
    lappend failures "constraint matches nothing: $query"
}

# Find unconstrained endpoints, unclocked registers, loops and ports without a delay, but
# for the asynchronous inputs, which a set_max_delay bounds instead
set setup_report $report_base.setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_output_delay > $setup_report
check_setup -verbose -no_input_delay >> $setup_report
set stream [open $setup_report]
set findings {}
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "Warning: There is*input port*missing set_input_delay*" $line]
        && $line ni $asynchronous_inputs} {
        lappend findings $line
    }
}
close $stream
if {[llength $findings]} {
    lappend failures "check_setup: [lindex $findings 0] (see $setup_report)"
}

# Check each macro: fixed, inside the core, on the manufacturing grid, in its planned
# orientation and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [instances_of $sram_master]
if {[llength $macros] != 4} {
    lappend failures "expected 4 macros of $sram_master, found [llength $macros]"
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 MX}} {
        lappend failures "macro $name is in [$macro getOrient], not R0 or MX"
    }
    foreach other $macros {
        if {$other ne $macro} {
            set other_box [$other getBBox]
            set dx [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
            set dy [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            if {$dx > 0 && $dy > 0} {
                lappend failures "macro $name overlaps [$other getName]"
            }
        }
    }
}

# Check the cells are legal
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# Check every supply pin is on its net and both nets are in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_base.$net.rpt} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Report
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "== ci_checks: [llength $failures] failures"
    exit 1
}
puts "== ci_checks: constraints, endpoints, macros, placement and supplies pass"
