# Cell classes of a layout with one clock gate clone cut off its tree

rename read_db read_db_unchanged
proc read_db {args} {
    read_db_unchanged {*}$args
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $::env(CELL_CLASSES_GATE)} continue
        if {![regexp {^(.*)_(east|band_1|band_2)$} $name -> gate] || [$block findInst $gate] eq "NULL"} continue

        # Disconnect the clock pin, so the walk from the clock port no longer reaches the clone
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm disconnect
                puts "cell classes test: $name cut off its clock"
                return
            }
        }
        error "clone $name has no CLK pin"
    }
    error "no clone of a clock gate to cut off its clock"
}
source flow/checks/cell_classes.tcl
