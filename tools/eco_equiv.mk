# equivalence of each revision's RTL with the base RTL, the revision's change held off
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
