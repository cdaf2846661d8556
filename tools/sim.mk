POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
DESIGN_FILE ?= design.json
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")

SIM_DIR := build/tb/sim
SIM_BENCH ?= tb/cms_tb_pkg.sv tb/astern_cms_tb.sv
SIM_CELLS := $(SIM_DIR)/cells.v
SIM_SOURCES = $(SIM_CELLS) rtl/models/fakeregfile_128x64.sv $(RTL_FILES) $(SIM_BENCH)
SIM_OPTIONS := --timescale 1ps/1ps -nospecify --top astern_cms_tb -Irtl -Itb --threads 1
SIM_PERIOD := +period_ns=0.888
SIM_PLUSARGS ?=

SIM_RANDOM_TESTS ?= core_reset ref_reset both_resets
SIM_SEEDS ?= 1 2 3
MODEL_RUNS ?= test=workload test=random,seed=1 test=random,seed=2

.PHONY: sim-random sim-xcheck model-check sim-fault-cases

# the kit models the clock gate only under its RVT name, so the LVT cell that the RTL
# instantiates is a renamed copy made at run time
SIM_CELL_SOURCE := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$(SIM_CELLS): $(SIM_CELL_SOURCE)
	mkdir -p $(@D)
	awk '/^primitive altos_latch /{on=1} on{print} on && /^endprimitive/{exit}' $< > $@.part
	awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' $< | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/' >> $@.part
	grep -q "^module ICGx1_ASAP7_75t_L " $@.part
	mv $@.part $@

# the simulator exits 0 on BENCH FAIL, so a run passes only on its last line
SIM_JUDGE = if tail -n 1 $(1) | grep -qx "BENCH PASS" && ! grep -q "unknown value" $(1); \
	then echo "pass $(1)"; else echo "FAIL $(1): $$(grep -m 1 -E "^ERROR|BENCH FAIL" $(1))"; false; fi

# reset runs from random two-state starts of the design's registers and memories
sim-random: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/random
	@failed=0; for test in $(SIM_RANDOM_TESTS); do for seed in $(SIM_SEEDS); do \
		log=$(SIM_DIR)/random/$$test.$$seed.log; \
		$(POPPY) sim $(SIM_OPTIONS) --two-state=random:$$seed --two-state-module astern_cms $(SIM_SOURCES) \
			+test=$$test $(SIM_PERIOD) $(SIM_PLUSARGS) > $$log 2>&1 || { tail -5 $$log; failed=1; continue; }; \
		$(call SIM_JUDGE,$$log) || failed=1; \
	done; done; exit $$failed

# four-state run of the resets and a few packets, in which no output may be unknown
sim-xcheck: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)
	@log=$(SIM_DIR)/xcheck.log; \
	$(POPPY) sim $(SIM_OPTIONS) $(SIM_SOURCES) +test=first_packets $(SIM_PERIOD) $(SIM_PLUSARGS) > $$log 2>&1 \
		|| { tail -5 $$log; exit 1; }; \
	$(call SIM_JUDGE,$$log)

# traces of the workload and random runs, replayed through the reference model
model-check: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/model
	@failed=0; for run in $(MODEL_RUNS); do \
		trace=$(SIM_DIR)/model/$$run.trace; \
		$(POPPY) sim $(SIM_OPTIONS) $(SIM_SOURCES) $$(echo +$$run | sed 's/,/ +/g') $(SIM_PERIOD) +trace \
			> $$trace 2>&1 || { tail -5 $$trace; failed=1; continue; }; \
		$(call SIM_JUDGE,$$trace) || failed=1; \
		python3 model/cms_model.py $$trace > $$trace.model 2>&1; status=$$?; cat $$trace.model | tail -4; \
		[ $$status -eq 0 ] || { echo "FAIL $$trace: the reference model disagrees (exit $$status)"; failed=1; }; \
	done; exit $$failed

