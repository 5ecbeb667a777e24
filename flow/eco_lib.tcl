# ECO placement on filled rows

namespace eval eco {
    variable rows {}
    variable added {}
    variable spares {}
    variable ties {}
    variable decaps {}
    variable spare_names
    variable fillers_removed 0
}

# Sites of a box in each row it overlaps, as {row first end}
proc eco::row_span {x0 y0 x1 y1} {
    variable rows
    variable row_ys
    variable rows_at
    variable row_height
    set spans {}
    set index [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {$y0 - $row_height}]])}]
    for {} {$index < [llength $row_ys]} {incr index} {
        set y [lindex $row_ys $index]
        if {$y >= $y1} break
        foreach row $rows_at($y) {
            lassign [lindex $rows $row] x - step height count
            if {$y + $height <= $y0} continue
            set first [expr {max(0, ($x0 - $x) / $step)}]
            set end [expr {min($count, ($x1 - $x + $step - 1) / $step)}]
            if {$first < $end} {
                lappend spans [list $row $first $end]
            }
        }
    }
    return $spans
}

# Mark sites with a state, every site or only those in the state given
proc eco::mark {spans state {only ""}} {
    variable sites
    foreach span $spans {
        lassign $span row first end
        set last [expr {$end - 1}]
        if {$only eq ""} {
            set part [string repeat $state [expr {$end - $first}]]
        } else {
            set part [string map [list $only $state] [string range $sites($row) $first $last]]
        }
        set sites($row) [string replace $sites($row) $first $last $part]
    }
}

