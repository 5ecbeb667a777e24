# Clock figures of a level, one mode and corner

set mode $::env(CLOCK_FIGURES_MODE)
set corner $::env(CLOCK_FIGURES_CORNER)
set liberty $::env(CLOCK_FIGURES_LIBERTY)
set database $::env(CLOCK_FIGURES_DATABASE)
set parasitics $::env(CLOCK_FIGURES_PARASITICS)
set sdc $::env(CLOCK_FIGURES_SDC)
set parts $::env(CLOCK_FIGURES_PARTS)
puts "clock_figures: session $mode $corner $parts"

proc fail {text} {
    puts "clock_figures: fail, $text"
    exit 1
}

# Check that every input is there before reading any
foreach file [concat $liberty [list $database $parasitics $sdc]] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}

# Read the corner's timing views, the routed database and the corner's parasitics
foreach file $liberty {
    read_liberty $file
}
read_db $database
read_spef $parasitics

# Count the loaded drivers without parasitics. Drivers that reach nothing (unread macro outputs,
# unused input bits) have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation could not be read"
}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [[sta::sta_to_db_pin $driver] getNet]
    } else {
        set port [[ord::get_db_block] findBTerm $name]
        if {$port eq "NULL"} {
            fail "unannotated driver $name is neither a pin nor a port"
        }
        set net [$port getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unannotated
    }
}
puts "clock_figures: annotation $unannotated $partial"

# Read the mode's constraints with the trees built and the variables that sign-off gives an SDC,
# and time as sign-off does
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(CLOCK_FIGURES_ROLE) SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Read the parasitics again, because the SDC's port budgets timed the design before its last loads were set
read_spef $parasitics

proc master_of {cell} {
    return [get_property $cell ref_name]
}

proc library_cell {cell} {
    return [get_lib_cells -of_objects $cell]
}

proc is_delay_cell {cell} {
    return [string match "sg13g2_dlygate*" [master_of $cell]]
}

# Registers of a clock as the SDC's port budgets count them: rising edge, no macro and no clock gate
proc registers_of {clock} {
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [library_cell $cell] is_macro] || [get_property [library_cell $cell] is_memory]} continue
        if {[get_property [library_cell $cell] is_clock_gate]} continue
        lappend found $pin
    }
    return $found
}

# Late cell delays along a path, from the arrivals at each input and output pin of the cell
proc path_cells {end} {
    set cells {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && $previous ne "" && [get_full_name [get_cells -quiet -of_objects $previous]] eq [get_full_name $cell]
            && [get_property $pin direction] eq "output"} {
            lappend cells [list $cell [expr {[get_property $point arrival] - $previous_arrival}]]
        }
        set previous $pin
        set previous_arrival [get_property $point arrival]
    }
    return $cells
}

# Mean clock arrival of the clk_axi registers that exchange data with clk_core registers
if {"alignment" in $parts} {
    foreach clock {clk_core clk_axi} {
        set registers($clock) [registers_of $clock]
        if {![llength $registers($clock)]} {
            fail "no rising-edge register on $clock"
        }
        foreach pin $registers($clock) {
            set name [get_full_name $pin]
            set register($clock,[get_full_name [get_cells -of_objects $pin]]) $name
            with_output_to_variable report [list report_arrival -digits 6 $pin]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
                fail "no rising arrival of $clock at $name"
            }
            puts "clock_figures: sink $clock $name $early $late"
        }
    }

    # Only setup paths between two registers count, so a path into a clock gate's enable, a partition
    # or an asynchronous reset pin is left out
    foreach {from to} {clk_axi clk_core clk_core clk_axi} {
        foreach pin $registers($from) {
            set ends [find_timing_paths -from $pin -to [get_clocks $to] -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1]
            foreach end $ends {
                if {[$end check_role] ne "setup"} continue
                set endpoint [get_property $end endpoint]
                set cell [get_cells -quiet -of_objects $endpoint]
                if {![llength $cell] || ![info exists register($to,[get_full_name $cell])]} continue
                puts "clock_figures: exchange $from [get_full_name $pin] $to $register($to,[get_full_name $cell])"
            }
        }
    }
}