# each target must fail on a bad input: an unknown test, a planted X and a changed result
SIM_FAULT_DIR := $(SIM_DIR)/faults
sim-fault-cases: $(SIM_CELLS)
	@mkdir -p $(SIM_FAULT_DIR)
	! $(MAKE) --no-print-directory -f tools/sim.mk sim-random SIM_DIR=$(SIM_FAULT_DIR) \
		SIM_RANDOM_TESTS=no_such_test SIM_SEEDS=1 > $(SIM_FAULT_DIR)/random.make.log 2>&1
	grep -q "FAIL .*unknown test no_such_test" $(SIM_FAULT_DIR)/random.make.log
	! $(MAKE) --no-print-directory -f tools/sim.mk sim-xcheck SIM_DIR=$(SIM_FAULT_DIR) \
		SIM_PLUSARGS=+plant_x > $(SIM_FAULT_DIR)/xcheck.make.log 2>&1
	grep -q "FAIL .*unknown value on a control output" $(SIM_FAULT_DIR)/xcheck.make.log
	$(POPPY) sim $(SIM_OPTIONS) $(SIM_SOURCES) +test=first_packets $(SIM_PERIOD) +trace > $(SIM_FAULT_DIR)/good.trace 2>&1
	python3 model/cms_model.py $(SIM_FAULT_DIR)/good.trace > $(SIM_FAULT_DIR)/good.model
	awk '$$1 == "trace" && $$2 == "res" && !done && $$5 > 0 { $$5 = $$5 + 1; done = 1 } { print }' \
		$(SIM_FAULT_DIR)/good.trace > $(SIM_FAULT_DIR)/changed.trace
	! python3 model/cms_model.py $(SIM_FAULT_DIR)/changed.trace > $(SIM_FAULT_DIR)/changed.model
	grep -q "^MISMATCH .*estimate=" $(SIM_FAULT_DIR)/changed.model
	@echo "sim-random, sim-xcheck and model-check failed on their bad inputs, as they must"

# power of a layout stage at TT on the bench workload, simulated on the stage's netlist without timing
# The dump holds the block's nets alone (tb/net_dump.sv), since -vcd adds every cell's own signals, which made
# the workload's dump ten times larger and its reading some forty times longer for the same table.
STAGE_POWER_LAYOUT = $(FLOW_DIR)/$(STAGE)
STAGE_POWER_DIR = $(STAGE_POWER_LAYOUT)/power
STAGE_POWER_VCD = $(STAGE_POWER_DIR)/workload.vcd
STAGE_POWER_TEST ?= workload
STAGE_POWER_MIN_SHARE ?= 90
STAGE_POWER_OPTIONS := --timescale 1ps/1ps -nospecify --top astern_cms_tb --top net_dump -Irtl -Itb --threads 4 \
	--build-threads 4
STAGE_POWER_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STAGE_POWER_MODEL := rtl/models/fakeregfile_128x64.sv
STAGE_POWER_ODB_CHECK = test -f $(STAGE_POWER_LAYOUT)/astern_cms.odb \
	|| { echo "FAIL: $(STAGE_POWER_LAYOUT)/astern_cms.odb does not exist"; exit 1; }

.PHONY: stage-power stage-power-sim stage-power-table stage-power-fault
stage-power:
	@$(STAGE_POWER_ODB_CHECK)
	@$(MAKE) --no-print-directory stage-power-sim
	@$(MAKE) --no-print-directory stage-power-table

stage-power-sim:
	@$(STAGE_POWER_ODB_CHECK)
	@mkdir -p $(STAGE_POWER_DIR)
	@rm -f $(STAGE_POWER_VCD)
	python3 scripts/sim_cells.py $(STAGE_POWER_LAYOUT)/astern_cms.v --kit $(STAGE_POWER_KIT) \
		--model $(STAGE_POWER_MODEL) --cells $(STAGE_POWER_DIR)/cells.v
	@log=$(STAGE_POWER_DIR)/workload.log; start=$$(date +%s); \
	$(POPPY) sim $(STAGE_POWER_OPTIONS) $(STAGE_POWER_DIR)/cells.v $(STAGE_POWER_MODEL) \
		$(STAGE_POWER_LAYOUT)/astern_cms.v $(SIM_BENCH) tb/net_dump.sv +test=$(STAGE_POWER_TEST) $(SIM_PERIOD) \
		+dump=$(STAGE_POWER_VCD) > $$log 2>&1; status=$$?; \
	echo "gate-level run of $(STAGE_POWER_TEST) on $(STAGE_POWER_LAYOUT)/astern_cms.v: $$(( $$(date +%s) - start )) s," \
		"exit $$status"; \
	grep -E "^(FIGURE|NOTE $(STAGE_POWER_TEST))" $$log; \
	[ $$status -eq 0 ] || { echo "FAIL $$log: the simulator exited with $$status"; exit 1; }; \
	$(call SIM_JUDGE,$$log)

