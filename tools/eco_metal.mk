# ECO (a) as a metal-only change of the base masks, from the base's spare cells
# Included by the Makefile after tools/eco.mk. make eco-a-metal (layout, GDS, timing), eco-check-a-metal (chains,
# equivalence), eco-own-a-metal (the project's own checks).
METAL_NAME := a_metal
METAL_DIR := $(ECO_BUILD)/$(METAL_NAME)/layout
METAL_PATCH := eco/a/metal/patch.tcl
METAL_SOURCE := $(ECO_BUILD)/a
METAL_START_ODB := $(FINAL_ODB)
ECO_BASE_DEF := $(FLOW_DIR)/final/astern_cms.def
# the changed nets may use M2 to M5 and the vias up to V4; V5 and above keep the base masks
METAL_MIN_LAYER := M2
METAL_MAX_LAYER := M5
METAL_SETUP_MARGIN := 20
METAL_HOLD_MARGIN := 9
METAL_REPORT_PINS := spare_decoder_sdfhx1_0/D spare_decoder_nand2x1_0/Y
METAL_FAULT_DIR := $(ECO_BUILD)/$(METAL_NAME)/faults
METAL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
METAL_ENV = METAL_DIR=$(METAL_DIR) METAL_START_ODB=$(METAL_START_ODB) METAL_PATCH=$(METAL_PATCH) \
	BASE_PARASITICS=$(ECO_BASE_SPEF) FUNC_SDC=$(FUNC_SDC) METAL_MIN_LAYER=$(METAL_MIN_LAYER) \
	METAL_MAX_LAYER=$(METAL_MAX_LAYER) METAL_SETUP_MARGIN=$(METAL_SETUP_MARGIN) METAL_HOLD_MARGIN=$(METAL_HOLD_MARGIN) \
	METAL_REPORT_PINS="$(METAL_REPORT_PINS)" LEF_FILES="$(METAL_LEFS)" \
	SLOW_LIB_FILES="$(call corner_libs,SS)" FAST_LIB_FILES="$(call corner_libs,FF)"

.PHONY: eco-a-metal eco-gds-a-metal eco-scan-a-metal eco-eqcheck-a-metal eco-eqcheck-a-metal-fault eco-check-a-metal \
	eco-own-a-metal eco-a-metal-faults eco-image-a-metal
.PRECIOUS: $(METAL_DIR)/astern_cms.odb $(METAL_DIR)/astern_cms.gds

# rewire and route the changed nets, splice their routes into the patched base, then extract and time
$(METAL_DIR)/astern_cms.odb: $(FINAL_ODB) $(METAL_PATCH) flow/eco_metal.tcl flow/eco_metal_final.tcl flow/eco_procs.tcl \
		flow/scan_trace.tcl scripts/splice_def.py
	rm -rf $(METAL_DIR)
	mkdir -p $(METAL_DIR)
	$(METAL_ENV) $(LAYPNR) -threads 8 -exit flow/eco_metal.tcl > $(METAL_DIR)/route.log 2>&1 \
		|| (grep -E "FLW|ERROR" $(METAL_DIR)/route.log | tail -30; exit 1)
	python3 scripts/splice_def.py --patched $(METAL_DIR)/patched.def --routes $(METAL_DIR)/changed_routes.def \
		--nets $(METAL_DIR)/changed_nets.txt --base $(ECO_BASE_DEF) --out $(METAL_DIR)/astern_cms.def \
		--changed-only $(METAL_DIR)/changed_only.def \
		> $(METAL_DIR)/splice.log || (cat $(METAL_DIR)/splice.log; exit 1)
	$(METAL_ENV) $(LAYPNR) -threads 8 -exit flow/eco_metal_final.tcl > $(METAL_DIR)/final.log 2>&1 \
		|| (grep -E "FLW|ERROR" $(METAL_DIR)/final.log | tail -30; exit 1)
	grep -h -E "FLW-01" $(METAL_DIR)/route.log $(METAL_DIR)/final.log
	cat $(METAL_DIR)/splice.log

# GDS by the flow's own merge step, in a flow variant of its own, as for the other revisions
$(METAL_DIR)/astern_cms.gds: $(METAL_DIR)/astern_cms.odb
	$(call eco_merge,$(METAL_NAME),$(METAL_DIR))

eco-gds-a-metal: $(METAL_DIR)/astern_cms.gds

# picture of the change: the decoder's spares and the ing_mirror pin, with only the changed nets' wires drawn
METAL_IMAGE_AREA := 55 112 145 140
eco-image-a-metal: $(METAL_DIR)/astern_cms.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(METAL_DIR)/changed_only.def IMAGE=$(METAL_DIR)/change.png SHOW_ROUTES=1 \
		IMAGE_AREA="$(METAL_IMAGE_AREA)" $(OPENROAD) -no_init -threads 8 -exit flow/image.tcl \
		> $(METAL_DIR)/image.log 2>&1 || (tail -20 $(METAL_DIR)/image.log; exit 1)

