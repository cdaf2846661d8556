# equivalence of RTL with RTL: each revision's with the RTL that it starts from, the revision's change held off, the
# base's with release 1.2's, and the low-power RTL with the frozen RTL
# Included by the Makefile after tools/eco.mk. The checker takes only a netlist as its candidate, so a netlist of
# synthesis stands in for the RTL that a revision starts from: it is proved against that RTL (link) and against the
# revision's RTL with the change held off (equiv), both as in the base proofs.
ECO_EQUIV_REVISIONS := a b lp_b lp_ab
ECO_EQUIV_THREADS := 4

# budgets
# A proof is bounded in the checker's steps, which repeat exactly at a pinned thread count, so that its verdict
# does not hang on the machine's speed. Its wall budget only stops a run that hangs. A step budget leaves out the
# search that finds the trace of a difference in the modes with free registers, so those fault cases have a wall
# budget alone, four times the proofs'. The proofs took 0.08 to 0.23 billion steps, and the slowest fault case
# needed more than 120 s (run R031).
ECO_EQUIV_WALL_S := 900
ECO_EQUIV_STEPS := 2000000000
ECO_EQUIV_FAULT_WALL_S := 3600
EQUIV_PROOF_BUDGET := budget_wall_s: $(ECO_EQUIV_WALL_S)\nbudget_steps: $(ECO_EQUIV_STEPS)
EQUIV_FAULT_BUDGET := budget_wall_s: $(ECO_EQUIV_FAULT_WALL_S)

# reset of the proofs that start from one, held for 16 ticks, since a longer reset sets no further register
EQUIV_RESET := reset: {core_rst_n: 0, ref_rst_n: 0}
EQUIV_RESET_CYCLES := 16

# revision a: the mirror flag held low, and free in the fault case
ECO_EQUIV_GOLDEN_a := patched.ref.v
ECO_EQUIV_HOLD_a := scan_en: 0, ing_mirror: 0
ECO_EQUIV_FAULT_GOLDEN_a := patched.ref.v
ECO_EQUIV_FAULT_HOLD_a := scan_en: 0

