# Top-level power grid

source flow/lib.tcl
source flow/gadulka_sac/settings.tcl
source flow/gadulka_sac/top_lib.tcl
stage_begin grid
load_top_stage scan_swap

# Connect supply pins: cells and partitions on VDD and VSS, the SRAM's periphery and array supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the channel between the west and east partitions, where a TopMetal1 pair joins the north, spine
# and south parts of the TopMetal2 grid
set core [[ord::get_db_block] getCoreArea]
set channel_west [um [$core xMin]]
set channel_east [um [$core xMax]]
foreach partition [instances_of $anode_master] {
    set box [$partition getBBox]
    if {[$box xMin] == [$core xMin]} {
        set channel_west [expr {max($channel_west, [um [$box xMax]])}]
    } else {
        set channel_east [expr {min($channel_east, [um [$box xMin]])}]
    }
}
set pair_width [expr {2 * $topmetal1_strap_width + $topmetal1_strap_spacing}]
set topmetal1_offset [expr {fmod(($channel_west + $channel_east - $pair_width) / 2 - [um [$core xMin]], \
    $topmetal1_strap_pitch)}]
puts [format "== channel %.2f to %.2f um, TopMetal1 offset %.2f um" $channel_west $channel_east $topmetal1_offset]

# Core grid: Metal1 rails in the spine, TopMetal1 straps across them, and TopMetal2 straps along the die
# over everything. The TopMetal2 straps are the top's supply pins. They are 12 um wide with 33 um between
# neighbours, which keeps the 5 um that wide TopMetal2 lines need and covers 27% of the layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -spacing $topmetal1_strap_spacing -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
    -spacing $topmetal2_strap_spacing -offset [expr {$topmetal2_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid: join the partitions' TopMetal1 supply straps to the TopMetal2 straps above them
define_pdn_grid -name partition -macro -cells $anode_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM grid: dense Metal5 straps across each stream macro's upright Metal4 supply pins, joined to the
# TopMetal1 straps that cross the macro
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check both nets reach every instance
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage
