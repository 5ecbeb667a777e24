# Router settings for the clk_core trunk

# Keep the trunk's nets, the repeaters' outputs and the junctions' nets to the partition pins, on
# Metal4 and Metal5 with the default rule
set ::trunk_route_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_core_trunk_* [$net getName]]} {
        lappend ::trunk_route_nets [$net getName]
    }
}
if {![llength $::trunk_route_nets]} {
    error "no clk_core trunk nets to route"
}
set_net_routing -layers Metal4-Metal5 [get_nets $::trunk_route_nets]
puts "== trunk: [llength $::trunk_route_nets] nets kept to Metal4 and Metal5"
