# Anode partition floorplan

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin floorplan
load_stage setup

# Size the core. The west column holds the four macros and the two bank bands between their
# pin edges; the east column width comes from the first synthesis (see the floorplan note).
set band_height [expr {$band_rows * $row_height}]
set west_width [expr {$sram_width + $macro_halo_side}]
set rows [expr {int(ceil((4 * $sram_height + 2 * $band_height + $macro_pair_gap) / $row_height))}]
set sites [expr {int(ceil(($west_width + $east_column_width) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_x $die_margin_x
set core_y $die_margin_y
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "== core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um" \
    $core_width $core_height $rows $sites $die_width $die_height]

# Make tracks on the cells' grid: 0.48 um across and 0.42 um along the rows on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Route signals on Metal1 to Metal5, clock nets from Metal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros and sort them by bank, the first level of their instance path. Banks are
# taken in name order, even bins (bank E) first.
set macros_by_bank [dict create]
foreach macro [instances_of $sram_master] {
    dict lappend macros_by_bank [lindex [split [$macro getName] "./"] 0] $macro
}
if {[dict size $macros_by_bank] != 2 || [llength [instances_of $sram_master]] != 4} {
    error "expected two banks of two $sram_master, found [dict keys $macros_by_bank]"
}

# Stack the west column from the top: per bank a macro in R0 with pins down, the bank's band,
# and a macro mirrored (MX) with pins up. The two pairs face each other at their pinless edges,
# a gap apart, because abutted macros break Metal2 and NWell spacing across the shared edge.
set top [expr {$core_y + 4 * $sram_height + 2 * $band_height + $macro_pair_gap}]
foreach bank [lsort [dict keys $macros_by_bank]] {
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [dict get $macros_by_bank $bank]] upper lower
    set upper_y [expr {$top - $sram_height}]
    set lower_y [expr {$upper_y - $band_height - $sram_height}]
    place_macro -macro_name [$upper getName] -location [list $core_x $upper_y] -orientation R0 -exact
    place_macro -macro_name [$lower getName] -location [list $core_x $lower_y] -orientation MX -exact
    $upper setPlacementStatus FIRM
    $lower setPlacementStatus FIRM
    puts [format "== bank %s: %s R0 at y %.2f, %s MX at y %.2f, band %.2f to %.2f" $bank \
        [$upper getName] $upper_y [$lower getName] $lower_y [expr {$lower_y + $sram_height}] $upper_y]
    set top [expr {$lower_y - $macro_pair_gap}]
}

# Keep rows away from the macros: the pin edges leave room for the router to reach the pins,
# and the east edges keep the band openings free.
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_pins

# Place the signal pins on the south edge of the east column, one stretch per interface
# from west to east: read data next to the banks, lock and status, clock and test in the
# middle, calibration, then the time stamps.
set pin_groups {
    read        {rd_valid rd_word[*] rdata_valid rdata_even[*] rdata_odd[*]}
    lock_status {acq_enable lock_valid lock_mass[*] lock_push idle drop_pulse range_pulse event_pulse}
    clock_test  {clk_core rst_core_n test_mode scan_en scan_in[*] scan_out[*]}
    calibration {cal_valid coef_commit coef_a[*] coef_b[*] coef_c[*] lock_lo[*] lock_hi[*]}
    stamps      {ts_valid ts_push ts_time[*]}
}
set pin_count 0
dict for {group patterns} $pin_groups {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    dict set pin_names $group $names
    incr pin_count [llength $names]
}
if {$pin_count != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "pin groups hold $pin_count ports, the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}
set edge_start [expr {$core_x + $west_width + $pin_edge_margin}]
set edge_length [expr {$die_width - $pin_edge_margin - $edge_start}]
set start $edge_start
dict for {group names} $pin_names {
    set end [expr {$start + $edge_length * [llength $names] / $pin_count}]
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.2f-%.2f" $start $end]
    puts [format "== pins %s: %d on bottom %.1f to %.1f um" $group [llength $names] $start $end]
    set start $end
}
place_pins -hor_layers Metal3 -ver_layers $pin_layers -corner_avoidance $pin_edge_margin

# Then put every signal pin exactly where release 1.0's partition has it, shape and layer alike. The
# pin placer orders a stretch's pins by the netlist, so a netlist synthesized at 8.000 ns changed 140
# pins' order (run anode-2.0-dev1), while the top's floorplan and the chip's view of the partition
# hold release 1.0's pins. The table is written from release 1.0's routed partition by
# scripts/frozen_pins.py (make frozen-pins-anode, and make check-frozen-pins-anode compares it).
set handle [open $frozen_pins]
set copied 0
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string match "name\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        error "an unread line in $frozen_pins: $line"
    }
    lassign $fields name layer x y width height
    if {[get_ports -quiet $name] eq ""} {
        error "release 1.0's pin $name is no port of this netlist"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr copied
}
close $handle
if {$copied != [llength [all_inputs]] + [llength [all_outputs]]} {
    error "$copied signal pins placed from $frozen_pins, the design has [expr {[llength [all_inputs]] + [llength [all_outputs]]}]"
}
puts "== $copied signal pins placed as in $frozen_pins"

report_utilization
save_stage
