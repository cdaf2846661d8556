SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_DIR := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/astern_cms.func.sdc
SHIFT_SDC := constraints/astern_cms.shift.sdc
SYNTH_NETLIST := $(FLOW_DIR)/synth/astern_cms.v
PLACED_ODB := $(FLOW_DIR)/place/astern_cms.odb
PLACED_DEF := $(FLOW_DIR)/place/astern_cms.def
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

.PHONY: all synth synth-report place place-report check-floorplan check-place check-fault-cases early clean-flow
all: place

include tools/tools.mk

$(FLOW_DIR)/synth $(FLOW_DIR)/place:
	mkdir -p $@

synth: synth-report

synth-report: $(SYNTH_NETLIST)
	python3 scripts/cell_report.py $(SYNTH_NETLIST) $(LAYOUT_LIBS) --json $(FLOW_DIR)/synth/cells.json

place-report: $(PLACED_DEF)
	python3 scripts/cell_report.py $(FLOW_DIR)/place/astern_cms.v $(LAYOUT_LIBS) --json $(FLOW_DIR)/place/cells.json

place: $(PLACED_DEF) $(PLACED_IMAGE) place-report
	cat $(FLOW_DIR)/place/timing_summary.rpt

FLOORPLAN_SETTINGS ?= flow/config.mk
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings $(FLOORPLAN_SETTINGS) --lef $(CELL_LEFS)

check-place: check-place-run

# each check must fail on its bad input in tests/cases
check-fault-cases: $(PLACED_DEF)
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_SETTINGS=tests/cases/config_top_layer_m8.mk \
		> $(FLOW_DIR)/place/fault_floorplan.log 2>&1
	grep -q "FAIL: MAX_ROUTING_LAYER is M8" $(FLOW_DIR)/place/fault_floorplan.log
	! $(MAKE) --no-print-directory check-place-mode MODE=fault SDC=tests/cases/unmatched_name.func.sdc \
		> $(FLOW_DIR)/place/fault_place.log 2>&1
	grep -q "FAIL: SDC: .*u_epoch.no_such_register" $(FLOW_DIR)/place/fault_place.log
	@echo "both checks failed on their bad inputs, as they must"

early: $(PLACED_DEF)
	signoff run signoff/astern_cms.toml --early $(PLACED_DEF) --out $(FLOW_DIR)/early

clean-flow:
	rm -rf $(FLOW_DIR)
