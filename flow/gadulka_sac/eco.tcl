# Top-level functional ECO

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
source flow/gadulka_sac/late_lib.tcl
source flow/eco_lib.tcl
stage_begin eco
set ::clock_tree_built 1

# Hold margin of the ECO's own endpoints, and the delay cells in order of the miss that each covers (ns)
set eco_hold_margin 0.05
set eco_delay_cells {0.15 sg13g2_dlygate4sd1_1 0.3 sg13g2_dlygate4sd2_1 10 sg13g2_dlygate4sd3_1}

# Clock buffer that drives each group of new registers
set eco_clock_buffer sg13g2_buf_4

# A new pin joins an existing net with fewer loads than the cells' fanout limit where the tree has one
set eco_max_fanout 8

# Detailed routing of the ECO stops after this many passes, to bound its time
set eco_route_iterations 24

# Start from release 1.0's routed database, with the partition's views of the ECO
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
puts "== start: $start, [llength [$block getInsts]] instances"
run_hook parasitics
set_propagated_clock [all_clocks]
add_sram_hold_margin

# Time the start at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
set start_slacks [eco::corner_slacks $repair_corners]

# Map the free sites, and keep new cells 1 um clear of the nets within 0.3 ns of the worst setup slack
eco::map_free_sites $fill_cells
eco::keep_clear [eco::critical_nets 0.3] [dbu 1.0]

# Open an incremental route, with the layer settings of the routing stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the patch: new cells with their connections, and endpoints to rewire
set new_cells {}
set rewires {}
proc eco_cell {name master pins} {
    lappend ::new_cells [list $name $master $pins]
}
proc eco_connect {instance pin reference} {
    lappend ::rewires [list $instance $pin $reference]
}
proc eco_output {port reference} {
    error "the patch changes output port $port, which this ECO does not handle"
}
source $patch
puts "== patch: [llength $new_cells] new cells, [llength $rewires] endpoints to rewire"

# Names of new instances and nets. Registers and clock gates keep the new netlist's names, so that
# equivalence pairs them; gates and their nets, which synthesis numbers, get a prefix.
proc eco_name {name} {
    if {[string match {_*_} $name]} {
        return "eco$name"
    }
    return [db_name $name]
}

# The database keeps the brackets of flattened names escaped
proc db_name {name} {
    return [string map {\[ \\[ \] \\]} $name]
}

# An instance or net by the new netlist's name
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    return $net
}

# The clock port that reaches a clock pin, through the tree's buffers and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Create the new cells, registers as their scan twins
set scan_twin [dict create {*}$scan_map]
set created {}
foreach entry $new_cells {
    lassign $entry name master_name pins
    if {[dict exists $scan_twin $master_name]} {
        set master_name [dict get $scan_twin $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    set inst_name [eco_name $name]
    if {[$block findInst $inst_name] ne "NULL"} {
        error "instance $inst_name exists in the start database"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set created $inst_name [list $inst $pins]
}

# Existing net of a reference: the net on the released driver's pin, else the net of that name
proc reference_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        port {
            set net [find_net [lindex $reference 1]]
        }
        driver {
            lassign $reference - driver pin name
            set inst [find_inst $driver]
            set net NULL
            if {$inst ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
            if {$net eq "NULL"} {
                set net [find_net $name]
            }
        }
        default {
            error "not an existing net: $reference"
        }
    }
    if {$net eq "NULL"} {
        error "the start database has no net for $reference"
    }
    return $net
}

# Nets that buffers, delay cells and pairs of inverters copy from a net, the net itself first
set eco_repeaters {sg13g2_buf_* sg13g2_dlygate*}
set eco_inverters {sg13g2_inv_*}
proc buffered_nets {net} {
    set found [list $net]
    set parity [dict create [$net getName] 0]
    for {set index 0} {$index < [llength $found]} {incr index} {
        set current [lindex $found $index]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set step -1
            foreach pattern $::eco_repeaters {
                if {[string match $pattern $master]} {
                    set step 0
                }
            }
            foreach pattern $::eco_inverters {
                if {[string match $pattern $master]} {
                    set step 1
                }
            }
            if {$step < 0} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $parity [$next getName]]} continue
                dict set parity [$next getName] [expr {([dict get $parity [$current getName]] + $step) % 2}]
                lappend found $next
            }
        }
    }
    set same {}
    foreach candidate $found {
        if {![dict get $parity [$candidate getName]]} {
            lappend same $candidate
        }
    }
    return $same
}

