# Top clocks, scan shift

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]
create_clock -name clk_host -period 40.0 [get_ports clk_host]

# Uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks {clk_core clk_axi clk_host}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_host}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
