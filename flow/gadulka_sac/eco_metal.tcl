# Top-level metal-only ECO: the patch on release 1.1's spare cells

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
stage_begin eco_metal
set ::clock_tree_built 1

# Spare masters of each kind of gate in the patch, and the pin that each drives
set spare_kinds {
    and2 {sg13g2_and2_1 X} or2 {sg13g2_or2_1 X} nand2 {sg13g2_nand2_1 Y} nor2 {sg13g2_nor2_1 Y}
    xor2 {sg13g2_xor2_1 X} mux2 {sg13g2_mux2_1 X} inv {sg13g2_inv_1 Y} buf {sg13g2_buf_1 X}
}

# Detailed routing stops after this many passes, to bound its time
set eco_route_iterations 24

# A spare is in reach of a gate within this distance of the gate's pins (um)
set spare_reach 200

# A pin farther than this from a gate's other pins is left out of its place (um)
set local_distance 400

# An input wire longer than this gets spare buffers along its way, evenly spaced from one beside its
# driver, which then carries only a short stub of new wire (um)
set repeater_distance 800

# Start from release 1.1's routed database
set start $::env(ECO_START)
set patch $::env(ECO_PATCH)
read_kit_corners $repair_corners
foreach corner $repair_corners {
    set view [lindex [dict get $::corner_views $corner] 0]
    read_liberty -corner $corner $::anode_views/${::anode_master}_$view.lib
}
read_db $start
read_constraints
set block [ord::get_db_block]
puts "== start: $start, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
run_hook parasitics
set_propagated_clock [all_clocks]
add_sram_hold_margin

