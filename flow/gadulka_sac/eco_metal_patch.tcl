# Release 1.2 patch on release 1.1's final netlist
#
# Each gate is {name kind inputs loads}. Inputs map the kind's input pins to nets of release 1.1's
# final netlist, or with @ to the output of another gate of the patch. Loads are {instance pin}
# pairs that leave their net for the gate's output. Synthesis numbered most of these nets, so each
# is named with what it carries, as found by simulating the netlist.

# STATUS selected and the core out of reset
#   _02328_  not (address = 0x00C)
#   net4011  core domain in reset (the inverted core reset, a leaf of its buffer tree)
metal_gate status_read nor2 {A _02328_ B net4011} {}

# DIS_APPLIED[3:0] into read data bits 16 to 13, DIS_READOUT[3:0] into bits 20 to 17. A0 is the
# bit's old data net, which is 0 whenever STATUS is read.
metal_gate status_13 mux2 {A0 net5100 A1 u_landing.applied_disable[0] S @status_read} \
    {{u_axil_regs.s_axil_rdata[13]$_DFF_PP0_ D}}
metal_gate status_14 mux2 {A0 net5185 A1 u_landing.applied_disable[1] S @status_read} \
    {{u_axil_regs.s_axil_rdata[14]$_DFF_PP0_ D}}
metal_gate status_15 mux2 {A0 net5447 A1 u_landing.applied_disable[2] S @status_read} \
    {{u_axil_regs.s_axil_rdata[15]$_DFF_PP0_ D}}
metal_gate status_16 mux2 {A0 net5446 A1 u_landing.applied_disable[3] S @status_read} {}
metal_gate status_17 mux2 {A0 net4561 A1 u_readout.readout_disable[0] S @status_read} \
    {{u_axil_regs.s_axil_rdata[17]$_DFF_PP0_ D}}
metal_gate status_18 mux2 {A0 net5500 A1 u_readout.readout_disable[1] S @status_read} \
    {{u_axil_regs.s_axil_rdata[18]$_DFF_PP0_ D}}
metal_gate status_19 mux2 {A0 net5418 A1 u_readout.readout_disable[2] S @status_read} \
    {{u_axil_regs.s_axil_rdata[19]$_DFF_PP0_ D}}
metal_gate status_20 mux2 {A0 net5470 A1 u_readout.readout_disable[3] S @status_read} \
    {{u_axil_regs.s_axil_rdata[20]$_DFF_PP0_ D}}

# REVISION at 0x038, read and not written
#   eco_01101_  address[11:6] = 0
#   _01084_     address[5:4] = 11
#   _00582_     address[3:2] = 10
#   _00577_     not WRITE_EXECUTE
metal_gate revision_high and2 {A eco_01101_ B _01084_} {}
metal_gate revision_low and2 {A _00582_ B _00577_} {}
metal_gate revision_miss nand2 {A @revision_high B @revision_low} {}
metal_gate revision_read inv {A @revision_miss} {}

# 0x0001_0002 sets read data bits 16 and 1, and the offset no longer answers an error on a read
metal_gate read_data_1 or2 {A net5436 B @revision_read} \
    {{u_axil_regs.s_axil_rdata[1]$_DFF_PP0_ D}}
metal_gate read_data_16 or2 {A @status_16 B @revision_read} \
    {{u_axil_regs.s_axil_rdata[16]$_DFF_PP0_ D}}
metal_gate response_error and2 {A net4161 B @revision_miss} \
    {{u_axil_regs.response_error$_DFF_PP0_ D}}
