# Anode partition power grid

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
stage_begin grid
load_stage scan_swap

# Connect supply pins: cells on VDD and VSS, the SRAM's periphery and array supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails joined straight to TopMetal1 straps, which are also the partition's
# supply pins for the top's TopMetal2. Metal5 runs along the rows, so a Metal5 strap over a
# rail of the other net would cut that rail off from TopMetal1; the core has no Metal5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: dense Metal5 straps across each macro's upright Metal4 supply pins. The
# periphery supply (VDD!) covers only the fifth of the macro next to its pin edge, so the
# pitch must leave several straps of each net there.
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
