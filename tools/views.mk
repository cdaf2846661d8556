# hand-off views of a routed layout; for a revision, for instance
# make views VIEWS_LAYOUT_DIR=build/eco/a/layout VIEWS_DIR=build/views/eco_a
VIEWS_LAYOUT_DIR ?= $(FLOW_DIR)/final
VIEWS_DIR ?= build/views/base
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS := ss tt ff
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/astern_cms_$(corner).spef)
VIEWS_LIB = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/astern_cms_$(corner).lib)
VIEWS_RUN = VIEWS_ODB=$(VIEWS_LAYOUT_DIR)/astern_cms.odb VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views
views: $(VIEWS_DIR)/astern_cms.gds $(VIEWS_DIR)/astern_cms.lef $(VIEWS_DIR)/astern_cms.v $(VIEWS_DIR)/astern_cms.sdc \
	$(VIEWS_LIB) $(VIEWS_SPEF)
	ls -l $^

$(VIEWS_DIR) $(VIEWS_WORK):
	mkdir -p $@

# layout and netlist as built
# the base flow writes its GDS with the final database
$(FLOW_DIR)/final/astern_cms.gds: $(FINAL_ODB) ;

$(VIEWS_DIR)/astern_cms.gds: $(VIEWS_LAYOUT_DIR)/astern_cms.gds | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/astern_cms.v: $(VIEWS_LAYOUT_DIR)/astern_cms.odb | $(VIEWS_DIR)
	cp $(VIEWS_LAYOUT_DIR)/astern_cms.v $@

# constraints
INTEGRATION_SDC := constraints/astern_cms.integration.sdc
$(VIEWS_DIR)/astern_cms.sdc: $(INTEGRATION_SDC) | $(VIEWS_DIR)
	cp $< $@

# abstract and parasitics
VIEWS_RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
$(VIEWS_DIR)/astern_cms.lef $(VIEWS_SPEF) &: $(VIEWS_LAYOUT_DIR)/astern_cms.odb flow/views.tcl | $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_RUN) VIEWS_CORNER=layout VIEWS_CORNERS="$(VIEWS_CORNERS)" RCX_RULES=$(VIEWS_RCX_RULES) \
		$(LAYPNR) -threads 4 -exit flow/views.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
		|| (tail -30 $(VIEWS_WORK)/layout.log; exit 1)

# timing views, one corner in each session
# their SDC is the integration SDC less set_driving_cell, whose cell OpenROAD's write_timing_model counts into every arc
$(VIEWS_WORK)/timing_views.sdc: $(INTEGRATION_SDC) | $(VIEWS_WORK)
	grep -v set_driving_cell $< > $@

VIEWS_LIBS_ss := $(call corner_libs,SS)
VIEWS_LIBS_tt := $(call corner_libs,TT)
VIEWS_LIBS_ff := $(call corner_libs,FF)
$(VIEWS_DIR)/astern_cms_%.lib: $(VIEWS_DIR)/astern_cms_%.spef $(VIEWS_WORK)/timing_views.sdc flow/views.tcl
	$(VIEWS_RUN) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/timing_views.sdc LIB_FILES="$(VIEWS_LIBS_$*)" \
		$(LAYPNR) -threads 4 -exit flow/views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| (tail -30 $(VIEWS_WORK)/timing_$*.log; exit 1)
