SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_DIR := build/flow
FLOW_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/astern_cms.toml

# The constraints take the core clock period in ps from CORE_CLK_PERIOD, 888 when it is unset. Stage records
# hold the value only where it is set, so that the base's records stay as they were.
ifdef CORE_CLK_PERIOD
export CORE_CLK_PERIOD
PERIOD_VALUE := --value "core_clk_period=$(CORE_CLK_PERIOD)"
endif
DESIGN_FILE ?= design.json
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")
FUNC_SDC := constraints/astern_cms.func.sdc
SHIFT_SDC := constraints/astern_cms.shift.sdc
SDC_PROCEDURES := /opt/signoff/sdc.tcl
SYNTH_NETLIST := $(FLOW_DIR)/synth/astern_cms.v
PLACED_ODB := $(FLOW_DIR)/place/astern_cms.odb
PLACED_DEF := $(FLOW_DIR)/place/astern_cms.def
PLACED_NETLIST := $(FLOW_DIR)/place/astern_cms.v
PLACED_IMAGE := $(FLOW_DIR)/astern_cms_placed.png
SCAN_ODB := $(FLOW_DIR)/scan/astern_cms.odb
CTS_ODB := $(FLOW_DIR)/cts/astern_cms.odb
GRT_ODB := $(FLOW_DIR)/grt/astern_cms.odb
ROUTE_ODB := $(FLOW_DIR)/route/astern_cms.odb
FINAL_ODB := $(FLOW_DIR)/final/astern_cms.odb
FINAL_GDS := $(FLOW_DIR)/final/astern_cms.gds
ROUTED_IMAGE := $(FLOW_DIR)/astern_cms_routed.png

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
	$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
LAYOUT_LIBS := $(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,\
	$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, flops stay LVT, and the smallest drives are barred to ease congestion.
# FAx1 is barred because its carry chains made each row's window sum miss by 60 ps at placement.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICG* \
	*DFF*_75t_R *DFF*_75t_SL SDF*_75t_R SDF*_75t_SL FAx1*

# inputs of each layout stage beside the one before it
FLOORPLAN_INPUTS := $(sort flow/config.mk $(FLOW_CONFIG)) flow/dont_use.tcl flow/pins.tcl flow/scan_swap.tcl
MACRO_INPUTS := flow/macro_place.tcl flow/regions.tcl
PDN_INPUTS := flow/pdn.tcl
PLACE_INPUTS := flow/spares.tcl
SCAN_INPUTS := flow/scan_chains.tcl
# hooks of a configuration's own folder, none for the base
CONFIG_HOOKS := $(wildcard $(addsuffix *.tcl,$(filter-out flow/,$(dir $(FLOW_CONFIG)))))
CTS_INPUTS := flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl flow/scan_trace.tcl $(FUNC_SDC) \
	$(CONFIG_HOOKS)
ROUTE_INPUTS := flow/route.mk
FINAL_INPUTS := flow/route.mk flow/final_pre.tcl
LAYOUT_INPUTS := $(FLOORPLAN_INPUTS) $(MACRO_INPUTS) $(PDN_INPUTS) $(PLACE_INPUTS) $(FUNC_SDC) $(SDC_PROCEDURES)

# a stage runs again when the content of one of its inputs changed, whatever the file dates
STAGE_INPUTS := python3 scripts/stage_inputs.py

RESET_CHECK := python3 scripts/check_resets.py --hold scan_mode=0 --hold scan_en=0

.PHONY: all synth synth-report place place-report check-floorplan check-place check-fault-cases check-resets \
	early ci-flow clean-flow FORCE
all: place

FORCE:

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/views.mk
include tools/eco.mk
include tools/eco_equiv.mk
include tools/eco_metal.mk

$(FLOW_DIR)/synth $(FLOW_DIR)/place $(FLOW_DIR)/scan $(FLOW_DIR)/cts $(FLOW_DIR)/grt $(FLOW_DIR)/route $(FLOW_DIR)/final:
	mkdir -p $@

synth: synth-report

synth-report: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py $(SYNTH_NETLIST) $(LAYOUT_LIBS) --json $(FLOW_DIR)/synth/cells.json

place-report: $(PLACED_DEF)
	python3 scripts/cell_report.py $(PLACED_NETLIST) $(LAYOUT_LIBS) --json $(FLOW_DIR)/place/cells.json

place: $(PLACED_DEF) $(PLACED_IMAGE) place-report
	cat $(FLOW_DIR)/place/timing_summary.rpt

FLOORPLAN_SETTINGS ?= flow/config.mk
# the DEF whose outline, macro places, grid, rows and tracks a level must keep, empty for a floorplan of its own
FLOORPLAN_REFERENCE ?=
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOORPLAN_SETTINGS) --lef $(CELL_LEFS) \
		$(if $(FLOORPLAN_REFERENCE),--reference $(FLOORPLAN_REFERENCE))

# the comparison must fail on a macro moved by one site (54 units) and on a VDD stripe moved by one M5 track
# (48 units), and pass on the unchanged DEF and on one with a fill wire added to the grid
FLOORPLAN_FAULT_DIR := $(FLOW_DIR)/place/reference_fault
floorplan_against_reference = python3 scripts/check_floorplan.py --def $(FLOORPLAN_FAULT_DIR)/$(1).def \
	--settings $(FLOORPLAN_SETTINGS) --lef $(CELL_LEFS) --reference $(or $(FLOORPLAN_REFERENCE),$(PLACED_DEF)) \
	> $(FLOORPLAN_FAULT_DIR)/$(1).log 2>&1
