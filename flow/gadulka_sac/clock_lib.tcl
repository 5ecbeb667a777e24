# Top-level clock tree procedures

set ::trunk_cells {}
set ::trunk_nets {}

# Centre of a pin, an instance pin or a port, in database units
proc pin_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points at equal steps along a path of straight pieces, none further apart than the step, the
# path's end last
proc path_points {path step} {
    set length 0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set points {}
    for {set n 1} {$n <= $count} {incr n} {
        set left [expr {double($length) * $n / $count}]
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $piece || $to eq [lindex $path end]} {
                set share [expr {$piece ? min(1.0, $left / $piece) : 0.0}]
                lappend points [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
                break
            }
            set left [expr {$left - $piece}]
        }
    }
    return $points
}

# A buffer centred on a point, driven from a net; returns the new net that it drives. Cells and
# nets of the trunk are kept for dont_touch.
proc add_repeater {name master_name input point {trunk 1}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$trunk} {
        lappend ::trunk_cells $name
        lappend ::trunk_nets ${name}_clk
    }
    return $output
}

# Clock arrival at each partition clock pin, and at the branch and junction buffers
proc report_trunk {corners} {
    foreach corner $corners {
        set times {}
        foreach partition [instances_of $::anode_master] {
            set at [lindex [clock_arrivals [get_pins [$partition getName]/clk_core] clk_core $corner] 0]
            lappend times $at
            puts "== trunk ($corner): [$partition getName]/clk_core at [ns $at] ns"
        }
        puts [format "== trunk (%s): pins from %.3f to %.3f ns, spread %.3f ns" $corner \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
}

# Insertion delay of the partition's timing view at an input slew, from the view's table of the
# longest clock tree path, rising edge
proc partition_insertion {corner slew} {
    set view [lindex [dict get $::corner_views $corner] 0]
    set file [open $::anode_views/${::anode_master}_$view.lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no longest clock tree path in the partition's $view view"
    }
    set index ""
    foreach {- name axis} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*index_1\("([^"]+)"\)} $text] {
        if {$name eq $template} {
            set index $axis
        }
    }
    if {$index eq ""} {
        error "no table template $template in the partition's $view view"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set n 1} {$n < [llength $index] - 1 && $slew > [lindex $index $n]} {incr n} {}
    set s0 [lindex $index [expr {$n - 1}]]
    set s1 [lindex $index $n]
    set v0 [lindex $values [expr {$n - 1}]]
    set v1 [lindex $values $n]
    set longest [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]

    # The longest path is the latest register's; the registers' mean lies the gap that the
    # partition's views stage measured before it
    set figure $::anode_views/${::anode_master}_$view.insertion
    if {![file isfile $figure]} {
        error "no insertion figure $figure beside the partition's $view view"
    }
    set handle [open $figure]
    set numbers {}
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] ne "#" && [string trim $line] ne ""} {
            set numbers $line
        }
    }
    close $handle
    if {[llength $numbers] != 3 || ![string is double -strict [lindex $numbers 1]] \
        || ![string is double -strict [lindex $numbers 2]]} {
        error "the insertion figure $figure could not be read: $numbers"
    }
    lassign $numbers - mean latest
    return [expr {$longest - ($latest - $mean)}]
}

# Mean arrival at the partition registers: each pin's arrival plus its view's insertion delay at
# the pin's slew. With the slow and the fast corner loaded, the slow slew is the latest and the
# fast one the earliest.
proc partition_register_arrival {pins corner} {
    set sum 0.0
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/clk_core]
        set at [lindex [clock_arrivals $pin clk_core $corner] 0]
        with_output_to_variable report {report_slews $pin}
        if {![regexp {\^ ([0-9.]+):([0-9.]+)} $report -> early late]} {
            error "no slew at [get_full_name $pin]: $report"
        }
        set slew [expr {$corner eq "fast" ? $early : $late}]
        set insertion [partition_insertion $corner $slew]
        puts [format "== partition register arrival (%s): %s %.3f + %.3f ns at a slew of %.3f ns" \
            $corner [get_full_name $pin] $at $insertion $slew]
        set sum [expr {$sum + $at + $insertion}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Register clock pins reached from a net through buffers and clock gates, every nth
proc tree_register_pins {net {every 1}} {
    set pins {}
    set pending [list $net]
    set index 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $::clock_gate_master} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[$inst findITerm X] ne "NULL" && ![$master isSequential]} {
                set output [[$inst findITerm X] getNet]
            } else {
                if {[$master isSequential] && ![$master isBlock] && [incr index] % $every == 0} {
                    lappend pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
                }
                continue
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return [get_pins $pins]
}

