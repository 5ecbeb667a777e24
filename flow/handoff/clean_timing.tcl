# Timing of one level from its hand-off files alone

set level $::env(CLEAN_LEVEL)
set mode $::env(CLEAN_MODE)
set corner $::env(CLEAN_CORNER)
set out $::env(CLEAN_OUT)
puts "clean timing: $level, mode $mode, corner $corner"

# Stop with the reason as the session's only row
proc refuse {reason} {
    set rows [open $::out w]
    puts $rows [join [list $::level $::mode $::corner error - - [string map {\t { } \n { }} $reason]] \t]
    close $rows
    puts "clean timing: FAIL, $reason"
    exit 1
}

# Check every input before reading any
set liberty $::env(CLEAN_LIBERTY)
set netlist $::env(CLEAN_NETLIST)
set spef $::env(CLEAN_SPEF)
set sdc $::env(CLEAN_SDC)
foreach file [concat $liberty [list $netlist $spef $sdc]] {
    if {![file isfile $file]} {
        refuse "missing input $file"
    }
    puts "clean timing: input $file"
}

# Read the corner's Liberty and the netlist
foreach file $liberty {
    read_liberty $file
}
read_verilog $netlist
if {![link_design $level]} {
    refuse "the netlist does not link as $level"
}

# Read the constraints. A warning counts as a failure, because a name that matches nothing drops its constraint.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
if {$failed} {
    refuse "the constraints stop: $message"
}
foreach line [split $warnings \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        refuse "the constraints warn: $line"
    }
}

# Read the parasitics, and check that every driver that reaches a load has them
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    refuse "report_parasitic_annotation could not be read"
}
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        refuse "report_parasitic_annotation names $name, which is no pin or port"
    }
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend loaded $name
    }
}
puts "clean timing: $listed drivers without parasitics, [llength $loaded] of them loaded, $partial in part"
if {[llength $loaded] || $partial} {
    refuse "parasitics missing at [llength $loaded] loaded drivers, first [lindex $loaded 0], and in part at $partial"
}

# Time with the checks that the sign-off runs, beside the SDC's on-chip variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Keep the worst slack of each kind of check, the port ends apart from the registers'
set worst {}
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
        set figure [string map {{ } _} [$end check_role]]
        set slack [$end slack]
        if {![dict exists $worst $figure] || $slack < [lindex [dict get $worst $figure] 0]} {
            dict set worst $figure [list $slack [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]]]
        }
    }
}
if {![dict size $worst]} {
    refuse "no path is timed"
}

# Write the constraints back in the sign-off's units, for the comparison with what the sign-off timed
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 [file rootname $out].effective.sdc

set rows [open $out w]
dict for {figure found} $worst {
    lassign $found slack endpoint startpoint
    set slack [format %.5f [expr {$slack * 1e9}]]
    puts $rows [join [list $level $mode $corner $figure $slack $endpoint $startpoint] \t]
    puts "clean timing: $figure $slack ns, $startpoint to $endpoint"
}
close $rows
