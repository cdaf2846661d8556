GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
# the layout tool under a neutral name, for the checks in the Makefile
LAYOUT_SHELL = $(LAYPNR)
OPENROAD ?= openroad
EQCHECK ?= eqcheck

ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/astern_cms/base
# the netlist, the SDC and the hooks are held old, so that only the input records below decide what runs again
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc $(foreach hook,$(wildcard flow/*.tcl flow/*/*.tcl),-o $(CURDIR)/$(hook))

# synthesis
$(FLOW_DIR)/synth/inputs.sha256: FORCE | $(FLOW_DIR)/synth
	@$(STAGE_INPUTS) $@ tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SDC_PROCEDURES) \
		--value "dont_use=$(DONT_USE_CELLS)" --value "tool=$$($(GATESYN) --version)" $(PERIOD_VALUE)

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha256
	rm -rf $(FLOW_DIR)/synth/stages
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(GATESYN) tools/synth.tcl $(FLOW_DIR)/synth $(FUNC_SDC) $(RTL_FILES) \
		> $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth/synth.log; exit 1)
	grep -E "Warning|FLOW-04" $(FLOW_DIR)/synth/synth.log || true

# floorplan to global placement, each stage restarted when its own inputs changed
$(FLOW_DIR)/place/layout_inputs.sha256: $(SYNTH_NETLIST) FORCE | $(FLOW_DIR)/place
	@$(STAGE_INPUTS) $@ $(SYNTH_NETLIST) $(LAYOUT_INPUTS) \
		--value "dont_use=$(DONT_USE_CELLS)" --value "tool=$$($(LAYPNR) -version)" $(PERIOD_VALUE)

$(PLACED_ODB): $(FLOW_DIR)/place/layout_inputs.sha256
	mkdir -p $(ORFS_RESULTS)
	cmp -s $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v || cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cmp -s $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc || cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/1_synth.sha256 --remove $(ORFS_RESULTS)/1_synth.odb \
		$(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(SDC_PROCEDURES) --value "tool=$$($(LAYPNR) -version)"
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/2_1_floorplan.sha256 --remove $(ORFS_RESULTS)/2_1_floorplan.odb \
		$(FLOORPLAN_INPUTS) --value "dont_use=$(DONT_USE_CELLS)"
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/2_2_floorplan_macro.sha256 --remove $(ORFS_RESULTS)/2_2_floorplan_macro.odb \
		$(MACRO_INPUTS)
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/2_4_floorplan_pdn.sha256 --remove $(ORFS_RESULTS)/2_4_floorplan_pdn.odb \
		$(PDN_INPUTS)
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/3_3_place_gp.sha256 --remove $(ORFS_RESULTS)/3_3_place_gp.odb \
		$(PLACE_INPUTS)
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb
	cmp -s $(ORFS_RESULTS)/3_3_place_gp.odb $@ && touch $@ || cp $(ORFS_RESULTS)/3_3_place_gp.odb $@

# placed views and timing
$(FLOW_DIR)/place/report_inputs.sha256: FORCE | $(FLOW_DIR)/place
	@$(STAGE_INPUTS) $@ flow/report_place.tcl $(FUNC_SDC) $(SDC_PROCEDURES) \
		--value "libraries=$(LAYOUT_LIBS)" --value "tool=$$($(LAYPNR) -version)"

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_ODB) $(FLOW_DIR)/place/report_inputs.sha256
	PLACED_ODB=$(PLACED_ODB) PLACE_DIR=$(FLOW_DIR)/place LIB_FILES="$(LAYOUT_LIBS)" FUNC_SDC=$(FUNC_SDC) \
		DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		$(LAYPNR) -threads 8 -exit flow/report_place.tcl > $(FLOW_DIR)/place/report_place.log 2>&1 \
		|| (tail -30 $(FLOW_DIR)/place/report_place.log; exit 1)

$(FLOW_DIR)/place/image_inputs.sha256: FORCE | $(FLOW_DIR)/place
	@$(STAGE_INPUTS) $@ flow/image.tcl --value "tool=$$($(OPENROAD) -version)"

