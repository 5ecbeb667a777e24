# Placed cells of a level by class

foreach file $::env(CELL_CLASSES_LIBERTY) {
    read_liberty $file
}
read_db $::env(CELL_CLASSES_DESIGN)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set gate_master $::env(CELL_CLASSES_GATE)
puts "cell classes: design [$block getName] [llength [$block getInsts]]"

# Buffers, delay cells and inverters, by master
proc is_buffer {master} {
    set name [$master getName]
    if {![info exists ::buffer_masters($name)]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        set ::buffer_masters($name) [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    return $::buffer_masters($name)
}

proc signal_terms {inst direction} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            lappend terms $iterm
        }
    }
    return $terms
}

# A tie cell has an output and no input
proc is_tie {inst} {
    expr {[[$inst getMaster] isCore] && [llength [signal_terms $inst OUTPUT]] && ![llength [signal_terms $inst INPUT]]}
}

proc net_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    return $loads
}

# Walk each clock from its port through buffers, inverters and clock gates
foreach clock $::env(CELL_CLASSES_CLOCKS) {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} {
        error "no port $clock"
    }
    set pending [list [$port getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq $gate_master} {
                set port_view [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
                if {$port_view eq "" || ![get_property $port_view is_clock]} continue
                set tree([$inst getName]) gate
            } elseif {[is_buffer $master]} {
                set tree([$inst getName]) buffer
            } else {
                continue
            }
            foreach output [signal_terms $inst OUTPUT] {
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
puts "cell classes: clock tree [array size tree]"

# Spares: inputs tied or open, outputs driving nothing
proc is_unused {inst} {
    set inputs [signal_terms $inst INPUT]
    if {![llength $inputs]} {
        return 0
    }
    foreach iterm $inputs {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    foreach iterm [signal_terms $inst OUTPUT] {
        if {[$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![is_tie $inst] && [is_unused $inst]} {
        set spare([$inst getName]) 1
    }
}

# A tie cell whose every load is a spare belongs to the spares
foreach inst [$block getInsts] {
    if {![is_tie $inst]} continue
    set loads 0
    set spare_loads 0
    foreach output [signal_terms $inst OUTPUT] {
        set net [$output getNet]
        if {$net eq "NULL"} continue
        incr loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            incr spare_loads [info exists spare([[$iterm getInst] getName])]
        }
    }
    if {$loads && $loads == $spare_loads} {
        set spare([$inst getName]) 1
    } elseif {!$loads} {
        set open_tie([$inst getName]) 1
    }
}

# A buffer, delay cell or inverter straight at an input or output port
proc at_port {inst} {
    foreach {direction port_direction} {INPUT INPUT OUTPUT OUTPUT} {
        foreach iterm [signal_terms $inst $direction] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq $port_direction} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Facts about every instance, for the classes
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set facts {}
    if {[$master isBlock]} {
        lappend facts block
    }
    if {[$master isCore] && [is_buffer $master]} {
        lappend facts buffer
        if {[at_port $inst]} {
            lappend facts at_port
        }
    }
    if {[info exists tree($name)]} {
        lappend facts tree_$tree($name)
    }
    if {[info exists spare($name)]} {
        lappend facts [expr {[is_tie $inst] ? "spare_tie" : "unused"}]
    }
    if {[info exists open_tie($name)]} {
        lappend facts open_tie
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
    puts [format "cell classes: instance %s %s %s %s %.4f %s" $name [$master getName] [$master getType] \
        [expr {[$inst isPlaced] ? "placed" : "unplaced"}] $area [expr {[llength $facts] ? [join $facts ,] : "-"}]]
}
puts "cell classes: end"
