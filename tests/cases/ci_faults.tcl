# Placement faults for the placement checks

source flow/lib.tcl
source flow/gsac_anode/settings.tcl
read_db build/gsac_anode/scan_stitch.odb

# Move one macro a grid step off the manufacturing grid
set macro [lindex [instances_of $sram_master] 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 1}] $y
$macro setPlacementStatus FIRM
puts "fault: [$macro getName] moved 1 dbu off the grid"

# Open the supply pin of one cell
set cell [lindex [instances_of sg13g2_sdfrbpq_1] 0]
[$cell findITerm VDD] disconnect
puts "fault: [$cell getName]/VDD disconnected"

write_db build/gsac_anode/ci_faults.odb