# revisions b and lp_b: in a copy of the patched RTL the STATUS read takes 0 in place of the overrun bit, and
# nothing else changes. Bit 0 of every result is still compared, so a pass also shows that the bit reaches the
# ports by no other path.
ECO_EQUIV_GOLDEN_b := masked.ref.v
ECO_EQUIV_HOLD_b := scan_en: 0
ECO_EQUIV_STATUS_READ := ADDRESS_STATUS: local_data = {7'd0, sweep_index, 15'd0, 1'b0};
ECO_EQUIV_PREPARE_b = $(call eco_equiv_mask,$(1),b)

# The fault case is a copy of the masked RTL whose STATUS read takes 1 in place of the overrun bit, as it reads
# after an overrun, proved from the reset. With the patched RTL the checker had to find an overrun, an EPOCH_LEN
# write and thirteen epochs without a sweep slot, which it found after 62 s on one machine and not in 648 s on
# another.
ECO_EQUIV_FAULT_GOLDEN_b := set_bit.ref.v
ECO_EQUIV_FAULT_HOLD_b := scan_en: 0
ECO_EQUIV_FAULT_RESET_b := $(EQUIV_RESET)
ECO_EQUIV_FAULT_POINT_b := egr_rdata[0]

# masked and set-bit copies of a revision's patched RTL in $(1): $(2) revision
eco_equiv_mask = rm -rf $(1)/masked $(1)/set_bit && mkdir -p $(1)/masked $(1)/set_bit && \
	cp -r $(ECO_BUILD)/$(2)/src/rtl $(1)/masked/ && \
	sed -i -e "s/15'd0, overrun_q}/15'd0, 1'b0}/" $(1)/masked/rtl/cms_regs.sv && \
	test "$$(diff -r $(ECO_BUILD)/$(2)/src/rtl $(1)/masked/rtl | grep -c '^[<>]')" = 2 && \
	grep -q -F "$(ECO_EQUIV_STATUS_READ)" $(1)/masked/rtl/cms_regs.sv && \
	$(call eco_equiv_ref,$(1),masked.ref.v,$(call eco_equiv_copy,$(1)/masked,$(2))) && \
	cp -r $(1)/masked/rtl $(1)/set_bit/ && \
	sed -i -e "s/15'd0, 1'b0}/15'd0, 1'b1}/" $(1)/set_bit/rtl/cms_regs.sv && \
	test "$$(diff -r $(1)/masked/rtl $(1)/set_bit/rtl | grep -c '^[<>]')" = 2 && \
	$(call eco_equiv_ref,$(1),set_bit.ref.v,$(call eco_equiv_copy,$(1)/set_bit,$(2)))

# a revision's RTL files in a copy of its rtl folder: $(1) folder that holds the copy, $(2) revision
eco_equiv_copy = $(patsubst $(ECO_BUILD)/$(2)/src/%,$(1)/%,$(call eco_rtl,$(2)))

# the stepping of the low-power part
# Its first stage starts from the low-power RTL, whose netlist of synthesis is the level's own, and its second from
# the first stage's patched RTL, whose netlist is the one that the second stage's layout starts from.
ECO_EQUIV_START_RTL_lp_b = $(LP_EQUIV_FILES)
ECO_EQUIV_START_NETLIST_lp_b := build/lp/synth/astern_cms.v
ECO_EQUIV_START_RTL_lp_ab = $(call eco_rtl,lp_b)
ECO_EQUIV_START_NETLIST_lp_ab := $(ECO_BUILD)/lp_b/synth/astern_cms.v
eco_equiv_start_rtl = $(call eco_setting,$(1),EQUIV_START_RTL,$(RTL_FILES))
eco_equiv_start_netlist = $(call eco_setting,$(1),EQUIV_START_NETLIST,$(SYNTH_NETLIST))

ifneq ($(FLOW_DIR),build/lp)
build/lp/synth/astern_cms.v: FORCE
	$(MAKE) --no-print-directory $(LP_VARIABLES) build/lp/synth/astern_cms.v
endif

# first stage: ECO (b) on the low-power RTL, masked as revision b
ECO_EQUIV_GOLDEN_lp_b := masked.ref.v
ECO_EQUIV_HOLD_lp_b := scan_en: 0
ECO_EQUIV_PREPARE_lp_b = $(call eco_equiv_mask,$(1),lp_b)

# The fault case is the patched RTL itself, so that the checker has to set the overrun bit through the sweeper's
# count of epoch advances before a STATUS read shows it. The checker finds that trace only under a wall budget, and
# takes several times as long for it on two threads as on four.
ECO_EQUIV_FAULT_GOLDEN_lp_b := patched.ref.v
ECO_EQUIV_FAULT_HOLD_lp_b := scan_en: 0
ECO_EQUIV_FAULT_POINT_lp_b := egr_rdata[0]

# second stage: ECO (a) on the first stage's RTL, the mirror flag held low with the overrun bit live, and free in
# the fault case
ECO_EQUIV_GOLDEN_lp_ab := patched.ref.v
ECO_EQUIV_HOLD_lp_ab := scan_en: 0, ing_mirror: 0
ECO_EQUIV_FAULT_GOLDEN_lp_ab := patched.ref.v
ECO_EQUIV_FAULT_HOLD_lp_ab := scan_en: 0

# A mirrored update runs as a query and writes no bank, so the first difference is at a bank macro's write pins
# in S7, two cycles ahead of the packet's result at the ports.
ECO_EQUIV_FAULT_PATTERN_lp_ab := Found difference for PO: g_row\[[0-9]+\]\.u_row\.g_bank\[[0-9]+\]\.u_bank\.u_macro\.w

# The mutants are copies of the second stage's RTL in which the sweeper's epoch_advance connection is dropped, as
# in a bad merge, or tied low, so that the overrun bit never sets. The reference reads the dropped connection as x.
ECO_EQUIV_SWEEP_ADVANCE := ^\( *\)\.epoch_advance(epoch_advance),$$
ECO_EQUIV_PREPARE_lp_ab = rm -rf $(1)/mutant $(1)/mutant_tied && mkdir -p $(1)/mutant $(1)/mutant_tied && \
	cp -r $(ECO_BUILD)/lp_ab/src/rtl $(1)/mutant/ && \
	sed -i -e '/$(ECO_EQUIV_SWEEP_ADVANCE)/d' $(1)/mutant/rtl/astern_cms.sv && \
	test "$$(diff -r $(ECO_BUILD)/lp_ab/src/rtl $(1)/mutant/rtl | grep -c '^[<>]')" = 1 && \
	$(call eco_equiv_ref,$(1),mutant.ref.v,$(call eco_equiv_copy,$(1)/mutant,lp_ab)) && \
	grep -q -x "undriven u_sweep.epoch_advance" $(1)/in/mutant.ref.v.findings && \
	cp -r $(ECO_BUILD)/lp_ab/src/rtl $(1)/mutant_tied/ && \
	sed -i -e "s/$(ECO_EQUIV_SWEEP_ADVANCE)/\1.epoch_advance(1'b0),/" $(1)/mutant_tied/rtl/astern_cms.sv && \
	test "$$(diff -r $(ECO_BUILD)/lp_ab/src/rtl $(1)/mutant_tied/rtl | grep -c '^[<>]')" = 2 && \
	$(call eco_equiv_ref,$(1),mutant_tied.ref.v,$(call eco_equiv_copy,$(1)/mutant_tied,lp_ab))
ECO_EQUIV_JOBS_lp_ab = \
	$(call eco_equiv_job,$(1),mutant,mutant.ref.v,$(ECO_EQUIV_HOLD_lp_ab),$(EQUIV_PROOF_BUDGET)) && \
	$(call eco_equiv_job,$(1),mutant_tied,mutant_tied.ref.v,$(ECO_EQUIV_HOLD_lp_ab),$(EQUIV_PROOF_BUDGET)) && \
	$(call eco_equiv_job,$(1),mutant_tied_search,mutant_tied.ref.v,$(ECO_EQUIV_HOLD_lp_ab),$(EQUIV_FAULT_BUDGET))

# reference in $(1)/in: $(2) file, $(3) sources
eco_equiv_ref = $(GATESYN) ref --top astern_cms $(addprefix --lib ,$(LAYOUT_LIBS)) \
	--findings $(1)/in/$(2).findings -o $(1)/in/$(2) $(3) > $(1)/$(2).log 2>&1 || (tail -20 $(1)/$(2).log; exit 1)

# job from the base job: $(1) folder, $(2) name, $(3) golden, $(4) held inputs, $(5) budget
eco_equiv_job = sed -e "s|in/astern_cms.ref.v|in/$(3)|g; s|in/astern_cms.placed.v|in/base.synth.v|" \
	-e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" \
	-e "s|^constants:.*|constants: {$(4)}|; s|eqcheck.json|$(2).json|; s|eqcheck.log|$(2).log|" \
	-e "s|^threads:.*|threads: $(ECO_EQUIV_THREADS)|; s|^budget_wall_s:.*|$(5)|" \
	tools/eqcheck.yaml > $(1)/$(2).yaml

# one run, in the real folder as the checker wants: verdict, exit code, time, and from the report the steps, the
# threads and the frame of a difference
eco_equiv_run = cd $$(realpath $(1)) || exit 1; rm -f $(2).json; start=$$(date +%s); $(EQCHECK) --config $(2).yaml > $(2).run.log 2>&1; \
	status=$$?; grep -h "Verdict:" $(2).run.log | tail -1 | sed 's/^.*\] Verdict:/$(2): verdict:/'; \
	echo "$(2): eqcheck exit $$status in $$(( $$(date +%s) - start )) s"; \
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); used = report['resources']; \
		print(f'$(2): {used.get(\"steps\", \"uncounted\")} steps, {used[\"hardware_threads\"]} threads; {report[\"why\"]}')" \
		$(2).json 2> /dev/null || echo "$(2): no report"

