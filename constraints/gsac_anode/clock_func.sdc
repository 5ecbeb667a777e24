# Core clock, functional mode

# The core clock's period, the one place it is set: 8.000 ns for the 125 MHz grade. A mode may give
# another before this file is read (the 115 MHz check gives 8.695 ns). Every bound of one core period
# or a share of it is derived from the clock's period below, never written as a number.
if {![info exists clk_core_period]} {
    set clk_core_period 8.000
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
