# Clock network, cell by cell

foreach file $::env(CLOCK_ROLES_LIBERTY) {
    read_liberty $file
}
read_db $::env(CLOCK_ROLES_DESIGN)
read_spef $::env(CLOCK_ROLES_SPEF)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set gate_master $::env(CLOCK_ROLES_GATE)
set partition_pins $::env(CLOCK_ROLES_PARTITION_PINS)
puts "clock roles: design [$block getName] [llength [$block getInsts]]"

proc um {value} {
    format %.3f [expr {double($value) / $::microns}]
}

proc center {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc view_port {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set port [lindex [get_lib_pins -quiet */$name] 0]
    if {$port eq ""} {
        error "no timing view of $name"
    }
    return $port
}

# Net load at the typical corner, its pins' share and the routed length
proc net_figures {net} {
    set pins 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pins [expr {$pins + [get_property [view_port $iterm] capacitance]}]
        }
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set load [get_property [get_nets [$net getName]] capacitance]
    format "%.6f %.6f %s" $load $pins [um $length]
}

# Sort a load pin: a tree cell, a clock pin of a register, macro or partition, a diode, or data
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set port [view_port $iterm]
    if {"[$inst getName]/[[$iterm getMTerm] getName]" in $::partition_pins} {
        return partition
    }
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return diode
    }
    if {[$master getName] eq $::gate_master} {
        return [expr {[get_property $port is_clock] ? "gate" : "data"}]
    }
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    if {[get_property $port is_register_clock]} {
        return [expr {[$master isBlock] ? "macro" : "register"}]
    }
    return data
}

# Walk each clock from its port through buffers, inverters and clock gates
foreach clock $::env(CLOCK_ROLES_CLOCKS) {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no port $clock"
    }
    puts "clock roles: port $clock [center [$port getBBox]] [net_figures [$port getNet]]"
    set pending [list [list [$port getNet] port 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net driver depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set kind [load_kind $iterm]
            puts [format "clock roles: load %s %s %s %s %s %s %.6f" $clock $driver $name $master \
                [[$iterm getMTerm] getName] $kind [get_property [view_port $iterm] capacitance]]
            if {$kind ni {buffer inverter gate}} continue
            if {[info exists seen($name)]} {
                error "$name is reached twice, by $seen($name) and $clock"
            }
            set seen($name) $clock
            set next NULL
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal]} {
                    set next [$candidate getNet]
                }
            }
            if {$next eq "NULL"} {
                error "$name drives no net"
            }
            puts "clock roles: cell $clock $name $master [expr {$depth + 1}] $driver\
                [center [$inst getBBox]] [net_figures $next]"
            lappend pending [list $next $name [expr {$depth + 1}]]
        }
    }
}

# Place the partition clock pins
foreach pin $partition_pins {
    lassign [split $pin /] name terminal
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $terminal] eq "NULL"} {
        error "no pin $pin"
    }
    puts "clock roles: pin $pin [center [[$inst findITerm $terminal] getBBox]]"
}
puts "clock roles: end"
