# Hand-off constraints resolved on the final layout

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set sdc $::env(HANDOFF_SDC)
set root [pwd]
set several [expr {[llength $corners] > 1}]
puts "handoff sdc: $level, mode $mode, [join $corners {, }]"

proc refuse {reason} {
    puts "handoff sdc: FAIL, $reason"
    exit 1
}

# Check every input before reading any
set liberty {}
foreach entry $::env(HANDOFF_LIBERTY) {
    lassign [split $entry =] corner file
    if {$corner in $corners} {
        dict lappend liberty $corner $file
    }
}
set inputs [list $sdc $::env(HANDOFF_LAYOUT)]
foreach corner $corners {
    if {![dict exists $liberty $corner]} {
        refuse "no Liberty named for $corner"
    }
    lappend inputs {*}[dict get $liberty $corner] $::env(HANDOFF_PARASITICS)/$corner.spef
}
foreach file $inputs {
    if {![file isfile $file]} {
        refuse "missing input $file"
    }
}

# Read the cells, memories and partitions of each corner, then the layout as the sign-off exported it
if {$several} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach file [dict get $liberty $corner] {
        if {$several} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}
read_db $::env(HANDOFF_LAYOUT)

# Read each corner's parasitics. The file's own divider is set while reading, because the flat
# instance names hold slashes and would otherwise be taken for hierarchy.
foreach corner $corners {
    set spef $::env(HANDOFF_PARASITICS)/$corner.spef
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    if {$several} {
        read_spef -corner $corner $spef
    } else {
        read_spef $spef
    }
    sta::set_path_divider /
}

# Set the sign-off's mode variables. A session of several corners has no corner to name, so an SDC
# that reads SIGNOFF_CORNER or SIGNOFF_ROLE stops here instead of being resolved for one of them.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
if {!$several} {
    set corner [lindex $corners 0]
    set role [switch -glob $corner {slow* {string cat slow} typ* {string cat typical} fast* {string cat fast}}]
    foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
        set ::$name $value
        set ::env($name) $value
    }
} else {
    foreach name {SIGNOFF_CORNER SIGNOFF_ROLE} {
        unset -nocomplain ::$name ::env($name)
    }
}

namespace eval ::handoff {
    variable texts
    variable recorded {}
    variable picks {}
    variable sdc_files {}
}

# The text of a value in an SDC command. An object list becomes the project's own query where one made
# it, else a query by full names. A computed number is rounded to six significant digits.
proc ::handoff::word {value} {
    variable texts
    if {$value ne "" && [info exists texts($value)]} {
        return $texts($value)
    }
    if {[catch {llength $value} count] || $count == 0} {
        return [list $value]
    }
    if {[regexp {^-?[0-9]+\.[0-9]{7,}$} $value]} {
        return [format %.6g $value]
    }
    set groups {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} {
            return [expr {$count > 1 ? [names $value] : [list $value]}]
        }
        switch $type {
            Port { dict lappend groups get_ports [get_full_name $item] }
            Pin { dict lappend groups get_pins [get_full_name $item] }
            Instance { dict lappend groups get_cells [get_full_name $item] }
            Net { dict lappend groups get_nets [get_full_name $item] }
            Clock { dict lappend groups get_clocks [get_name $item] }
            LibertyCell { dict lappend groups get_lib_cells [get_name $item] }
            default { error "no SDC query for an object of type $type" }
        }
    }
    set queries [lmap {query names} $groups { string cat "\[$query [names $names]\]" }]
    if {[llength $queries] == 1} {
        return [lindex $queries 0]
    }
    return "\[list [join $queries]\]"
}

