# Clock tree tapping procedures

set ::tap_buffers 0

# Centre of a pin, an instance pin or a port, in database units
proc pin_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising clock arrival at a pin at one corner, midway between early and late, or "-" where none
proc pin_arrival {pin clock corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return -
}

# Mean, lowest and highest arrival over pins at one corner
proc arrival_span {pins clock corner} {
    set times {}
    foreach pin $pins {
        set at [pin_arrival $pin $clock $corner]
        if {$at ne "-"} {
            lappend times $at
        }
    }
    if {![llength $times]} {
        return {- - -}
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
}

# Name of an instance pin as the timer takes it
proc timer_pin {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Register clock pins reached from a net through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[$inst findITerm X] ne "NULL" && ![$master isSequential]} {
                set output [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
                continue
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $sinks
}

# Buffers of a tree below a net, each with its output net
proc tree_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm X] eq "NULL" || [[$inst getMaster] isSequential]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lappend buffers [list $inst $output]
            lappend pending $output
        }
    }
    return $buffers
}

# Number of input pins on a net
proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Move an instance pin to another net
proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# A buffer centred on a point, driven from a net; returns the new net that it drives
proc add_clock_buffer {name master_name input point} {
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
    return $output
}

# Mean arrival over pins at each corner, as a dict
proc corner_means {pins clock corners} {
    set means {}
    foreach corner $corners {
        dict set means $corner [lindex [arrival_span $pins $clock $corner] 0]
    }
    return $means
}

# Nets of a tree that a branch may be tapped from: each buffer's output with its arrival at every
# corner, its driver's centre and its loads
proc tap_candidates {net clock corners} {
    set candidates {}
    foreach entry [tree_buffers $net] {
        lassign $entry inst output
        set inside [expr {[info exists ::tap_closed_nets] && [dict exists $::tap_closed_nets [$output getName]]}]
        set pin [timer_pin [$inst findITerm X]]
        set arrivals {}
        foreach corner $corners {
            dict set arrivals $corner [pin_arrival $pin $clock $corner]
        }
        lappend candidates [dict create net $output arrivals $arrivals at [pin_center [$inst findITerm X]] inside $inside]
    }
    return $candidates
}

# Take out a buffer whose only job is to repeat a gate's output: the gate drives its loads itself
# where they are few and near, since the gate's own drive is weak
proc collapse_gate_root {gate limit} {
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
        return 0
    }
    set root [[lindex $loads 0] getInst]
    if {[$root findITerm X] eq "NULL" || [[$root getMaster] isSequential]} {
        return 0
    }
    set below [[$root findITerm X] getNet]
    set moved [lmap iterm [$below getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $moved] > $limit} {
        return 0
    }
    lassign [pin_center [$gate findITerm GCLK]] x0 y0
    foreach iterm $moved {
        if {[[$iterm getInst] findITerm X] eq "NULL"} {
            return 0
        }
        lassign [pin_center $iterm] x y
        if {[um [expr {abs($x - $x0) + abs($y - $y0)}]] > $::clock_gate_reach} {
            return 0
        }
    }
    foreach iterm $moved {
        move_pin $iterm $output
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    return 1
}

