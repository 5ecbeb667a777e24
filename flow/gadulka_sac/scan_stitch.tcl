# Top-level scan stitch

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
stage_begin scan_stitch
load_top_stage place

# Scan flops in the order of a serpentine through strips from south to north, so that each link of a
# chain is short
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set strip [expr {int([um $y] / $::scan_strip_height)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along [$flop getName] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

# Net on a pin, made if the pin is open
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Sort the top's scan flops by the clock port that reaches them
set block [ord::get_db_block]
set by_clock [dict create]
foreach {plain scan} $scan_map {
    foreach flop [instances_of $scan] {
        set clock [clock_root [$flop findITerm CLK]]
        if {$clock eq ""} {
            error "no clock port reaches [$flop getName]"
        }
        dict lappend by_clock $clock $flop
    }
}
dict for {clock flops} $by_clock {
    puts "== $clock: [llength $flops] scan flops"
}

# Share each clock's flops among its chains, split by x
set members [dict create]
foreach clock [lsort -unique [dict values $scan_chains]] {
    set chains [dict keys [dict filter $scan_chains value $clock]]
    if {![dict exists $by_clock $clock]} {
        error "no scan flop on $clock for chains $chains"
    }
    set by_x [lsort -integer -index 0 [lmap flop [dict get $by_clock $clock] {list [lindex [$flop getLocation] 0] $flop}]]
    set share [expr {int(ceil(double([llength $by_x]) / [llength $chains]))}]
    foreach chain $chains {
        dict set members $chain [lmap entry [lrange $by_x 0 $share-1] {lindex $entry 1}]
        set by_x [lrange $by_x $share end]
    }
}
set unassigned [expr {[llength [dict keys $by_clock]] - [llength [lsort -unique [dict values $scan_chains]]]}]
if {$unassigned} {
    error "scan flops on clocks without a chain: [dict keys $by_clock]"
}

foreach chain [dict keys $scan_chains] {
    set order [serpentine [dict get $members $chain]]

    # Move a synchronizer's first stage off the end of the chain, since its output is metastable in
    # function and a chain must not end there
    set last [expr {[llength $order] - 1}]
    while {[string match $sync_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }

    # Link scan_in through the flops to scan_out, which the RTL ties low
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [net_of [$flop findITerm Q] "scan_q_[$flop getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # Remove the tie cell that held scan_out low, once nothing else reads it
    if {$tied ne "NULL"} {
        set readers [llength [$tied getBTerms]]
        foreach iterm [$tied getITerms] {
            incr readers [$iterm isInputSignal]
        }
        if {!$readers} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "== chain $chain ([dict get $scan_chains $chain]): [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Place again with the chains in, for timing now, then buffer the large nets (scan_en, resets, ports)
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Share the tie cells of the stream macros' constant pins, a few pins to a cell. A tie net runs on
# Metal2 along the macro's pin edge inside its halo, where no diode fits, and one of eight BIST pins
# stood at an antenna ratio of 217 against 200 there (run dev4).
foreach macro [instances_of $sram_master] {
    lassign [share_macro_ties $macro $sram_tie_share $sram_halo_pins] kept removed
    puts "== [$macro getName]: $kept tie cells for its constant pins, $removed removed"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_utilization
report_spine_utilization
report_stage_timing
save_stage