# Boxes of a via on the given layers, placed by the via's bounding box
proc eco::via_boxes {via box layers} {
    variable via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set bbox [$via getBBox]
        set cached {}
        foreach part [$via getBoxes] {
            if {[$part getTechLayer] in $layers} {
                lappend cached [list [expr {[$part xMin] - [$bbox xMin]}] [expr {[$part yMin] - [$bbox yMin]}] \
                    [expr {[$part xMax] - [$bbox xMin]}] [expr {[$part yMax] - [$bbox yMin]}]]
            }
        }
        set via_cache($name) $cached
    }
    set placed {}
    foreach part $via_cache($name) {
        lassign $part x0 y0 x1 y1
        lappend placed [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
    return $placed
}

proc eco::box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc eco::is_fill {master} {
    variable fill_patterns
    set name [$master getName]
    foreach pattern $fill_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Cells that carry the function: no fill, decap, tap, diode or spare
proc eco::is_function {inst} {
    variable spare_names
    set master [$inst getMaster]
    return [expr {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        && ![info exists spare_names([$inst getName])]}]
}

# Map the rows' sites. A site is free where only a filler of the masters given stands on it, and no
# Metal1 or Via1 shape comes closer to it than the Metal1 spacing, except the row rails and the vias
# on them. Blocks and their halos, placement blockages and every other cell are never free. States:
# . free, c cell, m block or blockage, w near a wire, k kept clear, n new cell.
proc eco::map_free_sites {fill_masters} {
    variable rows
    variable sites
    variable fill_at
    variable row_ys
    variable rows_at
    variable row_height
    variable site_origin
    variable spacing
    variable wire_bins
    variable bin_size
    variable start_places
    variable start_signatures
    variable start_fillers
    variable fill_patterns $fill_masters
    set block [ord::get_db_block]

    # Lowest routing layer and the cut above it
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set metal1 $layer
            break
        }
    }
    set via1 [$metal1 getUpperLayer]
    set layers [list $metal1 $via1]
    set spacing [$metal1 getSpacing]

    # Rows, one string of states each
    set rows {}
    array unset sites
    array unset rows_at
    array unset fill_at
    set row_height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [llength $rows]
        lappend rows [list [$box xMin] [$box yMin] [$row getSpacing] [$box dy] [$row getSiteCount] [$row getOrient]]
        set sites($index) [string repeat . [$row getSiteCount]]
        lappend rows_at([$box yMin]) $index
        set row_height [expr {max($row_height, [$box dy])}]
    }
    set row_ys [lsort -integer [array names rows_at]]
    set site_origin [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]

    # Cells, fillers, blocks with their halos
    set start_places [dict create]
    set start_fillers 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[eco::is_fill $master]} {
            incr start_fillers
            foreach span [eco::row_span {*}[eco::box_list $box]] {
                lassign $span row first end
                for {set site $first} {$site < $end} {incr site} {
                    set fill_at($row,$site) $inst
                }
            }
            continue
        }
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        if {[$master isCore]} {
            eco::mark [eco::row_span {*}[eco::box_list $box]] c
        } else {
            lassign [eco::box_list $box] x0 y0 x1 y1
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set x0 [expr {$x0 - [$halo xMin]}]
                set y0 [expr {$y0 - [$halo yMin]}]
                set x1 [expr {$x1 + [$halo xMax]}]
                set y1 [expr {$y1 + [$halo yMax]}]
            }
            eco::mark [eco::row_span $x0 $y0 $x1 $y1] m
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            eco::mark [eco::row_span {*}[eco::box_list [$blockage getBBox]]] m
        }
    }

    # Signal and clock wires and their vias; a signature of each net's wiring to find rerouted nets
    set blocking {}
    set signal_boxes {}
    set start_signatures [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set count 0
        set sum 0
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set box [$shape getBox]
            incr count
            incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend signal_boxes {*}[eco::via_boxes $via $box $layers]
            } elseif {[$shape getTechLayer] in $layers} {
                lappend signal_boxes [eco::box_list $box]
            }
        }
        dict set start_signatures [$net getName] [list $count $sum]
    }
    lappend blocking {*}$signal_boxes

    # Special wires, less the rails and the vias that lie within a rail
    set rails {}
    set special {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    lappend special {*}[eco::via_boxes $via $sbox $layers]
                } elseif {[$sbox getTechLayer] in $layers} {
                    if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
                        lappend rails [eco::box_list $sbox]
                    } else {
                        lappend special [eco::box_list $sbox]
                    }
                }
            }
        }
    }
    foreach box $special {
        lassign $box x0 y0 x1 y1
        set on_rail 0
        foreach rail $rails {
            lassign $rail rx0 ry0 rx1 ry1
            if {$x0 >= $rx0 && $y0 >= $ry0 && $x1 <= $rx1 && $y1 <= $ry1} {
                set on_rail 1
                break
            }
        }
        if {!$on_rail} {
            lappend blocking $box
        }
    }

    # Keep free sites one spacing clear of every blocking shape
    foreach box $blocking {
        lassign $box x0 y0 x1 y1
        eco::mark [eco::row_span [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] w .
    }

    # Signal shapes in square bins, for the overlap count
    array unset wire_bins
    set bin_size [dbu 10]
    foreach box $signal_boxes {
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                lappend wire_bins($bx,$by) $box
            }
        }
    }

    lassign [eco::site_counts] total free near
    puts [format "== free sites: %d of %d (%.1f%%), %d more lie under or near Metal1 or Via1 (%d shapes, spacing %.2f um)" \
        $free $total [expr {100.0 * $free / $total}] $near [llength $blocking] [um $spacing]]
    return $free
}

# Nets whose setup slack lies within a margin of the worst
proc eco::critical_nets {margin} {
    set block [ord::get_db_block]
    set worst [sta::worst_slack -max]
    set nets {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst + $margin} {
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Take the free sites within a distance of the nets' wiring, on every layer, out of the map
proc eco::keep_clear {nets distance} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set before [lindex [eco::site_counts] 1]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            lassign [eco::box_list [$shape getBox]] x0 y0 x1 y1
            eco::mark [eco::row_span [expr {$x0 - $distance}] [expr {$y0 - $distance}] \
                [expr {$x1 + $distance}] [expr {$y1 + $distance}]] k .
        }
    }
    puts [format "== free sites: %d kept clear of %d nets" [expr {$before - [lindex [eco::site_counts] 1]}] [llength $nets]]
}

