# Top clocks, functional mode

# The core clock's period, the one place it is set: 8.000 ns for the 125 MHz grade. A mode may give
# another before this file is read (the 115 MHz check gives 8.695 ns). Every bound of one core period
# or a share of it is derived from the clock's period, never written as a number.
if {![info exists clk_core_period]} {
    set clk_core_period 8.000
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]

# clk_axi is clk_core divided by two outside the block, with its rising edges on every other core edge.
# Both are timed together, so a path between them gets one core period.
create_clock -name clk_axi -period [expr {2 * $clk_core_period}] [get_ports clk_axi]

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
