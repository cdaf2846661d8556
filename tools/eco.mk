# functional ECOs on a routed database, one folder for each revision in eco/
# Included by the Makefile after tools/tools.mk, which gives GATESYN, LAYPNR, EQCHECK, ORFS_RESULTS and the
# libraries. Run as, for instance, make eco-a (layout, GDS and timing), eco-check-a (scan, equivalence).
ECO_REVISIONS := $(notdir $(wildcard eco/*))
ECO_BUILD ?= build/eco
ECO_BASE_ODB ?= $(ORFS_RESULTS)/5_route.odb
ECO_BASE_SPEF ?= $(ORFS_RESULTS)/6_final.spef
ECO_BASE_NETLIST ?= $(FLOW_DIR)/final/astern_cms.v
ECO_CELL_BUDGET := 300
ECO_SPARE_REACH := 20
ECO_ORFS_WORK := $(CURDIR)/$(ECO_BUILD)/orfs
ECO_FAULT_DIR := $(ECO_BUILD)/faults

# the stepping of the low-power part
# Revision lp_b is ECO (b) on the routed low-power database, with the patches of revision b, and lp_ab is ECO (a) on
# the routed database of lp_b, with patches of its own against the patched copy of lp_b.
LP_ECO_RESULTS := build/lp/orfs/results/asap7/astern_cms/base
ECO_DESIGN_lp_b := design_lp.json
ECO_PATCHES_lp_b := eco/b
ECO_START_ODB_lp_b := $(LP_ECO_RESULTS)/5_route.odb
ECO_START_SPEF_lp_b := $(LP_ECO_RESULTS)/6_final.spef
ECO_START_NETLIST_lp_b := build/lp/final/astern_cms.v
ECO_START_lp_b := build/lp/final/astern_cms.odb
ECO_DESIGN_lp_ab := design_lp.json
ECO_ORIGIN_lp_ab := $(ECO_BUILD)/lp_b
ECO_START_ODB_lp_ab := $(ECO_BUILD)/lp_b/layout/astern_cms.odb
ECO_START_SPEF_lp_ab := $(ECO_BUILD)/lp_b/layout/astern_cms.spef
ECO_START_NETLIST_lp_ab := $(ECO_BUILD)/lp_b/layout/astern_cms.v
ECO_START_lp_ab := $(ECO_BUILD)/lp_b/layout/astern_cms.odb

# Both stages aim hold at 12 ps, as the low-power level does, on the changed paths alone, and fail under 10 ps after
# extraction. Their new flops keep the chains within the scan check's spread, and the first stage moves the hold
# buffers off the setup paths within 30 ps of the worst.
ECO_HOLD_MARGIN_lp_b := 12
ECO_HOLD_FLOOR_lp_b := 10
ECO_REPAIR_SCOPE_lp_b := changed
ECO_SCAN_SPREAD_lp_b := 6
ECO_HOLD_MOVE_WINDOW_lp_b := 30
ECO_HOLD_MARGIN_lp_ab := 12
ECO_HOLD_FLOOR_lp_ab := 10
ECO_REPAIR_SCOPE_lp_ab := changed
ECO_SCAN_SPREAD_lp_ab := 6

# a revision's own setting, or the base's: $(1) revision, $(2) setting, $(3) the base's value
eco_setting = $(if $(ECO_$(2)_$(1)),$(ECO_$(2)_$(1)),$(3))
eco_patches = $(call eco_setting,$(1),PATCHES,eco/$(1))
eco_start_odb = $(call eco_setting,$(1),START_ODB,$(ECO_BASE_ODB))
eco_start_spef = $(call eco_setting,$(1),START_SPEF,$(ECO_BASE_SPEF))
eco_start_netlist = $(call eco_setting,$(1),START_NETLIST,$(ECO_BASE_NETLIST))
eco_start = $(call eco_setting,$(1),START,$(FINAL_ODB))
eco_design = $(call eco_setting,$(1),DESIGN,$(DESIGN_FILE))
eco_rtl = $(addprefix $(ECO_BUILD)/$(1)/src/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(call eco_design,$(1))'))['files']))"))

# the low-power database, brought up to date by its own make
ifneq ($(FLOW_DIR),build/lp)
build/lp/final/astern_cms.odb: FORCE
	$(MAKE) --no-print-directory $(LP_VARIABLES) build/lp/final/astern_cms.odb
endif

ECO_TARGETS := $(foreach step,eco eco-src eco-gds eco-report eco-scan eco-eqcheck eco-check,$(addprefix $(step)-,$(ECO_REVISIONS)))
.PHONY: $(ECO_TARGETS)
.PRECIOUS: $(ECO_BUILD)/%/src.stamp $(ECO_BUILD)/%/synth_inputs.sha256 $(ECO_BUILD)/%/synth/astern_cms.v $(ECO_BUILD)/%/patch.tcl \
	$(ECO_BUILD)/%/layout/astern_cms.odb $(ECO_BUILD)/%/layout/astern_cms.gds

# patched copy of the RTL, the testbench and the model
# A revision with an origin starts from the origin's patched copy.
ECO_SOURCES := rtl tb model tests design.json design_lp.json
.SECONDEXPANSION:
$(ECO_BUILD)/%/src.stamp: $$(wildcard $$(call eco_patches,$$*)/*.patch) $$(if $$(ECO_ORIGIN_$$*),$$(ECO_ORIGIN_$$*)/src.stamp) \
		$(wildcard rtl/*.sv rtl/*/*.sv tb/* model/* tests/*.py)
	rm -rf $(ECO_BUILD)/$*/src
	mkdir -p $(ECO_BUILD)/$*/src
	$(if $(ECO_ORIGIN_$*),cp -r $(ECO_ORIGIN_$*)/src/. $(ECO_BUILD)/$*/src/,cp -r $(ECO_SOURCES) $(ECO_BUILD)/$*/src/)
	for part in rtl model tb; do \
		patches=$(call eco_patches,$*); \
		if [ -f $$patches/$$part.patch ]; then patch -s --no-backup-if-mismatch -p1 -d $(ECO_BUILD)/$*/src < $$patches/$$part.patch || exit 1; fi; \
	done
	touch $@

$(addprefix eco-src-,$(ECO_REVISIONS)): eco-src-%: $(ECO_BUILD)/%/src.stamp ;

# synthesis of the patched copy, with the base's script and options
# It runs again only when the content of the patched RTL, the script or the constraints changed, so that a change
# of a revision's bench patch alone leaves its netlist and layout as they are.
$(ECO_BUILD)/%/synth_inputs.sha256: $(ECO_BUILD)/%/src.stamp FORCE
	@$(STAGE_INPUTS) $@ tools/synth.tcl $(FUNC_SDC) $(SDC_PROCEDURES) $(call eco_rtl,$*) \
		--value "dont_use=$(DONT_USE_CELLS)" --value "tool=$$($(GATESYN) --version)"

$(ECO_BUILD)/%/synth/astern_cms.v: $(ECO_BUILD)/%/synth_inputs.sha256
	rm -rf $(ECO_BUILD)/$*/synth
	mkdir -p $(ECO_BUILD)/$*/synth
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(GATESYN) tools/synth.tcl $(ECO_BUILD)/$*/synth $(FUNC_SDC) \
		$(call eco_rtl,$*) > $(ECO_BUILD)/$*/synth/synth.log 2>&1 \
		|| (tail -30 $(ECO_BUILD)/$*/synth/synth.log; exit 1)

# patch as odb commands, from the routed netlist and the new one
$(ECO_BUILD)/%/patch.tcl: $(ECO_BUILD)/%/synth/astern_cms.v $$(call eco_start,$$*) scripts/eco_patch.py
	python3 scripts/eco_patch.py --base $(call eco_start_netlist,$*) --new $(ECO_BUILD)/$*/synth/astern_cms.v \
		--liberty $(LAYOUT_LIBS) --tcl $@ --report $(ECO_BUILD)/$*/patch.rpt --prefix eco_$*_ --leave-out spare_

# layout: patch, placement, clock leaves, scan, repair, routing, fill, views
# The layout tool's own repair options keep every base cell in place and leave alone the ends that meet hold.
ECO_SETUP_REPAIR_OPTIONS := -skip_cell_moves
ECO_HOLD_REPAIR_OPTIONS := -skip_cell_moves -hold_missed_only
# one run of the layout stage: $(1) revision, $(2) output folder, $(3) cell budget
ECO_LAYOUT = ECO_DIR=$(2) ECO_START_ODB=$(call eco_start_odb,$(1)) ECO_PATCH=$(ECO_BUILD)/$(1)/patch.tcl \
	BASE_PARASITICS=$(call eco_start_spef,$(1)) FUNC_SDC=$(FUNC_SDC) ECO_CELL_BUDGET=$(3) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	ECO_SETUP_MARGIN=20 HOLD_SLACK_MARGIN=$(call eco_setting,$(1),HOLD_MARGIN,10) \
	ECO_HOLD_FLOOR=$(call eco_setting,$(1),HOLD_FLOOR,0) ECO_REPAIR_SCOPE=$(ECO_REPAIR_SCOPE_$(1)) \
	ECO_SCAN_SPREAD=$(ECO_SCAN_SPREAD_$(1)) ECO_HOLD_MOVE_WINDOW=$(ECO_HOLD_MOVE_WINDOW_$(1)) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	SLOW_LIB_FILES="$(call corner_libs,SS)" FAST_LIB_FILES="$(call corner_libs,FF)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ECO_SETUP_REPAIR_OPTIONS="$(ECO_SETUP_REPAIR_OPTIONS)" ECO_HOLD_REPAIR_OPTIONS="$(ECO_HOLD_REPAIR_OPTIONS)" \
	$(LAYPNR) -threads 8 -exit flow/eco.tcl > $(2)/eco.log 2>&1

$(ECO_BUILD)/%/layout/astern_cms.odb: $(ECO_BUILD)/%/patch.tcl $$(call eco_start,$$*) flow/eco.tcl flow/scan_trace.tcl
	rm -rf $(ECO_BUILD)/$*/layout
	mkdir -p $(ECO_BUILD)/$*/layout
	$(call ECO_LAYOUT,$*,$(ECO_BUILD)/$*/layout,$(ECO_CELL_BUDGET)) \
		|| (grep -E "FLW|ERROR" $(ECO_BUILD)/$*/layout/eco.log | tail -30; exit 1)
	grep -E "FLW-00(8|9)" $(ECO_BUILD)/$*/layout/eco.log

# the stage must stop when a change takes more cells than its budget
.PHONY: eco-budget-fault
eco-budget-fault: $(ECO_BUILD)/a/patch.tcl
	rm -rf $(ECO_FAULT_DIR)/budget
	mkdir -p $(ECO_FAULT_DIR)/budget
	! $(call ECO_LAYOUT,a,$(ECO_FAULT_DIR)/budget,3)
	grep -q "FLW-0091.* over the budget of 3" $(ECO_FAULT_DIR)/budget/eco.log
	@echo "the layout stage stopped over its cell budget, as it must"

# a stage of the stepping must stop when its extracted hold lies under its floor, here one over the start's own
.PHONY: eco-hold-floor-fault
eco-hold-floor-fault: ECO_HOLD_FLOOR_lp_ab = 12
eco-hold-floor-fault: $(ECO_BUILD)/lp_ab/patch.tcl $(ECO_START_lp_ab)
	rm -rf $(ECO_FAULT_DIR)/hold_floor
	mkdir -p $(ECO_FAULT_DIR)/hold_floor
	! $(call ECO_LAYOUT,lp_ab,$(ECO_FAULT_DIR)/hold_floor,$(ECO_CELL_BUDGET))
	grep -q "FLW-0097.*hold WNS 11\.[0-9] ps" $(ECO_FAULT_DIR)/hold_floor/eco.log
	@echo "the stage stopped with its hold under a floor of 12 ps, as it must"

# GDS by the flow's own merge step, in a flow variant of its own, merged only when the content of its inputs changed
# and with its dates at zero, as for the base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ECO_ORFS_WORK) OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE_CELLS)"
eco_results = $(ECO_ORFS_WORK)/results/asap7/astern_cms/eco_$(1)
eco_merge = mkdir -p $(call eco_results,$(1)) $(ECO_ORFS_WORK)/logs/asap7/astern_cms/eco_$(1) \
	&& (cmp -s $(2)/astern_cms.def $(call eco_results,$(1))/6_final.def \
		|| cp $(2)/astern_cms.def $(call eco_results,$(1))/6_final.def) \
	&& $(call merge_record,$(ECO_ORFS) FLOW_VARIANT=eco_$(1),$(call eco_results,$(1))) \
	&& $(call merge_gds,$(ECO_ORFS) FLOW_VARIANT=eco_$(1),$(call eco_results,$(1)),$(2)/gds.log) \
	&& cp $(call eco_results,$(1))/6_final.gds $(2)/astern_cms.gds
$(ECO_BUILD)/%/layout/astern_cms.gds: $(ECO_BUILD)/%/layout/astern_cms.odb
	$(call eco_merge,$*,$(ECO_BUILD)/$*/layout)

$(addprefix eco-gds-,$(ECO_REVISIONS)): eco-gds-%: $(ECO_BUILD)/%/layout/astern_cms.gds ;

# timing on the extracted layout, one corner a session
ECO_REPORT_RUN = STAGE_ODB=$(ECO_BUILD)/$*/layout/astern_cms.odb FUNC_SDC=$(FUNC_SDC) \
	PARASITICS=$(ECO_BUILD)/$*/layout/astern_cms.spef CLOCK_TREE_BUILT=1
$(addprefix eco-report-,$(ECO_REVISIONS)): eco-report-%: $(ECO_BUILD)/%/layout/astern_cms.odb
	$(ECO_REPORT_RUN) CORNER=ss LIB_FILES="$(call corner_libs,SS)" REPORT=$(ECO_BUILD)/$*/layout/timing_ss.rpt \
		$(LAYPNR) -threads 8 -exit flow/report_stage.tcl > $(ECO_BUILD)/$*/layout/report_ss.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/$*/layout/report_ss.log; exit 1)
	$(ECO_REPORT_RUN) CORNER=ff LIB_FILES="$(call corner_libs,FF)" REPORT=$(ECO_BUILD)/$*/layout/timing_ff.rpt \
		$(LAYPNR) -threads 8 -exit flow/report_stage.tcl > $(ECO_BUILD)/$*/layout/report_ff.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/$*/layout/report_ff.log; exit 1)
	cat $(ECO_BUILD)/$*/layout/timing_ss.rpt $(ECO_BUILD)/$*/layout/timing_ff.rpt