.PHONY: check-floorplan-reference-fault
check-floorplan-reference-fault: $(PLACED_DEF)
	mkdir -p $(FLOORPLAN_FAULT_DIR)
	ln -sf $(abspath $(PLACED_DEF)) $(FLOORPLAN_FAULT_DIR)/unchanged.def
	$(call floorplan_against_reference,unchanged)
	grep -q "^FLOORPLAN CHECK PASS" $(FLOORPLAN_FAULT_DIR)/unchanged.log
	awk '!added && $$1 == "NEW" { print "      NEW M3 34 + SHAPE FILLWIRE ( 1000 1000 ) ( 2000 1000 )"; added = 1 } 1' \
		$(PLACED_DEF) > $(FLOORPLAN_FAULT_DIR)/fill_wire.def
	$(call floorplan_against_reference,fill_wire)
	grep -q "fill shapes left out 1 here" $(FLOORPLAN_FAULT_DIR)/fill_wire.log
	awk '$$2 == "g_row\\[0\\].u_row.g_bank\\[0\\].u_bank.u_macro" { sub(/\( [0-9]+ /, "( " ($$7 + 54) " ") } 1' \
		$(PLACED_DEF) > $(FLOORPLAN_FAULT_DIR)/macro_moved.def
	! $(call floorplan_against_reference,macro_moved)
	grep -q "^FAIL: macro g_row\[0\]\.u_row\.g_bank\[0\]\.u_bank\.u_macro is .*, the reference's is " \
		$(FLOORPLAN_FAULT_DIR)/macro_moved.log
	awk '!moved && $$1 == "NEW" && $$2 == "M5" && $$3 > 0 && $$6 == "STRIPE" { gsub("\\( " $$8 " ", "( " ($$8 + 48) " "); moved = 1 } 1' \
		$(PLACED_DEF) > $(FLOORPLAN_FAULT_DIR)/stripe_moved.def
	! $(call floorplan_against_reference,stripe_moved)
	grep -q "^FAIL: grid VDD: M5 120 + SHAPE STRIPE .* is not in the reference$$" $(FLOORPLAN_FAULT_DIR)/stripe_moved.log
	grep -q "^FAIL: grid VDD: the reference's M5 120 + SHAPE STRIPE .* is missing$$" $(FLOORPLAN_FAULT_DIR)/stripe_moved.log
	rm -f $(FLOORPLAN_FAULT_DIR)/*.def
	@echo "the comparison with the reference failed on a macro moved by one site and a grid stripe moved by one track,"
	@echo "and passed on the unchanged DEF and on one with a fill wire, as it must"

check-place: check-place-run

# each check must fail on its bad input in tests/cases
check-fault-cases: $(PLACED_DEF) $(SCAN_ODB) check-supply-fault
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_SETTINGS=tests/cases/config_top_layer_m8.mk \
		> $(FLOW_DIR)/place/fault_floorplan.log 2>&1
	grep -q "FAIL: MAX_ROUTING_LAYER is M8" $(FLOW_DIR)/place/fault_floorplan.log
	! $(MAKE) --no-print-directory check-place-mode MODE=fault SDC=tests/cases/unmatched_name.func.sdc \
		> $(FLOW_DIR)/place/fault_place.log 2>&1
	grep -q "FAIL: SDC: .*u_epoch.no_such_register" $(FLOW_DIR)/place/fault_place.log
	! $(MAKE) --no-print-directory check-clock CLOCK_ODB=$(SCAN_ODB) CLOCK_PARASITICS=placement \
		CLOCK_DIR=$(FLOW_DIR)/place/fault_clock \
		> $(FLOW_DIR)/place/fault_clock.log 2>&1
	grep -q "FAIL: ss: .* ahead of the mean flop, under 40" $(FLOW_DIR)/place/fault_clock.log
	@echo "the floorplan, constraint, supply and clock checks failed on their bad inputs, as they must"

# the synchronizer's second stage feeding logic must fail, and the same netlist without that connection pass
RESET_FAULT := tests/cases/reset_sync_drives_logic.v
check-resets: $(SYNTH_NETLIST) $(PLACED_DEF)
	$(RESET_CHECK) --reset core_rst_n --reset ref_rst_n $(SYNTH_NETLIST) $(LAYOUT_LIBS)
	$(RESET_CHECK) --reset core_rst_n --reset ref_rst_n $(PLACED_NETLIST) $(LAYOUT_LIBS)
	! $(RESET_CHECK) --reset core_rst_n $(RESET_FAULT) $(LAYOUT_LIBS) > $(FLOW_DIR)/place/fault_resets.log 2>&1
	grep -q "FAIL: core_rst_n: stage u_core_reset.sync_q\[1\] drives 2 registers" $(FLOW_DIR)/place/fault_resets.log
	sed -e 's/\.C(sync1)/.C(high)/' $(RESET_FAULT) > $(FLOW_DIR)/place/reset_mended.v
	$(RESET_CHECK) --reset core_rst_n $(FLOW_DIR)/place/reset_mended.v $(LAYOUT_LIBS) > $(FLOW_DIR)/place/mended_resets.log 2>&1
	@echo "the reset check failed on $(RESET_FAULT) and passed once it was mended, as it must"

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_DIR)/early

# the flow part of CI, from a clean build folder
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-place
	$(MAKE) --no-print-directory scan
	$(MAKE) --no-print-directory check-scan
	$(MAKE) --no-print-directory check-fault-cases
	$(MAKE) --no-print-directory check-resets
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory check-equivalence
	$(MAKE) --no-print-directory early

clean-flow:
	rm -rf $(FLOW_DIR)

# layout stages after placement
.PHONY: scan cts grt route gds check-scan check-scan-final
scan: $(SCAN_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
gds: $(FINAL_ODB) $(FINAL_GDS) $(ROUTED_IMAGE)

# clock tree against the plan on the routed and extracted layout: macro clock pins 40 to 60 ps ahead of the
# mean flop at SS and 25 at FF, flop skew bounded, and clock-pin slew within 60 ps at the typical corner
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_PARASITICS ?= $(ORFS_RESULTS)/6_final.spef
CLOCK_MAX_SKEW ?= 60
CLOCK_DIR ?= $(FLOW_DIR)/clock
CLOCK_LEAD_SS := 40 60
CLOCK_LEAD_FF := 25
CLOCK_RUN = ODB=$(CLOCK_ODB) SDC=$(FUNC_SDC) PARASITICS=$(CLOCK_PARASITICS) MAX_SKEW=
.PHONY: check-clock
check-clock: $(CLOCK_ODB)
	mkdir -p $(CLOCK_DIR)
	$(CLOCK_RUN)$(CLOCK_MAX_SKEW) CORNER=ss LIB_FILES="$(call corner_libs,SS)" ADVANCE_MIN=$(word 1,$(CLOCK_LEAD_SS)) \
		ADVANCE_MAX=$(word 2,$(CLOCK_LEAD_SS)) MAX_SLEW= \
		$(LAYOUT_SHELL) -threads 8 -exit scripts/check_clock.tcl > $(CLOCK_DIR)/ss.log 2>&1 || true
	$(CLOCK_RUN)$(CLOCK_MAX_SKEW) CORNER=ff LIB_FILES="$(call corner_libs,FF)" ADVANCE_MIN=$(CLOCK_LEAD_FF) ADVANCE_MAX= MAX_SLEW= \
		$(LAYOUT_SHELL) -threads 8 -exit scripts/check_clock.tcl > $(CLOCK_DIR)/ff.log 2>&1 || true
	$(CLOCK_RUN) CORNER=tt LIB_FILES="$(call corner_libs,TT)" ADVANCE_MIN= ADVANCE_MAX= MAX_SLEW=60 \
		$(LAYOUT_SHELL) -threads 8 -exit scripts/check_clock.tcl > $(CLOCK_DIR)/tt.log 2>&1 || true
	grep -h -E "^(CLOCK|FAIL|CHECK)" $(CLOCK_DIR)/ss.log $(CLOCK_DIR)/ff.log $(CLOCK_DIR)/tt.log | head -60
	grep -q "^CHECK PASS ss" $(CLOCK_DIR)/ss.log
	grep -q "^CHECK PASS ff" $(CLOCK_DIR)/ff.log
	grep -q "^CHECK PASS tt" $(CLOCK_DIR)/tt.log

# the project's own checks on a revision: scan shift through the chains at their new lengths, the four-state
# run of the patched RTL and bench, floorplan, SLVT share and the clock tree
.PHONY: $(addprefix eco-own-,$(ECO_REVISIONS))
$(addprefix eco-own-,$(ECO_REVISIONS)): eco-own-%: $(ECO_BUILD)/%/layout/astern_cms.odb
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(ECO_BUILD)/$*/layout/astern_cms.v \
		SCAN_DIR=$(ECO_BUILD)/$*/scan
	$(MAKE) --no-print-directory sim-xcheck RTL_FILES="$(call eco_rtl,$*)" \
		SIM_BENCH="$(addprefix $(ECO_BUILD)/$*/src/,tb/cms_tb_pkg.sv tb/astern_cms_tb.sv)" SIM_DIR=$(ECO_BUILD)/$*/sim
	python3 scripts/check_floorplan.py --def $(ECO_BUILD)/$*/layout/astern_cms.def \
		--settings $(call eco_setting,$*,FLOORPLAN_SETTINGS,$(FLOORPLAN_SETTINGS)) --lef $(CELL_LEFS) \
		$(if $(ECO_FLOORPLAN_REFERENCE_$*),--reference $(ECO_FLOORPLAN_REFERENCE_$*))
	python3 scripts/cell_report.py $(ECO_BUILD)/$*/layout/astern_cms.v $(LAYOUT_LIBS) --max-slvt-pct $(SLVT_LIMIT)
	$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(ECO_BUILD)/$*/layout/astern_cms.odb \
		CLOCK_PARASITICS=$(ECO_BUILD)/$*/layout/astern_cms.spef CLOCK_DIR=$(ECO_BUILD)/$*/clock
	$(if $(ECO_BANK_READS_$*),$(MAKE) --no-print-directory check-bank-reads DESIGN_FILE=eco/$*/design.json \
		SIM_BENCH="$(addprefix $(ECO_BUILD)/$*/src/,tb/cms_tb_pkg.sv tb/astern_cms_tb.sv)" SIM_DIR=$(ECO_BUILD)/$*/sim)

