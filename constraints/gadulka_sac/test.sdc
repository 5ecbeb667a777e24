# Test interface

# The test pins sit on the south edge, up to about 2 mm of wire from the registers they serve.
# They keep 2 ns of each period outside the block.
set test_share 2.0

# Chains 0 to 9 run on clk_core, chain 10 on clk_axi and chain 11 on clk_host
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $test_share $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max $test_share $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out

set_input_delay {*}[at_mean_arrival clk_axi] -max $test_share [get_ports {scan_in[10]}]
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}[at_mean_arrival clk_axi] -max $test_share [get_ports {scan_out[10]}]
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 [get_ports {scan_out[10]}]

set_input_delay {*}[at_mean_arrival clk_host] -max $test_share [get_ports {scan_in[11]}]
set_input_delay {*}[at_mean_arrival clk_host] -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}[at_mean_arrival clk_host] -max $test_share [get_ports {scan_out[11]}]
set_output_delay {*}[at_mean_arrival clk_host] -min 0.0 [get_ports {scan_out[11]}]

# Scan enable and test mode are static in both sign-off modes and are timed from the core clock
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max $test_share $test_controls
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $test_controls