# a fault case on another thread count, for instance make eco-equiv-fault-lp_b ECO_EQUIV_FAULT_THREADS=2; the
# checker found no trace on one
ECO_EQUIV_FAULT_THREADS := $(ECO_EQUIV_THREADS)

.PRECIOUS: $(ECO_BUILD)/%/equiv/inputs.stamp
$(ECO_BUILD)/%/equiv/inputs.stamp: $(ECO_BUILD)/%/src.stamp $$(call eco_equiv_start_netlist,$$*) tools/eqcheck.yaml \
		tools/eco_equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call eco_equiv_ref,$(@D),base.ref.v,$(call eco_equiv_start_rtl,$*))
	$(call eco_equiv_ref,$(@D),patched.ref.v,$(call eco_rtl,$*))
	$(call ECO_EQUIV_PREPARE_$*,$(@D))
	cp -l $(call eco_equiv_start_netlist,$*) $(@D)/in/base.synth.v
	cp -rl $(dir $(call eco_equiv_start_netlist,$*))stages $(@D)/in/stages
	$(call eco_equiv_job,$(@D),link,base.ref.v,scan_en: 0,$(EQUIV_PROOF_BUDGET))
	$(call eco_equiv_job,$(@D),equiv,$(ECO_EQUIV_GOLDEN_$*),$(ECO_EQUIV_HOLD_$*),$(EQUIV_PROOF_BUDGET))
	$(call eco_equiv_job,$(@D),fault,$(ECO_EQUIV_FAULT_GOLDEN_$*),$(ECO_EQUIV_FAULT_HOLD_$*),$(EQUIV_FAULT_BUDGET))
	$(if $(ECO_EQUIV_FAULT_RESET_$*),sed -i -e '$$a $(ECO_EQUIV_FAULT_RESET_$*)' \
		-e '$$a reset_cycles: $(EQUIV_RESET_CYCLES)' $(@D)/fault.yaml)
	$(call ECO_EQUIV_JOBS_$*,$(@D))
	touch $@