proc eco::site_counts {} {
    variable sites
    set total 0
    set free 0
    set near 0
    foreach row [array names sites] {
        set states $sites($row)
        incr total [string length $states]
        incr free [expr {[string length $states] - [string length [string map {. ""} $states]]}]
        incr near [expr {[string length $states] - [string length [string map {w ""} $states]]}]
    }
    return [list $total $free $near]
}

# Nearest run of free sites that holds a width, as {row first}, searching rows outward from y
proc eco::nearest_run {width x y} {
    variable rows
    variable sites
    variable row_ys
    variable rows_at
    set best {}
    set best_distance Inf
    set start [expr {max(0, [lsearch -sorted -integer -bisect $row_ys $y])}]
    set step [lindex $rows 0 2]
    set needed [expr {($width + $step - 1) / $step}]
    foreach direction {1 -1} {
        for {set index [expr {$direction > 0 ? $start : $start - 1}]} {$index >= 0 && $index < [llength $row_ys]} \
            {incr index $direction} {
            set row_y [lindex $row_ys $index]
            foreach row $rows_at($row_y) {
                lassign [lindex $rows $row] row_x - step height
                set dy [expr {double($row_y + $height / 2 - $y)}]
                if {$dy * $dy >= $best_distance} break
                foreach run [regexp -all -indices -inline {\.+} $sites($row)] {
                    lassign $run first last
                    if {$last - $first + 1 < $needed} continue
                    set site [expr {round(double($x - $row_x) / $step - $needed / 2.0)}]
                    set site [expr {min(max($site, $first), $last - $needed + 1)}]
                    set dx [expr {double($row_x + $site * $step + $width / 2 - $x)}]
                    set distance [expr {$dx * $dx + $dy * $dy}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $row $site]
                    }
                }
            }
            if {$dy * $dy >= $best_distance} break
        }
    }
    return $best
}

# Take sites for a new cell: remove the fillers that overlap them and mark them new
proc eco::occupy {row first count} {
    variable fill_at
    variable fillers_removed
    set fillers {}
    for {set site $first} {$site < $first + $count} {incr site} {
        if {[info exists fill_at($row,$site)] && $fill_at($row,$site) ni $fillers} {
            lappend fillers $fill_at($row,$site)
        }
    }
    foreach filler $fillers {
        foreach span [eco::row_span {*}[eco::box_list [$filler getBBox]]] {
            lassign $span filler_row filler_first filler_end
            for {set site $filler_first} {$site < $filler_end} {incr site} {
                unset -nocomplain fill_at($filler_row,$site)
            }
        }
        odb::dbInst_destroy $filler
        incr fillers_removed
    }
    eco::mark [list [list $row $first [expr {$first + $count}]]] n
}

# Place an instance, FIRM, in the free sites nearest a point
proc eco::place_instance {inst x y} {
    variable rows
    variable added
    set master [$inst getMaster]
    set run [eco::nearest_run [$master getWidth] $x $y]
    if {$run eq ""} {
        error "ECO: no free sites left for [$inst getName] ([$master getName])"
    }
    lassign $run row first
    lassign [lindex $rows $row] row_x row_y step - - orient
    eco::occupy $row $first [expr {([$master getWidth] + $step - 1) / $step}]
    $inst setOrient $orient
    $inst setLocation [expr {$row_x + $first * $step}] $row_y
    $inst setPlacementStatus FIRM
    lappend added $inst
}

# Make new cells, each {name master}, and place them near a point
proc eco::place_cells {cells x y} {
    set block [ord::get_db_block]
    set placed {}
    foreach cell $cells {
        lassign $cell name master_name
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        if {$inst eq "NULL"} {
            error "ECO: $name exists already"
        }
        eco::place_instance $inst $x $y
        lappend placed $inst
    }
    return $placed
}

