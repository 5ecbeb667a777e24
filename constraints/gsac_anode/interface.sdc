# Anode partition interfaces

# Loads
set_load 0.020 [all_outputs]

# Port budgets. Every port faces a register of the top: its landing and control registers
# launch the inputs and capture the outputs, up to about 2.2 mm of buffered wire away.
# Of the 7.74 ns that remain of a cycle of the 125 MHz grade after 0.26 ns of uncertainty, the top
# keeps 4.8 ns (clock to output or setup of its register, and the wire to the partition's pin edge)
# and the partition keeps 2.94 ns (its port buffer, up to 1.2 mm of wire inside, and the setup or
# clock to output of its own port register). The split follows the boundary paths measured on
# release 1.4's layouts (specification, section Release 2.0): inside the partition the longest need
# is scan_en's 2.31 ns to its 2,850 scan muxes, and the read data's 2.05 ns; outside, the top's
# longest is 4.19 ns to the calibration inputs. Each side keeps about 0.6 ns. The lock events take
# longer outside (6.0 ns) and far less inside (1.0 ns), and the top times them whole through the
# partition's model. The top's share is a time outside the partition and does not move with the
# period. The least delays are the top's fastest clock to output at the fast corner (0.1 ns) for
# inputs, and no hold need of the top for outputs.
source /opt/signoff/sdc.tcl
set top_share 4.8
set top_least_in 0.1
set top_least_out 0.0

# Time stamps, from the landing registers
set stamps [get_ports {ts_valid ts_time[*] ts_push}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share $stamps
set_input_delay {*}[at_mean_arrival clk_core] -min $top_least_in $stamps

# Calibration and lock window, from the lock update and control registers
set calibration [get_ports {cal_valid coef_a[*] coef_b[*] coef_c[*] coef_commit lock_lo[*] lock_hi[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share $calibration
set_input_delay {*}[at_mean_arrival clk_core] -min $top_least_in $calibration

# Acquisition and readout control, from the control registers and the readout unit
set control [get_ports {acq_enable rd_valid rd_word[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share $control
set_input_delay {*}[at_mean_arrival clk_core] -min $top_least_in $control

# Lock events and push echo, to the lock tracker
set lock_events [get_ports {lock_valid lock_mass[*] lock_push}]
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share $lock_events
set_output_delay {*}[at_mean_arrival clk_core] -min $top_least_out $lock_events

# Read data, to the readout unit
set read_data [get_ports {rdata_valid rdata_even[*] rdata_odd[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share $read_data
set_output_delay {*}[at_mean_arrival clk_core] -min $top_least_out $read_data

# Status and counter pulses, to the control registers
set status [get_ports {idle drop_pulse range_pulse event_pulse}]
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share $status
set_output_delay {*}[at_mean_arrival clk_core] -min $top_least_out $status

# Test ports, from and to the top's test pins and chains
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $top_share $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min $top_least_in $test_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min $top_least_out [get_ports {scan_out[*]}]

# The raw reset is asynchronous to clk_core and released through the partition's own synchronizer,
# so its wire is bounded to half a core period and removal is left to the synchronizer.
set_max_delay [expr {[get_property [get_clocks clk_core] period] / 2}] -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