$(PLACED_IMAGE): $(PLACED_DEF) $(FLOW_DIR)/place/image_inputs.sha256
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) IMAGE=$@ \
		$(OPENROAD) -no_init -threads 8 -exit flow/image.tcl > $(FLOW_DIR)/place/image.log 2>&1 \
		|| (tail -30 $(FLOW_DIR)/place/image.log; exit 1)

# congestion map of the placed layout, from the usage of each gcell by a global route
CONGESTION_DATA := $(FLOW_DIR)/place/congestion_map.txt
CONGESTION_IMAGE := $(FLOW_DIR)/astern_cms_congestion.png
CONGESTION_MAP := python3 scripts/congestion_map.py

$(FLOW_DIR)/place/congestion_inputs.sha256: FORCE | $(FLOW_DIR)/place
	@$(STAGE_INPUTS) $@ flow/congestion_map.tcl $(FUNC_SDC) $(SDC_PROCEDURES) \
		--value "libraries=$(LAYOUT_LIBS)" --value "tool=$$($(LAYPNR) -version)"

$(CONGESTION_DATA): $(PLACED_DEF) $(FLOW_DIR)/place/congestion_inputs.sha256
	PLACED_ODB=$(PLACED_ODB) CONGESTION_DATA=$@ LIB_FILES="$(LAYOUT_LIBS)" FUNC_SDC=$(FUNC_SDC) \
		DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		$(LAYPNR) -threads 4 -exit flow/congestion_map.tcl > $(FLOW_DIR)/place/congestion_map.log 2>&1 \
		|| (rm -f $@; tail -30 $(FLOW_DIR)/place/congestion_map.log; exit 1)

$(CONGESTION_IMAGE): $(CONGESTION_DATA) scripts/congestion_map.py
	$(CONGESTION_MAP) $(CONGESTION_DATA) $@ --title "astern_cms in $(FLOW_DIR) at placement, global route usage by gcell" \
		> $(FLOW_DIR)/place/congestion_map.rpt
	cat $(FLOW_DIR)/place/congestion_map.rpt

# the drawing must fail on an empty data file, on one cut short and on one whose router table disagrees
# with its gcells, and write no picture
CONGESTION_FAULT := $(FLOW_DIR)/place/congestion_fault
.PHONY: congestion-map congestion-map-fault
congestion-map: $(CONGESTION_IMAGE) congestion-map-fault

congestion-map-fault: $(CONGESTION_DATA)
	rm -f $(CONGESTION_FAULT).png
	: > $(CONGESTION_FAULT)_empty.txt
	! $(CONGESTION_MAP) $(CONGESTION_FAULT)_empty.txt $(CONGESTION_FAULT).png > $(CONGESTION_FAULT)_empty.log 2>&1
	grep -q "^FAIL: .*_empty.txt: no 'units' line" $(CONGESTION_FAULT)_empty.log
	head -c 200000 $(CONGESTION_DATA) > $(CONGESTION_FAULT)_cut.txt
	! $(CONGESTION_MAP) $(CONGESTION_FAULT)_cut.txt $(CONGESTION_FAULT).png > $(CONGESTION_FAULT)_cut.log 2>&1
	grep -q "^FAIL: .*_cut.txt: no 'end' line" $(CONGESTION_FAULT)_cut.log
	sed -e 's/^router M3 \([0-9]*\) [0-9]*/router M3 \1 1/' $(CONGESTION_DATA) > $(CONGESTION_FAULT)_router.txt
	! $(CONGESTION_MAP) $(CONGESTION_FAULT)_router.txt $(CONGESTION_FAULT).png > $(CONGESTION_FAULT)_router.log 2>&1
	grep -q "^  M3 wire tracks: .* against 1 in the router's table" $(CONGESTION_FAULT)_router.log
	test ! -e $(CONGESTION_FAULT).png
	rm -f $(CONGESTION_FAULT)_empty.txt $(CONGESTION_FAULT)_cut.txt $(CONGESTION_FAULT)_router.txt
	@echo "the congestion map failed on an empty data file, on one cut short and on one whose M3 demand differs"
	@echo "from its gcells, as it must"