# The net of a buffered tree for a new pin. A clock, reset or scan enable pin takes the net of the
# nearest pin of its own kind on the tree: a register's clock the leaf of the nearest register, a new
# clock gate's clock the net of the nearest clock gate, which the tree's balance placed at the right
# depth. Other pins take the nearest net of the tree.
proc nearest_tree_net {root inst pin_name} {
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    set kind ""
    if {$pin_name in {CLK RESET_B SCE}} {
        set kind $pin_name
    }
    set best ""
    set best_distance inf
    set full ""
    set full_distance inf
    set candidates [buffered_nets $root]
    if {[llength $candidates] > 1 && [llength [[lindex $candidates 0] getBTerms]]} {
        # An input port's net feeds its input buffer alone
        set candidates [lrange $candidates 1 end]
    }
    foreach net $candidates {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set other [$iterm getInst]
            if {$kind ne ""} {
                if {[[$iterm getMTerm] getName] ne $kind || $other eq $inst} continue
                set gate [string match sg13g2_slgcp* [[$other getMaster] getName]]
                if {$kind eq "CLK" && $gate != [string match sg13g2_slgcp* $master]} continue
            }
            lassign [$other getLocation] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$loads >= $::eco_max_fanout} {
                if {$distance < $full_distance} {
                    set full $net
                    set full_distance $distance
                }
            } elseif {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        set best $full
    }
    if {$best eq ""} {
        error "no net of [$root getName]'s tree suits [$inst getName]/$pin_name"
    }
    return $best
}

# Take the free sites that a resized cell now covers beyond its old width, if all are free
proc grow_in_place {inst old_master} {
    set box [$inst getBBox]
    set old_end [expr {[$box xMin] + [$old_master getWidth]}]
    set spans [eco::row_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set extra {}
    foreach span $spans {
        lassign $span row first end
        lassign [lindex $eco::rows $row] row_x - step
        set from [expr {max($first, ($old_end - $row_x + $step - 1) / $step)}]
        if {$from >= $end} continue
        if {[string trim [string range $eco::sites($row) $from [expr {$end - 1}]] .] ne ""} {
            return 0
        }
        lappend extra [list $row $from [expr {$end - $from}]]
    }
    foreach item $extra {
        eco::occupy {*}$item
    }
    return 1
}

# The net that fed each changed endpoint. A new gate that drives an endpoint takes its input from that
# net where it belongs to the input's tree, so that the delay cells which hold repair put on the way
# to the endpoint stay in use.
set endpoint_feeds [dict create]
foreach item $rewires {
    lassign $item instance pin reference
    if {[lindex $reference 0] ne "new"} continue
    set endpoint [find_inst $instance]
    if {$endpoint eq "NULL"} {
        error "endpoint $instance is not in the start database"
    }
    set feed [[$endpoint findITerm $pin] getNet]
    if {$feed ne "NULL"} {
        dict lappend endpoint_feeds [lindex $reference 1] $feed
    }
}

# Targets for placement: the mean of the drivers and endpoints that each new cell connects to, then
# the mean of its new neighbours for cells that reach only new cells. Clock, reset and scan pins
# reach trees that span the die and are left out.
set placement_ignores {CLK RESET_B SCE SCD}
set target [dict create]
set neighbours [dict create]
set ::eco_new_nets [dict create]
dict for {inst_name entry} $created {
    lassign $entry inst pins
    set points {}
    foreach item $pins {
        lassign $item pin reference
        if {[lindex $reference 0] eq "new"} {
            dict lappend ::eco_new_nets [lindex $reference 1] [list $inst_name $pin]
        } elseif {$pin ni $placement_ignores} {
            set net [reference_net $reference]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [lrange [$iterm getAvgXY] 1 2]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend points [lrange [$bterm getFirstPinLocation] 1 2]
            }
        }
    }
    dict set target $inst_name $points
}