# A list of names in one pair of braces, as write_sdc gives them
proc ::handoff::names {names} {
    foreach name $names {
        if {![regexp {^[^\s{}\\"]+$} $name]} {
            return [list $names]
        }
    }
    return "{[join $names]}"
}

# The SDC line that made this call, or nothing for a call from within a procedure
proc ::handoff::site {} {
    set frame [info frame -2]
    if {[dict get $frame type] ne "source"} {
        return {}
    }
    return [list [file normalize [dict get $frame file]] [dict get $frame line]]
}

# Object queries keep the text that made each result
proc ::handoff::query {real name arguments} {
    variable texts
    set result [uplevel 1 [linsert $arguments 0 $real]]
    if {$result ne ""} {
        set texts($result) "\[[join [concat $name [lmap argument $arguments { word $argument }]]]\]"
    }
    return $result
}

# Constraints from the SDC's own lines are kept as literal text, and calls from within the sign-off's
# SDC procedures are left out. A port budget's reference pin is kept for its clock.
proc ::handoff::constraint {real name site arguments} {
    variable recorded
    variable picks
    if {[llength $site]} {
        lappend recorded [list {*}$site [join [concat $name [lmap argument $arguments { word $argument }]]]]
        set at [lsearch -exact $arguments -reference_pin]
        if {$name in {set_input_delay set_output_delay} && $at >= 0} {
            set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
            set pin [lindex $arguments $at+1]
            if {[regexp {^_[0-9a-f]+_p_Pin$} $pin]} {
                set pin [get_full_name $pin]
            }
            if {[dict exists $picks $clock] && [dict get $picks $clock] ne $pin} {
                error "the port budgets of $clock count from both [dict get $picks $clock] and $pin"
            }
            dict set picks $clock $pin
        }
    }
    uplevel 1 [linsert $arguments 0 $real]
}

set queries {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells get_lib_pins get_libs
    get_nets get_pins get_ports}
set constraints {create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
    set_clock_groups set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance
    set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
    set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate set_units
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group}

# Wrap the SDC commands at the global names that an SDC calls
foreach name $queries {
    rename ::$name ::handoff::real_$name
    proc ::$name {args} [format {::handoff::query ::handoff::real_%1$s %1$s $args} $name]
}
foreach name $constraints {
    rename ::$name ::handoff::real_$name
    proc ::$name {args} [format {::handoff::constraint ::handoff::real_%1$s %1$s [::handoff::site] $args} $name]
}

# Source the mode's constraints from the project's root, with the clock trees built, as the sign-off does
set ::clock_tree_built 1
cd $root
if {[catch {uplevel #0 [list source $sdc]} message]} {
    puts $::errorInfo
    refuse "$sdc: $message"
}
dict for {clock pin} $::handoff::picks {
    puts "handoff sdc: $clock counts from $pin"
}

# Write the choices of a session of one corner, which are the sign-off's at that corner, and stop there
set picks_file [open $::env(HANDOFF_PICKS) w]
if {!$several} {
    puts $picks_file [join {clock corner pin} \t]
    dict for {clock pin} $::handoff::picks {
        puts $picks_file [join [list $clock [lindex $corners 0] $pin] \t]
    }
    close $picks_file
    puts "handoff sdc: wrote $::env(HANDOFF_PICKS)"
    exit 0
}

# The clock latency of a register at a corner, midway between its early and late arrival
proc latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        refuse "no rising arrival of $clock at $pin at $corner"
    }
    set rise [lindex [[sta::find_clock $clock] waveform] 0]
    return [expr {($early + $late) / 2 - [sta::time_sta_ui $rise]}]
}

# Read the choices of the single-corner sessions
set single {}
foreach file $::env(HANDOFF_CORNER_PICKS) {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] > 0} {
        lassign [split $line \t] clock corner pin
        dict set single $clock $corner $pin
    }
    close $channel
}

# Measure, for each clock and corner, how far the pin of this session lies from the mean and from the
# pin that the single-corner session chose. The second is the shift of every port budget on that clock.
set notes {}
puts $picks_file [join {clock corner pin single_corner_pin from_mean_ps from_single_corner_ps} \t]
dict for {clock pin} $::handoff::picks {
    lappend notes "#   $clock from $pin"
    foreach corner $corners {
        if {![dict exists $single $clock $corner]} {
            refuse "no single-corner choice for $clock at $corner"
        }
        set chosen [dict get $single $clock $corner]
        set here [latency $pin $clock $corner]
        set offset [expr {($here - [mean_clock_arrival $clock $corner]) * 1000}]
        set shift [expr {($here - [latency $chosen $clock $corner]) * 1000}]
        puts $picks_file [join [list $clock $corner $pin $chosen [format %.3f $offset] [format %.3f $shift]] \t]
        puts [format "handoff sdc: %s at %s, %+.3f ps from the mean, %+.3f ps from %s" $clock $corner $offset \
            $shift $chosen]
        if {$chosen eq $pin} {
            lappend notes [format "#     %-16s %+.3f ps from the mean, the single-corner choice too" $corner $offset]
        } else {
            lappend notes [format "#     %-16s %+.3f ps from the mean, %+.3f ps from the single-corner choice %s" \
                $corner $offset $shift $chosen]
        }
    }
}
close $picks_file

# Split a file into comment lines and whole commands, each with its first and last line
proc ::handoff::items {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set items {}
    set buffer ""
    set number 0
    foreach line $lines {
        incr number
        if {$buffer eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend items [list text $number $number $line]
            continue
        }
        if {$buffer eq ""} {
            set first $number
            set buffer $line
        } else {
            append buffer \n $line
        }
        if {[info complete $buffer\n] && ![regexp {\\$} $buffer]} {
            lappend items [list command $first $number $buffer]
            set buffer ""
        }
    }
    if {$buffer ne ""} {
        error "$file ends inside a command"
    }
    return $items
}

# Tcl that only computes or names values, and leaves no constraint of its own
set ::handoff::plain {set unset expr incr append lappend list lindex llength lmap foreach for while if puts
    namespace variable proc return}

# Write a file's comments in place, and each of its commands as the literal constraints that it left.
# A sourced file of the project follows inline, and the sign-off's SDC procedures are left out.
proc ::handoff::render {file} {
    variable recorded
    variable rendered
    variable sdc_files
    variable plain
    set file [file normalize $file]
    if {[info exists rendered($file)]} {
        error "$file is sourced twice, which the stand-alone file can't follow"
    }
    set rendered($file) 1
    set label [string map [list $::root/ {}] $file]
    lappend sdc_files $label
    set lines {}
    foreach item [items $file] {
        lassign $item kind first last text
        if {$kind eq "text"} {
            lappend lines $text
            continue
        }
        set name [lindex [regexp -inline {^\s*(\S+)} $text] 1]
        if {$name in {source read_sdc}} {
            set target [file normalize [lindex [string trim $text] end]]
            if {[string first $::root/ $target] != 0} {
                continue
            }
            lappend lines "" "# From [string map [list $::root/ {}] $target]" {*}[render $target]
            continue
        }
        set kept {}
        set rest {}
        foreach entry $recorded {
            lassign $entry from line constraint
            if {$from eq $file && $line >= $first && $line <= $last} {
                lappend kept $constraint
            } else {
                lappend rest $entry
            }
        }
        set recorded $rest
        if {![llength $kept] && $name ni $plain} {
            error "$label:$first: $name left no constraint, so the stand-alone file would miss it"
        }
        lappend lines {*}$kept
    }
    return $lines
}

if {[catch {::handoff::render [file join $root $sdc]} body]} {
    refuse $body
}
if {[llength $::handoff::recorded]} {
    lassign [lindex $::handoff::recorded 0] from line constraint
    refuse "$from:$line: '$constraint' comes from no line that the stand-alone file follows"
}

# Join runs of blank lines
set text {}
foreach line $body {
    if {$line eq "" && ([llength $text] == 0 || [lindex $text end] eq "")} continue
    lappend text $line
}

# Declare the session's units, which are the Liberty's, and say how the file was made
set units "-time [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
append units " -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
set mode_name [dict get {func functional shift "scan shift"} $mode]
set header [list \
    "# $level, $mode_name mode: stand-alone constraints for chip integration" \
    "#" \
    "# Generated by flow/handoff/resolve_sdc.tcl (make handoff-sdc). Edit the project's constraints and" \
    "# generate it again, because every reference pin below is resolved on one layout." \
    "#" \
    "# Constraints:" \
    {*}[lmap file $::handoff::sdc_files { string cat "#   $file" }] \
    "# Layout: $::env(HANDOFF_LAYOUT_NAME)" \
    "# Parasitics: $::env(HANDOFF_PARASITICS)/{[join $corners ,]}.spef" \
    "#" \
    "# Each port budget counts from the clock arrival at one register of the block, near the mean arrival" \
    "# of all its registers. A session of one corner, as the sign-off runs it, picks the register nearest" \
    "# the mean at that corner. One file serves every corner, so each clock here counts from the register" \
    "# nearest the mean at all corners together:" \
    {*}$notes \
    "#" \
    "# Time the block with on-chip variation and with recovery, removal and clock gating checks. The" \
    "# clocks are propagated (last line)." \
    "" \
    "set_units $units" \
    ""]
set footer [list \
    "" \
    "# Layout: the clock trees are built" \
    "set_propagated_clock \[all_clocks\]"]

# Write the file under another name first, so that a reader never sees half of it
set channel [open $::env(HANDOFF_WRITE).part w]
puts $channel [join [concat $header $text $footer] \n]
close $channel
file rename -force $::env(HANDOFF_WRITE).part $::env(HANDOFF_WRITE)
puts "handoff sdc: wrote $::env(HANDOFF_WRITE)"