# Tap each branch of a tree from the net whose arrival, with the branch's own delay, meets the free
# registers' mean at every corner. A branch is a dict with its entry pin, the sinks that it clocks
# and a lead: its sinks' mean is aimed that far ahead of the free registers. Each round measures the
# free registers, the branches' own delays and the candidate nets again, and moves every branch that
# is off by more than the tolerance, to the candidate with the smallest miss within reach and the
# fanout limit. The miss of a branch on its net, over the estimate, is kept for the next round.
proc tap_branches {root_net free_pins branches clock corners} {
    set ratio {}
    set bias {}
    for {set round 1} {$round <= $::tap_rounds} {incr round} {
        estimate_parasitics -placement
        set free [corner_means $free_pins $clock $corners]
        set candidates [tap_candidates $root_net $clock $corners]
        set loads {}
        foreach candidate $candidates {
            dict set loads [[dict get $candidate net] getName] [net_loads [dict get $candidate net]]
        }
        set scale [expr {[dict get $free [lindex $corners 0]] / [dict get $free [lindex $corners end]]}]

        # Branch delays and misses where they stand
        set standing {}
        set moves 0
        set worst 0.0
        foreach name [dict keys $branches] {
            set branch [dict get $branches $name]
            set entry [dict get $branch entry]
            set entry_pin [timer_pin $entry]
            set net [$entry getNet]
            set misses {}
            set needs {}
            foreach corner $corners {
                set at [pin_arrival $entry_pin $clock $corner]
                if {$at eq "-"} {
                    error "no arrival of $clock at $entry_pin, on [[$entry getNet] getName]"
                }
                set sinks [dict get $branch sinks]
                set mean [expr {[llength $sinks] ? [lindex [arrival_span $sinks $clock $corner] 0] : $at}]
                set aim [expr {[dict exists $branch reference] ? [lindex [arrival_span [dict get $branch reference] $clock $corner] 0] \
                    : [dict get $free $corner]}]
                set aim [expr {$aim - [dict get $branch lead $corner]}]
                dict set needs $corner [expr {$aim - ($mean - $at)}]
                dict set misses $corner [expr {$mean - $aim}]
                set driver [$net getFirstOutput]
                set driver_at [expr {$driver eq "NULL" ? "-" : [pin_arrival [timer_pin $driver] $clock $corner]}]
                if {$driver_at ne "-"} {
                    dict set bias $name $corner [expr {$at - $driver_at}]
                }
            }
            set miss [tcl::mathfunc::max [expr {abs([dict get $misses [lindex $corners 0]])}] \
                [expr {$scale * abs([dict get $misses [lindex $corners end]])}]]
            set worst [expr {max($worst, $miss)}]
            dict set standing $name [list $miss $needs]
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 [lmap name [dict keys $standing] {
            list $name [lindex [dict get $standing $name] 0]}]] 0 $::tap_report_count] {
            lassign $entry name miss
            set needs [lindex [dict get $standing $name] 1]
            puts [format "== tap round %d: %s misses %.3f ns, needs %s ns at its entry" $round $name $miss \
                [join [lmap corner $corners {format %.3f [dict get $needs $corner]}] " / "]]
        }
        set bins {0 0 0 0}
        foreach name [dict keys $standing] {
            set miss [lindex [dict get $standing $name] 0]
            lset bins [expr {$miss <= 0.03 ? 0 : ($miss <= 0.06 ? 1 : ($miss <= 0.1 ? 2 : 3))}] \
                [expr {[lindex $bins [expr {$miss <= 0.03 ? 0 : ($miss <= 0.06 ? 1 : ($miss <= 0.1 ? 2 : 3))}]] + 1}]
        }
        puts "== tap round $round: branches within 0.03, 0.06, 0.1 ns and beyond: [join $bins {, }]"
        set score [tcl::mathop::+ 0.0 {*}[lmap name [dict keys $standing] {expr {[lindex [dict get $standing $name] 0] ** 2}}]]
        if {$round == 1 || $score < $best_score} {
            set best_score $score
            set best_round $round
            set best_worst $worst
            set best_state [lmap name [dict keys $branches] {list [dict get $branches $name entry] [[dict get $branches $name entry] getNet]}]
        }
        puts [format "== tap round %d: free registers %s ns, worst branch miss %.3f ns" $round \
            [join [lmap corner $corners {format %.3f [dict get $free $corner]}] " / "] $worst]
        if {$worst <= $::tap_tolerance} break

        # Move the branches that miss, the worst first
        foreach entry [lsort -real -decreasing -index 1 [lmap name [dict keys $standing] {list $name [lindex [dict get $standing $name] 0]}]] {
            lassign $entry name miss
            if {$round > 1 && $miss <= $::tap_tolerance} continue
            set branch [dict get $branches $name]
            set iterm [dict get $branch entry]
            lassign [pin_center $iterm] x y
            set needs [lindex [dict get $standing $name] 1]
            set closed {}
            set inst [$iterm getInst]
            if {[$inst findITerm X] ne "NULL"} {
                set below [[$inst findITerm X] getNet]
                dict set closed [$below getName] 1
                foreach entry [tree_buffers $below] {
                    dict set closed [[lindex $entry 1] getName] 1
                }
            }
            set best ""
            set standing_cost ""
            foreach candidate $candidates {
                set net [dict get $candidate net]
                set net_name [$net getName]
                if {[dict exists $closed $net_name]} continue
                if {[dict get $candidate inside] && ![dict exists $branch reference]} continue
                set here [expr {$net eq [$iterm getNet]}]
                if {!$here && [dict get $loads $net_name] >= $::tap_fanout} continue
                lassign [dict get $candidate at] cx cy
                set reach [um [expr {abs($cx - $x) + abs($cy - $y)}]]
                if {$reach > $::tap_reach} continue
                set cost 0.0
                foreach corner $corners weight [list 1.0 $scale] {
                    set wire [expr {$here && [dict exists $bias $name $corner] ? [dict get $bias $name $corner] \
                        : $reach * [dict get $::tap_wire_delay $corner]}]
                    set predicted [expr {[dict get $candidate arrivals $corner] + $wire}]
                    set cost [expr {max($cost, $weight * abs($predicted - [dict get $needs $corner]))}]
                }
                set cost [expr {$cost + $reach * $::tap_reach_cost}]
                if {$here} {
                    set standing_cost $cost
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                }
            }
            if {$best eq "" || $best eq [$iterm getNet]} continue
            if {$standing_cost ne "" && $best_cost > $standing_cost - $::tap_gain} continue
            if {$moves >= $::tap_moves} continue
            dict incr loads [[$iterm getNet] getName] -1
            dict incr loads [$best getName]
            move_pin $iterm $best
            incr moves
        }
        puts "== tap round $round: $moves branches moved"
        if {$round == $::tap_rounds} {
            break
        }

        if {!$moves} break
    }

    # Go back to the round that missed least, if a later one moved off it
    set restored 0
    foreach entry $best_state {
        lassign $entry iterm net
        if {[$iterm getNet] ne $net} {
            move_pin $iterm $net
            incr restored
        }
    }
    estimate_parasitics -placement
    puts [format "== taps as in round %d, %d branches moved back, worst miss %.3f ns" $best_round $restored $best_worst]
    return $branches
}

