GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck

ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/astern_cms/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) | $(FLOW_DIR)/synth
	rm -rf $(FLOW_DIR)/synth/stages
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(GATESYN) tools/synth.tcl $(FLOW_DIR)/synth $(FUNC_SDC) $(RTL_FILES) \
		> $(FLOW_DIR)/synth/synth.log 2>&1 || (tail -30 $(FLOW_DIR)/synth/synth.log; exit 1)
	grep -E "Warning|FLOW-04" $(FLOW_DIR)/synth/synth.log || true

# a stage is run again when one of its hooks or settings is newer than its database
define stale
	@for input in $(2); do \
		if [ -f $(ORFS_RESULTS)/$(1).odb ] && [ $$input -nt $(ORFS_RESULTS)/$(1).odb ]; then \
			echo "$$input changed: $(1) runs again"; rm -f $(ORFS_RESULTS)/$(1).odb; fi; done
endef

$(PLACED_ODB): $(SYNTH_NETLIST) $(FUNC_SDC) $(wildcard flow/*.tcl) flow/config.mk | $(FLOW_DIR)/place
	mkdir -p $(ORFS_RESULTS)
	cp -p $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp -p $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call stale,1_synth,$(SYNTH_NETLIST) $(FUNC_SDC))
	$(call stale,2_1_floorplan,flow/config.mk flow/dont_use.tcl flow/pins.tcl flow/scan_swap.tcl)
	$(call stale,2_2_floorplan_macro,flow/macro_place.tcl flow/regions.tcl)
	$(call stale,2_4_floorplan_pdn,flow/pdn.tcl)
	$(call stale,3_3_place_gp,flow/spares.tcl)
	$(ORFS) $(ORFS_RESULTS)/3_3_place_gp.odb
	cp -p $(ORFS_RESULTS)/3_3_place_gp.odb $@

# placed views and timing
$(PLACED_DEF): $(PLACED_ODB) flow/report_place.tcl | $(FLOW_DIR)/place
	PLACED_ODB=$(PLACED_ODB) PLACE_DIR=$(FLOW_DIR)/place LIB_FILES="$(LAYOUT_LIBS)" FUNC_SDC=$(FUNC_SDC) \
		DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		$(LAYPNR) -threads 8 -exit flow/report_place.tcl > $(FLOW_DIR)/place/report_place.log 2>&1 \
		|| (tail -30 $(FLOW_DIR)/place/report_place.log; exit 1)

$(PLACED_IMAGE): $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(PLACED_DEF) IMAGE=$@ \
		$(OPENROAD) -no_init -threads 8 -exit flow/image.tcl > $(FLOW_DIR)/place/image.log 2>&1 \
		|| (tail -30 $(FLOW_DIR)/place/image.log; exit 1)

# checks on the placed database, one session for each mode
check-place-mode: $(PLACED_DEF)
	PLACED_ODB=$(PLACED_ODB) LIB_FILES="$(LAYOUT_LIBS)" SDC=$(SDC) MODE=$(MODE) \
		$(LAYPNR) -threads 8 -exit scripts/check_place.tcl > $(FLOW_DIR)/place/check_place.$(MODE).log 2>&1 || true
	grep -E "^(FAIL|CHECK)" $(FLOW_DIR)/place/check_place.$(MODE).log | head -40
	grep -q "^CHECK PASS $(MODE)" $(FLOW_DIR)/place/check_place.$(MODE).log

check-place-run: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-place-mode MODE=func SDC=$(FUNC_SDC)
	$(MAKE) --no-print-directory check-place-mode MODE=shift SDC=$(SHIFT_SDC)

# equivalence of the placed netlist with the RTL; the checker refuses linked paths and inputs in its own folder
.PHONY: eqcheck check-place-run check-place-mode
EQUIV_DIR := $(FLOW_DIR)/eqcheck
eqcheck: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top astern_cms $(addprefix --lib ,$(LAYOUT_LIBS)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/astern_cms.ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\);/);/; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
		$(FLOW_DIR)/place/astern_cms.v > $(EQUIV_DIR)/in/astern_cms.placed.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "eqcheck exit $$status"; exit $$status