proc eco::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the tiles of a square grid that hold function cells, as {x y}
proc eco::grid_points {cells origin pitch} {
    lassign $origin x0 y0
    set tiles [dict create]
    foreach cell $cells {
        lassign $cell x y
        dict set tiles [expr {($y - $y0) / $pitch}],[expr {($x - $x0) / $pitch}] 1
    }
    set points {}
    foreach tile [lsort -dictionary [dict keys $tiles]] {
        lassign [split $tile ,] j i
        lappend points [list [expr {$x0 + $i * $pitch + $pitch / 2}] [expr {$y0 + $j * $pitch + $pitch / 2}]]
    }
    return $points
}

# One spare cluster near a point, named by the row (from the bottom) and the site column (from the
# leftmost row's start) where its first cell lands. Inputs are tied through the cluster's own tie
# cells, each with at most the fanout given, and the high pins go to tie-high cells. Returns the
# cluster's spares, tie cells aside.
proc eco::add_cluster {cluster tie_high tie_low high_pins tie_fanout x y} {
    variable spares
    variable ties
    variable spare_names
    variable rows
    variable row_ys
    variable site_origin
    set block [ord::get_db_block]

    lassign $cluster - first_master
    lassign [eco::nearest_run [[[ord::get_db] findMaster $first_master] getWidth] $x $y] row site
    if {$row eq ""} {
        error "ECO: no free sites left for a spare cluster near [um $x] [um $y]"
    }
    lassign [lindex $rows $row] row_x row_y step
    set prefix spare_[lsearch -sorted -integer $row_ys $row_y]_[expr {($row_x - $site_origin) / $step + $site}]
    set new {}
    foreach {word master_name count} $cluster {
        for {set n 0} {$n < $count} {incr n} {
            lappend new [list ${prefix}_$word$n $master_name]
        }
    }
    set cluster_spares [eco::place_cells $new $x $y]
    lappend spares {*}$cluster_spares

    set pins [dict create high {} low {}]
    foreach inst $cluster_spares {
        set spare_names([$inst getName]) 1
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            dict lappend pins [expr {[$mterm getName] in $high_pins ? "high" : "low"}] $iterm
        }
    }

    # Tie cells, each beside the loads it drives, taken in order of row and x to keep the nets short
    foreach {value master_name} [list high $tie_high low $tie_low] {
        set ordered {}
        foreach iterm [dict get $pins $value] {
            lappend ordered [list {*}[eco::center [$iterm getInst]] $iterm]
        }
        set ordered [lsort -integer -index 1 [lsort -integer -index 0 $ordered]]
        for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
            set group {}
            set n [expr {$first / $tie_fanout}]
            set sum_x 0
            set sum_y 0
            foreach entry [lrange $ordered $first [expr {$first + $tie_fanout - 1}]] {
                lassign $entry px py iterm
                lappend group $iterm
                incr sum_x $px
                incr sum_y $py
            }
            set tie [lindex [eco::place_cells [list [list ${prefix}_tie$value$n $master_name]] \
                [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] 0]
            set net [odb::dbNet_create $block ${prefix}_$value$n]
            foreach output [$tie getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
                    $output connect $net
                }
            }
            foreach iterm $group {
                $iterm connect $net
            }
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            lappend ties $tie
            set spare_names([$tie getName]) 1
        }
    }

    # Keep the spares from later repairs. Leave the flops free, because a dont_touch flop stops the
    # tree builder.
    foreach inst $cluster_spares {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    return $cluster_spares
}