.PHONY: $(addprefix eco-equiv-,$(ECO_EQUIV_REVISIONS)) $(addprefix eco-equiv-fault-,$(ECO_EQUIV_REVISIONS))
$(addprefix eco-equiv-,$(ECO_EQUIV_REVISIONS)): eco-equiv-%: $(ECO_BUILD)/%/equiv/inputs.stamp eco-equiv-fault-%
	$(call eco_equiv_run,$(ECO_BUILD)/$*/equiv,link); exit $$status
	$(call eco_equiv_run,$(ECO_BUILD)/$*/equiv,equiv); exit $$status

# the revision's change in force must differ from the RTL that it starts from
$(addprefix eco-equiv-fault-,$(ECO_EQUIV_REVISIONS)): eco-equiv-fault-%: $(ECO_BUILD)/%/equiv/inputs.stamp
	test $(ECO_EQUIV_FAULT_THREADS) -ge 2
	sed -i -e "s/^threads:.*/threads: $(ECO_EQUIV_FAULT_THREADS)/" $(ECO_BUILD)/$*/equiv/fault.yaml
	$(call eco_equiv_run,$(ECO_BUILD)/$*/equiv,fault); test $$status = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_BUILD)/$*/equiv/fault.run.log
	$(if $(ECO_EQUIV_FAULT_POINT_$*),grep -q -F "Found difference for PO: $(ECO_EQUIV_FAULT_POINT_$*) " \
		$(ECO_BUILD)/$*/equiv/fault.run.log)
	$(if $(ECO_EQUIV_FAULT_PATTERN_$*),grep -q -E "$(ECO_EQUIV_FAULT_PATTERN_$*)" $(ECO_BUILD)/$*/equiv/fault.run.log)
	@echo "revision $*: the check failed with the change in force, as it must"

# The second stage's proof must not pass on either mutant. Under its step budget the checker finds no trace of the
# overrun, so the difference is shown on the tied mutant with a wall budget alone, as for a fault case.
.PHONY: eco-equiv-mutant-lp_ab
eco-equiv-mutant-lp_ab: $(ECO_BUILD)/lp_ab/equiv/inputs.stamp
	test $(ECO_EQUIV_FAULT_THREADS) -ge 2
	$(call eco_equiv_run,$(ECO_BUILD)/lp_ab/equiv,mutant); test $$status = 1 -o $$status = 2
	$(call eco_equiv_run,$(ECO_BUILD)/lp_ab/equiv,mutant_tied); test $$status = 1 -o $$status = 2
	sed -i -e "s/^threads:.*/threads: $(ECO_EQUIV_FAULT_THREADS)/" $(ECO_BUILD)/lp_ab/equiv/mutant_tied_search.yaml
	$(call eco_equiv_run,$(ECO_BUILD)/lp_ab/equiv,mutant_tied_search); test $$status = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(ECO_BUILD)/lp_ab/equiv/mutant_tied_search.run.log
	grep -q -F "Found difference for PO: egr_rdata[0] " $(ECO_BUILD)/lp_ab/equiv/mutant_tied_search.run.log
	@echo "revision lp_ab: the proof failed on the sweeper without its epoch advances, as it must"