# The estimate is written in the form of sign-off's report.json, so that the class report adds the table up to the
# layout tool's own totals by group. The class report takes a netlist without tap cells, as the routed one is
# written, so they are taken out of a netlist before the routing.
stage-power-table:
	@$(STAGE_POWER_ODB_CHECK)
	@test -s $(STAGE_POWER_VCD) || { echo "FAIL: the dump $(STAGE_POWER_VCD) does not exist or is empty"; exit 1; }
	@mkdir -p $(STAGE_POWER_DIR)
	@cd $(STAGE_POWER_DIR) && rm -f instances.tsv groups.json power.json power.txt logic.v classes.txt classes.rst classes.json
	@echo "dump $(STAGE_POWER_VCD), $$(stat -c %s $(STAGE_POWER_VCD)) bytes, last time step" \
		"$$(tail -c 1000000 $(STAGE_POWER_VCD) | grep -a '^#' | tail -n 1)"
	@log=$(STAGE_POWER_DIR)/power.log; start=$$(date +%s); \
	POWER_ODB=$(STAGE_POWER_LAYOUT)/astern_cms.odb POWER_VCD=$(STAGE_POWER_VCD) POWER_SCOPE=astern_cms_tb/dut \
		POWER_TABLE=$(STAGE_POWER_DIR)/instances.tsv POWER_GROUPS=$(STAGE_POWER_DIR)/groups.json \
		MIN_CLOCK_PIN_SHARE=$(STAGE_POWER_MIN_SHARE) FUNC_SDC=$(FUNC_SDC) LIB_FILES="$(call corner_libs,TT)" \
		CLOCK_TREE_BUILT=$(if $(filter scan place,$(STAGE)),0,1) \
		$(LAYOUT_SHELL) -threads 4 -exit flow/stage_power.tcl > $$log 2>&1; status=$$?; \
	echo "power of $(STAGE_POWER_LAYOUT)/astern_cms.odb: $$(( $$(date +%s) - start )) s"; \
	grep -E "^ANNOTATED|ERROR" $$log; \
	[ $$status -eq 0 ] || { echo "FAIL $$log: exit $$status"; exit 1; }
	@python3 scripts/stage_power.py $(STAGE_POWER_DIR)/instances.tsv $(STAGE_POWER_DIR)/groups.json \
		--config $(SIGNOFF_CONFIG) --stage $(STAGE_POWER_LAYOUT) --report $(STAGE_POWER_DIR)/power.json \
		> $(STAGE_POWER_DIR)/power.txt; status=$$?; cat $(STAGE_POWER_DIR)/power.txt; exit $$status
	@grep -vE '^\s*(TAPCELL|FILLER|DECAP)\w* \S+ \(\);$$' $(STAGE_POWER_LAYOUT)/astern_cms.v > $(STAGE_POWER_DIR)/logic.v
	@python3 scripts/power_report.py $(STAGE_POWER_DIR)/instances.tsv $(STAGE_POWER_DIR)/power.json \
		$(STAGE_POWER_DIR)/logic.v --config $(SIGNOFF_CONFIG) --rst $(STAGE_POWER_DIR)/classes.rst \
		--json $(STAGE_POWER_DIR)/classes.json > $(STAGE_POWER_DIR)/classes.txt; status=$$?; \
	cat $(STAGE_POWER_DIR)/classes.txt; exit $$status

# each step must fail on its bad input: a missing database, a bench that fails, a missing dump, and a dump of
# the block's ports alone
STAGE_POWER_FAULT_DIR = $(FLOW_DIR)/$(STAGE)/power_faults
STAGE_POWER_FAULT = ! $(MAKE) --no-print-directory $(1) $(2) > $(STAGE_POWER_FAULT_DIR)/$(3).log 2>&1
stage-power-fault:
	@$(STAGE_POWER_ODB_CHECK)
	mkdir -p $(STAGE_POWER_FAULT_DIR)
	$(call STAGE_POWER_FAULT,stage-power,STAGE=no_such_stage,database)
	grep -q "^FAIL: .*no_such_stage/astern_cms.odb does not exist" $(STAGE_POWER_FAULT_DIR)/database.log
	$(call STAGE_POWER_FAULT,stage-power-sim,STAGE_POWER_TEST=no_such_test \
		STAGE_POWER_DIR=$(STAGE_POWER_FAULT_DIR)/bench,bench)
	grep -q "^FAIL .*unknown test no_such_test" $(STAGE_POWER_FAULT_DIR)/bench.log
	$(call STAGE_POWER_FAULT,stage-power-table,STAGE_POWER_VCD=$(STAGE_POWER_FAULT_DIR)/missing.vcd,dump)
	grep -q "^FAIL: the dump .*missing.vcd does not exist" $(STAGE_POWER_FAULT_DIR)/dump.log
	$(call STAGE_POWER_FAULT,stage-power-table,STAGE_POWER_VCD=tests/cases/stage_power_ports.vcd \
		STAGE_POWER_DIR=$(STAGE_POWER_FAULT_DIR)/ports,ports)
	grep -q "FLW-0151.* annotates 0.0% of the register clock pins, under 90%" $(STAGE_POWER_FAULT_DIR)/ports.log
	@echo "the stage power failed on a missing database, a failing bench, a missing dump and a dump of the"
	@echo "ports alone, as it must"