# checks on the placed database, one session for each mode
check-place-mode: $(PLACED_DEF)
	PLACED_ODB=$(or $(ODB),$(PLACED_ODB)) LIB_FILES="$(LAYOUT_LIBS)" SDC=$(SDC) MODE=$(MODE) \
		$(LAYPNR) -threads 8 -exit scripts/check_place.tcl > $(FLOW_DIR)/place/check_place.$(MODE).log 2>&1 || true
	grep -E "^(FAIL|CHECK)" $(FLOW_DIR)/place/check_place.$(MODE).log | head -40
	grep -q "^CHECK PASS $(MODE)" $(FLOW_DIR)/place/check_place.$(MODE).log

check-place-run: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-place-mode MODE=func SDC=$(FUNC_SDC)
	$(MAKE) --no-print-directory check-place-mode MODE=shift SDC=$(SHIFT_SDC)

# a copy of the placed database with one macro cut off the grid must fail the supply check
SUPPLY_FAULT_ODB := $(FLOW_DIR)/place/supply_fault.odb
check-supply-fault: $(PLACED_DEF)
	PLACED_ODB=$(PLACED_ODB) FAULT_ODB=$(SUPPLY_FAULT_ODB) \
		$(LAYPNR) -exit tests/cases/macro_off_grid.tcl > $(FLOW_DIR)/place/supply_fault.log 2>&1 \
		|| (tail -30 $(FLOW_DIR)/place/supply_fault.log; exit 1)
	! $(MAKE) --no-print-directory check-place-mode MODE=supply ODB=$(SUPPLY_FAULT_ODB) SDC=$(FUNC_SDC) \
		> $(FLOW_DIR)/place/fault_supply.log 2>&1
	grep -q "FAIL: supply net VDD is not in one piece" $(FLOW_DIR)/place/fault_supply.log

# equivalence of the placed netlist with the RTL; the checker refuses linked paths and inputs in its own folder
.PHONY: eqcheck check-equivalence check-place-run check-place-mode check-supply-fault
EQUIV_DIR := $(FLOW_DIR)/eqcheck
check-equivalence: eqcheck