# A new register on an existing gated clock goes beside the registers of that clock, so that its clock
# wire stays short
set beside_clock [dict create]
dict for {inst_name entry} $created {
    lassign $entry inst pins
    foreach item $pins {
        lassign $item pin reference
        if {$pin ne "CLK" || [lindex $reference 0] ne "driver"} continue
        set sinks {}
        foreach net [buffered_nets [reference_net $reference]] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [[$iterm getInst] getLocation]
                }
            }
        }
        if {[llength $sinks]} {
            dict set beside_clock $inst_name $sinks
        }
    }
}
foreach item $rewires {
    lassign $item instance pin reference
    set endpoint [find_inst $instance]
    if {$endpoint eq "NULL"} {
        error "endpoint $instance is not in the start database"
    }
    if {[lindex $reference 0] eq "new"} {
        dict lappend ::eco_new_nets [lindex $reference 1] [list "" $instance]
    }
}
set at_endpoint [dict create]
dict for {net_name users} $::eco_new_nets {
    set located {}
    foreach user $users {
        lassign $user inst_name other
        if {$inst_name eq ""} {
            lappend located [[find_inst $other] getLocation]
        }
    }
    foreach user $users {
        lassign $user inst_name
        if {$inst_name eq ""} continue
        if {[llength $located]} {
            # A gate that drives an endpoint goes beside it
            dict set target $inst_name $located
            dict set at_endpoint $inst_name 1
        } elseif {![dict exists $at_endpoint $inst_name]} {
            dict set target $inst_name [concat [dict get $target $inst_name] $located]
        }
        foreach other $users {
            if {[lindex $other 0] ne "" && [lindex $other 0] ne $inst_name} {
                dict lappend neighbours $inst_name [lindex $other 0]
            }
        }
    }
}
proc mean_point {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $points]
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}
set located [dict create]
dict for {inst_name points} $target {
    if {[dict exists $beside_clock $inst_name]} {
        dict set located $inst_name [mean_point [dict get $beside_clock $inst_name]]
    } elseif {[llength $points]} {
        dict set located $inst_name [mean_point $points]
    }
}
for {set round 0} {$round < 8 && [dict size $located] < [dict size $created]} {incr round} {
    dict for {inst_name entry} $created {
        if {[dict exists $located $inst_name] || ![dict exists $neighbours $inst_name]} continue
        set points {}
        foreach other [dict get $neighbours $inst_name] {
            if {[dict exists $located $other]} {
                lappend points [dict get $located $other]
            }
        }
        if {[llength $points]} {
            dict set located $inst_name [mean_point $points]
        }
    }
}
if {[dict size $located] < [dict size $created]} {
    error "[expr {[dict size $created] - [dict size $located]}] new cells have no placed neighbour"
}

# A new clock gate and the new registers that it clocks go together, at their mean place, so that the
# gated clock's wire stays short
dict for {inst_name entry} $created {
    lassign $entry inst pins
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    foreach item $pins {
        lassign $item pin reference
        if {$pin ne "GCLK"} continue
        set group {}
        foreach user [dict get $::eco_new_nets [lindex $reference 1]] {
            lassign $user other
            if {$other ne "" && $other ne $inst_name && [dict exists $located $other]} {
                lappend group $other
            }
        }
        if {![llength $group]} continue
        set center [mean_point [lmap other $group {dict get $located $other}]]
        foreach other [concat $group [list $inst_name]] {
            dict set located $other $center
        }
    }
}


# Place each new cell in the free site nearest its target, registers and clock gates first
set order {}
dict for {inst_name entry} $created {
    set inst [lindex $entry 0]
    set rank [expr {[[$inst getMaster] isSequential] ? 0 : 1}]
    lappend order [list $rank $inst_name]
}
foreach item [lsort -index 0 -integer [lsort -index 1 $order]] {
    set inst_name [lindex $item 1]
    set inst [lindex [dict get $created $inst_name] 0]
    lassign [dict get $located $inst_name] x y
    eco::place_instance $inst $x $y
}
puts "== placed [dict size $created] new cells"

