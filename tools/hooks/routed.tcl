# Router settings after detailed routing

# Repair setup, hold and limits on extracted wires in two rounds at most, routing each again. Slew and
# capacitance are repaired with the margins that the sign-off's larger capacitance at the slow corner asks for. The SRAM inputs
# keep the margin that the flow's uncertainty at their clock pins gives, and every path the hold margin
# of the settings. Long nets are not moved to faster layers, because the spine is full along the stream
# macros' pin edges.
repair_routed_timing -rounds 2 -skip_layers -setup_margin 0.0 -hold_margin $::routed_hold_margin \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
    -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5]
