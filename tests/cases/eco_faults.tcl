# Placement faults for the ECO report

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
source flow/eco_lib.tcl
set start build/release-1.0/build/gsac_anode/final.odb
if {[info exists ::env(ECO_START)]} {
    set start $::env(ECO_START)
}
set build build/checks/eco_faults
if {[info exists ::env(ECO_BUILD)]} {
    set build $::env(ECO_BUILD)
}
file mkdir $build
read_db $start
eco::map_free_sites $fill_cells

# Place an inverter on a filler under a Metal1 wire of a signal net
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_inv_1]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set fault ""
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    $iterator begin [$net getWire]
    while {$fault eq "" && [$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $metal1} continue
        lassign [eco::box_list [$shape getBox]] x0 y0 x1 y1
        foreach span [eco::row_span $x0 $y0 $x1 $y1] {
            lassign $span row first end
            lassign [lindex $eco::rows $row] row_x row_y step
            set sites [expr {[$master getWidth] / $step}]
            for {set site $first} {$site < $end && $fault eq ""} {incr site} {
                if {![info exists eco::fill_at($row,$site)]} continue
                set filler $eco::fill_at($row,$site)
                lassign [eco::box_list [$filler getBBox]] filler_x0 - filler_x1
                if {$filler_x1 < $row_x + ($site + $sites) * $step} continue
                set orient [$filler getOrient]
                eco::occupy $row $site $sites
                set fault [odb::dbInst_create $block $master eco_fault_inverter]
                $fault setOrient $orient
                $fault setLocation [expr {$row_x + $site * $step}] $row_y
                $fault setPlacementStatus FIRM
                puts "fault: [$fault getName] placed at [um [expr {$row_x + $site * $step}]] [um $row_y] under Metal1 of [$net getName]"
            }
            if {$fault ne ""} break
        }
    }
    if {$fault ne ""} break
}
if {$fault eq ""} {
    error "no filler lies under a Metal1 wire of a signal net"
}

# Move one start cell by a site
set moved [lindex [instances_of sg13g2_inv_1] 0]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + [lindex $eco::rows 0 2]}] $y
puts "fault: [$moved getName] moved one site east"

write_def $build/eco_faults.def

# The report must fail on both
eco::report $build/eco_faults.report.rpt 100