# Connect the new cells. New nets are made once; existing nets are taken at the nearest point of
# their buffered tree.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc new_net {name} {
    set block [ord::get_db_block]
    set net_name [eco_name $name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    return $net
}
set partition_loads {}
dict for {inst_name entry} $created {
    lassign $entry inst pins
    foreach item $pins {
        lassign $item pin reference
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[[$inst getMaster] getName] has no pin $pin"
        }
        if {[lindex $reference 0] eq "new"} {
            set net [new_net [lindex $reference 1]]
        } else {
            set root [reference_net $reference]
            set net ""
            foreach item $pins {
                lassign $item output output_reference
                if {[lindex $output_reference 0] ne "new" || ![dict exists $endpoint_feeds [lindex $output_reference 1]]} continue
                set tree [buffered_nets $root]
                foreach feed [dict get $endpoint_feeds [lindex $output_reference 1]] {
                    if {$feed in $tree} {
                        set net $feed
                    }
                }
            }
            if {$net eq ""} {
                set net [nearest_tree_net $root $inst $pin]
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                    lappend partition_loads $iterm
                }
            }
        }
        $iterm connect $net
        touch $net
    }
}

# Rewire the changed endpoints
set rewired_from [dict create]
set hold_endpoints {}
foreach item $rewires {
    lassign $item instance pin reference
    set iterm [[find_inst $instance] findITerm $pin]
    set old [$iterm getNet]
    if {[lindex $reference 0] eq "new"} {
        set net [new_net [lindex $reference 1]]
    } else {
        set net [nearest_tree_net [reference_net $reference] [$iterm getInst] $pin]
    }
    $iterm disconnect
    $iterm connect $net
    touch $old
    touch $net
    dict set rewired_from $instance [expr {$old eq "NULL" ? "" : [$old getName]}]
    lappend hold_endpoints $iterm
}
puts "== rewired [llength $rewires] endpoints"

# Drive the new registers' clock pins through a clock buffer beside the driver of their clock net, one for
# each clock net that they share. Free sites are scarce in the spine, so the registers of one group can lie
# 100 um apart, and a clock gate or a clock leaf alone would then give their clock pins too slow a slew.
set clock_groups [dict create]
dict for {inst_name entry} $created {
    set inst [lindex $entry 0]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    dict lappend clock_groups [[$clock_pin getNet] getName] $clock_pin
}
set clock_buffers 0
dict for {net_name pins} $clock_groups {
    set sx 0.0
    set sy 0.0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set net [$block findNet $net_name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] eco_clock_buffer_[incr clock_buffers]]
    set x [expr {round($sx / [llength $pins])}]
    set y [expr {round($sy / [llength $pins])}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    eco::place_instance $buffer $x $y
    set leaf [odb::dbNet_create $block eco_clock_leaf_$clock_buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $leaf
    }
    touch $net
    touch $leaf
    puts "== clock: [llength $pins] new registers on $net_name through [$buffer getName]"
}

# Scan: each new register takes the scan enable and joins its clock's chain ahead of the nearest
# scan register of that clock
set scan_enable [$block findNet scan_en]
set joined 0
dict for {inst_name entry} $created {
    set inst [lindex $entry 0]
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$data eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set net [nearest_tree_net $scan_enable $inst SCE]
    $enable connect $net
    touch $net
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "no clock port reaches $inst_name"
    }
    lassign [$inst getLocation] x y
    set next ""
    set best inf
    foreach candidate [$block getInsts] {
        if {[dict exists $created [$candidate getName]]} continue
        set scan_input [$candidate findITerm SCD]
        if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best && [clock_source [$candidate findITerm CLK]] eq $clock} {
            set best $distance
            set next $candidate
        }
    }
    if {$next eq ""} {
        error "no scan register on $clock for $inst_name"
    }
    set scan_input [$next findITerm SCD]
    set previous [$scan_input getNet]
    $data connect $previous
    $scan_input disconnect
    set output [[$inst findITerm Q] getNet]
    $scan_input connect $output
    touch $previous
    touch $output
    incr joined
    lappend hold_endpoints $scan_input $data [$inst findITerm D] $enable
    puts "== scan: $inst_name on $clock, ahead of [$next getName]"
}

