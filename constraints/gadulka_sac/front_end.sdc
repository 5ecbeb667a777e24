# Front end interface, clk_core

# Time stamps
set stamps [get_ports {ts0_valid ts0_time[*] ts1_valid ts1_time[*] ts2_valid ts2_time[*] ts3_valid ts3_time[*]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5.65 $stamps
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $stamps

# Push strobe
set_input_delay {*}[at_mean_arrival clk_core] -max 4.3 [get_ports push]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports push]
