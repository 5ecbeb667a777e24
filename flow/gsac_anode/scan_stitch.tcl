# Anode partition scan stitch

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin scan_stitch
load_stage place
source_hook anode_parasitics
source_hook anode_repair

# Scan flops in the order of a serpentine through strips from south to north, so that each
# link of a chain is short. The chains split the partition at the median x.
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

set block [ord::get_db_block]
set flops {}
foreach {plain scan} $scan_map {
    lappend flops {*}[instances_of $scan]
}
set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [$flop getLocation] 0] $flop}]]
set share [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lmap entry [lrange $by_x [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]] {lindex $entry 1}]
    set order [serpentine $members]

    # Move a synchronizer's first stage off the end of the chain, since its output is
    # metastable in function and a chain must not end there.
    set last [expr {[llength $order] - 1}]
    while {[string match $sync_first_stage [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last != [llength $order] - 1} {
        set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]
    }

    # Link scan_in through the flops to scan_out, which the RTL ties low
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [net_of [$flop findITerm Q] "scan_q_[$flop getId]"]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    # Remove the tie cell that held scan_out low, once nothing else reads it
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
    puts "== chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
}

# Place again with the chains in, for timing now, then buffer the large nets (scan_en, resets)
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# Share the tie cells of the SRAMs' constant pins, eight pins (the fanout limit) to a cell
foreach macro [instances_of $sram_master] {
    lassign [share_macro_ties $macro $tie_fanout $macro_halo_pins] kept removed
    puts "== [$macro getName]: $kept tie cells for its constant pins, $removed removed"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_utilization
report_stage_timing
save_stage
