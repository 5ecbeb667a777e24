# Top-level procedures after placement

# Load a stage at several corners, with the partition's own view of each
proc load_top_corners {name corners} {
    read_kit_corners $corners
    foreach corner $corners {
        set view [lindex [dict get $::corner_views $corner] 0]
        read_liberty -corner $corner $::anode_views/${::anode_master}_$view.lib
    }
    read_db [stage_file $name odb]
    read_constraints
}

# Add the stream macros' hold margin to the hold uncertainty at their clock pins
proc add_sram_hold_margin {} {
    set pins {}
    foreach macro [instances_of $::sram_master] {
        foreach {pin clock} $::sram_clock_pins {
            lappend pins [string map {\\ {}} [$macro getName]]/$pin
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin}] [get_pins $pins]
}

# Source the router's own settings for a step, which the tool layer keeps. The folder must be
# named, so that a run by hand can't drop them unseen.
proc run_hook {step} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        error "LAYOUT_HOOKS names no folder of layout hooks"
    }
    set hook $::env(LAYOUT_HOOKS)/$step.tcl
    if {[file exists $hook]} {
        puts "== hook: $hook"
        source $hook
    }
}

# Clock arrival at pins, per corner: mean, least and most, midway between early and late
proc clock_arrivals {pins clock corner} {
    set times {}
    foreach pin $pins {
        with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
        foreach {- early late} [regexp -all -inline "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report] {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        return {- - -}
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times]]
}

# Time in ns to three places, or a dash
proc ns {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}

# Clock pins of a clock's own registers, every nth of them, cells of the kit alone
proc register_clock_pins {clock {every 1}} {
    set pins {}
    set index 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[incr index] % $every == 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean clock arrival at the registers of each clock, per corner
proc report_clock_means {clocks corners} {
    foreach clock $clocks {
        set pins [register_clock_pins $clock]
        foreach corner $corners {
            lassign [clock_arrivals $pins $clock $corner] mean low high
            puts "== registers of $clock ($corner): [llength $pins], mean [ns $mean] ns ([ns $low] to [ns $high])"
        }
    }
}

# Registers that feed a macro's inputs and registers that its outputs reach, by their clock pins
proc registers_around {inst inputs outputs} {
    set name [$inst getName]
    set feeding {}
    set in_pins [get_pins -quiet [lmap pattern $inputs {string cat $name / $pattern}]]
    if {[llength $in_pins]} {
        set feeding [get_pins -quiet -of_objects [get_fanin -to $in_pins -startpoints_only -only_cells] \
            -filter "is_register_clock"]
    }
    set capturing {}
    set out_pins [get_pins -quiet [lmap pattern $outputs {string cat $name / $pattern}]]
    if {[llength $out_pins]} {
        set capturing [get_pins -quiet -of_objects [get_fanout -from $out_pins -endpoints_only -only_cells] \
            -filter "is_register_clock"]
    }
    return [list $feeding $capturing]
}

# Clock arrival at the stream macros' ports against the registers around each port
proc report_sram_clocks {corners} {
    foreach macro [instances_of $::sram_master] {
        set name [$macro getName]
        lassign [registers_around $macro {A_DIN* A_ADDR* A_MEN A_WEN} {}] write_side -
        lassign [registers_around $macro {B_ADDR* B_MEN B_REN} {B_DOUT*}] read_feeding read_capturing
        foreach corner $corners {
            foreach {pin clock registers} [list A_CLK clk_core $write_side B_CLK clk_host \
                [concat $read_feeding $read_capturing]] {
                set at [lindex [clock_arrivals [get_pins $name/$pin] $clock $corner] 0]
                lassign [clock_arrivals $registers $clock $corner] mean low high
                puts "== clock at $name/$pin ($corner): [ns $at] ns, [llength $registers] registers around it\
                    [ns $mean] ns ([ns $low] to [ns $high])"
            }
        }
    }
}

# Clock arrival at each partition's clock pin, with the insertion delay its view states
proc report_partition_clocks {corners} {
    foreach partition [instances_of $::anode_master] {
        set pin [get_pins [$partition getName]/clk_core]
        foreach corner $corners {
            set at [lindex [clock_arrivals $pin clk_core $corner] 0]
            puts "== clock at [$partition getName]/clk_core ($corner): [ns $at] ns"
        }
    }
}
