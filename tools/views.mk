# hand-off views of a routed layout; for a revision, for instance
# make views VIEWS_LAYOUT_DIR=build/eco/a/layout VIEWS_DIR=build/views/eco_a
VIEWS_LAYOUT_DIR ?= $(FLOW_DIR)/final
VIEWS_DIR ?= build/views/base
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS := ss tt ff
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/astern_cms_$(corner).spef)
VIEWS_SDC = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/astern_cms_$(corner).sdc)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/astern_cms_$(corner).lib)
VIEWS_RUN = VIEWS_ODB=$(VIEWS_LAYOUT_DIR)/astern_cms.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_LIBS_ss := $(call corner_libs,SS)
VIEWS_LIBS_tt := $(call corner_libs,TT)
VIEWS_LIBS_ff := $(call corner_libs,FF)

.PHONY: views
views: $(VIEWS_DIR)/astern_cms.gds $(VIEWS_DIR)/astern_cms.lef $(VIEWS_DIR)/astern_cms.v $(VIEWS_SDC) \
	$(VIEWS_LIB) $(VIEWS_SPEF)
	ls -l $^

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

# layout and netlist as built
$(VIEWS_DIR)/astern_cms.gds: $(VIEWS_LAYOUT_DIR)/astern_cms.gds | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/astern_cms.v: $(VIEWS_LAYOUT_DIR)/astern_cms.odb | $(VIEWS_DIR)
	cp $(VIEWS_LAYOUT_DIR)/astern_cms.v $@

# abstract and parasitics
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(VIEWS_DIR)/astern_cms.lef $(VIEWS_SPEF) &: $(VIEWS_LAYOUT_DIR)/astern_cms.odb flow/views.tcl | $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_RUN) VIEWS_STEP=layout VIEWS_CORNERS="$(VIEWS_CORNERS)" RCX_RULES=$(VIEWS_RCX_RULES) \
		$(LAYPNR) -threads 4 -exit flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
		|| (tail -30 $(VIEWS_WORK)/layout.log; exit 1)

# integration SDC of each corner, with that corner's mean early and late clock arrival measured on the layout
INTEGRATION_SDC := constraints/astern_cms.integration.sdc
$(VIEWS_DIR)/astern_cms_%.sdc: $(VIEWS_DIR)/astern_cms_%.spef $(INTEGRATION_SDC) flow/views.tcl | $(VIEWS_WORK)
	$(VIEWS_RUN) VIEWS_STEP=sdc VIEWS_CORNER=$* INTEGRATION_SDC=$(INTEGRATION_SDC) LIB_FILES="$(VIEWS_LIBS_$*)" \
		$(LAYPNR) -threads 4 -exit flow/views.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
		|| (tail -30 $(VIEWS_WORK)/sdc_$*.log; exit 1)
	grep "^ARRIVAL" $(VIEWS_WORK)/sdc_$*.log

# timing views, one corner in each session
# their SDC is the corner's integration SDC less set_driving_cell, whose cell OpenROAD's write_timing_model counts
# into every arc
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing_views_$(corner).sdc)
$(VIEWS_WORK)/timing_views_%.sdc: $(VIEWS_DIR)/astern_cms_%.sdc | $(VIEWS_WORK)
	grep -v set_driving_cell $< > $@

$(VIEWS_DIR)/astern_cms_%.lib: $(VIEWS_DIR)/astern_cms_%.spef $(VIEWS_WORK)/timing_views_%.sdc flow/views.tcl
	$(VIEWS_RUN) VIEWS_STEP=liberty VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/timing_views_$*.sdc LIB_FILES="$(VIEWS_LIBS_$*)" \
		$(LAYPNR) -threads 4 -exit flow/views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| (tail -30 $(VIEWS_WORK)/timing_$*.log; exit 1)

# each corner's view read as a black box against flat timing of the block, one session a side and corner
# The tolerance lies above the views' table interpolation (under 1 ps) and below the smallest fault that a view
# has been seen to carry (its driving cell counted into every arc, about 18 ps).
VIEWS_TOLERANCE := 2.0
# clock ports, ports held by case analysis, an input that the base does not read, and the resets' hold
VIEWS_UNTIMED := core_clk ref_clk scan_en scan_mode ing_mirror core_rst_n:hold ref_rst_n:hold
COMPARE_DIR = $(VIEWS_WORK)/compare
COMPARE_VIEW = $(VIEWS_DIR)/astern_cms_$*.lib
COMPARE_SDC = $(VIEWS_DIR)/astern_cms_$*.sdc
COMPARE_RUN = $(VIEWS_RUN) VIEWS_CORNER=$* COMPARE_SDC=$(COMPARE_SDC) LIB_FILES="$(VIEWS_LIBS_$*)"

