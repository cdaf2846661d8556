SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_DIR := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/astern_cms.func.sdc
SHIFT_SDC := constraints/astern_cms.shift.sdc
SDC_PROCEDURES := /opt/signoff/sdc.tcl
SYNTH_NETLIST := $(FLOW_DIR)/synth/astern_cms.v
PLACED_ODB := $(FLOW_DIR)/place/astern_cms.odb
PLACED_DEF := $(FLOW_DIR)/place/astern_cms.def
PLACED_NETLIST := $(FLOW_DIR)/place/astern_cms.v
PLACED_IMAGE := $(FLOW_DIR)/astern_cms_placed.png

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,\
	$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
LAYOUT_LIBS := $(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, flops stay LVT, and the smallest drives are barred to ease congestion.
# FAx1 is barred because its carry chains made each row's window sum miss by 60 ps at placement.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DHL* DLL* ICG* \
	*DFF*_75t_R *DFF*_75t_SL SDF*_75t_R SDF*_75t_SL FAx1*

# inputs of each layout stage beside the one before it
FLOORPLAN_INPUTS := flow/config.mk flow/dont_use.tcl flow/pins.tcl flow/scan_swap.tcl
MACRO_INPUTS := flow/macro_place.tcl flow/regions.tcl
PDN_INPUTS := flow/pdn.tcl
PLACE_INPUTS := flow/spares.tcl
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

$(FLOW_DIR)/synth $(FLOW_DIR)/place:
	mkdir -p $@

synth: synth-report

synth-report: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py $(SYNTH_NETLIST) $(LAYOUT_LIBS) --json $(FLOW_DIR)/synth/cells.json

place-report: $(PLACED_DEF)
	python3 scripts/cell_report.py $(PLACED_NETLIST) $(LAYOUT_LIBS) --json $(FLOW_DIR)/place/cells.json

place: $(PLACED_DEF) $(PLACED_IMAGE) place-report
	cat $(FLOW_DIR)/place/timing_summary.rpt

FLOORPLAN_SETTINGS ?= flow/config.mk
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOORPLAN_SETTINGS) --lef $(CELL_LEFS)

check-place: check-place-run

# each check must fail on its bad input in tests/cases
check-fault-cases: $(PLACED_DEF) check-supply-fault
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_SETTINGS=tests/cases/config_top_layer_m8.mk \
		> $(FLOW_DIR)/place/fault_floorplan.log 2>&1
	grep -q "FAIL: MAX_ROUTING_LAYER is M8" $(FLOW_DIR)/place/fault_floorplan.log
	! $(MAKE) --no-print-directory check-place-mode MODE=fault SDC=tests/cases/unmatched_name.func.sdc \
		> $(FLOW_DIR)/place/fault_place.log 2>&1
	grep -q "FAIL: SDC: .*u_epoch.no_such_register" $(FLOW_DIR)/place/fault_place.log
	@echo "the floorplan, constraint and supply checks failed on their bad inputs, as they must"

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
	signoff run signoff/astern_cms.toml --early $(PLACED_DEF) --out $(FLOW_DIR)/early

# the flow part of CI, from a clean build folder
ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-place
	$(MAKE) --no-print-directory check-fault-cases
	$(MAKE) --no-print-directory check-resets
	$(MAKE) --no-print-directory check-equivalence
	$(MAKE) --no-print-directory early

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration: model tests, bench, mutants, coverage, simulator checks and the flow through placement
.PHONY: ci
ci:
	python3 scripts/ci.py
