# Top clocks, functional mode

create_clock -name clk_core -period 8.695 [get_ports clk_core]

# clk_axi is clk_core divided by two outside the block, with its rising edges on every other core edge.
# Both are timed together, so a path between them gets one core period.
create_clock -name clk_axi -period 17.39 [get_ports clk_axi]

# clk_host is asynchronous to both; only the stream FIFO crosses into it (crossings.sdc)
create_clock -name clk_host -period 10.0 [get_ports clk_host]

# Uncertainty
set_clock_uncertainty -setup 0.26 [get_clocks {clk_core clk_axi clk_host}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_axi clk_host}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