# Spare clusters over the function cells. A cluster holds the cells of the list {word master count
# ...}. A regular grid takes about a share of the level's placed cells. Then clusters go beside
# the worst served function cell, one at a time, until each finds the spares it needs within the
# radius, or until they double the grid; the grid alone leaves the rows' ends and narrow channels
# short. Returns the spares.
proc eco::add_spares {cluster tie_high tie_low high_pins tie_fanout share need radius} {
    variable spares
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Cells per cluster, tie cells included
    set usable 0
    set lows 0
    set highs 0
    foreach {word master_name count} $cluster {
        incr usable $count
        foreach mterm [[$db findMaster $master_name] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getName] in $high_pins} {
                incr highs $count
            } else {
                incr lows $count
            }
        }
    }
    set cluster_cells [expr {$usable + ($highs + $tie_fanout - 1) / $tie_fanout + ($lows + $tie_fanout - 1) / $tie_fanout}]

    # Function cells, their box, and bins of the reach's size
    set reach [dbu $radius]
    set cells {}
    set counts {}
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    array set cell_bins {}
    foreach inst [$block getInsts] {
        if {![eco::is_function $inst]} continue
        lassign [eco::center $inst] x y
        lappend cell_bins([expr {$x / $reach}],[expr {$y / $reach}]) [llength $cells]
        lappend cells [list $x $y]
        lappend counts 0
        lassign [eco::box_list [$inst getBBox]] cx0 cy0 cx1 cy1
        set x0 [expr {min($x0, $cx0)}]
        set y0 [expr {min($y0, $cy0)}]
        set x1 [expr {max($x1, $cx1)}]
        set y1 [expr {max($y1, $cy1)}]
    }

    # Grid: the pitch at which the tiles that hold function cells number the share's clusters
    set clusters [expr {int(ceil($share * [llength $cells] / $cluster_cells))}]
    set pitch [expr {int(sqrt(double($x1 - $x0) * ($y1 - $y0) / $clusters))}]
    while {[llength [set points [eco::grid_points $cells [list $x0 $y0] $pitch]]] < $clusters} {
        set pitch [expr {int($pitch * 0.97)}]
    }
    set reach2 [expr {double($reach) * $reach}]
    set new_spares {}
    foreach point $points {
        lappend new_spares {*}[eco::add_cluster $cluster $tie_high $tie_low $high_pins $tie_fanout {*}$point]
    }
    set grid_clusters [llength $points]

    # Clusters where the grid leaves cells short
    set tried [dict create]
    set extra 0
    while {1} {
        foreach inst $new_spares {
            lassign [eco::center $inst] sx sy
            for {set bx [expr {$sx / $reach - 1}]} {$bx <= $sx / $reach + 1} {incr bx} {
                for {set by [expr {$sy / $reach - 1}]} {$by <= $sy / $reach + 1} {incr by} {
                    if {![info exists cell_bins($bx,$by)]} continue
                    foreach index $cell_bins($bx,$by) {
                        lassign [lindex $cells $index] x y
                        if {($sx - $x) * double($sx - $x) + ($sy - $y) * double($sy - $y) <= $reach2} {
                            lset counts $index [expr {[lindex $counts $index] + 1}]
                        }
                    }
                }
            }
        }
        set worst -1
        foreach index [lsort -integer -indices $counts] {
            if {[lindex $counts $index] >= $need} break
            if {![dict exists $tried $index] || [dict get $tried $index] < [lindex $counts $index]} {
                set worst $index
                break
            }
        }
        if {$worst < 0 || $extra >= 3 * $grid_clusters} break
        dict set tried $worst [lindex $counts $worst]

        # Midway between the worst cell and the short cells around it
        lassign [lindex $cells $worst] wx wy
        set sum_x 0.0
        set sum_y 0.0
        set short 0
        for {set bx [expr {$wx / $reach - 1}]} {$bx <= $wx / $reach + 1} {incr bx} {
            for {set by [expr {$wy / $reach - 1}]} {$by <= $wy / $reach + 1} {incr by} {
                if {![info exists cell_bins($bx,$by)]} continue
                foreach index $cell_bins($bx,$by) {
                    lassign [lindex $cells $index] x y
                    if {[lindex $counts $index] < $need
                        && ($wx - $x) * double($wx - $x) + ($wy - $y) * double($wy - $y) <= $reach2} {
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr short
                    }
                }
            }
        }
        set x [expr {round(($wx + $sum_x / $short) / 2)}]
        set y [expr {round(($wy + $sum_y / $short) / 2)}]
        set new_spares [eco::add_cluster $cluster $tie_high $tie_low $high_pins $tie_fanout $x $y]
        incr extra
    }
    puts [format "== spares: %d clusters of %d cells, %d on a grid of %.1f um and %d beside cells the grid left short" \
        [expr {$grid_clusters + $extra}] $cluster_cells $grid_clusters [um $pitch] $extra]
    return $spares
}