# continuous integration: model tests, bench, mutants, coverage, simulator checks and the flow to GDS
.PHONY: ci signoff release
ci:
	python3 scripts/ci.py ci

# the layout from committed files, the sign-off command and the project's own checks
signoff:
	python3 scripts/ci.py signoff

# the release bars of every configuration against the record that make signoff wrote
release:
	python3 scripts/ci.py release

# SLVT share of the final netlist, the specification's limit being 25%
SLVT_LIMIT := 25
.PHONY: check-slvt check-slvt-fault
check-slvt: $(FINAL_ODB)
	python3 scripts/cell_report.py $(FLOW_DIR)/final/astern_cms.v $(LAYOUT_LIBS) --max-slvt-pct $(SLVT_LIMIT)

check-slvt-fault: $(FINAL_ODB)
	! python3 scripts/cell_report.py $(FLOW_DIR)/final/astern_cms.v $(LAYOUT_LIBS) --max-slvt-pct 0 \
		> $(FLOW_DIR)/final/slvt_fault.log 2>&1
	grep -q "FAIL: SLVT share" $(FLOW_DIR)/final/slvt_fault.log
	@echo "the SLVT check failed on a limit of 0%, as it must"

# timing and size of a layout stage at SS and FF
STAGE ?= cts
STAGE_PARASITICS ?= placement
STAGE_DIR := $(FLOW_DIR)/$(STAGE)
STAGE_RUN = STAGE_ODB=$(STAGE_DIR)/astern_cms.odb FUNC_SDC=$(FUNC_SDC) PARASITICS=$(STAGE_PARASITICS) \
	CLOCK_TREE_BUILT=$(if $(filter scan,$(STAGE)),0,1)
.PHONY: stage-report
stage-report: $(STAGE_DIR)/astern_cms.odb
	$(STAGE_RUN) CORNER=ss LIB_FILES="$(call corner_libs,SS)" REPORT=$(STAGE_DIR)/timing_ss.rpt \
		$(LAYOUT_SHELL) -threads 8 -exit flow/report_stage.tcl > $(STAGE_DIR)/report_ss.log 2>&1 \
		|| (tail -20 $(STAGE_DIR)/report_ss.log; exit 1)
	$(STAGE_RUN) CORNER=ff LIB_FILES="$(call corner_libs,FF)" REPORT=$(STAGE_DIR)/timing_ff.rpt \
		$(LAYOUT_SHELL) -threads 8 -exit flow/report_stage.tcl > $(STAGE_DIR)/report_ff.log 2>&1 \
		|| (tail -20 $(STAGE_DIR)/report_ff.log; exit 1)
	cat $(STAGE_DIR)/timing_ss.rpt $(STAGE_DIR)/timing_ff.rpt

$(ROUTED_IMAGE): $(FINAL_ODB) $(FLOW_DIR)/place/image_inputs.sha256
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_DIR)/final/astern_cms.def IMAGE=$@ SHOW_ROUTES=1 \
		$(OPENROAD) -no_init -threads 8 -exit flow/image.tcl > $(FLOW_DIR)/final/image.log 2>&1 \
		|| (tail -30 $(FLOW_DIR)/final/image.log; exit 1)

