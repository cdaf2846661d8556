# equivalence of RTL with RTL: each revision's with the base's, the revision's change held off, and the base's
# with release 1.2's
# Included by the Makefile after tools/eco.mk. The checker takes only a netlist as its candidate, so the base
# netlist of synthesis stands in for the base RTL: it is proved against the base RTL (link) and against the
# revision's RTL with the change held off (equiv), both as in the base proofs.
ECO_EQUIV_REVISIONS := a b
ECO_EQUIV_THREADS := 4
ECO_EQUIV_WALL_S := 900

# revision a: the mirror flag held low
ECO_EQUIV_GOLDEN_a := patched.ref.v
ECO_EQUIV_HOLD_a := scan_en: 0, ing_mirror: 0
ECO_EQUIV_FAULT_HOLD_a := scan_en: 0

# revision b: in a copy of the patched RTL the STATUS read takes 0 in place of the overrun bit, and nothing else
# changes. Bit 0 of every result is still compared, so a pass also shows that the bit reaches the ports by no
# other path.
ECO_EQUIV_GOLDEN_b := masked.ref.v
ECO_EQUIV_HOLD_b := scan_en: 0
ECO_EQUIV_FAULT_HOLD_b := scan_en: 0
ECO_EQUIV_STATUS_READ := ADDRESS_STATUS: local_data = {7'd0, sweep_index, 15'd0, 1'b0};
ECO_EQUIV_PREPARE_b = rm -rf $(1)/masked && mkdir -p $(1)/masked && cp -r $(ECO_BUILD)/b/src/rtl $(1)/masked/ && \
	sed -i -e "s/15'd0, overrun_q}/15'd0, 1'b0}/" $(1)/masked/rtl/cms_regs.sv && \
	test "$$(diff -r $(ECO_BUILD)/b/src/rtl $(1)/masked/rtl | grep -c '^[<>]')" = 2 && \
	grep -q -F "$(ECO_EQUIV_STATUS_READ)" $(1)/masked/rtl/cms_regs.sv && \
	$(call eco_equiv_ref,$(1),masked.ref.v,$(addprefix $(1)/masked/,$(RTL_FILES)))

# reference in $(1)/in: $(2) file, $(3) sources
eco_equiv_ref = $(GATESYN) ref --top astern_cms $(addprefix --lib ,$(LAYOUT_LIBS)) \
	--findings $(1)/in/$(2).findings -o $(1)/in/$(2) $(3) > $(1)/$(2).log 2>&1 || (tail -20 $(1)/$(2).log; exit 1)

# job from the base job: $(1) folder, $(2) name, $(3) golden, $(4) held inputs
eco_equiv_job = sed -e "s|in/astern_cms.ref.v|in/$(3)|g; s|in/astern_cms.placed.v|in/base.synth.v|" \
	-e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" \
	-e "s|^constants:.*|constants: {$(4)}|; s|eqcheck.json|$(2).json|; s|eqcheck.log|$(2).log|" \
	-e "s|^threads:.*|threads: $(ECO_EQUIV_THREADS)|; s|^budget_wall_s:.*|budget_wall_s: $(ECO_EQUIV_WALL_S)|" \
	tools/eqcheck.yaml > $(1)/$(2).yaml

# one run, in the real folder as the checker wants: verdict, exit code and time
eco_equiv_run = cd $$(realpath $(1)) || exit 1; start=$$(date +%s); $(EQCHECK) --config $(2).yaml > $(2).run.log 2>&1; \
	status=$$?; grep -h "Verdict:" $(2).run.log | tail -1 | sed 's/^.*\] Verdict:/$(2): verdict:/'; \
	echo "$(2): eqcheck exit $$status in $$(( $$(date +%s) - start )) s"

.PRECIOUS: $(ECO_BUILD)/%/equiv/inputs.stamp
$(ECO_BUILD)/%/equiv/inputs.stamp: $(ECO_BUILD)/%/src.stamp $(SYNTH_NETLIST) tools/eqcheck.yaml tools/eco_equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call eco_equiv_ref,$(@D),base.ref.v,$(RTL_FILES))
	$(call eco_equiv_ref,$(@D),patched.ref.v,$(addprefix $(ECO_BUILD)/$*/src/,$(RTL_FILES)))
	$(call ECO_EQUIV_PREPARE_$*,$(@D))
	cp -l $(SYNTH_NETLIST) $(@D)/in/base.synth.v
	cp -rl $(FLOW_DIR)/synth/stages $(@D)/in/stages
	$(call eco_equiv_job,$(@D),link,base.ref.v,scan_en: 0)
	$(call eco_equiv_job,$(@D),equiv,$(ECO_EQUIV_GOLDEN_$*),$(ECO_EQUIV_HOLD_$*))
	$(call eco_equiv_job,$(@D),fault,patched.ref.v,$(ECO_EQUIV_FAULT_HOLD_$*))
	touch $@

.PHONY: $(addprefix eco-equiv-,$(ECO_EQUIV_REVISIONS)) $(addprefix eco-equiv-fault-,$(ECO_EQUIV_REVISIONS))
$(addprefix eco-equiv-,$(ECO_EQUIV_REVISIONS)): eco-equiv-%: $(ECO_BUILD)/%/equiv/inputs.stamp eco-equiv-fault-%
	$(call eco_equiv_run,$(ECO_BUILD)/$*/equiv,link); exit $$status
	$(call eco_equiv_run,$(ECO_BUILD)/$*/equiv,equiv); exit $$status

