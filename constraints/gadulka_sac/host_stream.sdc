# Host stream interface, clk_host

set_input_delay {*}[at_mean_arrival clk_host] -max 4.0 [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk_host] -min 0.0 [get_ports m_axis_tready]

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}[at_mean_arrival clk_host] -max 4.0 $stream_outputs
set_output_delay {*}[at_mean_arrival clk_host] -min 0.0 $stream_outputs
