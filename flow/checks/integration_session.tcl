# Clock arrivals, crossing slack and power of one level

set level $::env(INTEGRATION_LEVEL)
set mode $::env(INTEGRATION_MODE)
set corner $::env(INTEGRATION_CORNER)
set liberty $::env(INTEGRATION_LIBERTY)
set database $::env(INTEGRATION_DATABASE)
set parasitics $::env(INTEGRATION_PARASITICS)
set sdc $::env(INTEGRATION_SDC)
set activity $::env(INTEGRATION_ACTIVITY)
puts "integration: session $level $mode $corner"

# Check that every input is there before reading any
set inputs [concat $liberty [list $database $parasitics $sdc]]
if {$activity ne "vectorless"} {
    lappend inputs $activity
}
foreach file $inputs {
    if {![file isfile $file]} {
        puts "integration: fail, missing $file"
        exit 1
    }
}

# Read the corner's timing views, the routed database and the sign-off's parasitics of the corner
foreach file $liberty {
    read_liberty $file
}
read_db $database
read_spef $parasitics

# Count the loaded drivers without parasitics. Drivers that reach nothing (unread macro outputs,
# unused input bits) have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "integration: fail, report_parasitic_annotation could not be read"
    exit 1
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    set reached [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
    if {[llength $reached] > 1} {
        incr unannotated
    }
}
puts "integration: annotation $unannotated $partial"

# Read the mode's constraints with the trees built, as sign-off does
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Write the early and late rising arrival at every register and macro clock pin
if {$mode eq "func"} {
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        set kind [expr {$master ne "NULL" && [$master isBlock] ? "macro" : "register"}]
        set name [get_full_name $pin]
        with_output_to_variable report [list report_arrival -digits 6 $pin]
        foreach clock [get_property $pin clocks] {
            set clock_name [get_full_name $clock]
            if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
                puts "integration: fail, no rising arrival of $clock_name at $name"
                exit 1
            }
            puts "integration: sink $clock_name $kind [get_property $cell ref_name] $name $early $late"
        }
    }
}

# Write the worst setup and hold slack between each pair of related clocks, both ways
foreach {first second} $::env(INTEGRATION_RELATED) {
    foreach {from to} [list $first $second $second $first] {
        foreach {side delay} {setup max hold min} {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts "integration: fail, no $side path from $from to $to"
                exit 1
            }
            set end [lindex $ends 0]
            puts [format "integration: crossing %s %s %s %.6f %s" $from $to $side [get_property $end slack] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
}

# Annotate the sign-off's workload activity. Its file calls the sign-off timer's own setters with
# transitions per second, so they are defined here on set_power_activity, which counts per nanosecond.
set annotated 0
if {$activity ne "vectorless"} {
    namespace eval ::so {}
    namespace eval ::sta {}
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr ::annotated
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr ::annotated
    }
    source $activity
} else {
    # Shift without a simulation: random scan data switches every flop and scan input at half the
    # shift edges, the other inputs and the test controls stay static, and the logic behind them
    # takes the activity that the power analysis propagates.
    set shift_clock [get_full_name [lindex [all_clocks] 0]]
    set_power_activity -input -activity 0 -duty 0
    foreach port [get_ports -quiet {scan_en test_mode rst_*}] {
        set_power_activity -input_ports $port -activity 0 -duty 1
        incr annotated
    }
    foreach port [get_ports -quiet {scan_in[*]}] {
        set_power_activity -input_ports $port -activity 0.5 -duty 0.5 -clock $shift_clock
        incr annotated
    }
    # Memories are left to the propagation, because their outputs change only on a read
    set blocks [lmap cell [get_cells -quiet $::env(INTEGRATION_BLOCKS)] { get_full_name $cell }]
    foreach pin [all_registers -edge_triggered -output_pins] {
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master ne "NULL" && [$master isBlock] && [get_full_name $cell] ni $blocks} continue
        set_power_activity -pins $pin -activity 0.5 -duty 0.5 -clock $shift_clock
        incr annotated
    }
}
puts "integration: activity $annotated"

# Write the power by group, and that of each hardened block, whose timing view has no internal power
with_output_to_variable power_report {report_power -digits 9}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    set row "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)"
    if {![regexp -line $row $power_report -> internal switching leakage total]} {
        puts "integration: fail, no $group row in report_power"
        exit 1
    }
    puts "integration: power $group $internal $switching $leakage $total"
}
foreach cell [get_cells -quiet $::env(INTEGRATION_BLOCKS)] {
    with_output_to_variable block_report [list report_power -instances $cell -digits 9]
    set last [lindex [split [string trim $block_report] \n] end]
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s*$} $last -> internal switching leakage total]} {
        puts "integration: fail, the power of [get_full_name $cell] could not be read"
        exit 1
    }
    puts "integration: block [get_full_name $cell] $internal $total"
}
puts "integration: end"
