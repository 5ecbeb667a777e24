# Worst setup path of each named group of a level, one corner: the groups that the 125 MHz grade
# tightens (specification, section Release 2.0), each with its slack, start and end

set database $::env(PATH_GROUPS_DATABASE)
set liberty $::env(PATH_GROUPS_LIBERTY)
set parasitics $::env(PATH_GROUPS_PARASITICS)
set sdc $::env(PATH_GROUPS_SDC)
set groups_file $::env(PATH_GROUPS_TABLE)
set out $::env(PATH_GROUPS_OUT)
set corner $::env(PATH_GROUPS_CORNER)
puts "path_groups: $database $corner"
source flow/lib.tcl

proc fail {text} {
    puts "path_groups: fail, $text"
    exit 1
}

foreach file [concat $liberty [list $database $sdc $groups_file]] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
if {$parasitics ne "placement" && ![file isfile $parasitics]} {
    fail "missing $parasitics"
}

foreach file $liberty {
    read_liberty $file
}
if {[file extension $database] eq ".def"} {
    foreach file $::env(PATH_GROUPS_LEF) {
        read_lef $file
    }
    read_def $database
} else {
    read_db $database
}
if {$parasitics ne "placement"} {
    read_spef $parasitics
}

# The functional mode with the trees built, timed as sign-off times it
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE slow SIGNOFF_MODE func] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
if {$parasitics eq "placement"} {
    # The flow's own estimate on placement, with the level's wire settings, as its repair saw it
    source $::rc_script
    source_hook $::env(PATH_GROUPS_HOOK)
    estimate_parasitics -placement
} else {
    # Again, because the SDC's port budgets timed the design before its last loads were set
    read_spef $parasitics
}

# Each line of the table: a group's name, then -from, -through and -to lists of pins, ports,
# cells or clocks by pattern, each a Tcl word pair such as {-to {cells u_convert.ct_*}}
proc objects {kind patterns} {
    switch $kind {
        ports { return [get_ports -quiet $patterns] }
        pins { return [get_pins -quiet $patterns] }
        cells { return [get_cells -quiet $patterns] }
        clocks { return [get_clocks -quiet $patterns] }
        default { fail "unknown object kind $kind" }
    }
}

set table [open $out w]
puts $table "group\tslack_ns\tstartpoint\tendpoint\tpaths"
set number 0
set handle [open $groups_file]
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[catch {llength $line}] || [llength $line] < 2} {
        fail "line $number of $groups_file could not be read: $line"
    }
    set group [lindex $line 0]
    set arguments {}
    foreach spec [lrange $line 1 end] {
        if {[llength $spec] != 3 || [lindex $spec 0] ni {-from -through -to}} {
            fail "line $number of $groups_file: '$spec' is not '-from|-through|-to KIND PATTERNS'"
        }
        lassign $spec option kind patterns
        set found [objects $kind $patterns]
        if {![llength $found]} {
            fail "group $group: $kind $patterns match nothing"
        }
        lappend arguments $option $found
    }
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        fail "group $group has no timed path"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $table [format "%s\t%.3f\t%s\t%s\t%d" $group $slack $start $end [llength $paths]]
    puts [format "path_groups: %-18s %+.3f ns  %s -> %s" $group $slack $start $end]
}
close $handle
close $table
puts "path_groups: table $out"