# Hold delay cells between each time stamp and push port and the registers it reaches first
if {"ports" in $parts} {
    set ports [get_ports -quiet {ts* push*}]
    if {![llength $ports]} {
        fail "no ts* or push* port"
    }
    set path_limit 50
    foreach port $ports {
        set port_name [get_full_name $port]
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000 \
            -endpoint_path_count $path_limit -unique_paths_to_endpoint]
        if {![llength $ends]} {
            fail "no timed path from $port_name"
        }
        set count {}
        foreach end $ends {
            set endpoint [get_full_name [get_property $end endpoint]]
            dict incr count $endpoint
            set index [dict get $count $endpoint]
            if {$index >= $path_limit} {
                fail "$path_limit paths or more from $port_name to $endpoint, too many to list"
            }
            set endpoint_cell [get_cells -quiet -of_objects [get_property $end endpoint]]
            if {![llength $endpoint_cell]} {
                set kind port
            } elseif {[get_property [library_cell $endpoint_cell] is_clock_gate]} {
                set kind clock_gate
            } elseif {[get_property [library_cell $endpoint_cell] is_macro] || [get_property [library_cell $endpoint_cell] is_memory]} {
                set kind macro
            } else {
                set kind register
            }
            puts [format "clock_figures: port_path %s %s %d %s %.6f" $port_name $endpoint $index $kind \
                [get_property $end slack]]
            foreach item [path_cells $end] {
                lassign $item cell delay
                if {[is_delay_cell $cell]} {
                    set role delay
                } elseif {[get_property [library_cell $cell] is_buffer]} {
                    set role buffer
                } else {
                    set role logic
                }
                puts [format "clock_figures: port_cell %s %s %d %s %s %s %.6f" $port_name $endpoint $index $role \
                    [get_full_name $cell] [master_of $cell] $delay]
            }
        }
    }
}

# Hold delay cells at the partitions' ports, traced net by net through buffers and delay cells
if {"partitions" in $parts} {
    set block [ord::get_db_block]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "gsac_anode"} {
            lappend partitions $inst
        }
    }
    if {![llength $partitions]} {
        fail "no gsac_anode partition in $database"
    }

    proc traced {inst} {
        set view [library_cell [sta::db_inst_to_sta $inst]]
        return [expr {[llength $view] && [get_property $view is_buffer]}]
    }
    proc single {inst io} {
        set found {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[$iterm getIoType] eq $io} {
                lappend found $iterm
            }
        }
        if {[llength $found] != 1} {
            fail "[$inst getName] has [llength $found] connected pins of direction $io, not one"
        }
        return [lindex $found 0]
    }

    # Delay of a delay cell on the worst late path through it
    proc cell_delay {inst} {
        set output [sta::db_to_sta_pin [single $inst OUTPUT]]
        set ends [find_timing_paths -through $output -path_delay max -group_path_count 1]
        if {![llength $ends]} {
            set ends [find_timing_paths -through $output -path_delay max -group_path_count 1 -unconstrained]
        }
        if {![llength $ends]} {
            fail "no path through [$inst getName]"
        }
        foreach item [path_cells [lindex $ends 0]] {
            lassign $item cell delay
            if {[get_full_name $cell] eq [$inst getName]} {
                return $delay
            }
        }
        fail "no timed path through [$inst getName]"
    }

    foreach partition $partitions {
        foreach iterm [$partition getITerms] {
            if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin_name "[$partition getName]/[[$iterm getMTerm] getName]"
            if {[$iterm getIoType] eq "INPUT"} {
                # Walk back from the pin to the first driver that is no buffer
                set seen {}
                while {$net ne "NULL"} {
                    set driver ""
                    foreach other [$net getITerms] {
                        if {[$other getIoType] eq "OUTPUT"} {
                            set driver [$other getInst]
                        }
                    }
                    if {$driver eq "" || [$driver getName] in $seen || ![traced $driver]} break
                    lappend seen [$driver getName]
                    if {[string match "sg13g2_dlygate*" [[$driver getMaster] getName]]} {
                        puts [format "clock_figures: partition_cell input %s %s %s %.6f" $pin_name [$driver getName] \
                            [[$driver getMaster] getName] [cell_delay $driver]]
                    }
                    set net [[single $driver INPUT] getNet]
                }
            } elseif {[$iterm getIoType] eq "OUTPUT"} {
                # Walk forward from the pin through every load that is a buffer
                set waiting [list $net]
                set seen {}
                while {[llength $waiting]} {
                    set net [lindex $waiting 0]
                    set waiting [lrange $waiting 1 end]
                    foreach other [$net getITerms] {
                        if {[$other getIoType] ne "INPUT"} continue
                        set load [$other getInst]
                        if {[$load getName] in $seen || ![traced $load]} continue
                        lappend seen [$load getName]
                        if {[string match "sg13g2_dlygate*" [[$load getMaster] getName]]} {
                            puts [format "clock_figures: partition_cell output %s %s %s %.6f" $pin_name [$load getName] \
                                [[$load getMaster] getName] [cell_delay $load]]
                        }
                        lappend waiting [[single $load OUTPUT] getNet]
                    }
                }
            }
            puts "clock_figures: partition_pin [string tolower [$iterm getIoType]] $pin_name"
        }
    }
}

