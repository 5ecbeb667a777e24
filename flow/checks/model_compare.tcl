# Partition boundary timing, by model or flat

set session $::env(MODEL_COMPARE_SESSION)
set corner $::env(MODEL_COMPARE_CORNER)
set mode $::env(MODEL_COMPARE_MODE)
set top $::env(MODEL_COMPARE_TOP)
set instances $::env(MODEL_COMPARE_INSTANCES)
set out $::env(MODEL_COMPARE_OUT)
puts "model compare: $session session, $top, mode $mode, corner $corner"

proc stop {reason} {
    puts "model compare: FAIL, $reason"
    exit 1
}

# Name the inputs of the session
set liberty $::env(MODEL_COMPARE_LIBERTY)
set netlists [list $::env(MODEL_COMPARE_TOP_NETLIST)]
set top_parasitics $::env(MODEL_COMPARE_TOP_PARASITICS)
set sdc $::env(MODEL_COMPARE_SDC)
switch $session {
    model {
        lappend liberty $::env(MODEL_COMPARE_PARTITION_MODEL)
        set partition_parasitics {}
    }
    flat {
        lappend netlists $::env(MODEL_COMPARE_PARTITION_NETLIST)
        set partition_parasitics $::env(MODEL_COMPARE_PARTITION_PARASITICS)
    }
    default {
        stop "no session kind $session"
    }
}

# Check that every input is there before reading any
foreach file [concat $liberty $netlists $top_parasitics $partition_parasitics $sdc] {
    if {![file isfile $file]} {
        stop "missing input $file"
    }
}

# Read the corner's cells, then link the top with the partition as its model or as its netlist
foreach file $liberty {
    if {[catch {read_liberty $file} message]} {
        stop "$file not read: $message"
    }
}
foreach file $netlists {
    read_verilog $file
}
set hierarchy [expr {$session eq "flat" ? {-hier} : {}}]
if {![link_design {*}$hierarchy -no_black_boxes $top]} {
    stop "the netlists do not link as $top"
}
foreach instance $instances {
    if {[llength [get_cells -quiet $instance]] != 1} {
        stop "no instance $instance in $top"
    }
}

# Read the partition's parasitics into each instance, then the top's
if {$session eq "flat"} {
    foreach instance $instances {
        if {[catch {read_spef -path $instance $partition_parasitics} message]} {
            stop "parasitics of $instance not read: $message"
        }
    }
}
if {[catch {read_spef $top_parasitics} message]} {
    stop "parasitics of $top not read: $message"
}

# Count the drivers without parasitics. Flat timing judges each of them; here a partly annotated net stops the
# session, and the counts go into the table.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation could not be read"
}
puts "model compare: $unannotated drivers without parasitics, $partial in part"
if {$partial} {
    stop "$partial drivers have only part of their parasitics"
}

# Read the mode's constraints with the trees built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "$sdc not read: $message"
}
set_propagated_clock [all_clocks]

# Write the rows under another name, so that a stopped session leaves no table behind
set part [open $out.part w]
puts $part [join [list session $session $corner $mode] \t]
puts $part [join [list annotation $unannotated $partial] \t]

proc figures {object properties} {
    lmap property $properties {
        set value [get_property $object $property]
        expr {$value eq "" ? "-" : $value}
    }
}

# Worst path of one side through a pin: slack, startpoint and endpoint, or dashes where none is timed
proc worst_path {pin side} {
    set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {- - -}
    }
    lindex [lsort -real -index 0 [lmap end $ends {
        list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]
    }]] 0
}

# Write the worst setup and hold path through every boundary pin but the clock, with the pin's arrival
set clock_pin clk_core
set pin_count 0
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set name [get_property $pin name]
        if {$name eq $clock_pin} continue
        set connected 0
        foreach net [get_nets -quiet -of_objects $pin] {
            incr connected [llength [get_pins -quiet -of_objects $net]]
            incr connected [llength [get_ports -quiet -of_objects $net]]
            incr connected -1
        }
        with_output_to_variable constant {report_constant $pin}
        set values [lsort -unique [lmap line [split [string trim $constant] \n] {lindex $line end}]]
        set value [expr {[llength $values] == 1 ? $values : "X"}]
        set paths {- - - - - -}
        if {$connected} {
            set paths [concat [worst_path $pin max] [worst_path $pin min]]
        }
        puts $part [join [concat [list pin $instance $name [get_property $pin direction] $connected $value] $paths \
            [figures $pin {arrival_max arrival_min}]] \t]
        incr pin_count
    }
    puts "model compare: $instance, $pin_count pins so far"
    set clock [get_pins $instance/$clock_pin]
    puts $part [join [concat [list clock $instance $clock_pin] \
        [figures $clock {arrival_max_rise arrival_min_rise slew_max_rise slew_min_rise}]] \t]
}

# Write the register that each clock's port budgets count from
foreach clock [all_clocks] {
    set budget [at_mean_arrival $clock]
    if {[dict exists $budget -reference_pin]} {
        set reference [dict get $budget -reference_pin]
        puts $part [join [concat [list reference [get_property $clock name] [get_full_name $reference]] \
            [figures $reference {arrival_max_rise arrival_min_rise}]] \t]
    } else {
        puts $part [join [list reference [get_property $clock name] - - -] \t]
    }
}
puts "model compare: $pin_count boundary pins of [llength $instances] instances"

# Measure the flat tree from each partition's clock pin to its flops and to its macros' clock pins
if {$session eq "flat"} {
    set sinks {}
    foreach sink [all_registers -clock_pins] {
        set name [get_full_name $sink]
        set instance [lindex [split $name /] 0]
        if {$instance ni $instances} continue
        set memory [get_property [get_lib_cells -of_objects [get_cells -of_objects $sink]] is_memory]
        dict lappend sinks "$instance [expr {$memory ? "macros" : "flops"}]" $sink
    }
    foreach instance $instances {
        set origin [get_pins $instance/$clock_pin]
        set origin_late [get_property $origin arrival_max_rise]
        set origin_early [get_property $origin arrival_min_rise]
        foreach kind {flops macros} {
            if {![dict exists $sinks "$instance $kind"]} {
                stop "no $kind clocked inside $instance"
            }
            set late {}
            set early {}
            foreach sink [dict get $sinks "$instance $kind"] {
                lappend late [expr {[get_property $sink arrival_max_rise] - $origin_late}]
                lappend early [expr {[get_property $sink arrival_min_rise] - $origin_early}]
            }
            set range [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
                [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
            puts $part [join [concat [list latency $instance $kind [llength $late]] \
                [lmap value $range {format %.6f $value}]] \t]
            puts [format "model compare: %s %s, %d sinks, latency %.3f to %.3f ns early, %.3f to %.3f ns late" \
                $instance $kind [llength $late] {*}$range]
        }
    }
}

# Write the top's own clock to output times, against which its views are checked
if {$session eq "model"} {
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] {
            puts $part [join [concat [list clock_port [get_property $clock name] [get_property $port name]] \
                [figures $port {arrival_max_rise arrival_min_rise slew_max_rise}]] \t]
        }
    }
    foreach port [get_ports -quiet * -filter "direction == output"] {
        puts $part [join [concat [list output_port [get_property $port name]] \
            [figures $port {arrival_max arrival_min}]] \t]
    }
}

puts $part [join [list end $pin_count] \t]
close $part
file rename -force $out.part $out
puts "model compare: $out written"