.PHONY: check-views check-views-fault $(addprefix check-views-,$(VIEWS_CORNERS))
check-views:
	status=0; for corner in $(VIEWS_CORNERS); do \
		$(MAKE) --no-print-directory check-views-$$corner || status=1; done; exit $$status

$(addprefix check-views-,$(VIEWS_CORNERS)): check-views-%: $(VIEWS_DIR)/astern_cms_%.lib $(VIEWS_DIR)/astern_cms_%.sdc
	mkdir -p $(COMPARE_DIR)
	rm -f $(COMPARE_DIR)/flat_$*.rpt $(COMPARE_DIR)/model_$*.rpt
	python3 scripts/compare_views.py wrapper $(COMPARE_VIEW) $(COMPARE_DIR)/wrapper_$*.v
	$(COMPARE_RUN) COMPARE_SIDE=flat COMPARE_SPEF=$(VIEWS_DIR)/astern_cms_$*.spef COMPARE_REPORT=$(COMPARE_DIR)/flat_$*.rpt \
		$(LAYPNR) -threads 4 -exit flow/compare_views.tcl > $(COMPARE_DIR)/flat_$*.log 2>&1 \
		|| (tail -20 $(COMPARE_DIR)/flat_$*.log; echo "FAIL: $*: the flat timing run ended with an error"; exit 1)
	$(COMPARE_RUN) COMPARE_SIDE=model COMPARE_VIEW=$(COMPARE_VIEW) COMPARE_WRAPPER=$(COMPARE_DIR)/wrapper_$*.v \
		COMPARE_REPORT=$(COMPARE_DIR)/model_$*.rpt \
		$(LAYPNR) -threads 4 -exit flow/compare_views.tcl > $(COMPARE_DIR)/model_$*.log 2>&1 \
		|| (tail -20 $(COMPARE_DIR)/model_$*.log; echo "FAIL: $*: the view's timing run ended with an error"; exit 1)
	python3 scripts/compare_views.py compare --corner $* --tolerance $(VIEWS_TOLERANCE) \
		--flat $(COMPARE_DIR)/flat_$*.rpt --model $(COMPARE_DIR)/model_$*.rpt $(addprefix --untimed ,$(VIEWS_UNTIMED)) \
		--table $(COMPARE_DIR)/ports_$*.csv > $(COMPARE_DIR)/compare_$*.log; \
		status=$$?; cat $(COMPARE_DIR)/compare_$*.log; exit $$status

# the comparison must fail with the FF view timed under the SS constraints, and where one report lacks a port
VIEWS_FAULT_DIR = $(VIEWS_WORK)/compare_fault
check-views-fault: $(VIEWS_DIR)/astern_cms_ff.lib $(VIEWS_DIR)/astern_cms_ss.sdc
	! $(MAKE) --no-print-directory check-views-ss COMPARE_VIEW=$(VIEWS_DIR)/astern_cms_ff.lib \
		COMPARE_DIR=$(VIEWS_FAULT_DIR) > $(VIEWS_WORK)/fault_views.log 2>&1
	grep -q "FAIL: ss: .* differs by" $(VIEWS_WORK)/fault_views.log
	awk '$$2 != "egr_valid" { if ($$1 == "PORTS") $$2--; print }' $(VIEWS_FAULT_DIR)/flat_ss.rpt \
		> $(VIEWS_FAULT_DIR)/flat_ss_short.rpt
	! python3 scripts/compare_views.py compare --corner ss --tolerance $(VIEWS_TOLERANCE) $(addprefix --untimed ,$(VIEWS_UNTIMED)) \
		--flat $(VIEWS_FAULT_DIR)/flat_ss.rpt --model $(VIEWS_FAULT_DIR)/flat_ss_short.rpt \
		> $(VIEWS_WORK)/fault_views_port.log 2>&1
	grep -q "FAIL: ss: port egr_valid is in the flat report and missing in the model report" \
		$(VIEWS_WORK)/fault_views_port.log
	@echo "the view comparison failed with the FF view under the SS constraints and on a report without egr_valid, as it must"