# The partition's own figures
if {$::env(CLOCK_FIGURES_LEVEL) eq "gsac_anode"} {
    source [file join [file dirname [info script]] clock_figures_anode.tcl]
}

# Slew at every pin of every clock network, with the timer's own limit: the Liberty one of the pin,
# or of its library, or the SDC's where that is tighter
if {"slew" in $parts} {
    with_output_to_variable limits {report_check_types -max_slew -max_count 100000000 -digits 6 -no_line_splits}
    foreach line [split $limits \n] {
        if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+[-0-9.eE+]+\s+[-0-9.eE+]+ \((MET|VIOLATED)\)$} $line -> name limit]} {
            set limit_of($name) $limit
        }
    }
    if {![array size limit_of]} {
        fail "report_check_types -max_slew listed no pin"
    }

    proc clock_pin {clock kind name master slew} {
        if {![info exists ::limit_of($name)]} {
            fail "the timer has no slew limit at $name"
        }
        puts [format "clock_figures: clock_pin %s %s %s %s %.6f %.6f" $clock $kind $name $master $slew $::limit_of($name)]
    }

    foreach clock [all_clocks] {
        puts "clock_figures: clock [get_full_name $clock]"
    }
    foreach port [get_ports *] {
        foreach clock [get_property $port clocks] {
            clock_pin [get_full_name $clock] port [get_full_name $port] - [get_property $port slew_max]
        }
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set cell [get_cells -of_objects $pin]
        set view [library_cell $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {[get_property $view is_memory]} {
            set kind macro
        } elseif {[get_property $view is_macro]} {
            set kind partition
        } elseif {[get_property $view is_clock_gate]} {
            set kind clock_gate
        } elseif {[get_property $pin is_register_clock]} {
            set kind register
        } elseif {[get_property $view is_buffer] || [get_property $view is_inverter]} {
            set kind tree
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && [llength [$net getBTerms]]} {
                    set kind port_buffer
                }
            }
        } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            set kind diode
        } else {
            set kind other
        }
        foreach clock [get_property $pin clocks] {
            clock_pin [get_full_name $clock] $kind [get_full_name $pin] [master_of $cell] [get_property $pin slew_max]
        }
    }
}
puts "clock_figures: end"
