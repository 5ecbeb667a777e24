# Top level, layout constraints

# Functional clocks with scan_en left free, so that synthesis, placement and repair also time the shift
# paths and build the scan enable tree at the functional periods. Sign-off holds it by mode.
source constraints/gadulka_sac/clocks_func.sdc

# Hold test mode off, because its reset bypass would otherwise be timed as a functional path from the pin to
# every reset pin of the die. The shift mode times the bypass in sign-off.
set_case_analysis 0 [get_ports test_mode]

source constraints/gadulka_sac/ports.sdc
source /opt/signoff/sdc.tcl
source constraints/gadulka_sac/front_end.sdc
source constraints/gadulka_sac/axi.sdc
source constraints/gadulka_sac/host_stream.sdc
source constraints/gadulka_sac/test.sdc
source constraints/gadulka_sac/resets.sdc
source constraints/gadulka_sac/crossings.sdc

# Bound scan_en into the host domain like its paths into the core domain. Its input delay counts from
# clk_core, which is asynchronous to clk_host, and both sign-off modes hold it constant.
set_max_delay [get_property [get_clocks clk_core] period] -from [get_ports scan_en] -to [get_clocks clk_host]
