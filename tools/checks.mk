# Scan shift and four-state reset checks

CHECKS := build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

CELL_LIB := build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
CELL_MODELS := $(CHECKS)/cells/sg13g2_stdcell.v tests/scan/clock_gate_cell.v
SRAM_MODELS := build/kit/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    build/kit/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Netlists under check: the final layouts', with the ECO's registers in the chains and its spare cells
ANODE_SCAN_NETLIST ?= build/gsac_anode/final.v
TOP_SCAN_NETLIST ?= build/gadulka_sac/final.v
XRESET_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gadulka_sac.json"))["files"]))')

# Four-state simulation: $(SIMULATE) --top TB FILES... +PLUSARGS
SIMULATE = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    --timescale 1ns/1ps +define+FUNCTIONAL

TRACE_CHAINS = python3 scripts/trace_scan_chains.py --lib $(CELL_LIB) --lib $(SRAM_LIB) \
    --hold test_mode=1 --hold scan_en=1 --spare '*spare_*'
SCAN_SIMULATE = $(SIMULATE) $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_shift_bench.sv
FAULTY_COPY = python3 scripts/make_faulty_copy.py

# Write cell models from the Liberty functions
# The clock gate has no function there, so its model is kept in tests/scan.
$(CHECKS)/cells/sg13g2_stdcell.v: $(CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Copy a netlist in: $(call take_netlist,TARGET,SOURCE,COPY)
define take_netlist
	@test -f $(2) || { echo "$(1): FAIL, no netlist $(2)"; exit 1; }
	mkdir -p $(dir $(3))
	cp $(2) $(3)
endef

# Scan shift of the partition
check-scan-anode: $(CELL_MODELS)
	$(call take_netlist,$@,$(ANODE_SCAN_NETLIST),$(CHECKS)/scan_anode/gsac_anode.v)
	$(TRACE_CHAINS) --top gsac_anode --reset rst_core_n --table $(CHECKS)/scan_anode/chains.txt \
	    --report $(CHECKS)/scan_anode/chains.json $(CHECKS)/scan_anode/gsac_anode.v
	$(SCAN_SIMULATE) --top scan_anode_tb tests/scan/scan_anode_tb.sv $(CHECKS)/scan_anode/gsac_anode.v \
	    +chains=$(CHECKS)/scan_anode/chains.txt 2>&1 | tee $(CHECKS)/scan_anode/shift.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_anode/shift.log

# Scan shift of the top, through the partitions' chains
check-scan-top: $(CELL_MODELS)
	$(call take_netlist,$@,$(TOP_SCAN_NETLIST),$(CHECKS)/scan_top/gadulka_sac.v)
	$(call take_netlist,$@,$(ANODE_SCAN_NETLIST),$(CHECKS)/scan_top/gsac_anode.v)
	$(TRACE_CHAINS) --top gadulka_sac --reset rst_core_n --reset rst_axi_n --reset rst_host_n \
	    --table $(CHECKS)/scan_top/chains.txt --report $(CHECKS)/scan_top/chains.json \
	    $(CHECKS)/scan_top/gadulka_sac.v $(CHECKS)/scan_top/gsac_anode.v
	$(SCAN_SIMULATE) --top scan_top_tb tests/scan/scan_top_tb.sv $(CHECKS)/scan_top/gadulka_sac.v \
	    $(CHECKS)/scan_top/gsac_anode.v +chains=$(CHECKS)/scan_top/chains.txt 2>&1 | tee $(CHECKS)/scan_top/shift.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_top/shift.log

# Scan faults that the tracer and the shift must both refuse: a flop skipped in chain 0, and test_mode cut
# from the reset synchronizer's bypass. The shift runs with the chain table of the good netlist.
test-check-scan-anode: check-scan-anode
	@for fault in skip bypass; do \
	    faulty=$(CHECKS)/scan_anode/faulty/$$fault.v; \
	    if [ $$fault = skip ]; then \
	        $(FAULTY_COPY) skip-scan-flop --report $(CHECKS)/scan_anode/chains.json --chain 0 \
	            $(CHECKS)/scan_anode/gsac_anode.v $$faulty; \
	        expected="is a scan flop on no chain"; \
	    else \
	        $(FAULTY_COPY) tie-net --net test_mode --value 0 $(CHECKS)/scan_anode/gsac_anode.v $$faulty; \
	        expected="its reset is unknown in shift"; \
	    fi; \
	    if $(TRACE_CHAINS) --top gsac_anode --reset rst_core_n $$faulty > $$faulty.trace.log 2>&1; then \
	        echo "test-check-scan-anode: FAIL, the tracer passed the $$fault fault"; exit 1; fi; \
	    grep -q "$$expected" $$faulty.trace.log || { \
	        echo "test-check-scan-anode: FAIL, the tracer did not report '$$expected'"; exit 1; }; \
	    echo "test-check-scan-anode: the tracer refused the $$fault fault: $$(grep -m1 '^FAIL' $$faulty.trace.log)"; \
	    if $(SCAN_SIMULATE) --top scan_anode_tb tests/scan/scan_anode_tb.sv $$faulty \
	        +chains=$(CHECKS)/scan_anode/chains.txt > $$faulty.shift.log 2>&1; then \
	        echo "test-check-scan-anode: FAIL, the shift passed the $$fault fault"; exit 1; fi; \
	    grep -q "SCAN SHIFT FAIL" $$faulty.shift.log || { \
	        echo "test-check-scan-anode: FAIL, the shift of the $$fault fault ended without a verdict"; exit 1; }; \
	    echo "test-check-scan-anode: the shift refused the $$fault fault: $$(grep -m1 'mismatches' $$faulty.shift.log)"; \
	done
	@echo "test-check-scan-anode: pass"

# Four-state reset of the top's RTL
check-xreset-top:
	mkdir -p $(CHECKS)/xreset_top
	$(SIMULATE) --top xreset_top_tb tests/scan/clock_gate_cell.v $(SRAM_MODELS) $(XRESET_TOP_RTL) \
	    tests/xreset/xreset_top_tb.sv 2>&1 | tee $(CHECKS)/xreset_top/xreset.log
	grep -q "^XRESET PASS" $(CHECKS)/xreset_top/xreset.log

# Four-state reset of the partition's placed netlist
check-xreset-anode: $(CELL_MODELS)
	$(call take_netlist,$@,$(ANODE_SCAN_NETLIST),$(CHECKS)/xreset_anode/gsac_anode.v)
	$(SIMULATE) --top xreset_anode_tb $(CELL_MODELS) $(SRAM_MODELS) $(CHECKS)/xreset_anode/gsac_anode.v \
	    tests/xreset/xreset_anode_tb.sv 2>&1 | tee $(CHECKS)/xreset_anode/xreset.log
	grep -q "^XRESET PASS" $(CHECKS)/xreset_anode/xreset.log

# Reset faults that must leave a control output unknown: the host side's m_axis_tvalid without its reset in the
# RTL, and the partition's stamp count (which feeds idle) without its reset in the netlist
XRESET_FAULTY_FIFO := $(CHECKS)/xreset_top/faulty/gsac_stream_fifo.sv
XRESET_FAULTY_ANODE := $(CHECKS)/xreset_anode/faulty/gsac_anode.v

test-check-xreset: check-xreset-anode
	$(FAULTY_COPY) drop-line --pattern "^\s*m_axis_tvalid <= 1'b0;" rtl/gsac_stream_fifo.sv $(XRESET_FAULTY_FIFO)
	@if $(SIMULATE) --top xreset_top_tb tests/scan/clock_gate_cell.v $(SRAM_MODELS) \
	    $(patsubst rtl/gsac_stream_fifo.sv,$(XRESET_FAULTY_FIFO),$(XRESET_TOP_RTL)) tests/xreset/xreset_top_tb.sv \
	    > $(XRESET_FAULTY_FIFO).log 2>&1; then \
	    echo "test-check-xreset: FAIL, the top passed without the reset of m_axis_tvalid"; exit 1; fi
	@grep -q "XRESET FAIL" $(XRESET_FAULTY_FIFO).log || { \
	    echo "test-check-xreset: FAIL, the faulty top ended without a verdict"; exit 1; }
	@echo "test-check-xreset: the top without the reset of m_axis_tvalid was refused: $$(grep -m1 unknown $(XRESET_FAULTY_FIFO).log)"
	$(FAULTY_COPY) tie-pin --instance 'u_ingress.stamps[0]$$_DFF_PP0_' --pin RESET_B --value 1 \
	    $(CHECKS)/xreset_anode/gsac_anode.v $(XRESET_FAULTY_ANODE)
	@if $(SIMULATE) --top xreset_anode_tb $(CELL_MODELS) $(SRAM_MODELS) $(XRESET_FAULTY_ANODE) \
	    tests/xreset/xreset_anode_tb.sv > $(XRESET_FAULTY_ANODE).log 2>&1; then \
	    echo "test-check-xreset: FAIL, the partition passed without the reset of its stamp count"; exit 1; fi
	@grep -q "XRESET FAIL" $(XRESET_FAULTY_ANODE).log || { \
	    echo "test-check-xreset: FAIL, the faulty partition ended without a verdict"; exit 1; }
	@echo "test-check-xreset: the partition without the reset of its stamp count was refused: $$(grep -m1 unknown $(XRESET_FAULTY_ANODE).log)"
	@echo "test-check-xreset: pass"

.PHONY: check-scan-anode check-scan-top test-check-scan-anode check-xreset-top check-xreset-anode test-check-xreset
