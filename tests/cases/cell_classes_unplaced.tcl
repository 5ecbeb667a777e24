# Cell classes of a layout with one function cell taken off its place

rename read_db read_db_unchanged
proc read_db {args} {
    read_db_unchanged {*}$args
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
            $inst setPlacementStatus UNPLACED
            puts "cell classes test: [$inst getName] taken off its place"
            return
        }
    }
    error "no sg13g2_nand2_1 to take off its place"
}
source flow/checks/cell_classes.tcl
