POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow

SCAN_NETLIST ?= build/flow/scan/astern_cms.v
SCAN_DIR ?= build/scan
SCAN_SEED ?= 1
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MACRO_MODEL := rtl/models/fakeregfile_128x64.sv
SCAN_OPTIONS := --timescale 1ps/1ps -nospecify --top scan_shift_tb --threads 4 --build-threads 4

.PHONY: check-scan-shift check-scan-shift-fault

# The kit models its cells in RVT only, so the trace writes a renamed copy of each cell for every Vt.
# A run passes only on exit 0 with SCAN PASS as its last line.
check-scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/trace_scan.py $(SCAN_NETLIST) --kit $(SCAN_KIT) --model $(SCAN_MACRO_MODEL) \
		--cells $(SCAN_DIR)/cells.v --chains $(SCAN_DIR)/chains.args
	@$(POPPY) sim $(SCAN_OPTIONS) $(SCAN_DIR)/cells.v $(SCAN_MACRO_MODEL) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
		-f $(SCAN_DIR)/chains.args +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E "^(chain|SCAN|ERROR)" $(SCAN_DIR)/shift.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SCAN_DIR)/shift.log | grep -qx "SCAN PASS"; then \
		echo "FAIL: shift simulation of $(SCAN_NETLIST), exit $$status, see $(SCAN_DIR)/shift.log"; exit 1; fi

# each bad copy must fail: the cut and the swap in the trace, the closed clock gate in the simulation
SCAN_FAULT_DIR := $(SCAN_DIR)/fault
SCAN_FAULT_RUN = $(MAKE) --no-print-directory -f tools/scan.mk check-scan-shift \
	SCAN_NETLIST=$(SCAN_FAULT_DIR)/$(1).v SCAN_DIR=$(SCAN_FAULT_DIR)/$(1) > $(SCAN_FAULT_DIR)/$(1).log 2>&1
check-scan-shift-fault: $(SCAN_NETLIST)
	mkdir -p $(SCAN_FAULT_DIR)
	python3 tests/cases/scan_fault.py cut $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/cut.v
	! $(call SCAN_FAULT_RUN,cut)
	grep -q "^FAIL: chain 3 cannot be traced: after 601 flops back from scan_out\[3\] it reaches 1'b0" \
		$(SCAN_FAULT_DIR)/cut.log
	python3 tests/cases/scan_fault.py swap $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/swap.v
	! $(call SCAN_FAULT_RUN,swap)
	grep -q "^FAIL: .* is stitched behind .* but on no chain" $(SCAN_FAULT_DIR)/swap.log
	python3 tests/cases/scan_fault.py gate $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/gate.v
	! $(call SCAN_FAULT_RUN,gate)
	grep -q "^chain [0-9] on core_clk: .*bits wrong" $(SCAN_FAULT_DIR)/gate.log
	grep -q "SCAN FAIL" $(SCAN_FAULT_DIR)/gate.log
	@echo "the shift check failed on the cut chain, the swapped connections and the closed clock gate, as it must"