# the base RTL at six rows against the RTL of release 1.2, taken from git
# The base netlist of synthesis stands in for both RTLs here too. Both proofs run in mode twoway, where each design
# follows the other from a reset, so that together they show the two RTLs equal. No input is held.
ROWS_EQUIV_RELEASE := 15857b6
ROWS_EQUIV_DIR := $(FLOW_DIR)/rows_equiv

# job in mode twoway: $(1) folder, $(2) name, $(3) golden, $(4) budget
rows_equiv_job = $(call eco_equiv_job,$(1),$(2),$(3),,$(4)) && sed -i -e 's/^mode:.*/mode: twoway/' \
	-e '$$a $(EQUIV_RESET)' -e '$$a reset_cycles: $(EQUIV_RESET_CYCLES)' $(1)/$(2).yaml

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
	$(call rows_equiv_job,$(@D),release,release.ref.v,$(EQUIV_PROOF_BUDGET))
	$(call rows_equiv_job,$(@D),current,current.ref.v,$(EQUIV_PROOF_BUDGET))
	$(call rows_equiv_job,$(@D),five_rows,five_rows.ref.v,$(EQUIV_FAULT_BUDGET))
	$(call rows_equiv_job,$(@D),threshold_reset,threshold_reset.ref.v,$(EQUIV_FAULT_BUDGET))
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

# the low-power RTL against the frozen RTL
# Each RTL is proved against its own netlist of synthesis in mode twoway, as above, and the two netlists are proved
# equal register by register with their clock gates read as enables. A matrix word loads only while its gate is
# enabled, and then both netlists give it the same data, so the register proof decides the change. Proofs of one
# configuration's RTL against the other's netlist in mode twoway gave no answer in 900 s, since the checker then
# compares the words' data pins whatever the gates do (run R031). The netlists are synthesized here with the
# level's script and options, so that no other build folder is written.
LP_EQUIV_DIR := build/lp/lp_equiv
lp_equiv_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
LP_EQUIV_FROZEN_FILES := $(call lp_equiv_files,design.json)
LP_EQUIV_FILES := $(call lp_equiv_files,design_lp.json)
# With scan_en high every clock gate is open and the words load their data pins on each edge, where the two
# netlists differ. The layout's scan flops then take their scan input, so the register proof holds scan_en low.
LP_EQUIV_HOLD := scan_en: 0
LP_EQUIV_REGISTERS := mode: strict\nregisters: paired\nclock_gates: as_enables
LP_EQUIV_TWOWAY := mode: twoway\n$(EQUIV_RESET)\nreset_cycles: $(EQUIV_RESET_CYCLES)
LP_EQUIV_THRESHOLD_DATA := threshold_q <= write_data\[COUNT_BITS-1:0\];

# netlist of synthesis in $(LP_EQUIV_DIR)/synth: $(1) name, $(2) sources
lp_equiv_synth = mkdir -p $(LP_EQUIV_DIR)/synth/$(1) && DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	$(GATESYN) tools/synth.tcl $(LP_EQUIV_DIR)/synth/$(1) $(FUNC_SDC) $(2) > $(LP_EQUIV_DIR)/synth/$(1).log 2>&1 \
	|| (tail -30 $(LP_EQUIV_DIR)/synth/$(1).log; exit 1)

# job: $(1) name, $(2) golden, $(3) candidate, $(4) hints, $(5) held inputs, $(6) kind of proof; every design has
# the same macros as boxes
lp_equiv_job = sed -e "s|'in/astern_cms.ref.v',|'$(2)',|; s|in/astern_cms.placed.v|$(3)|" \
	-e "s|in/astern_cms.ref.v.boxes|in/frozen.ref.v.boxes|g" \
	-e "s|LIBERTY_FILES|[$(shell echo $(LAYOUT_LIBS) | sed 's/ /, /g')]|" \
	-e "s|^hints:.*|hints: [$(4)]|; s|^constants:.*|constants: {$(5)}|; s|^mode:.*|$(6)|" \
	-e "s|eqcheck.json|$(1).json|; s|eqcheck.log|$(1).log|" \
	-e "s|^threads:.*|threads: $(ECO_EQUIV_THREADS)|; s|^budget_wall_s:.*|$(EQUIV_PROOF_BUDGET)|" \
	tools/eqcheck.yaml > $(LP_EQUIV_DIR)/$(1).yaml