$(addprefix eco-,$(ECO_REVISIONS)): eco-%: eco-gds-% eco-report-% ;

# the chains of the changed netlist: a new flop goes into the chain of its clock leaf, so the base's spread of
# one flop grows by the flops that a revision adds, five at most (revision b)
ECO_SCAN_SPREAD := 6
$(addprefix eco-scan-,$(ECO_REVISIONS)): eco-scan-%: $(ECO_BUILD)/%/layout/astern_cms.odb
	$(SCAN_CHECK) --max-spread $(ECO_SCAN_SPREAD) $(ECO_BUILD)/$*/layout/astern_cms.v

# equivalence of the changed netlist with the patched RTL, as for the base
$(addprefix eco-eqcheck-,$(ECO_REVISIONS)): eco-eqcheck-%: $(ECO_BUILD)/%/layout/astern_cms.odb
	rm -rf $(ECO_BUILD)/$*/eqcheck
	mkdir -p $(ECO_BUILD)/$*/eqcheck/in
	$(GATESYN) ref --top astern_cms $(addprefix --lib ,$(LAYOUT_LIBS)) --remove-port scan_out \
		--findings $(ECO_BUILD)/$*/eqcheck/in/findings.txt -o $(ECO_BUILD)/$*/eqcheck/in/astern_cms.ref.v \
		$(call eco_rtl,$*) > $(ECO_BUILD)/$*/eqcheck/ref.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/$*/eqcheck/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\);/);/; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
		$(ECO_BUILD)/$*/layout/astern_cms.v > $(ECO_BUILD)/$*/eqcheck/in/astern_cms.placed.v
	cp -r $(ECO_BUILD)/$*/synth/stages $(ECO_BUILD)/$*/eqcheck/in/stages
	sed -e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" tools/eqcheck.yaml \
		> $(ECO_BUILD)/$*/eqcheck/job.yaml
	cd $$(realpath $(ECO_BUILD)/$*/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "eqcheck exit $$status"; exit $$status

$(addprefix eco-check-,$(ECO_REVISIONS)): eco-check-%: eco-scan-% eco-eqcheck-% ;

# the patch computation must stop on a cell that no Liberty file has, a connection it cannot read and a function
# it does not know
ECO_PATCH_RUN = python3 scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --tcl $(ECO_FAULT_DIR)/patch.tcl --leave-out spare_
ECO_INVBUF_LVT = $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
.PHONY: eco-patch-faults
eco-patch-faults: $(ECO_BUILD)/a/synth/astern_cms.v
	mkdir -p $(ECO_FAULT_DIR)
	sed -e '0,/^ *AO32x1_ASAP7_75t_R /s//  AO32x9_ASAP7_75t_R /' $< > $(ECO_FAULT_DIR)/unknown_cell.v
	! $(ECO_PATCH_RUN) --new $(ECO_FAULT_DIR)/unknown_cell.v --liberty $(LAYOUT_LIBS) > $(ECO_FAULT_DIR)/unknown_cell.log
	grep -q "^FAIL: .*cell AO32x9_ASAP7_75t_R of .* is in no Liberty file" $(ECO_FAULT_DIR)/unknown_cell.log
	sed -e '0,/ \.D(/s// D(/' $< > $(ECO_FAULT_DIR)/positional.v
	! $(ECO_PATCH_RUN) --new $(ECO_FAULT_DIR)/positional.v --liberty $(LAYOUT_LIBS) > $(ECO_FAULT_DIR)/positional.log
	grep -q "^FAIL: .*only named connections are supported" $(ECO_FAULT_DIR)/positional.log
	zcat $(ECO_INVBUF_LVT) | sed -e '0,/function : "A";/s//function : "A @ B";/' > $(ECO_FAULT_DIR)/bad_function.lib
	! $(ECO_PATCH_RUN) --new $< --liberty $(filter-out $(ECO_INVBUF_LVT),$(LAYOUT_LIBS)) $(ECO_FAULT_DIR)/bad_function.lib \
		> $(ECO_FAULT_DIR)/bad_function.log
	grep -q "^FAIL: cell .*: unknown token '@' in function 'A @ B'" $(ECO_FAULT_DIR)/bad_function.log
	! $(ECO_PATCH_RUN) --new $(ECO_BASE_NETLIST) --liberty $(LAYOUT_LIBS) > $(ECO_FAULT_DIR)/same.log
	grep -q "^FAIL: the netlists do not differ" $(ECO_FAULT_DIR)/same.log
	@echo "the patch computation failed on each bad input, as it must"
