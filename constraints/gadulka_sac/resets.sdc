# Raw resets

# The raw resets are asynchronous to their clocks. In functional mode each reaches only its reset synchronizer,
# and in test mode it bypasses the synchronizer to every register of its domain. Bound the wire to half a
# period of the domain's clock, and leave removal to the synchronizer, so no hold check is kept.
set core_reset_bound [expr {[get_property [get_clocks clk_core] period] / 2}]
set axi_reset_bound [expr {[get_property [get_clocks clk_axi] period] / 2}]
set host_reset_bound [expr {[get_property [get_clocks clk_host] period] / 2}]

# rst_core_n, released through u_core_reset_sync and again inside each partition
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no removal check: its synchronizer takes it at any edge
set_false_path -hold -from [get_ports rst_core_n]

# rst_axi_n, released through u_axi_reset_sync
set_max_delay $axi_reset_bound -ignore_clock_latency -from [get_ports rst_axi_n]
# rst_axi_n has no removal check: its synchronizer takes it at any edge
set_false_path -hold -from [get_ports rst_axi_n]

# rst_host_n asserts at once and is released through the stream FIFO's host reset synchronizer
set_max_delay $host_reset_bound -ignore_clock_latency -from [get_ports rst_host_n]
# rst_host_n has no removal check: the synchronizer flops release it on their second edge
set_false_path -hold -from [get_ports rst_host_n]
