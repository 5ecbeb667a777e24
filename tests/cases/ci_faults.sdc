# Constraint faults for the placement checks

source constraints/gsac_anode/flow.sdc

# An exception on a port that does not exist
set_false_path -from [get_ports no_such_port]

# An output left without its delay
unset_output_delay -clock clk_core [get_ports idle]
