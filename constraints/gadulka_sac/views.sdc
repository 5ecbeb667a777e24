# Top level, timing views

# The layout constraints without the ports' driving cell. A timing model would count the driver's
# delay into every arc, where the chip's own driver belongs.
source constraints/gadulka_sac/clocks_func.sdc

# Hold test mode off, as in layout. Left free, its reset bypass would put arcs of more than 10 ns from
# test_mode into the model, which the chip never sees in functional use.
set_case_analysis 0 [get_ports test_mode]

set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/gadulka_sac/front_end.sdc
source constraints/gadulka_sac/axi.sdc
source constraints/gadulka_sac/host_stream.sdc
source constraints/gadulka_sac/test.sdc
source constraints/gadulka_sac/resets.sdc
source constraints/gadulka_sac/crossings.sdc

set_max_delay [get_property [get_clocks clk_core] period] -from [get_ports scan_en] -to [get_clocks clk_host]
