# AXI4-Lite interface, clk_axi

set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}[at_mean_arrival clk_axi] -max 7.8 $axi_inputs
set_input_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_inputs

set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}[at_mean_arrival clk_axi] -max 7.8 $axi_outputs
set_output_delay {*}[at_mean_arrival clk_axi] -min 0.0 $axi_outputs