# Size the cells that a gate drives, all alike, or a branch's root buffer, to the cell that brings its
# registers nearest their aim at every corner: the free registers' mean less the branch's lead
proc size_branches {free_pins branches clock corners sizes} {
    set free [corner_means $free_pins $clock $corners]
    set scale [expr {[dict get $free [lindex $corners 0]] / [dict get $free [lindex $corners end]]}]
    set resized 0
    set misses {}
    foreach name [dict keys $branches] {
        set branch [dict get $branches $name]
        set sinks [dict get $branch sinks]
        if {![llength $sinks]} continue
        set entry [[dict get $branch entry] getInst]
        set drivers {}
        if {[[$entry getMaster] getName] eq $::clock_gate_master} {
            foreach iterm [[[$entry findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
                    lappend drivers [$iterm getInst]
                }
            }
        } elseif {[$entry findITerm X] ne "NULL"} {
            lappend drivers $entry
        }
        if {![llength $drivers]} continue
        set start [lmap inst $drivers {[$inst getMaster] getName}]
        set best ""
        foreach size [concat [list start] $sizes] {
            foreach inst $drivers master $start {
                set wanted [expr {$size eq "start" ? $master : $size}]
                if {[[$inst getMaster] getName] ne $wanted} {
                    $inst swapMaster [[ord::get_db] findMaster $wanted]
                }
            }
            set miss 0.0
            foreach corner $corners weight [list 1.0 $scale] {
                set mean [lindex [arrival_span $sinks $clock $corner] 0]
                set aim [expr {[dict get $free $corner] - [dict get $branch lead $corner]}]
                set miss [expr {max($miss, $weight * abs($mean - $aim))}]
            }
            if {$best eq "" || $miss < $best_miss - 0.002} {
                set best $size
                set best_miss $miss
            }
        }
        foreach inst $drivers master $start {
            set wanted [expr {$best eq "start" ? $master : $best}]
            if {[[$inst getMaster] getName] ne $wanted} {
                $inst swapMaster [[ord::get_db] findMaster $wanted]
            }
        }
        if {$best ne "start"} {
            incr resized
        }
        lappend misses $best_miss
    }
    set worst [tcl::mathfunc::max 0.0 {*}$misses]
    puts [format "== sizing: %d branches resized, worst miss %.3f ns" $resized $worst]
    return $worst
}

# Registers that feed a macro clock pin's port and capture its read data, by the port's pin names
proc macro_neighbours {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    set port [string index [[$iterm getMTerm] getName] 0]
    set inputs [get_pins -quiet [lmap pattern [dict get $::sram_port_inputs ${port}_CLK] {string cat $name / $pattern}]]
    set outputs [get_pins -quiet [lmap pattern [dict get $::sram_port_outputs ${port}_CLK] {string cat $name / $pattern}]]
    set registers {}
    if {[llength $inputs]} {
        lappend registers {*}[get_pins -of_objects [get_fanin -to $inputs -startpoints_only -only_cells] -filter "is_register_clock"]
    }
    if {[llength $outputs]} {
        lappend registers {*}[get_pins -of_objects [get_fanout -from $outputs -endpoints_only -only_cells] -filter "is_register_clock"]
    }
    return $registers
}

# Connect each branch to the nearest net of the tree with room, before its delay can be measured
proc tap_nearest {root_net branches} {
    set candidates [tree_buffers $root_net]
    set loads {}
    foreach entry $candidates {
        dict set loads [[lindex $entry 1] getName] [net_loads [lindex $entry 1]]
    }
    foreach name [dict keys $branches] {
        set iterm [dict get $branches $name entry]
        lassign [pin_center $iterm] x y
        set best ""
        foreach entry $candidates {
            lassign $entry inst net
            if {[dict get $loads [$net getName]] >= $::tap_fanout} continue
            lassign [pin_center [$inst findITerm X]] cx cy
            set reach [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $reach < $best_reach} {
                set best $net
                set best_reach $reach
            }
        }
        if {$best eq ""} {
            error "no net of the tree has room for $name"
        }
        move_pin $iterm $best
        dict incr loads [$best getName]
    }
}

# Miss of a branch against the free registers, the fast corner scaled to the slow one
proc branch_miss {branch free clock corners scale} {
    set sinks [dict get $branch sinks]
    set miss 0.0
    foreach corner $corners weight [list 1.0 $scale] {
        if {[llength $sinks]} {
            set mean [lindex [arrival_span $sinks $clock $corner] 0]
        } else {
            set mean [pin_arrival [timer_pin [dict get $branch entry]] $clock $corner]
        }
        set aim [expr {[dict exists $branch reference] ? [lindex [arrival_span [dict get $branch reference] $clock $corner] 0] \
            : [dict get $free $corner]}]
        set aim [expr {$aim - [dict get $branch lead $corner]}]
        set miss [expr {max($miss, $weight * abs($mean - $aim))}]
    }
    return $miss
}

# Try each branch that still misses on the nets nearest to where the estimate puts it, by moving it
# there and timing it, and keep the best place
proc refine_branches {root_net free_pins branches clock corners} {
    set free [corner_means $free_pins $clock $corners]
    set scale [expr {[dict get $free [lindex $corners 0]] / [dict get $free [lindex $corners end]]}]
    set candidates [tap_candidates $root_net $clock $corners]
    set moved 0
    set misses {}
    foreach name [dict keys $branches] {
        dict set misses $name [branch_miss [dict get $branches $name] $free $clock $corners $scale]
    }
    foreach entry [lsort -real -decreasing -index 1 [lmap name [dict keys $misses] {list $name [dict get $misses $name]}]] {
        lassign $entry name miss
        if {$miss <= $::tap_tolerance} break
        set branch [dict get $branches $name]
        set iterm [dict get $branch entry]
        set start [$iterm getNet]
        lassign [pin_center $iterm] x y
        set closed {}
        if {[[$iterm getInst] findITerm X] ne "NULL"} {
            set below [[[$iterm getInst] findITerm X] getNet]
            dict set closed [$below getName] 1
            foreach buffer [tree_buffers $below] {
                dict set closed [[lindex $buffer 1] getName] 1
            }
        }
        set at [pin_arrival [timer_pin $iterm] $clock [lindex $corners 0]]
        set sinks [dict get $branch sinks]
        set own [expr {[llength $sinks] ? [lindex [arrival_span $sinks $clock [lindex $corners 0]] 0] - $at : 0.0}]
        set aim [expr {[dict exists $branch reference] \
            ? [lindex [arrival_span [dict get $branch reference] $clock [lindex $corners 0]] 0] : [dict get $free [lindex $corners 0]]}]
        set need [expr {$aim - [dict get $branch lead [lindex $corners 0]] - $own}]
        set ranked {}
        foreach candidate $candidates {
            set net [dict get $candidate net]
            if {$net eq $start || [dict exists $closed [$net getName]] || [net_loads $net] >= $::tap_fanout} continue
            if {[dict get $candidate inside] && ![dict exists $branch reference]} continue
            lassign [dict get $candidate at] cx cy
            set reach [um [expr {abs($cx - $x) + abs($cy - $y)}]]
            if {$reach > $::tap_reach} continue
            set predicted [expr {[dict get $candidate arrivals [lindex $corners 0]] \
                + $reach * [dict get $::tap_wire_delay [lindex $corners 0]]}]
            lappend ranked [list $net [expr {abs($predicted - $need)}]]
        }
        set best $start
        set best_miss $miss
        foreach trial [lrange [lsort -real -index 1 $ranked] 0 [expr {$::tap_trials - 1}]] {
            set net [lindex $trial 0]
            move_pin $iterm $net
            estimate_parasitics -placement
            set trial_miss [branch_miss $branch $free $clock $corners $scale]
            if {$trial_miss < $best_miss - 0.002} {
                set best $net
                set best_miss $trial_miss
            }
        }
        if {[$iterm getNet] ne $best} {
            move_pin $iterm $best
        }
        if {$best ne $start} {
            incr moved
        }
        estimate_parasitics -placement
        puts [format "== refine: %s from %.3f to %.3f ns" $name $miss $best_miss]
    }
    puts "== refine: $moved branches moved"
}

# Build a clock tree for the tapping rule on the loads of a net. The gates and macro clock pins are
# branches as they stand, and the free registers are grouped by the caller's region_of, up to a
# gated branch's size, cut along each region's longer side, each group under a root buffer at its
# centre. The builder makes the groups' trees, then a tree from the net to every branch, each
# balanced at its own pin. Returns the branches and the groups' nets.
proc tapped_tree {prefix root_net} {
    set block [ord::get_db_block]
    set free_sinks {}
    set branches {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_master} {
            set sinks [get_pins [lmap sink [tree_sinks [[$inst findITerm GCLK] getNet]] {timer_pin $sink}]]
            dict set branches [$inst getName] [dict create entry $iterm sinks $sinks lead {slow 0.0 fast 0.0}]
        } elseif {[[$inst getMaster] isBlock]} {
            dict set branches [timer_pin $iterm] [dict create entry $iterm sinks {} lead $::sram_clock_lead \
                reference [macro_neighbours $iterm]]
        } elseif {[$inst findITerm X] eq "NULL"} {
            lappend free_sinks $iterm
        }
    }
    set gated_count [dict size $branches]

    # Free groups
    set regions {}
    foreach iterm $free_sinks {
        dict lappend regions [region_of $iterm] $iterm
    }
    set free_nets {}
    foreach region [lsort [dict keys $regions]] {
        set members [dict get $regions $region]
        set xs [lmap iterm $members {lindex [pin_center $iterm] 0}]
        set ys [lmap iterm $members {lindex [pin_center $iterm] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $members {list [lindex [pin_center $iterm] $axis] $iterm}]] {
            lindex $entry 1}]
        set count [expr {int(ceil(double([llength $sorted]) / $::clock_free_group))}]
        set size [expr {int(ceil(double([llength $sorted]) / $count))}]
        for {set index 0} {$index < $count} {incr index} {
            set group [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set points [lmap iterm $group {pin_center $iterm}]
            set center [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
                [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
            set name ${prefix}_free_${region}_[expr {$index + 1}]
            set net [add_clock_buffer $name $::cts_free_root_buffer $root_net $center]
            foreach iterm $group {
                move_pin $iterm $net
            }
            lappend free_nets $net
            dict set branches $name [dict create entry [[$block findInst $name] findITerm A] \
                sinks [get_pins [lmap iterm $group {timer_pin $iterm}]] lead {slow 0.0 fast 0.0}]
        }
    }
    puts [format "== %s: %d gated branches and macro clock pins, %d free registers in %d groups" \
        $prefix $gated_count [llength $free_sinks] [llength $free_nets]]
    detailed_placement

    # The builder sizes every cell of its trees, those built before included, to the strongest buffer
    # that it may use, whatever the lists say, so the larger buffers are barred while it builds
    set_dont_use $::cts_tree_dont_use
    set_cts_config -sink_clustering_size $::cts_cluster_size -sink_clustering_max_diameter $::cts_cluster_diameter \
        -distance_between_buffers $::cts_buffer_distance
    clock_tree_synthesis -buf_list $::cts_free_buffers -root_buf $::cts_small_buffer -max_skew $::cts_free_skew \
        -clk_nets [lmap net $free_nets {$net getName}]
    set_cts_config -sink_clustering_size $::cts_cluster_size -sink_clustering_max_diameter $::cts_cluster_diameter \
        -distance_between_buffers $::cts_distribution_distance
    clock_tree_synthesis -buf_list $::cts_free_buffers -root_buf $::cts_distribution_root -max_skew $::cts_free_skew \
        -no_insertion_delay -clk_nets [$root_net getName]
    unset_dont_use $::cts_tree_dont_use
    return [list $branches $free_nets]
}

# Size a tapped tree's distribution buffers up, since its long wires carry the insertion delay that
# the branches do not. Then tap each branch, and size its root or the cells below its gate, until its
# registers meet the mean of all registers. The builder must not run after this, since it would size
# the buffers down again.
proc tap_tree {prefix root_net tree clock corners} {
    lassign $tree branches free_nets
    set below {}
    foreach net $free_nets {
        dict set below [[$net getFirstOutput] getInst] 1
        foreach entry [tree_buffers $net] {
            dict set below [lindex $entry 0] 1
        }
    }
    set distribution [lmap entry [tree_buffers $root_net] {
        expr {[dict exists $below [lindex $entry 0]] ? [continue] : [lindex $entry 0]}}]

    # Where the level sets tap_inside_groups to 0, no gate or free group is tapped inside a free
    # group's tree, because sizing that group's root afterwards would move every branch hung below it
    # unseen. A macro clock pin may still be: it has no driver to size, and the nearest net with room
    # keeps its wire short.
    set ::tap_closed_nets {}
    if {[info exists ::tap_inside_groups] && !$::tap_inside_groups} {
        foreach inst [dict keys $below] {
            dict set ::tap_closed_nets [[[$inst findITerm X] getNet] getName] 1
        }
    }
    if {$::cts_distribution_buffer ne ""} {
        foreach inst $distribution {
            $inst swapMaster [[ord::get_db] findMaster $::cts_distribution_buffer]
        }
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    puts "== $prefix: distribution tree of [llength $distribution] buffers[expr {$::cts_distribution_buffer eq "" ? "" : ", as $::cts_distribution_buffer"}]"

    # Tap each branch where its registers meet the mean of all registers
    set register_pins {}
    foreach name [dict keys $branches] {
        lappend register_pins {*}[dict get $branches $name sinks]
    }
    set branches [tap_branches $root_net $register_pins $branches $clock $corners]
    refine_branches $root_net $register_pins $branches $clock $corners
    refine_branches $root_net $register_pins $branches $clock $corners
    size_branches $register_pins $branches $clock $corners $::cts_gated_sizes
    foreach corner $corners {
        lassign [arrival_span $register_pins $clock $corner] mean low high
        puts [format "== %s (%s): %d registers, mean %.3f ns, %.3f to %.3f ns, spread %.3f ns" $prefix $corner \
            [llength $register_pins] $mean $low $high [expr {$high - $low}]]
    }
    return $branches
}
