# Flat timing of the top with its partitions

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set run $mode.$corner
puts "flat timing: $top, mode $mode, corner $corner"

# Stop the run, with its reason in the summary row
proc refuse {reason} {
    set row [open $::reports/$::run.tsv w]
    puts $row [join [list $::mode $::corner - - - - - - "error: $reason"] \t]
    close $row
    puts "flat timing: FAIL, $reason"
    exit 1
}

# Name the inputs of this mode and corner, with the parasitics of the top and of each partition
set liberty $::env(FLAT_LIBERTY)
set netlists $::env(FLAT_NETLISTS)
set sdc $::env(FLAT_SDC_DIR)/$mode.sdc
set parasitics [list $top $::env(FLAT_TOP_PARASITICS)/$corner.spef]
foreach {instance folder} $::env(FLAT_PARTITION_PARASITICS) {
    lappend parasitics $instance $folder/$corner.spef
}

# Check that every input is there before reading any
set missing {}
foreach file [concat $liberty $netlists [dict values $parasitics] [list $sdc]] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    foreach file $missing {
        puts "flat timing: missing $file"
    }
    refuse "missing input [lindex $missing 0]"
}

# Read the corner's cells and memories, then both levels' netlists
foreach file $liberty {
    read_liberty $file
}
foreach file $netlists {
    read_verilog $file
}
if {![link_design -hier -no_black_boxes $top]} {
    refuse "the netlists do not link as $top"
}

# Read each partition's parasitics into its instance, then the top's
dict for {instance file} $parasitics {
    if {$instance eq $top} continue
    if {[llength [get_cells -quiet $instance]] != 1} {
        refuse "no instance $instance in $top"
    }
    puts "flat timing: parasitics of $instance from $file"
    if {[catch {read_spef -path $instance $file} message]} {
        refuse "parasitics of $instance not read: $message"
    }
}
puts "flat timing: parasitics of $top from [dict get $parasitics $top]"
if {[catch {read_spef [dict get $parasitics $top]} message]} {
    refuse "parasitics of $top not read: $message"
}

# Hold every loaded driver to full parasitics. A net that crosses a partition edge needs the
# top's file and the partition's, so a missing or misnamed file shows here. Drivers that
# reach nothing (unread SRAM outputs, unused input bits) have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    refuse "report_parasitic_annotation could not be read"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
        refuse "report_parasitic_annotation names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $driver]
    set reached 0
    if {[llength $net]} {
        set reached [llength [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]]
        incr reached -1
    }
    if {$reached > 0} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
if {[llength $unannotated] + $unloaded != $listed} {
    refuse "report_parasitic_annotation lists [expr {[llength $unannotated] + $unloaded}] drivers, not $listed"
}
set annotation_file [open $reports/$run.annotation.rpt w]
puts $annotation_file [join $unannotated \n]
close $annotation_file
puts "flat timing: [llength $unannotated] loaded drivers without parasitics, $partial in part, $unloaded drive nothing"
if {[llength $unannotated] || $partial} {
    refuse "parasitics missing at [llength $unannotated] loaded drivers and partly at $partial, first\
        [lindex $unannotated 0] ($reports/$run.annotation.rpt)"
}

# Read the mode's constraints with the trees built, so that port budgets count from the
# registers' mean clock arrival, partitions' registers included
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the worst paths of each side
set paths $reports/$run.paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $paths

# Read the slack figures back from their reports
foreach {side flag word} {setup -max max hold -min min} {
    with_output_to_variable wns_text [list report_wns $flag -digits 4]
    with_output_to_variable tns_text [list report_tns $flag -digits 4]
    with_output_to_variable worst_text [list report_worst_slack $flag -digits 4]
    if {![regexp "^wns $word (\[-0-9.\]+)\$" [string trim $wns_text] -> wns($side)]
        || ![regexp "^tns $word (\[-0-9.\]+)\$" [string trim $tns_text] -> tns($side)]
        || ![regexp "^worst slack $word (\[-0-9.\]+)\$" [string trim $worst_text] -> worst($side)]} {
        refuse "the $side slack reports could not be read"
    }
    puts [format "flat timing: %s WNS %.4f ns, TNS %.4f ns, worst slack %.4f ns" $side $wns($side) $tns($side) \
        $worst($side)]
}

# Write the row and judge it
set verdict [expr {$worst(setup) < 0 || $worst(hold) < 0 ? "fail" : "pass"}]
set row [open $reports/$run.tsv w]
puts $row [join [list $mode $corner $wns(setup) $tns(setup) $worst(setup) $wns(hold) $tns(hold) $worst(hold) \
    $verdict] \t]
close $row
if {$verdict ne "pass"} {
    puts "flat timing: FAIL, negative slack ($paths)"
    exit 1
}
puts "flat timing: pass"
