# Crossings between clk_core and clk_host

# Only the stream FIFO crosses, and every crossing ends on the first stage of a two-flop synchronizer.
# Each path is bounded to one core period, the shorter of the two, so that the bits of a Gray pointer
# arrive within one sampling edge of each other. The synchronizer samples afresh at every edge,
# so the hold checks of these paths are cut.
set crossing_bound [get_property [get_clocks clk_core] period]

# Write pointer, Gray coded, from the core side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells {u_stream_fifo.u_write_pointer_sync.first_stage*}]
# Write pointer: the synchronizer needs no hold margin
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_stream_fifo.u_write_pointer_sync.first_stage*}]

# Read pointer, Gray coded, from the host side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] \
    -to [get_cells {u_stream_fifo.u_read_pointer_sync.first_stage*}]
# Read pointer: the synchronizer needs no hold margin
set_false_path -hold -from [get_clocks clk_host] -to [get_cells {u_stream_fifo.u_read_pointer_sync.first_stage*}]

# Reset handshake levels of the core side (acknowledged, in reset), which change once per reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells {u_stream_fifo.u_core_state_sync.first_stage*}]
# Core reset handshake: the synchronizer needs no hold margin
set_false_path -hold -from [get_clocks clk_core] -to [get_cells {u_stream_fifo.u_core_state_sync.first_stage*}]

# Reset handshake level of the host side (held), which changes once per reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] \
    -to [get_cells {u_stream_fifo.u_host_held_sync.first_stage*}]
# Host reset handshake: the synchronizer needs no hold margin
set_false_path -hold -from [get_clocks clk_host] -to [get_cells {u_stream_fifo.u_host_held_sync.first_stage*}]