# chains 0 to 6 on core_clk and 7 on ref_clk, none entering the tick synchronizer's first stage
# The check always reads flow/scan_exceptions.txt, the flops that may be without scan or off the chains.
SCAN_CHECK := python3 scripts/check_scan.py $(addprefix --liberty ,$(LAYOUT_LIBS)) \
	$(foreach chain,0 1 2 3 4 5 6,--chain $(chain):core_clk) --chain 7:ref_clk \
	--not-after "u_epoch.u_tick_sync.stage_q[0]" --max-spread 1
check-scan: $(SCAN_ODB) check-scan-cases
	$(SCAN_CHECK) $(FLOW_DIR)/scan/astern_cms.v

# each bad netlist in tests/cases must fail with its own finding alone, and the flop without scan must pass once
# an exception with its reason lists it
SCAN_CASE_CHECK := python3 scripts/check_scan.py $(addprefix --liberty ,$(LAYOUT_LIBS)) --chain 0:core_clk
SCAN_CASE_DIR := $(FLOW_DIR)/scan/cases
.PHONY: check-scan-cases
check-scan-cases:
	mkdir -p $(SCAN_CASE_DIR)
	! $(SCAN_CASE_CHECK) tests/cases/scan_mixed_clocks.v --chain 1:core_clk --not-after "u_epoch.u_tick_sync.stage_q[0]" \
		> $(FLOW_DIR)/scan/fault_scan.log 2>&1
	grep -q "FAIL: chain 0: enters u_epoch.u_tick_sync.stage_q\[0\]" $(FLOW_DIR)/scan/fault_scan.log
	grep -q "FAIL: chain 1: u_tick.toggle_q.* is clocked from ref_clk" $(FLOW_DIR)/scan/fault_scan.log
	! $(SCAN_CASE_CHECK) tests/cases/scan_plain_flop.v > $(SCAN_CASE_DIR)/plain_flop.log 2>&1
	grep -q "^FAIL: u_regs.overrun_q.* (DFFHQNx1_ASAP7_75t_L) is a flop without scan" $(SCAN_CASE_DIR)/plain_flop.log
	grep -q "^FAIL: 1 findings" $(SCAN_CASE_DIR)/plain_flop.log
	$(SCAN_CASE_CHECK) tests/cases/scan_plain_flop.v --exceptions tests/cases/scan_plain_flop.exceptions \
		> $(SCAN_CASE_DIR)/plain_flop_excepted.log 2>&1
	sed -e 's/ non-scan .*/ non-scan/' tests/cases/scan_plain_flop.exceptions > $(SCAN_CASE_DIR)/no_reason.exceptions
	! $(SCAN_CASE_CHECK) tests/cases/scan_plain_flop.v --exceptions $(SCAN_CASE_DIR)/no_reason.exceptions \
		> $(SCAN_CASE_DIR)/no_reason.log 2>&1
	grep -q "^FAIL: .*no_reason.exceptions line 1 is not a pattern, a kind" $(SCAN_CASE_DIR)/no_reason.log
	! $(SCAN_CASE_CHECK) tests/cases/scan_off_chain.v > $(SCAN_CASE_DIR)/off_chain.log 2>&1
	grep -q "^FAIL: u_sweep.pass_advances_q\[0\].* (SDFHx1_ASAP7_75t_L) is on no chain" $(SCAN_CASE_DIR)/off_chain.log
	grep -q "^FAIL: 1 findings" $(SCAN_CASE_DIR)/off_chain.log
	! $(SCAN_CASE_CHECK) tests/cases/scan_spare_in_use.v > $(SCAN_CASE_DIR)/spare_in_use.log 2>&1
	grep -q "^FAIL: spare_row0_sdfhx1_0 (SDFHx1_ASAP7_75t_L) is a spare in use, its D from spare_row0_ao22x1_0" \
		$(SCAN_CASE_DIR)/spare_in_use.log
	grep -q "^FAIL: 1 findings" $(SCAN_CASE_DIR)/spare_in_use.log
	@echo "the scan check failed on tests/cases/scan_mixed_clocks.v, scan_plain_flop.v, scan_off_chain.v,"
	@echo "scan_spare_in_use.v and an exception without its reason, and passed the flop without scan that an exception"
	@echo "lists, as it must"

# the chains of the routed netlist, stitched again by clock leaf after the tree, with their balance, which
# must fail when no spread is allowed
check-scan-final: $(FINAL_ODB)
	$(SCAN_CHECK) $(FLOW_DIR)/final/astern_cms.v
	! $(SCAN_CHECK) --max-spread 0 $(FLOW_DIR)/final/astern_cms.v > $(FLOW_DIR)/final/fault_scan.log 2>&1
	grep -q "FAIL: chains on core_clk hold .* more than 0 apart" $(FLOW_DIR)/final/fault_scan.log
	@echo "the chain check failed with no spread allowed, as it must"