# the patched RTL with its change in force must differ from the base
$(addprefix eco-equiv-fault-,$(ECO_EQUIV_REVISIONS)): eco-equiv-fault-%: $(ECO_BUILD)/%/equiv/inputs.stamp
	$(call eco_equiv_run,$(ECO_BUILD)/$*/equiv,fault); test $$status = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_BUILD)/$*/equiv/fault.run.log
	@echo "revision $*: the check failed with the change in force, as it must"

# the base RTL at six rows against the RTL of release 1.2, taken from git
# The base netlist of synthesis stands in for both RTLs here too. Both proofs run in mode twoway, where each design
# follows the other from a reset, so that together they show the two RTLs equal. No input is held.
ROWS_EQUIV_RELEASE := 15857b6
ROWS_EQUIV_DIR := $(FLOW_DIR)/rows_equiv
ROWS_EQUIV_RESET := reset: {core_rst_n: 0, ref_rst_n: 0}
# held for 16 ticks, since a longer reset sets no further register
ROWS_EQUIV_RESET_CYCLES := 16

# job in mode twoway: $(1) folder, $(2) name, $(3) golden
rows_equiv_job = $(call eco_equiv_job,$(1),$(2),$(3),) && sed -i -e 's/^mode:.*/mode: twoway/' \
	-e '$$a $(ROWS_EQUIV_RESET)' -e '$$a reset_cycles: $(ROWS_EQUIV_RESET_CYCLES)' $(1)/$(2).yaml

# reference of a copy of the RTL with one line changed: $(1) name, $(2) file, $(3) text as it is, $(4) as it becomes
rows_equiv_fault_ref = rm -rf $(ROWS_EQUIV_DIR)/$(1) && mkdir -p $(ROWS_EQUIV_DIR)/$(1) && cp -r rtl $(ROWS_EQUIV_DIR)/$(1)/ \
	&& sed -i -e "s/$(3)/$(4)/" $(ROWS_EQUIV_DIR)/$(1)/$(2) \
	&& test "$$(diff -r rtl $(ROWS_EQUIV_DIR)/$(1)/rtl | grep -c '^[<>]')" = 2 \
	&& $(call eco_equiv_ref,$(ROWS_EQUIV_DIR),$(1).ref.v,$(addprefix $(ROWS_EQUIV_DIR)/$(1)/,$(RTL_FILES)))

$(ROWS_EQUIV_DIR)/inputs.stamp: $(RTL_FILES) $(SYNTH_NETLIST) tools/eqcheck.yaml tools/eco_equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in $(@D)/release
	set -o pipefail; git archive $(ROWS_EQUIV_RELEASE) rtl design.json | tar -x -C $(@D)/release
	release=$$(python3 -c "import json; print(' '.join('$(@D)/release/' + name \
		for name in json.load(open('$(@D)/release/design.json'))['files']))") \
		&& $(call eco_equiv_ref,$(@D),release.ref.v,$$release)
	$(call eco_equiv_ref,$(@D),current.ref.v,$(RTL_FILES))
	$(call rows_equiv_fault_ref,five_rows,rtl/cms_config_pkg.sv,NUM_ROWS = 6;,NUM_ROWS = 5;)
	$(call rows_equiv_fault_ref,threshold_reset,rtl/cms_pkg.sv,THRESHOLD_RESET = 17'h1FFFF;,THRESHOLD_RESET = 17'h1FFFE;)
	cp -l $(SYNTH_NETLIST) $(@D)/in/base.synth.v
	cp -rl $(FLOW_DIR)/synth/stages $(@D)/in/stages
	$(call rows_equiv_job,$(@D),release,release.ref.v)
	$(call rows_equiv_job,$(@D),current,current.ref.v)
	$(call rows_equiv_job,$(@D),five_rows,five_rows.ref.v)
	$(call rows_equiv_job,$(@D),threshold_reset,threshold_reset.ref.v)
	touch $@

.PHONY: check-rows-equiv check-rows-equiv-fault
check-rows-equiv: $(ROWS_EQUIV_DIR)/inputs.stamp check-rows-equiv-fault
	$(call eco_equiv_run,$(ROWS_EQUIV_DIR),release); exit $$status
	$(call eco_equiv_run,$(ROWS_EQUIV_DIR),current); exit $$status
	@echo "the base RTL at six rows is equal to the RTL of release 1.2 (commit $(ROWS_EQUIV_RELEASE))"

# at five rows the checker finds no partner for the sixth row's macros and gives no answer, and with one reset
# value changed it finds the difference
check-rows-equiv-fault: $(ROWS_EQUIV_DIR)/inputs.stamp
	$(call eco_equiv_run,$(ROWS_EQUIV_DIR),five_rows); test $$status = 2
	grep -q "Verdict: INCONCLUSIVE (exit 2): unmatched-free-variables box g_row\[5\]\..* has no partner" \
		$(ROWS_EQUIV_DIR)/five_rows.run.log
	$(call eco_equiv_run,$(ROWS_EQUIV_DIR),threshold_reset); test $$status = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ROWS_EQUIV_DIR)/threshold_reset.run.log
	grep -q "Found difference for PO: egr_rdata" $(ROWS_EQUIV_DIR)/threshold_reset.run.log
	@echo "the proof failed on the RTL at five rows and on a changed reset value of the threshold, as it must"