# Record every instance's master and place, to show at the end that none changed
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Time the start at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
set start_slacks [dict create]
foreach corner $repair_corners {
    dict set start_slacks $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# Open an incremental route, with the layer settings of the routing stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the patch
set gates {}
proc metal_gate {name kind inputs loads} {
    lappend ::gates [list $name $kind $inputs $loads]
}
source $patch
puts "== patch: [llength $gates] gates"

# The database keeps the brackets of flattened names escaped
proc find_net {name} {
    set net [[ord::get_db_block] findNet [string map {\[ \\[ \] \\]} $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "the patch names net $name, which release 1.1 lacks"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "the patch names instance $name, which release 1.1 lacks"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of the driver of a net, or of its first pin
proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "net [$net getName] has no driver"
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Free spares by master: instances named spare_*, whose inputs are all on tie nets and whose outputs
# drive nothing
set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                set free 0
            }
        } elseif {$net eq "NULL" || ![string match *_low* [$net getName]] && ![string match *_high* [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend free_spares [[$inst getMaster] getName] $inst
    }
}
foreach master [lsort [dict keys $free_spares]] {
    puts [format "== free spares: %-16s %4d" $master [llength [dict get $free_spares $master]]]
}

# The points that each gate connects: drivers of its existing input nets and its loads
proc gate_points {gate} {
    lassign $gate name kind inputs loads
    set points {}
    dict for {pin reference} $inputs {
        if {![string match @* $reference]} {
            lappend points [net_point [find_net $reference]]
        }
    }
    foreach load $loads {
        lappend points [center [find_inst [lindex $load 0]]]
    }
    return $points
}

# Mean of the points, without those far from the rest: a long input wire is buffered on its way, so
# the gate goes beside its local pins
proc mean_point {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    return [list $x $y]
}

proc gate_target {points} {
    while {[llength $points] > 1} {
        set worst -1
        set worst_distance 0
        for {set index 0} {$index < [llength $points]} {incr index} {
            set rest [lreplace $points $index $index]
            set d [distance [lindex $points $index] [mean_point $rest]]
            if {$d > $worst_distance} {
                set worst $index
                set worst_distance $d
            }
        }
        if {$worst_distance <= [dbu $::local_distance]} {
            break
        }
        set points [lreplace $points $worst $worst]
    }
    return [mean_point $points]
}

# Take the free spare of a master nearest a point
proc take_spare {master point} {
    set best ""
    set best_distance Inf
    foreach inst [dict get $::free_spares $master] {
        set d [distance [center $inst] $point]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no free spare $master is left"
    }
    set list [dict get $::free_spares $master]
    dict set ::free_spares $master [lsearch -all -inline -not -exact $list $best]
    return $best
}

# Assign spares: gates with placed inputs first, each at the mean of the points it connects, and the
# others at the mean of those and their placed gates
set placed [dict create]
set pending $gates
set reach_lines {}
while {[llength $pending]} {
    set next {}
    foreach gate $pending {
        lassign $gate name kind inputs loads
        set points [gate_points $gate]
        set ready 1
        dict for {pin reference} $inputs {
            if {[string match @* $reference]} {
                set source [string range $reference 1 end]
                if {![dict exists $placed $source]} {
                    set ready 0
                } else {
                    lappend points [center [dict get $placed $source]]
                }
            }
        }
        if {!$ready} {
            lappend next $gate
            continue
        }
        lassign [gate_target $points] x y
        lassign [dict get $spare_kinds $kind] master
        set in_reach 0
        foreach inst [dict get $free_spares $master] {
            if {[distance [center $inst] [list $x $y]] <= [dbu $spare_reach]} {
                incr in_reach
            }
        }
        set spare [take_spare $master [list $x $y]]
        dict set placed $name $spare
        set away [um [distance [center $spare] [list $x $y]]]
        lappend reach_lines [format "  %-16s %-6s %-28s %6.1f um from its pins' mean, %d free of its type within %d um" \
            $name $kind [$spare getName] $away $in_reach $spare_reach]
    }
    if {[llength $next] == [llength $pending]} {
        error "the patch's gates read each other in a loop"
    }
    set pending $next
}
puts "== spares for the patch's gates:"
puts [join $reach_lines \n]

# Nets whose pins change: these are rerouted, and every other net keeps its wires
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Take a pin off its net, which keeps its hold
proc detach {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Take a spare off its tie nets: every input leaves its net. A used spare is no longer held.
proc free_inputs {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            touch $net
            detach $iterm
        }
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        detach $iterm
    }
    $iterm connect $net
    touch $net
}

# Outputs first: each used spare drives a new net
set outputs [dict create]
set previous_nets {}
foreach gate $gates {
    lassign $gate name kind inputs loads
    set spare [dict get $placed $name]
    lassign [dict get $spare_kinds $kind] master output
    free_inputs $spare
    set net [odb::dbNet_create $block eco12_$name]
    dict set outputs $name $net
    connect $spare $output $net
}

# Inputs, from release 1.1's nets or the patch's own
set repeaters {}
foreach gate $gates {
    lassign $gate name kind inputs loads
    set spare [dict get $placed $name]
    dict for {pin reference} $inputs {
        if {[string match @* $reference]} {
            connect $spare $pin [dict get $outputs [string range $reference 1 end]]
            continue
        }
        set net [find_net $reference]
        set source [net_point $net]
        set sink [center $spare]
        set length [um [distance $source $sink]]
        set count [expr {$length > $repeater_distance ? int(ceil($length / $repeater_distance)) : 0}]
        for {set index 0} {$index < $count} {incr index} {
            set fraction [expr {double($index) / $count}]
            set point [list [expr {[lindex $source 0] + $fraction * ([lindex $sink 0] - [lindex $source 0])}] \
                [expr {[lindex $source 1] + $fraction * ([lindex $sink 1] - [lindex $source 1])}]]
            set buffer [take_spare sg13g2_buf_1 $point]
            free_inputs $buffer
            set buffered [odb::dbNet_create $block eco12_${name}_${pin}_[expr {$index + 1}]]
            connect $buffer A $net
            connect $buffer X $buffered
            lappend repeaters [list $name $pin [$buffer getName] [um [distance [center $buffer] $point]]]
            set net $buffered
        }
        connect $spare $pin $net
    }
}
foreach repeater $repeaters {
    lassign $repeater name pin buffer away
    puts [format "== repeater for %s/%s: %s, %.1f um from its point" $name $pin $buffer $away]
}

# Loads move onto the gates' outputs
foreach gate $gates {
    lassign $gate name kind inputs loads
    foreach load $loads {
        lassign $load instance pin
        set inst [find_inst $instance]
        set iterm [$inst findITerm $pin]
        lappend previous_nets [list $instance $pin [[$iterm getNet] getName]]
        connect $inst $pin [dict get $outputs $name]
    }
}

# A tie net left without loads keeps its tie cell and loses its wires
set used_spares [concat [dict values $placed] [lmap repeater $repeaters {find_inst [lindex $repeater 2]}]]

# Count what the patch used by type, and what is left
set used_by_master [dict create]
foreach inst $used_spares {
    dict incr used_by_master [[$inst getMaster] getName]
}

# Every cell keeps its master, place and orientation
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "ECO FAIL: cell $name was added"
        incr changed
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "ECO FAIL: cell $name changed its master, place or orientation"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    puts "ECO FAIL: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells were removed"
    incr changed
}
if {$changed} {
    error "the metal-only ECO changed $changed cells"
}

# Take the touched nets' wires away, to be routed again
puts "== nets to route: [dict size $touched]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Estimate the new wires and time them, ahead of routing
estimate_parasitics -placement
report_stage_timing
set report [stage_file eco_metal patch.rpt]
set lines {}
lappend lines "Patch: [llength $gates] gates, [llength $repeaters] repeaters, from $patch"
lappend lines "Spares used by type (used / free before):"
foreach master [lsort [dict keys $used_by_master]] {
    set left [llength [dict get $free_spares $master]]
    set used [dict get $used_by_master $master]
    lappend lines [format "  %-16s %3d / %4d" $master $used [expr {$used + $left}]]
}
lappend lines "Gates:"
lappend lines {*}$reach_lines
lappend lines "Repeaters:"
foreach repeater $repeaters {
    lappend lines [format "  %s/%s %s" {*}[lrange $repeater 0 2]]
}
lappend lines "Loads moved (instance pin, previous net):"
foreach entry $previous_nets {
    lappend lines "  $entry"
}
lappend lines "Nets to route: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    lappend lines "  $name"
}
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
set handle [open [stage_file eco_metal spares.txt] w]
puts $handle [join [lsort [lmap inst $used_spares {$inst getName}]] \n]
close $handle
puts [join [lrange $lines 0 [expr {[llength $gates] + 20}]] \n]

# Estimated limits and the worst paths through the patch at both corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -through [get_nets eco12_*] -digits 3 -fields {slew cap}
    report_checks -path_delay min -scenes $corner -through [get_nets eco12_*] -digits 3
}

# The patched layout before routing, which keeps every net's wires but the touched ones'
write_def [stage_file eco_metal patched.def]
set handle [open [stage_file eco_metal nets.txt] w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# Route the touched nets, and mend antennas by layer jumps alone. The router may move other nets'
# wires on its way; the splice that follows keeps those of the patched layout wherever they do not
# conflict with the new wires.
global_route -end_incremental
detailed_route -output_drc [stage_file eco_metal drc.rpt] -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1 -droute_end_iter $eco_route_iterations
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        error "antenna violations are left after $antenna_rounds rounds of layer jumps"
    }
    repair_antennas -jumper_only
    detailed_route -output_drc [stage_file eco_metal drc.rpt] -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 -verbose 1 -droute_end_iter $eco_route_iterations
}
write_def [stage_file eco_metal routed.def]