# Row 2 reading bank 0 in every cycle that its index selects it, the control mutant that survives in the four-row
# derivative's draw, changes no sum and no write of the row in functional mode. The proof compares the changed row
# with the RTL's under any inputs from a common start, with the words that the macros return left free, and must
# fail on a row that never reads bank 0.
BANK_READS_PROOF_DIR := build/formal/bank_reads
BANK_READS_PROOF_SOURCES := rtl/cms_pkg.sv rtl/cms_clock_gate.sv rtl/cms_bank.sv rtl/cms_row.sv \
	$(wildcard tb/formal/*.sv) tb/formal/bank_reads.sby
.PHONY: check-bank-reads-proof
check-bank-reads-proof:
	rm -rf $(BANK_READS_PROOF_DIR)
	mkdir -p $(BANK_READS_PROOF_DIR)
	cp $(BANK_READS_PROOF_SOURCES) $(BANK_READS_PROOF_DIR)/
	for change in held_on held_off; do \
		sed -e 's/^module cms_row$$/module cms_row_mutated/' -f tests/cases/bank_read_$$change.sed rtl/cms_row.sv \
			> $(BANK_READS_PROOF_DIR)/cms_row_$$change.sv || exit 1; \
	done
	cd $(BANK_READS_PROOF_DIR) && sby -f bank_reads.sby held_off > held_off.log 2>&1; test $$? = 2
	grep "summary:   failed assertion cms_row_miter\." $(BANK_READS_PROOF_DIR)/held_off.log
	cd $(BANK_READS_PROOF_DIR) && sby -f bank_reads.sby held_on > held_on.log 2>&1 || (tail -20 held_on.log; exit 1)
	grep -E "summary: (Elapsed clock|successful proof)" $(BANK_READS_PROOF_DIR)/held_on.log
	grep -q "summary: successful proof by k-induction" $(BANK_READS_PROOF_DIR)/held_on.log

# 1.25 GHz speed grade
# The grade is the base's RTL, outline, pins and scripts at a core clock of 800 ps, with its own flow settings and
# build folder. Every target runs for it with the prefix s1250-, for instance make s1250-gds or make s1250-check-clock.
S1250_VARIABLES := FLOW_DIR=build/s1250 FLOW_CONFIG=flow/s1250/config.mk FLOORPLAN_SETTINGS=flow/s1250/config.mk \
	CORE_CLK_PERIOD=800 SIGNOFF_CONFIG=signoff/astern_cms_s1250.toml SCAN_DIR=build/scan/s1250 VIEWS_DIR=build/views/s1250 \
	SCAN_NETLIST=build/s1250/final/astern_cms.v SIM_DIR=build/tb/s1250 SIM_PERIOD=+period_ns=0.796
s1250-%:
	$(MAKE) --no-print-directory $(S1250_VARIABLES) $*

# worst setup path of each endpoint within 25 ps at SS, sorted by pipeline stage, on a routed layout and the
# parasitics that sign-off extracted from it
PATHS_ODB ?= $(FINAL_ODB)
PATHS_SPEF ?= build/signoff/astern_cms/parasitics/SS.spef
PATHS_DIR ?= $(FLOW_DIR)/paths
PATHS_SLACK_MAX ?= 25
.PHONY: report-paths
report-paths:
	mkdir -p $(PATHS_DIR)
	PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(PATHS_SPEF) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) PATHS_REPORT=$(PATHS_DIR)/paths_ss.json \
		FUNC_SDC=$(FUNC_SDC) LIB_FILES="$(call corner_libs,SS)" \
		$(LAYOUT_SHELL) -threads 8 -exit flow/report_paths.tcl > $(PATHS_DIR)/paths_ss.log 2>&1 \
		|| (tail -20 $(PATHS_DIR)/paths_ss.log; exit 1)
	grep -E "^(wns|tns|macro)|\((MET|VIOLATED)\)" $(PATHS_DIR)/paths_ss.log
	python3 scripts/classify_paths.py $(PATHS_DIR)/paths_ss.json > $(PATHS_DIR)/paths_ss.rst
	cat $(PATHS_DIR)/paths_ss.rst

# hold buffers of the repair on the worst setup path of each of the HOLD_PATH_COUNT worst endpoints at SS, on
# a routed layout and the parasitics that its own sign-off extracted. HOLD_PATHS_MAX, when set, bounds the
# count of these paths that pass one.
HOLD_SPEF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics/SS.spef
HOLD_PATH_COUNT ?= 20
HOLD_PATHS_MAX ?=
HOLD_LOG ?= $(PATHS_DIR)/hold_on_setup.log
.PHONY: report-hold-on-setup check-hold-on-setup-fault
report-hold-on-setup:
	mkdir -p $(dir $(HOLD_LOG))
	PATHS_ODB=$(PATHS_ODB) PATHS_SPEF=$(HOLD_SPEF) HOLD_PREFIX=hold HOLD_PATH_COUNT=$(HOLD_PATH_COUNT) \
		HOLD_PATHS_MAX=$(HOLD_PATHS_MAX) FUNC_SDC=$(FUNC_SDC) LIB_FILES="$(call corner_libs,SS)" \
		$(LAYOUT_SHELL) -threads 4 -exit flow/report_hold_on_setup.tcl > $(HOLD_LOG) 2>&1 \
		|| (tail -5 $(HOLD_LOG); exit 1)
	sed -n '/^rank /,/^paths with hold buffers/p' $(HOLD_LOG)

# the report must fail on parasitics of another layout, on a missing layout and on a bound that the layout passes
HOLD_FAULT_DIR := $(PATHS_DIR)/hold_faults
HOLD_FAULT_SPEF ?= build/signoff/$(if $(filter astern_cms,$(basename $(notdir $(SIGNOFF_CONFIG)))),astern_cms_s1250,astern_cms)/parasitics/SS.spef
check-hold-on-setup-fault:
	mkdir -p $(HOLD_FAULT_DIR)
	! $(MAKE) --no-print-directory report-hold-on-setup HOLD_SPEF=$(HOLD_FAULT_SPEF) HOLD_LOG=$(HOLD_FAULT_DIR)/spef.log \
		> /dev/null 2>&1
	grep -q "FLW-0122.* drivers are partly annotated" $(HOLD_FAULT_DIR)/spef.log
	! $(MAKE) --no-print-directory report-hold-on-setup PATHS_ODB=$(HOLD_FAULT_DIR)/missing.odb \
		HOLD_LOG=$(HOLD_FAULT_DIR)/odb.log > /dev/null 2>&1
	grep -q "missing.odb does not exist" $(HOLD_FAULT_DIR)/odb.log
	! $(MAKE) --no-print-directory report-hold-on-setup HOLD_PATHS_MAX=0 HOLD_LOG=$(HOLD_FAULT_DIR)/bound.log \
		> /dev/null 2>&1
	grep -q "FLW-0125.* worst setup paths pass a hold buffer, more than 0" $(HOLD_FAULT_DIR)/bound.log
	@echo "the report failed on another layout's parasitics, a missing layout and a bound of 0, as it must"

# core_clk tree of a routed layout: insertion delay at SS and FF on the parasitics that its own sign-off extracted,
# cells from the port to each flop, clock buffers by size, upper tree and leaves, and clock gates
TREE_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
TREE_ODB ?= $(FINAL_ODB)
TREE_PARASITICS ?= build/signoff/$(TREE_NAME)/parasitics
TREE_DIR ?= build/clock_trees/$(TREE_NAME)
tree_corner = TREE_ODB=$(TREE_ODB) TREE_SPEF=$(TREE_PARASITICS)/$(1).spef FUNC_SDC=$(FUNC_SDC) CORNER=$(1) \
	LIB_FILES="$(call corner_libs,$(1))" $(LAYOUT_SHELL) -threads 4 -exit flow/report_clock_tree.tcl \
	> $(TREE_DIR)/$(1).log 2>&1 || (tail -5 $(TREE_DIR)/$(1).log; exit 1)
.PHONY: report-clock-tree report-clock-tree-fault
report-clock-tree:
	mkdir -p $(TREE_DIR)
	$(call tree_corner,SS)
	$(call tree_corner,FF)
	grep -h -E "^(TREE|INSERTION|LEVEL|TOP)" $(TREE_DIR)/SS.log $(TREE_DIR)/FF.log > $(TREE_DIR)/clock_tree.rpt
	grep -q "^INSERTION SS" $(TREE_DIR)/clock_tree.rpt
	grep -q "^INSERTION FF" $(TREE_DIR)/clock_tree.rpt
	cat $(TREE_DIR)/clock_tree.rpt

# the report must fail on missing parasitics and on those of another layout
TREE_FAULT_DIR := $(TREE_DIR)/faults
TREE_FAULT_PARASITICS ?= build/signoff/$(if $(filter astern_cms,$(TREE_NAME)),astern_cms_s1250,astern_cms)/parasitics
report-clock-tree-fault:
	mkdir -p $(TREE_FAULT_DIR)
	! $(MAKE) --no-print-directory report-clock-tree TREE_PARASITICS=$(TREE_FAULT_DIR)/missing \
		TREE_DIR=$(TREE_FAULT_DIR)/missing > $(TREE_FAULT_DIR)/missing.log 2>&1
	grep -q "FLW-0140.*missing/SS.spef does not exist" $(TREE_FAULT_DIR)/missing/SS.log
	! $(MAKE) --no-print-directory report-clock-tree TREE_PARASITICS=$(TREE_FAULT_PARASITICS) \
		TREE_DIR=$(TREE_FAULT_DIR)/other > $(TREE_FAULT_DIR)/other.log 2>&1
	grep -q "FLW-0142.* drivers are partly annotated" $(TREE_FAULT_DIR)/other/SS.log
	@echo "the clock tree report failed on missing parasitics and on another layout's, as it must"

# scan_en in shift mode at SS on a routed layout and the parasitics that its own sign-off extracted: the SE pins of
# scan flops and clock gates that it reaches, the latest arrival after the port and the worst setup slack
SCAN_EN_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
SCAN_EN_ODB ?= $(FINAL_ODB)
SCAN_EN_SPEF ?= build/signoff/$(SCAN_EN_NAME)/parasitics/SS.spef
SCAN_EN_SDC ?= $(SHIFT_SDC)
SCAN_EN_PASS_CELLS ?=
SCAN_EN_DIR ?= build/scan_en
SCAN_EN_LOG ?= $(SCAN_EN_DIR)/$(SCAN_EN_NAME).log
.PHONY: report-scan-en report-scan-en-all report-scan-en-fault
report-scan-en:
	mkdir -p $(dir $(SCAN_EN_LOG))
	SCAN_EN_ODB=$(SCAN_EN_ODB) SCAN_EN_SPEF=$(SCAN_EN_SPEF) SHIFT_SDC=$(SCAN_EN_SDC) CORNER=SS \
		SCAN_EN_PASS_CELLS="$(SCAN_EN_PASS_CELLS)" \
		LIB_FILES="$(call corner_libs,SS)" $(LAYOUT_SHELL) -threads 4 -exit flow/report_scan_en.tcl \
		> $(SCAN_EN_LOG) 2>&1 || (tail -5 $(SCAN_EN_LOG); exit 1)
	grep "^SCAN_EN" $(SCAN_EN_LOG)
	grep -q "^SCAN_EN SS worst setup" $(SCAN_EN_LOG)

# every signed-off layout, each line of the table led by its configuration
SCAN_EN_LAYOUTS := astern_cms:build/flow/final astern_cms_eco_a:build/eco/a/layout astern_cms_eco_b:build/eco/b/layout \
	astern_cms_eco_a_metal:build/eco/a_metal/layout astern_cms_s1250:build/s1250/final astern_cms_r4:build/r4/final \
	astern_cms_lp:build/lp/final astern_cms_lp_eco_b:build/eco/lp_b/layout astern_cms_lp_eco_ab:build/eco/lp_ab/layout
report-scan-en-all:
	$(foreach layout,$(SCAN_EN_LAYOUTS),$(MAKE) --no-print-directory report-scan-en \
		SIGNOFF_CONFIG=signoff/$(word 1,$(subst :, ,$(layout))).toml \
		SCAN_EN_ODB=$(word 2,$(subst :, ,$(layout)))/astern_cms.odb \
		$(if $(filter astern_cms_s1250%,$(layout)),CORE_CLK_PERIOD=800) && ) true
	for layout in $(SCAN_EN_LAYOUTS); do name=$${layout%%:*}; sed "s/^SCAN_EN SS/$$name/" $(SCAN_EN_DIR)/$$name.log \
		| grep "^$$name "; done | tee $(SCAN_EN_DIR)/summary.txt

# the report must fail on scan_en held at 1 as the former shift constraints did, on inverters that it does not
# follow, on parasitics of another layout and on a missing layout
SCAN_EN_FAULT_DIR := $(SCAN_EN_DIR)/faults
SCAN_EN_FAULT_SPEF ?= build/signoff/astern_cms_s1250/parasitics/SS.spef
report-scan-en-fault:
	mkdir -p $(SCAN_EN_FAULT_DIR)
	sed -e '/^set_input_delay .*\[get_ports scan_en\]$$/d' \
		-e 's/^set_case_analysis 1 \[get_ports scan_mode\]$$/&\nset_case_analysis 1 [get_ports scan_en]/' \
		$(SHIFT_SDC) > $(SCAN_EN_FAULT_DIR)/held.sdc
	grep -q "^set_case_analysis 1 \[get_ports scan_en\]" $(SCAN_EN_FAULT_DIR)/held.sdc
	! $(MAKE) --no-print-directory report-scan-en SCAN_EN_SDC=$(SCAN_EN_FAULT_DIR)/held.sdc \
		SCAN_EN_LOG=$(SCAN_EN_FAULT_DIR)/held.log > /dev/null 2>&1
	grep -q "FLW-0168.* no setup check from scan_en" $(SCAN_EN_FAULT_DIR)/held.log
	! $(MAKE) --no-print-directory report-scan-en SCAN_EN_PASS_CELLS="^(BUF|HB)" \
		SCAN_EN_LOG=$(SCAN_EN_FAULT_DIR)/inverters.log > /dev/null 2>&1
	grep -q "FLW-0169.* neither a buffer, an inverter nor an SE pin" $(SCAN_EN_FAULT_DIR)/inverters.log
	! $(MAKE) --no-print-directory report-scan-en SCAN_EN_SPEF=$(SCAN_EN_FAULT_SPEF) \
		SCAN_EN_LOG=$(SCAN_EN_FAULT_DIR)/spef.log > /dev/null 2>&1
	grep -q "FLW-0162.* drivers are partly annotated" $(SCAN_EN_FAULT_DIR)/spef.log
	! $(MAKE) --no-print-directory report-scan-en SCAN_EN_ODB=$(SCAN_EN_FAULT_DIR)/missing.odb \
		SCAN_EN_LOG=$(SCAN_EN_FAULT_DIR)/odb.log > /dev/null 2>&1
	grep -q "FLW-0160.*missing.odb does not exist" $(SCAN_EN_FAULT_DIR)/odb.log
	@echo "the scan_en report failed on scan_en held at 1, inverters not followed, another layout's parasitics and a"
	@echo "missing layout, as it must"

# power of a signed-off layout by class of cell and by unit, from sign-off's table of instance power and the netlist
# that it timed, added up to sign-off's figures, with the write-data cone of the hash matrix words. POWER_TABLE,
# POWER_FIGURES and POWER_NETLIST point it at another build.
POWER_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_TABLE ?= build/signoff/$(POWER_NAME)/power/instances.tsv
POWER_FIGURES ?= build/signoff/$(POWER_NAME)/report.json
POWER_NETLIST ?= build/signoff/$(POWER_NAME)/layout/final.v
POWER_DIR ?= build/power/$(POWER_NAME)
.PHONY: power-report power-report-fault
power-report:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_report.py $(POWER_TABLE) $(POWER_FIGURES) $(POWER_NETLIST) --config $(SIGNOFF_CONFIG) --cone \
		--rst $(POWER_DIR)/power.rst --json $(POWER_DIR)/power.json > $(POWER_DIR)/power.txt \
		|| (cat $(POWER_DIR)/power.txt; exit 1)
	cat $(POWER_DIR)/power.txt

# the report must fail on a missing, an empty and a cut table, a row of five columns, a word for a number, a row
# short of the netlist, a missing report or power figure, and a total 0.02 mW off sign-off's
POWER_FAULT_DIR := $(POWER_DIR)/faults
POWER_FAULT = ! $(MAKE) --no-print-directory power-report POWER_DIR=$(POWER_FAULT_DIR)/$(1) $(2) \
	> $(POWER_FAULT_DIR)/$(1).log 2>&1
power-report-fault:
	mkdir -p $(POWER_FAULT_DIR)
	$(call POWER_FAULT,missing,POWER_TABLE=$(POWER_FAULT_DIR)/missing.tsv)
	grep -q "^FAIL: .*missing.tsv does not exist" $(POWER_FAULT_DIR)/missing.log
	: > $(POWER_FAULT_DIR)/zero.tsv
	$(call POWER_FAULT,zero,POWER_TABLE=$(POWER_FAULT_DIR)/zero.tsv)
	grep -q "^FAIL: .*zero.tsv is empty" $(POWER_FAULT_DIR)/zero.log
	$(call POWER_FAULT,empty,POWER_TABLE=tests/cases/power_empty.tsv)
	grep -q "^FAIL: tests/cases/power_empty.tsv holds no instance" $(POWER_FAULT_DIR)/empty.log
	$(call POWER_FAULT,cut,POWER_TABLE=tests/cases/power_cut.tsv)
	grep -q "^FAIL: tests/cases/power_cut.tsv: the last line is cut short" $(POWER_FAULT_DIR)/cut.log
	head -c 3000000 $(POWER_TABLE) > $(POWER_FAULT_DIR)/cut.tsv
	$(call POWER_FAULT,cut_real,POWER_TABLE=$(POWER_FAULT_DIR)/cut.tsv)
	grep -q "^FAIL: .*cut.tsv: the last line is cut short" $(POWER_FAULT_DIR)/cut_real.log
	$(call POWER_FAULT,columns,POWER_TABLE=tests/cases/power_columns.tsv)
	grep -q "^FAIL: tests/cases/power_columns.tsv line 3: 5 columns, not 6" $(POWER_FAULT_DIR)/columns.log
	$(call POWER_FAULT,not_number,POWER_TABLE=tests/cases/power_not_number.tsv)
	grep -q "^FAIL: tests/cases/power_not_number.tsv line 3: '.*' is not a number" $(POWER_FAULT_DIR)/not_number.log
	sed '$$d' $(POWER_TABLE) > $(POWER_FAULT_DIR)/short.tsv
	$(call POWER_FAULT,short,POWER_TABLE=$(POWER_FAULT_DIR)/short.tsv)
	grep -q "^FAIL: .*short.tsv and .* are not of one layout: 1 netlist instances are not in the table" \
		$(POWER_FAULT_DIR)/short.log
	$(call POWER_FAULT,no_report,POWER_FIGURES=$(POWER_FAULT_DIR)/missing.json)
	grep -q "^FAIL: .*missing.json does not exist" $(POWER_FAULT_DIR)/no_report.log
	$(call POWER_FAULT,no_figure,POWER_FIGURES=tests/cases/power_no_figure.json)
	grep -q "^FAIL: tests/cases/power_no_figure.json has no figure power_mw" $(POWER_FAULT_DIR)/no_figure.log
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] += 0.02; \
		json.dump(report, open(sys.argv[2], 'w'))" $(POWER_FIGURES) $(POWER_FAULT_DIR)/off.json
	$(call POWER_FAULT,off,POWER_FIGURES=$(POWER_FAULT_DIR)/off.json)
	grep -q "^FAIL: power_mw: all classes add up to .* (-0.020, more than 0.01 mW)" $(POWER_FAULT_DIR)/off.log
	test ! -e $(POWER_FAULT_DIR)/off/power.rst
	rm -f $(POWER_FAULT_DIR)/zero.tsv $(POWER_FAULT_DIR)/cut.tsv $(POWER_FAULT_DIR)/short.tsv $(POWER_FAULT_DIR)/off.json
	@echo "the power report failed on a missing, an empty and a cut table, a row of five columns, a word for a number,"
	@echo "a row short of the netlist, a missing report and power figure, and a total 0.02 mW off, as it must"

# four-row derivative
# The derivative is the frozen RTL at four rows, set by its own configuration package, on an outline, floorplan
# and grid of its own. Every target runs for it with the prefix r4-, for instance make r4-gds or make r4-check-clock.
R4_VARIABLES := FLOW_DIR=build/r4 FLOW_CONFIG=flow/r4/config.mk FLOORPLAN_SETTINGS=flow/r4/config.mk \
	DESIGN_FILE=design_r4.json SIGNOFF_CONFIG=signoff/astern_cms_r4.toml SCAN_DIR=build/scan/r4 VIEWS_DIR=build/views/r4 \
	SCAN_NETLIST=build/r4/final/astern_cms.v SIM_DIR=build/tb/r4
r4-%:
	$(MAKE) --no-print-directory $(R4_VARIABLES) $*

# low-power implementation
# The level is the base function at six rows with the matrix write data gated, set by its own configuration package,
# on the base's outline, pins, macro places and grid. Every target runs for it with the prefix lp-, for instance
# make lp-gds or make lp-check-clock.
LP_VARIABLES := FLOW_DIR=build/lp FLOW_CONFIG=flow/lp/config.mk FLOORPLAN_SETTINGS=flow/lp/config.mk \
	DESIGN_FILE=design_lp.json SIGNOFF_CONFIG=signoff/astern_cms_lp.toml SCAN_DIR=build/scan/lp VIEWS_DIR=build/views/lp \
	SCAN_NETLIST=build/lp/final/astern_cms.v SIM_DIR=build/tb/lp FLOORPLAN_REFERENCE=build/flow/place/astern_cms.def
lp-%:
	$(MAKE) --no-print-directory $(LP_VARIABLES) $*

# stepping of the low-power part
# Each stage is a revision in eco/ on a routed database, built and checked by eco-lp_b, eco-check-lp_b and
# eco-own-lp_b (eco-lp_ab and so on for the second stage). The targets of a routed layout run for a stage with the
# prefix lp-eco-b- or lp-eco-ab-, for instance make lp-eco-b-views or make lp-eco-ab-power-report.
ECO_FLOORPLAN_SETTINGS_lp_b := flow/lp/config.mk
ECO_FLOORPLAN_REFERENCE_lp_b := build/flow/place/astern_cms.def
ECO_BANK_READS_lp_b := 1
ECO_FLOORPLAN_SETTINGS_lp_ab := flow/lp/config.mk
ECO_FLOORPLAN_REFERENCE_lp_ab := build/flow/place/astern_cms.def
ECO_BANK_READS_lp_ab := 1
# The design file stays the low-power level's, since it names the RTL of the level's own synthesis.
lp_eco_variables = $(LP_VARIABLES) SIGNOFF_CONFIG=signoff/astern_cms_$(2).toml \
	SCAN_NETLIST=build/eco/$(1)/layout/astern_cms.v SCAN_DIR=build/eco/$(1)/scan SIM_DIR=build/eco/$(1)/sim \
	SIM_BENCH="build/eco/$(1)/src/tb/cms_tb_pkg.sv build/eco/$(1)/src/tb/astern_cms_tb.sv" \
	VIEWS_LAYOUT_DIR=build/eco/$(1)/layout VIEWS_DIR=build/views/$(2) CLOCK_ODB=build/eco/$(1)/layout/astern_cms.odb \
	CLOCK_PARASITICS=build/eco/$(1)/layout/astern_cms.spef CLOCK_DIR=build/eco/$(1)/clock \
	TREE_ODB=build/eco/$(1)/layout/astern_cms.odb PATHS_ODB=build/eco/$(1)/layout/astern_cms.odb \
	PATHS_SPEF=build/signoff/astern_cms_$(2)/parasitics/SS.spef PATHS_DIR=build/eco/$(1)/paths
lp-eco-b-%:
	$(MAKE) --no-print-directory $(call lp_eco_variables,lp_b,lp_eco_b) $*

lp-eco-ab-%:
	$(MAKE) --no-print-directory $(call lp_eco_variables,lp_ab,lp_eco_ab) $*

# cells that each stage added, resized or moved, against its start and, for the second stage, against the low-power
# level, each at most 300, with a picture of the second stage's layout with those cells highlighted
ECO_CELLS = python3 scripts/eco_cells.py
ECO_CELLS_MAX := 300
.PHONY: eco-cells-lp_b eco-cells-lp_ab eco-cells-fault eco-image-lp_ab
eco-cells-lp_b: build/eco/lp_b/layout/astern_cms.odb
	$(ECO_CELLS) build/lp/final/astern_cms.def build/eco/lp_b/layout/astern_cms.def --max $(ECO_CELLS_MAX) \
		--list build/eco/lp_b/layout/changed_cells.txt

eco-cells-lp_ab: build/eco/lp_ab/layout/astern_cms.odb
	$(ECO_CELLS) build/eco/lp_b/layout/astern_cms.def build/eco/lp_ab/layout/astern_cms.def --max $(ECO_CELLS_MAX)
	$(ECO_CELLS) build/lp/final/astern_cms.def build/eco/lp_ab/layout/astern_cms.def --max $(ECO_CELLS_MAX) \
		--list build/eco/lp_ab/layout/changed_cells.txt

# the count must fail on a bound that the stages pass and on a DEF cut short
eco-cells-fault: build/eco/lp_ab/layout/astern_cms.odb
	mkdir -p $(ECO_FAULT_DIR)
	! $(ECO_CELLS) build/lp/final/astern_cms.def build/eco/lp_ab/layout/astern_cms.def --max 47 > $(ECO_FAULT_DIR)/cells_bound.log
	grep -q "^FAIL: [0-9]* cells added, resized or moved, more than 47" $(ECO_FAULT_DIR)/cells_bound.log
	sed '/^END COMPONENTS/,$$d' build/eco/lp_ab/layout/astern_cms.def > $(ECO_FAULT_DIR)/cut.def
	! $(ECO_CELLS) build/lp/final/astern_cms.def $(ECO_FAULT_DIR)/cut.def > $(ECO_FAULT_DIR)/cells_cut.log
	grep -q "^FAIL: .*cut.def has no complete COMPONENTS section" $(ECO_FAULT_DIR)/cells_cut.log
	rm -f $(ECO_FAULT_DIR)/cut.def
	@echo "the cell count failed on a bound under the stages' count and on a DEF cut short, as it must"

eco-image-lp_ab: eco-cells-lp_ab eco-gds-lp_ab
	python3 scripts/mark_cells.py build/eco/lp_ab/layout/astern_cms.gds build/eco/lp_ab/layout/astern_cms.def \
		build/eco/lp_ab/layout/changed_cells.txt build/eco/lp_ab/layout/changed.png \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
