# Clock figures of the anode partition

# Rising clock arrival at a pin, early and late
proc arrival_of {pin clock} {
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        fail "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Role of a cell in the clock network
proc role_of {cell} {
    set view [library_cell $cell]
    if {![llength $view]} {
        return other
    } elseif {[get_property $view is_memory]} {
        return macro
    } elseif {[get_property $view is_clock_gate]} {
        return clock_gate
    } elseif {[get_property $view is_buffer]} {
        return buffer
    } elseif {[get_property $view is_inverter]} {
        return inverter
    }
    return other
}

# Clock pins of the registers, by cell name
set register_pins {}
foreach pin [registers_of clk_core] {
    dict set register_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}
if {![dict size $register_pins]} {
    fail "no rising-edge register on clk_core"
}

# Registers among a walk's pins, once each
proc registers_among {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::register_pins $cell]} {
            dict set found [dict get $::register_pins $cell] 1
        }
    }
    return [dict keys $found]
}

# Insertion delay to every register and SRAM clock pin
if {"insertion" in $parts} {
    dict for {cell pin} $register_pins {
        lassign [arrival_of [get_pins $pin] clk_core] early late
        puts "clock_figures: sink clk_core $pin $early $late"
    }

    set macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"]
    if {![llength $macros]} {
        fail "no SRAM macro in $database"
    }
    foreach macro $macros {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            lassign [arrival_of $pin clk_core] early late
            puts "clock_figures: sram_pin [get_full_name $pin] $early $late"
        }
    }
}

# Registers on the partition's ports. Clock ports, the asynchronous reset and the scan and test
# inputs are left out, as are the scan outputs.
if {"ports" in $parts} {
    set left_out {rst_core_n scan_en test_mode scan_in* scan_out*}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set kept [expr {![llength [get_property $port clocks]]}]
        foreach pattern $left_out {
            if {[string match $pattern $name]} {
                set kept 0
            }
        }
        if {!$kept} continue
        if {[get_property $port direction] eq "input"} {
            set direction input
            set registers [registers_among [get_fanout -from $port -endpoints_only -trace_arcs enabled]]
        } else {
            set direction output
            set registers [registers_among [get_fanin -to $port -startpoints_only -trace_arcs enabled]]
        }
        puts "clock_figures: port $direction $name [llength $registers]"
        foreach register $registers {
            puts "clock_figures: port_register $direction $name $register"
        }
    }
}

# Registers that feed each SRAM clock pin's port and that capture its read data
if {"sram" in $parts} {
    foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
        set macro_name [get_full_name $macro]
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            set clock_pin [get_full_name $pin]
            if {![regexp {^([AB])_CLK$} [get_property $pin lib_pin_name] -> side]} {
                fail "SRAM clock pin $clock_pin is neither A_CLK nor B_CLK"
            }

            # Address, data, bit mask and enables of the pin's own port, not its BIST inputs
            set inputs {}
            set outputs {}
            foreach other [get_pins -of_objects $macro] {
                set base [lindex [split [get_property $other lib_pin_name] "\["] 0]
                if {$base in [list ${side}_ADDR ${side}_DIN ${side}_BM ${side}_WEN ${side}_REN ${side}_MEN]} {
                    lappend inputs $other
                } elseif {$base eq "${side}_DOUT"} {
                    lappend outputs $other
                }
            }
            if {[llength $inputs] != 76 || [llength $outputs] != 32} {
                fail "$macro_name has [llength $inputs] inputs and [llength $outputs] read data pins on port $side, not 76 and 32"
            }

            foreach register [registers_among [get_fanin -to $inputs -startpoints_only -trace_arcs enabled]] {
                puts "clock_figures: sram_register feeding $clock_pin $register"
            }
            foreach register [registers_among [get_fanout -from $outputs -endpoints_only -trace_arcs enabled]] {
                puts "clock_figures: sram_register capturing $clock_pin $register"
            }
        }
    }
}

# Buffers, inverters and clock gates of the tree, with the loads that each drives
if {"tree" in $parts} {
    set seen {}
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set role [role_of $cell]
        if {$role ni {buffer inverter clock_gate} || [dict exists $seen $cell_name]} continue
        dict set seen $cell_name 1

        # Count the loads of the output net. Antenna diodes are no loads.
        set inst [sta::sta_to_db_inst $cell]
        set outputs [lmap iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {[llength $outputs] != 1} {
            fail "clock tree cell $cell_name has [llength $outputs] connected outputs"
        }
        set net [[lindex $outputs 0] getNet]
        set loads [llength [$net getBTerms]]
        set load_role port
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            incr loads
            set load_cell [sta::db_inst_to_sta [$iterm getInst]]
            set load_role [role_of $load_cell]
            if {$load_role eq "other" && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
                set load_role register
            }
        }
        if {$loads != 1} {
            set load_role -
        }
        puts "clock_figures: tree_cell $cell_name [master_of $cell] $role $loads $load_role"
    }
}

# Cells of hold repair: the buffers and delay cells that it inserted (named holdN) and the cells that
# it resized into delay cells, which no other step of the flow uses
if {"hold" in $parts} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
            set origin inserted
        } elseif {[string match sg13g2_dlygate* $master]} {
            set origin resized
        } else {
            continue
        }
        set cell [sta::db_inst_to_sta $inst]
        set from {}
        foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only \
                -trace_arcs enabled] {
            if {[get_property $pin is_port]} {
                lappend from [get_full_name $pin]
            }
        }
        set to {}
        foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only \
                -trace_arcs enabled] {
            if {[get_property $pin is_port]} {
                lappend to [get_full_name $pin]
            }
        }
        set from [expr {[llength $from] ? [join [lsort -unique $from] ,] : "-"}]
        set to [expr {[llength $to] ? [join [lsort -unique $to] ,] : "-"}]
        puts "clock_figures: hold_cell [get_full_name $cell] $master $origin $from $to"
    }
}