# Fill the free sites with decap, the masters given widest first, leaving the fewest sites over
proc eco::add_decap {masters} {
    variable rows
    variable sites
    variable decaps
    variable added
    set db [ord::get_db]
    set step [lindex $rows 0 2]
    set widths {}
    foreach master_name $masters {
        lappend widths [expr {([[$db findMaster $master_name] getWidth] + $step - 1) / $step}]
    }

    # Best fill of every run length: the sites it fills and the master at its end, -1 for a site left over
    set longest 0
    foreach row [array names sites] {
        set longest [expr {max($longest, [string length $sites($row)])}]
    }
    set filled [list 0]
    set last [list -1]
    for {set length 1} {$length <= $longest} {incr length} {
        set best [lindex $filled end]
        set best_master -1
        for {set index 0} {$index < [llength $widths]} {incr index} {
            set width [lindex $widths $index]
            if {$width <= $length && [lindex $filled [expr {$length - $width}]] + $width > $best} {
                set best [expr {[lindex $filled [expr {$length - $width}]] + $width}]
                set best_master $index
            }
        }
        lappend filled $best
        lappend last $best_master
    }

    set count [llength $decaps]
    foreach row [lsort -integer [array names sites]] {
        lassign [lindex $rows $row] row_x row_y - - - orient
        foreach run [regexp -all -indices -inline {\.+} $sites($row)] {
            lassign $run first end
            set pieces {}
            for {set length [expr {$end - $first + 1}]} {$length > 0} {} {
                set index [lindex $last $length]
                set pieces [linsert $pieces 0 $index]
                incr length [expr {$index < 0 ? -1 : -[lindex $widths $index]}]
            }
            set site $first
            foreach index $pieces {
                if {$index < 0} {
                    incr site
                    continue
                }
                set width [lindex $widths $index]
                set name decap_[incr count]
                set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster [lindex $masters $index]] $name]
                eco::occupy $row $site $width
                $inst setOrient $orient
                $inst setLocation [expr {$row_x + $site * $step}] $row_y
                $inst setPlacementStatus FIRM
                lappend decaps $inst
                lappend added $inst
                incr site $width
            }
        }
    }
    return $decaps
}