# every row's bank read enables against its operation, in each run of the design file
BANK_READS_DIR = $(SIM_DIR)/bank_reads
BANK_READS_CHECK := tb/cms_bank_read_check.sv
BANK_READS_RUNS = $(shell python3 -c "import json; print(' '.join(entry.replace('+', '').replace(' ', ',') \
	for entry in json.load(open('$(DESIGN_FILE)'))['bench']['plusargs']))")
BANK_READS_ROWS = $(shell sed -n 's/.*NUM_ROWS = \([0-9]*\);.*/\1/p' $(filter %cms_config_pkg.sv,$(RTL_FILES)))

# The check reports each row's count at the end, after the bench's last line, so a run passes on exit 0,
# BENCH PASS and a count without a wrong enable from every row.
BANK_READS_JUDGE = if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1) && ! grep -q -E "BENCH FAIL|unknown value" $(1) \
	&& [ "$$(grep -c '^bank reads: .* checked [1-9][0-9]* cycles, 0 wrong$$' $(1))" = "$(BANK_READS_ROWS)" ]; \
	then echo "pass $(1): $(BANK_READS_ROWS) rows"; else echo "FAIL $(1): $$(grep -m 1 -E '^ERROR|BENCH FAIL' $(1))"; false; fi

.PHONY: check-bank-reads check-bank-reads-fault
check-bank-reads: $(SIM_CELLS)
	@mkdir -p $(BANK_READS_DIR)
	@test -n "$(BANK_READS_RUNS)" && test -n "$(BANK_READS_ROWS)"
	@failed=0; for run in $(BANK_READS_RUNS); do \
		log=$(BANK_READS_DIR)/$$run.log; \
		$(POPPY) sim $(SIM_OPTIONS) $(SIM_SOURCES) $(BANK_READS_CHECK) $$(echo +$$run | sed 's/,/ +/g') $(SIM_PERIOD) \
			> $$log 2>&1; status=$$?; \
		$(call BANK_READS_JUDGE,$$log) || failed=1; \
	done; exit $$failed

# a copy of the RTL whose row 2 reads bank 0 whenever its index selects it, sign-off's surviving control mutant
# of the four-row derivative, must fail in row 2 and in no other row
BANK_READS_MUTATED = $(BANK_READS_DIR)/mutated
BANK_READS_FAULT_RUN := test=registers
check-bank-reads-fault: $(SIM_CELLS)
	rm -rf $(BANK_READS_MUTATED)
	mkdir -p $(BANK_READS_MUTATED)
	cp -r rtl $(BANK_READS_MUTATED)/
	sed -i -f tests/cases/bank_read_held_on.sed $(BANK_READS_MUTATED)/rtl/cms_row.sv
	sed -i -f tests/cases/bank_read_row_number.sed $(BANK_READS_MUTATED)/rtl/astern_cms.sv
	test "$$(diff -r rtl $(BANK_READS_MUTATED)/rtl | grep -c '^[<>]')" = 8
	! $(POPPY) sim $(SIM_OPTIONS) $(SIM_CELLS) rtl/models/fakeregfile_128x64.sv \
		$(addprefix $(BANK_READS_MUTATED)/,$(RTL_FILES)) $(SIM_BENCH) $(BANK_READS_CHECK) \
		$$(echo +$(BANK_READS_FAULT_RUN) | sed 's/,/ +/g') $(SIM_PERIOD) > $(BANK_READS_DIR)/fault.log 2>&1
	grep -q "^ERROR: .*bank reads: .*\.g_row\[2\]\.u_row\.u_bank_read_check enables banks" $(BANK_READS_DIR)/fault.log
	grep -q "^bank reads: .*\.g_row\[2\]\.u_row\.u_bank_read_check checked [1-9][0-9]* cycles, [1-9][0-9]* wrong$$" \
		$(BANK_READS_DIR)/fault.log
	test "$$(grep -c '^bank reads: .* checked [1-9][0-9]* cycles, 0 wrong$$' $(BANK_READS_DIR)/fault.log)" \
		= "$$(( $(BANK_READS_ROWS) - 1 ))"
	grep "^bank reads: .*g_row\[2\]" $(BANK_READS_DIR)/fault.log
	@echo "the bank read check failed in row 2 alone on a copy whose row 2 reads bank 0 in idle cycles and clears,"
	@echo "as it must"