# Registers of another clock that a clock's registers exchange data with, by their clock pins
proc exchange_partners {pins clock} {
    set cells [get_cells -of_objects $pins]
    set inputs [get_pins -of_objects $cells -filter "direction == input"]
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    set ends [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
        [get_fanout -from $outputs -endpoints_only -only_cells]]
    set wanted [dict create]
    foreach pin [register_clock_pins $clock] {
        dict set wanted [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set partners [dict create]
    foreach cell $ends {
        set name [get_full_name $cell]
        if {[dict exists $wanted $name]} {
            dict set partners $name [dict get $wanted $name]
        }
    }
    puts "== [llength $pins] registers exchange data with [dict size $partners] registers of $clock"
    return [dict values $partners]
}

# A delay cell between a driver's net and all its loads; returns the cell
proc insert_chain_cell {net master_name name location} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lassign $location x y
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Take a delay cell out of a chain: its loads go back to the net that feeds it
proc remove_chain_cell {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]]} {
        error "$name drives a port"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Mean arrival of pins at each corner, and the worse of the two misses against targets
proc arrival_miss {pins clock targets} {
    set misses {}
    foreach corner [dict keys $targets] {
        lappend misses [expr {[dict get $targets $corner] - [lindex [clock_arrivals $pins $clock $corner] 0]}]
    }
    return $misses
}

# Delay the loads of a driver's net until the pins' mean arrival meets the targets at every corner.
# The driver is an instance or a port. Every set of up to a few cells of the list is tried, and
# the option that leaves the smallest miss at the worse corner stays, the one of fewer cells where
# two come within the tolerance. This repeats until no option gains, so the chain holds the fewest
# cells that reach the targets.
proc align_root {driver clock pins targets cells} {
    set block [ord::get_db_block]
    set inst [$block findInst $driver]
    if {$inst ne "NULL"} {
        set term [$inst findITerm X]
    } else {
        set term [$block findBTerm $driver]
    }
    set net [$term getNet]
    lassign [pin_center $term] x y
    set core [$block getCoreArea]
    set inset [dbu $::trunk_port_inset]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set location [list [um $x] [um $y]]
    set options [lmap cell $cells {list $cell}]
    set last $options
    for {set size 2} {$size <= $::clock_align_options} {incr size} {
        set longer {}
        foreach option $last {
            foreach cell [lrange $cells [lsearch $cells [lindex $option end]] end] {
                lappend longer [concat $option [list $cell]]
            }
        }
        lappend options {*}$longer
        set last $longer
    }
    set misses [arrival_miss $pins $clock $targets]
    set worst [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
    set chain {}
    while {$worst > $::clock_align_tolerance && [llength $chain] < $::clock_align_limit} {
        set best ""
        foreach option $options {
            set trials {}
            foreach cell $option {
                lappend trials [insert_chain_cell $net $cell ${driver}_trial_[llength $trials] $location]
            }
            estimate_parasitics -placement
            set trial_worst [tcl::mathfunc::max {*}[lmap miss [arrival_miss $pins $clock $targets] {expr {abs($miss)}}]]
            foreach trial [lreverse $trials] {
                remove_chain_cell [$trial getName]
            }
            set score [expr {max($trial_worst, $::clock_align_tolerance)}]
            if {$best eq "" || $score < $best_score - 1e-6
                || (abs($score - $best_score) < 1e-6 && [llength $option] < [llength $best])} {
                set best $option
                set best_score $score
                set best_worst $trial_worst
            }
        }
        if {$best_worst >= $worst} break
        foreach cell $best {
            lappend chain [[insert_chain_cell $net $cell ${driver}_delay_[expr {[llength $chain] + 1}] $location] getName]
        }
        estimate_parasitics -placement
        set misses [arrival_miss $pins $clock $targets]
        set worst $best_worst
        puts [format "== %s: %s added, misses %s ns" $driver [join $best ", "] [join [lmap miss $misses {format %.3f $miss}] " / "]]
    }
    puts [format "== %s: %d delay cells, misses %s ns at %s" $driver [llength $chain] \
        [join [lmap miss $misses {format %.3f $miss}] " / "] [join [dict keys $targets] " / "]]
    if {$worst > $::clock_align_limit_miss} {
        error [format "%s misses its target by %.3f ns" $driver $worst]
    }
    if {[llength $chain]} {
        set_dont_touch $chain
    }
    return $chain
}