# Sweep what no longer drives anything. The released cells stay where they are, as spare cells: their
# inputs go to a tie-low cell nearby, and their outputs are left open.
set swept {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr outputs
            incr loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                incr loads [$other isInputSignal]
            }
        }
        if {$outputs && !$loads} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            touch $net
            $iterm disconnect
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                dict unset ::touched [$net getName]
                odb::dbNet_destroy $net
            }
        }
        lappend swept $inst
    }
}
set swept_masters [dict create]
foreach inst $swept {
    dict incr swept_masters [[$inst getMaster] getName]
}
puts "== swept [llength $swept] cells that drive nothing: $swept_masters"
set ties 0
set tie_net NULL
set tie_loads $tie_fanout
foreach inst $swept {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$tie_loads >= $tie_fanout} {
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] eco_sweep_tie_[incr ties]]
            lassign [$inst getLocation] x y
            eco::place_instance $tie $x $y
            set tie_net [odb::dbNet_create $block eco_sweep_low_$ties]
            [$tie findITerm L_LO] connect $tie_net
            set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
    }
}
puts "== swept cells tied low through $ties tie cells"
foreach inst $swept {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Diodes beside new gates that a partition drives, as in the routing stage
set diodes 0
foreach iterm $partition_loads {
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] eco_gate_diode_[incr diodes]]
    lassign [[$iterm getInst] getLocation] x y
    eco::place_instance $diode $x $y
    [$diode findITerm A] connect [$iterm getNet]
}
puts "== diodes: $diodes beside new gates on partition outputs"

# Spare clusters: a grid at 4% of the placed cells, then a cluster wherever a function cell finds
# fewer than 30 spares within 100 um
set spare_cluster {
    flop sg13g2_sdfrbp_1 1
    clock_gate sg13g2_slgcp_1 1
    nand sg13g2_nand2_1 1
    nor sg13g2_nor2_1 1
    and sg13g2_and2_1 1
    or sg13g2_or2_1 1
    xor sg13g2_xor2_1 1
    inverter sg13g2_inv_1 1
    mux sg13g2_mux2_1 1
    buffer sg13g2_buf_1 1
}
set spare_radius 100
eco::add_spares $spare_cluster sg13g2_tiehi sg13g2_tielo RESET_B $tie_fanout 0.04 30 $spare_radius

# Route the touched nets again, and the new ones
puts "== nets to route: [dict size $touched]"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -droute_end_iter $eco_route_iterations

# Repair hold on the extracted routes. The start met hold, so what misses now is the ECO's: its new
# registers and scan links, and the registers that share the clock nets it loaded. A delay cell goes in
# front of each register pin that misses the margin, the shortest that covers the miss, in the free site
# nearest the pin.
extract_parasitics -for_timing -ext_model_file $rcx_rules
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach pin_name {D SCD SCE} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend hold_endpoints $iterm
        }
    }
}
set hold_fixes {}
foreach iterm [lsort -unique $hold_endpoints] {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {$slack eq "" || $slack >= $eco_hold_margin} continue
    lappend hold_fixes [list $iterm [expr {$eco_hold_margin - $slack}]]
}
global_route -start_incremental
set retouched [dict create]

# Repair slew, capacitance and fanout, which the new loads and the rerouted nets broke on a few nets, with
# the sign-off's margin on extracted wires. Each buffer that the repair adds goes into the free site nearest
# its place.
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] [[$inst getMaster] getName]
}