# Time the design at each corner: worst setup and hold slack
proc eco::corner_slacks {corners} {
    set slacks {}
    foreach corner $corners {
        dict set slacks $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    return $slacks
}

# Report the ECO into a file and the log. The stage fails where a new cell overlaps a Metal1 or
# Via1 shape of a signal net from the start, or a start cell was moved or removed.
proc eco::report {file radius} {
    variable spares
    variable ties
    variable decaps
    variable fillers_removed
    variable wire_bins
    variable bin_size
    variable start_places
    variable start_signatures
    variable start_fillers
    set block [ord::get_db_block]
    set lines {}

    # Spares by type
    set by_master [dict create]
    foreach inst [concat $spares $ties] {
        dict incr by_master [[$inst getMaster] getName]
    }
    lappend lines "Spare cells by type:"
    foreach master [lsort [dict keys $by_master]] {
        lappend lines [format "  %-18s %5d" $master [dict get $by_master $master]]
    }
    lappend lines [format "  %-18s %5d" total [expr {[llength $spares] + [llength $ties]}]]

    # Spares within reach of each function cell, tie cells not counted
    set bins [dict create]
    set reach [dbu $radius]
    foreach inst $spares {
        lassign [eco::center $inst] x y
        dict lappend bins [expr {$x / $reach}],[expr {$y / $reach}] [list $x $y]
    }
    set worst Inf
    set sum 0
    set cells 0
    set worst_cell ""
    set reach2 [expr {double($reach) * $reach}]
    foreach inst [$block getInsts] {
        if {![eco::is_function $inst]} continue
        lassign [eco::center $inst] x y
        set count 0
        for {set bx [expr {$x / $reach - 1}]} {$bx <= $x / $reach + 1} {incr bx} {
            for {set by [expr {$y / $reach - 1}]} {$by <= $y / $reach + 1} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach point [dict get $bins $bx,$by] {
                    lassign $point px py
                    if {($px - $x) * double($px - $x) + ($py - $y) * double($py - $y) <= $reach2} {
                        incr count
                    }
                }
            }
        }
        incr cells
        incr sum $count
        if {$count < $worst} {
            set worst $count
            set worst_cell [$inst getName]
        }
    }
    lappend lines [format "Spares within %.0f um of a function cell: worst %d (at %s), mean %.1f, over %d cells" \
        $radius $worst $worst_cell [expr {double($sum) / max(1, $cells)}] $cells]

    # Decap
    set decap_area 0.0
    foreach inst $decaps {
        set master [$inst getMaster]
        set decap_area [expr {$decap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set decap_masters [dict create]
    foreach inst $decaps {
        dict incr decap_masters [[$inst getMaster] getName]
    }
    lappend lines [format "Decap: %d cells (%s), %.1f um2" [llength $decaps] \
        [join [lmap {master count} $decap_masters {string cat "$count $master"}] ", "] $decap_area]

    # Cells added and removed, fill now
    set new_cells {}
    set fillers 0
    foreach inst [$block getInsts] {
        if {[eco::is_fill [$inst getMaster]]} {
            incr fillers
        } elseif {![dict exists $start_places [$inst getName]]} {
            lappend new_cells $inst
        }
    }
    lappend lines "Cells added: [llength $new_cells] (fill aside)"
    lappend lines "Fillers: $start_fillers at the start, $fillers_removed removed under new cells, $fillers now"

    # New cells over start signal wiring on Metal1 or Via1
    set overlaps {}
    foreach inst $new_cells {
        lassign [eco::box_list [$inst getBBox]] x0 y0 x1 y1
        set hit 0
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size && !$hit} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size && !$hit} {incr by} {
                if {![info exists wire_bins($bx,$by)]} continue
                foreach box $wire_bins($bx,$by) {
                    lassign $box wx0 wy0 wx1 wy1
                    if {$wx0 < $x1 && $wx1 > $x0 && $wy0 < $y1 && $wy1 > $y0} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            lappend overlaps [$inst getName]
        }
    }
    lappend lines "New cells over start Metal1 or Via1 of a signal net: [llength $overlaps]"
    foreach name [lrange $overlaps 0 19] {
        lappend lines "  $name"
    }

    # Start cells moved or removed
    set moved {}
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    lappend lines "Start cells moved or removed: [llength $moved]"
    foreach name [lrange $moved 0 19] {
        lappend lines "  $name"
    }

    # Start nets whose wiring changed
    set rerouted {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    dict for {name signature} $start_signatures {
        set net [$block findNet $name]
        set count 0
        set sum 0
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            $iterator begin [$net getWire]
            while {[$iterator next $shape]} {
                set box [$shape getBox]
                incr count
                incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
            }
        }
        if {[list $count $sum] ne $signature} {
            lappend rerouted $name
        }
    }
    lappend lines "Start nets rerouted: [llength $rerouted], listed in $file"

    # Write the report with the rerouted nets, and its summary into the log
    set channel [open $file w]
    puts $channel [join $lines \n]
    foreach name $rerouted {
        puts $channel "  $name"
    }
    close $channel
    foreach line $lines {
        puts "== report: $line"
    }

    set faults {}
    if {[llength $overlaps]} {
        lappend faults "[llength $overlaps] new cells overlap start Metal1 or Via1 of a signal net"
    }
    if {[llength $moved]} {
        lappend faults "[llength $moved] start cells moved or removed"
    }
    if {[llength $faults]} {
        error "ECO FAIL: [join $faults {, }]"
    }
}