# the stage must stop on a patch that resizes a cell, and the splice on a changed net that the routed DEF lacks
eco-a-metal-faults: $(METAL_DIR)/astern_cms.odb
	rm -rf $(METAL_FAULT_DIR)/resize
	mkdir -p $(METAL_FAULT_DIR)/resize
	! $(METAL_ENV) METAL_DIR=$(METAL_FAULT_DIR)/resize METAL_PATCH=tests/cases/metal_resize.tcl \
		$(LAYPNR) -threads 8 -exit flow/eco_metal.tcl > $(METAL_FAULT_DIR)/resize/route.log 2>&1
	grep -q "FLW-0108.*must not" $(METAL_FAULT_DIR)/resize/route.log
	(cat $(METAL_DIR)/changed_nets.txt; echo no_such_net) > $(METAL_FAULT_DIR)/nets.txt
	! python3 scripts/splice_def.py --patched $(METAL_DIR)/patched.def --routes $(METAL_DIR)/changed_routes.def \
		--nets $(METAL_FAULT_DIR)/nets.txt --out $(METAL_FAULT_DIR)/spliced.def > $(METAL_FAULT_DIR)/splice.log
	grep -q "^FAIL: no_such_net is not a net of the patched DEF" $(METAL_FAULT_DIR)/splice.log
	@echo "the metal-only stage stopped on a resized cell and the splice on an unknown net, as they must"

eco-a-metal: $(METAL_DIR)/astern_cms.gds
	grep -h -E "FLW-011[34]" $(METAL_DIR)/final.log
	cat $(METAL_DIR)/splice.log

# the spare flop joins the chain of its clock leaf, so the base's spread of one flop grows to two
METAL_SCAN_SPREAD := 2
eco-scan-a-metal: $(METAL_DIR)/astern_cms.odb
	$(SCAN_CHECK) --max-spread $(METAL_SCAN_SPREAD) $(METAL_DIR)/astern_cms.v

# equivalence with ECO (a)'s patched RTL; the spare flop keeps its name, and the checker pairs registers by
# function
METAL_EQ_DIR := $(ECO_BUILD)/$(METAL_NAME)/eqcheck
metal_eqcheck = rm -rf $(1) && mkdir -p $(1)/in && \
	$(GATESYN) ref --top astern_cms $(addprefix --lib ,$(LAYOUT_LIBS)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/astern_cms.ref.v \
		$(addprefix $(METAL_SOURCE)/src/,$(RTL_FILES)) > $(1)/ref.log 2>&1 && \
	perl -0pe 's/,\s*scan_out\);/);/; s/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
		$(2) > $(1)/in/astern_cms.placed.v && \
	cp -r $(METAL_SOURCE)/synth/stages $(1)/in/stages && \
	sed -e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" tools/eqcheck.yaml > $(1)/job.yaml && \
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1
eco-eqcheck-a-metal: $(METAL_DIR)/astern_cms.odb eco-src-a $(METAL_SOURCE)/synth/astern_cms.v
	($(call metal_eqcheck,$(METAL_EQ_DIR),$(METAL_DIR)/astern_cms.v)); \
		status=$$?; tail -15 $(METAL_EQ_DIR)/run.log; echo "eqcheck exit $$status"; exit $$status

# the same proof on a copy whose op code term is joined back to the base's inverter must fail
eco-eqcheck-a-metal-fault: $(METAL_DIR)/astern_cms.odb eco-src-a $(METAL_SOURCE)/synth/astern_cms.v
	mkdir -p $(METAL_FAULT_DIR)
	sed -e 's/\.B1(eco_a_op0_term)/.B1(_31837_)/' $(METAL_DIR)/astern_cms.v > $(METAL_FAULT_DIR)/base_term.v
	grep -q "B1(_31837_)" $(METAL_FAULT_DIR)/base_term.v
	! ($(call metal_eqcheck,$(METAL_FAULT_DIR)/eqcheck,$(METAL_FAULT_DIR)/base_term.v))
	grep -q "Verdict: NOT-EQUIVALENT" $(METAL_FAULT_DIR)/eqcheck/run.log
	@echo "the proof failed on the netlist with the base's op code term, as it must"

eco-check-a-metal: eco-scan-a-metal eco-eqcheck-a-metal

# scan shift through every chain, the four-state run of ECO (a)'s RTL and bench, floorplan, SLVT share, clock
eco-own-a-metal: $(METAL_DIR)/astern_cms.odb eco-src-a
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(METAL_DIR)/astern_cms.v \
		SCAN_DIR=$(ECO_BUILD)/$(METAL_NAME)/scan
	$(MAKE) --no-print-directory sim-xcheck RTL_FILES="$(addprefix $(METAL_SOURCE)/src/,$(RTL_FILES))" \
		SIM_BENCH="$(addprefix $(METAL_SOURCE)/src/,tb/cms_tb_pkg.sv tb/astern_cms_tb.sv)" \
		SIM_DIR=$(ECO_BUILD)/$(METAL_NAME)/sim
	python3 scripts/check_floorplan.py --def $(METAL_DIR)/astern_cms.def --settings $(FLOORPLAN_SETTINGS) \
		--lef $(CELL_LEFS)
	python3 scripts/cell_report.py $(METAL_DIR)/astern_cms.v $(LAYOUT_LIBS) --max-slvt-pct $(SLVT_LIMIT)
	$(MAKE) --no-print-directory check-clock CLOCK_ODB=$(METAL_DIR)/astern_cms.odb \
		CLOCK_PARASITICS=$(METAL_DIR)/astern_cms.spef CLOCK_DIR=$(ECO_BUILD)/$(METAL_NAME)/clock