# Nets that the SRAMs and partitions drive are left as they are, since their outputs keep their own limits
# and a buffer at such a pin would sit in the macro's halo
set held_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
foreach net $held_nets {
    $net setDoNotTouch 0
}
set design_cells 0
set resized 0
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]
        || [dict get $start_names [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
foreach inst $changed {
    if {![dict exists $start_names [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus NONE
        eco::place_instance $inst $x $y
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set retouched [$net getName] $net
            }
        }
        incr design_cells
        continue
    }
    set old_master [dict get $start_names [$inst getName]]
    if {$old_master eq [[$inst getMaster] getName]} continue

    # A resized cell keeps its origin and grows into free sites beside it, or takes its old size back
    if {[grow_in_place $inst [[ord::get_db] findMaster $old_master]]} {
        incr resized
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set retouched [$net getName] $net
            }
        }
        puts "== design repair: [$inst getName] resized from $old_master to [[$inst getMaster] getName]"
    } else {
        # Split the output net at its middle instead, with a buffer
        $inst swapMaster [[ord::get_db] findMaster $old_master]
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq ""} continue
        lassign [$inst getLocation] dx dy
        set loads {}
        set sx 0.0
        set sy 0.0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] lx ly
            lappend loads $iterm
            set sx [expr {$sx + $lx}]
            set sy [expr {$sy + $ly}]
        }
        if {![llength $loads]} continue
        set mx [expr {round(($dx + $sx / [llength $loads]) / 2)}]
        set my [expr {round(($dy + $sy / [llength $loads]) / 2)}]
        set split [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_split_[incr design_cells]]
        eco::place_instance $split $mx $my
        set far [odb::dbNet_create $block eco_split_net_$design_cells]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $far
        }
        [$split findITerm A] connect $output
        [$split findITerm X] connect $far
        dict set retouched [$output getName] $output
        dict set retouched [$far getName] $far
        puts "== design repair: [$inst getName] keeps $old_master, and a buffer splits its net [$output getName]"
    }
}
puts "== design repair: $design_cells buffers, $resized cells resized in place"

set hold_cells 0
foreach fix $hold_fixes {
    lassign $fix iterm miss
    foreach {reach master_name} $eco_delay_cells {
        if {$miss <= $reach} break
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_hold_[incr hold_cells]]
    lassign [[$iterm getInst] getLocation] x y
    eco::place_instance $delay $x $y
    set net [$iterm getNet]
    set delayed [odb::dbNet_create $block eco_hold_net_$hold_cells]
    $iterm disconnect
    $iterm connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    dict set retouched [$net getName] $net
    dict set retouched [$delayed getName] $delayed
    puts [format "== hold: %s/%s missed by %.3f ns, %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $miss $master_name]
}
puts "== hold repair: $hold_cells delay cells"

# Decap in the free sites that are left, before the last detailed route
eco::add_decap {sg13g2_decap_8 sg13g2_decap_4}
global_connect
dict for {name net} $retouched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set touched $name $net
}
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
    -droute_end_iter $eco_route_iterations

# Repair the antennas that routing left. Start cells are held FIRM, so legalizing moves only new cells.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
# The shared tie nets at the SRAMs are dont_touch, which would keep a diode off them where the router has
# rerouted one, so they are released while antennas are repaired.
set tie_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > $antenna_rounds} {
        error "antenna violations are left after $antenna_rounds rounds of repair"
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    global_connect
    detailed_placement
    check_placement
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1 \
        -droute_end_iter $eco_route_iterations
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
detailed_route -check_only -output_drc $build/eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
check_antennas -report_file $build/eco.antenna.rpt

# Fill the gaps that are left, release the start cells and check
foreach inst $held {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement

# Figures of the ECO
puts "== ECO: [dict size $created] cells added, [llength $swept] swept to spares, $joined registers joined chains,\
    [dict size $touched] nets rerouted, $diodes diodes"
eco::report [stage_file eco report.rpt] $spare_radius

# The ECO's layout is the level's final layout, which GDS, views and sign-off read
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Time the extracted layout at both corners against the start
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $build/final.spef
report_stage_timing
foreach corner $repair_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 3 >> [stage_file eco timing.rpt]
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> [stage_file eco timing.rpt]
    lassign [dict get $start_slacks $corner] start_setup start_hold
    lassign [dict get [eco::corner_slacks [list $corner]] $corner] setup hold
    puts [format "== slack at %s: setup %.3f ns (start %.3f, %+.1f ps), hold %.3f ns (start %.3f, %+.1f ps)" $corner \
        $setup $start_setup [expr {1000 * ($setup - $start_setup)}] $hold $start_hold [expr {1000 * ($hold - $start_hold)}]]
}