EQUIV_NETLIST ?= $(FLOW_DIR)/final/astern_cms.v
eqcheck: $(FINAL_ODB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top astern_cms $(addprefix --lib ,$(LAYOUT_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/astern_cms.ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\);/);/; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/astern_cms.placed.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "eqcheck exit $$status"; exit $$status

# scan chains, clock tree and routing, each restarted when its own inputs changed
define stage_views
	PLACED_ODB=$(1) VIEW_DIR=$(dir $(1)) $(LAYPNR) -exit flow/write_views.tcl > $(dir $(1))views.log 2>&1 \
		|| (tail -30 $(dir $(1))views.log; exit 1)
endef

$(SCAN_ODB): $(PLACED_ODB) FORCE | $(FLOW_DIR)/scan
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/3_4_place_resized.sha256 --remove $(ORFS_RESULTS)/3_4_place_resized.odb \
		$(SCAN_INPUTS)
	$(ORFS) $(ORFS_RESULTS)/3_4_place_resized.odb
	cmp -s $(ORFS_RESULTS)/3_4_place_resized.odb $@ || (cp $(ORFS_RESULTS)/3_4_place_resized.odb $@ && $(call stage_views,$@))

$(CTS_ODB): $(SCAN_ODB) FORCE | $(FLOW_DIR)/cts
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/4_1_cts.sha256 --remove $(ORFS_RESULTS)/4_1_cts.odb $(CTS_INPUTS)
	$(ORFS) $(ORFS_RESULTS)/4_cts.odb
	cmp -s $(ORFS_RESULTS)/4_cts.odb $@ || (cp $(ORFS_RESULTS)/4_cts.odb $@ && $(call stage_views,$@))

$(GRT_ODB): $(CTS_ODB) FORCE | $(FLOW_DIR)/grt
	$(ORFS) $(ORFS_RESULTS)/5_1_grt.odb
	cmp -s $(ORFS_RESULTS)/5_1_grt.odb $@ || (cp $(ORFS_RESULTS)/5_1_grt.odb $@ && $(call stage_views,$@))

$(ROUTE_ODB): $(GRT_ODB) FORCE | $(FLOW_DIR)/route
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/5_2_route.sha256 --remove $(ORFS_RESULTS)/5_2_route.odb $(ROUTE_INPUTS)
	$(ORFS) $(ORFS_RESULTS)/5_2_route.odb
	cmp -s $(ORFS_RESULTS)/5_2_route.odb $@ || (cp $(ORFS_RESULTS)/5_2_route.odb $@ && $(call stage_views,$@))

$(FINAL_ODB): $(ROUTE_ODB) FORCE | $(FLOW_DIR)/final
	@$(STAGE_INPUTS) $(ORFS_RESULTS)/6_report.sha256 --remove $(ORFS_WORK)/logs/asap7/astern_cms/base/6_report.log \
		$(FINAL_INPUTS)
	$(ORFS) $(ORFS_RESULTS)/6_final.def
	test $(ORFS_RESULTS)/6_final.spef -nt $(ORFS_RESULTS)/5_route.odb || rm -f $(ORFS_RESULTS)/6_final.spef
	cmp -s $(ORFS_RESULTS)/6_final.odb $@ || (cp $(ORFS_RESULTS)/6_final.odb $@ && $(call stage_views,$@))
	cmp -s $(ORFS_RESULTS)/6_final.v $(FLOW_DIR)/final/astern_cms.v || cp $(ORFS_RESULTS)/6_final.v $(FLOW_DIR)/final/astern_cms.v

# GDS merge
# The merge step runs only when the content of one of its inputs changed, and its dates are then set to zero,
# because the flow's own GDS target merges again whenever it is asked for and KLayout writes the time of the run
# into the file. The inputs are read from the flow's own settings.
MERGE_FILES := GDS_FILES ADDITIONAL_GDS SEAL_GDS TECH_LEF SC_LEF ADDITIONAL_LEFS WRAP_LEFS KLAYOUT_TECH_FILE FILL_CONFIG \
	GDS_LAYER_MAP
MERGE_VALUES := GDS_ALLOW_EMPTY STREAM_SYSTEM_EXT KLAYOUT_VERSION
MERGE_SCRIPTS := $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py scripts/gds_dates.py
flow_settings = $(1) $(addprefix print-,$(2)) | sed -e 's/^[A-Z_]*: *//'

# record beside the flow's results: $(1) flow command, $(2) results folder
merge_record = (set -o pipefail; files=$$($(call flow_settings,$(1),$(MERGE_FILES))) \
	&& values=$$($(call flow_settings,$(1),$(MERGE_VALUES))) \
	&& $(STAGE_INPUTS) $(2)/6_1_merge.sha256 --remove $(2)/6_final.gds $(2)/6_final.def $(MERGE_SCRIPTS) $$files \
		--value "settings=$$values")

# merge unless the record kept the flow's GDS: $(1) flow command, $(2) results folder, $(3) log
merge_gds = test -f $(2)/6_final.gds || ($(1) do-gds > $(3) 2>&1 && python3 scripts/gds_dates.py $(2)/6_final.gds >> $(3)) \
	|| (rm -f $(2)/6_final.gds; tail -30 $(3); exit 1)

$(ORFS_RESULTS)/6_1_merge.sha256: $(FINAL_ODB) FORCE
	@$(call merge_record,$(ORFS),$(ORFS_RESULTS))

$(FINAL_GDS): $(ORFS_RESULTS)/6_1_merge.sha256
	$(call merge_gds,$(ORFS),$(ORFS_RESULTS),$(FLOW_DIR)/final/gds.log)
	cmp -s $(ORFS_RESULTS)/6_final.gds $@ && touch $@ || cp $(ORFS_RESULTS)/6_final.gds $@
