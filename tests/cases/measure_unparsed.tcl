# Level figures with a core area line that lost its value

rename puts puts_unchanged
proc puts {args} {
    if {[string match "measure: core *" [lindex $args end]]} {
        set args [lreplace $args end end "measure: core"]
    }
    puts_unchanged {*}$args
}
source flow/checks/measure.tcl
