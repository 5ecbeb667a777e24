# Top-level scan swap

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
stage_begin scan_swap
load_top_stage floorplan

# Swap every flop of the top for its scan twin before the power grid is built. The masters differ in pins,
# so each flop is made anew under its own name, in its own group, with its connections, and its scan
# enable goes to scan_en. Scan data stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach {plain scan} $scan_map {
    set scan_master [$db findMaster $scan]
    foreach inst [instances_of $plain] {
        set name [$inst getName]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        incr swapped
    }
}

# Check that no plain flop is left
set left 0
foreach {plain scan} $scan_map {
    incr left [llength [instances_of $plain]]
}
if {$left} {
    error "$left plain flops are left after the scan swap"
}
puts "== $swapped flops swapped for scan flops"

report_utilization
report_spine_utilization
save_stage