lp_equiv_link_job = $(call lp_equiv_job,$(1),in/$(1).ref.v,synth/$(1)/astern_cms.v,'synth/$(1)/stages',,$(LP_EQUIV_TWOWAY))
lp_equiv_register_job = $(call lp_equiv_job,$(1),synth/$(2)/astern_cms.v,synth/$(3)/astern_cms.v,,$(LP_EQUIV_HOLD),$(LP_EQUIV_REGISTERS))

$(LP_EQUIV_DIR)/inputs.stamp: $(LP_EQUIV_FROZEN_FILES) $(LP_EQUIV_FILES) tools/synth.tcl $(FUNC_SDC) $(SDC_PROCEDURES) \
		tools/eqcheck.yaml tools/eco_equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in $(@D)/fault
	$(call eco_equiv_ref,$(@D),frozen.ref.v,$(LP_EQUIV_FROZEN_FILES))
	$(call eco_equiv_ref,$(@D),lowpower.ref.v,$(LP_EQUIV_FILES))
	cp -r rtl $(@D)/fault/
	sed -i -e "s/$(LP_EQUIV_THRESHOLD_DATA)/threshold_q <= write_data[COUNT_BITS-1:0] \& {COUNT_BITS{hash_write}};/" \
		$(@D)/fault/rtl/cms_regs.sv
	test "$$(diff -r rtl $(@D)/fault/rtl | grep -c '^[<>]')" = 2
	$(call eco_equiv_ref,$(@D),fault.ref.v,$(addprefix $(@D)/fault/,$(LP_EQUIV_FILES)))
	$(call lp_equiv_synth,frozen,$(LP_EQUIV_FROZEN_FILES))
	$(call lp_equiv_synth,lowpower,$(LP_EQUIV_FILES))
	$(call lp_equiv_synth,fault,$(addprefix $(@D)/fault/,$(LP_EQUIV_FILES)))
	$(call lp_equiv_link_job,frozen)
	$(call lp_equiv_link_job,lowpower)
	$(call lp_equiv_register_job,registers,frozen,lowpower)
	$(call lp_equiv_link_job,fault)
	$(call lp_equiv_register_job,fault_registers,frozen,fault)
	$(call lp_equiv_register_job,fault_lowpower,lowpower,fault)
	touch $@

.PHONY: check-lp-equiv check-lp-equiv-fault
check-lp-equiv: $(LP_EQUIV_DIR)/inputs.stamp check-lp-equiv-fault
	$(call eco_equiv_run,$(LP_EQUIV_DIR),frozen); exit $$status
	$(call eco_equiv_run,$(LP_EQUIV_DIR),lowpower); exit $$status
	$(call eco_equiv_run,$(LP_EQUIV_DIR),registers); exit $$status
	@echo "the low-power RTL is equal to the frozen RTL"

# A copy of the low-power RTL whose threshold data is gated by the matrix strobe too, proved against its netlist as
# the low-power RTL is. The register proof of that netlist against the frozen one must not pass, and must name the
# 17 data pins of the threshold as the points that differ. It gives no verdict there, because the gated words'
# registers carry other names in the two syntheses, and the checker calls a difference only with every register
# paired by name. Against the low-power netlist, whose names it shares, it must find the difference at those pins
# alone.
check-lp-equiv-fault: $(LP_EQUIV_DIR)/inputs.stamp
	$(call eco_equiv_run,$(LP_EQUIV_DIR),fault); exit $$status
	$(call eco_equiv_run,$(LP_EQUIV_DIR),fault_registers); test $$status != 0
	grep -q -F "points that differ, with registers paired by name or behaviour (17): u_regs.threshold_q[0]" \
		$(LP_EQUIV_DIR)/fault_registers.run.log
	$(call eco_equiv_run,$(LP_EQUIV_DIR),fault_lowpower); test $$status = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(LP_EQUIV_DIR)/fault_lowpower.run.log
	grep -q "Found difference for PO: u_regs.threshold_q\[" $(LP_EQUIV_DIR)/fault_lowpower.run.log
	! grep "Found difference for PO:" $(LP_EQUIV_DIR)/fault_lowpower.run.log | grep -v "PO: u_regs.threshold_q\["
	@echo "the proof failed on the threshold's data gated by the matrix strobe, as it must"
