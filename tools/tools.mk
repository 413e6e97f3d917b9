# ============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ============================================================================

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTHESIZE   = gatesyn tools/synth.tcl
RUN_LAYOUT   = laypnr -threads $(THREADS) -exit
EQUIVALENCE  = eqcheck

# A new tool version reruns every stage.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the build folder's real path with its inputs in in/.
# Scan outputs leave both sides, and scan_en is held low in every job.

EQUIVALENCE_JOBS := func test_mode
equivalence_work  = $(realpath $(BUILD))/$*/equivalence

.PHONY: $(foreach level,$(LEVELS),eqcheck-$(level))
$(foreach level,$(LEVELS),$(eval eqcheck-$(level): equivalence-$(level)))

$(BUILD)/%/equivalence.stamp: $(BUILD)/%/3_place.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LIB_FILES)" \
	  $(BUILD)/$*/3_place.odb $(BUILD)/$*/synth.v $(RTL_FILES) tools/eqcheck/*.yaml flow/common/strip_ports.tcl

$(BUILD)/%/equivalence.pass: $(BUILD)/%/equivalence.stamp
	@rm -f $@
	rm -rf $(equivalence_work) && mkdir -p $(equivalence_work)/in
	gatesyn ref --top $* $(addprefix --lib ,$(LIB_FILES)) --ignore-assertions --remove-port scan_out \
	  -o $(equivalence_work)/in/ref.v --findings $(equivalence_work)/in/ref.found $(RTL_FILES) \
	  > $(equivalence_work)/ref.log 2>&1 || { tail -20 $(equivalence_work)/ref.log; exit 1; }
	STRIP_DB=$(BUILD)/$*/3_place.odb STRIP_PORTS=scan_out STRIP_NETLIST=$(equivalence_work)/in/net.v \
	  $(RUN_LAYOUT) flow/common/strip_ports.tcl \
	  > $(equivalence_work)/strip.log 2>&1 || { tail -20 $(equivalence_work)/strip.log; exit 1; }
	cp -r $(BUILD)/$*/synth_stages $(equivalence_work)/in/stages
	cp $(LIB_FILES) $(equivalence_work)/in/
	for job in $(EQUIVALENCE_JOBS); do \
	  sed -e 's/@TOP@/$*/' -e 's/@THREADS@/$(THREADS)/' \
	      -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'in/$(notdir $(lib))'))|" \
	      tools/eqcheck/$$job.yaml > $(equivalence_work)/$$job.yaml; \
	done
	cd $(equivalence_work) && for job in $(EQUIVALENCE_JOBS); do \
	  $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  tail -1 $$job.out; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Equivalence of the metal-only change
# ----------------------------------------------------------------------------

# The changed top's final netlist is proved against the synthesized netlist
# of the patched RTL, both without scan outputs, in both modes. The golden
# netlist goes through the reference writer only to lose its scan outputs.
# The partitions are compared at their pins, by their slow Liberty view.
METAL_EQUIVALENCE_JOBS := netlist_func netlist_test_mode
METAL_EQUIVALENCE_LIBS  = $(LIB_FILES) $(call block_libs,rap_top)

# metal_equivalence(folder, candidate database, verdict line file)
define metal_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top rap_top $(addprefix --lib ,$(METAL_EQUIVALENCE_LIBS)) --remove-port scan_out \
	  -o $(1)/in/golden.v --findings $(1)/in/golden.found $(BUILD)/rap_top_single/synth.v \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	STRIP_DB=$(2) STRIP_PORTS=scan_out STRIP_NETLIST=$(1)/in/net.v $(RUN_LAYOUT) flow/common/strip_ports.tcl \
	  > $(1)/strip.log 2>&1 || { tail -20 $(1)/strip.log; exit 1; }
	cp $(METAL_EQUIVALENCE_LIBS) $(1)/in/
	for job in $(METAL_EQUIVALENCE_JOBS); do \
	  sed -e 's/@TOP@/rap_top/' -e 's/@THREADS@/$(THREADS)/' -e "s/@JOB@/$$job/" \
	      -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(METAL_EQUIVALENCE_LIBS),'in/$(notdir $(lib))'))|" \
	      tools/eqcheck/$$job.yaml > $(1)/$$job.yaml; \
	done
	cd $(1) && for job in $(METAL_EQUIVALENCE_JOBS); do \
	  $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1; echo $$? > $$job.status; \
	  grep -h 'Verdict:' $$job.out | tail -1 | tee -a $(3); \
	done
endef

.PHONY: metal-equivalence test-metal-equivalence
metal-equivalence: $(BUILD)/rap_top_single/equivalence.pass

$(BUILD)/rap_top_single/equivalence.pass: $(BUILD)/rap_top_single/6_final.odb $(BUILD)/rap_top_single/synth.v \
                                         tools/eqcheck/netlist_func.yaml tools/eqcheck/netlist_test_mode.yaml
	@rm -f $@ $@.new
	$(call metal_equivalence,$(realpath $(BUILD))/rap_top_single/equivalence,$(BUILD)/rap_top_single/6_final.odb,$(abspath $@.new))
	@for job in $(METAL_EQUIVALENCE_JOBS); do \
	  [ "$$(cat $(BUILD)/rap_top_single/equivalence/$$job.status)" = 0 ] || exit 1; \
	done
	@mv $@.new $@

# The released top without the change must differ from the patched RTL, at
# outputs of the change's own cone only, with single_q left without a
# partner. Which differing output eqcheck reports first is not fixed from
# run to run (reg_rdata[1] in run 29, reg_rdata[0] later, since single set
# also clears enable), so any bit in the sequential fan-out of single_q in
# the patched netlist is taken. A run that does not finish fails.
METAL_CHANGE_REGISTER := u_registers.single_q

$(BUILD)/rap_top_single/change_cone.txt: $(BUILD)/rap_top_single/synth.v $(call block_libs,rap_top) scripts/change_cone.sh
	scripts/change_cone.sh rap_top $(BUILD)/rap_top_single/synth.v $(METAL_CHANGE_REGISTER) $@ $(METAL_EQUIVALENCE_LIBS)

test-metal-equivalence: $(BUILD)/rap_top_single/synth.v $(BUILD)/rap_top_eco/6_final.odb $(BUILD)/rap_top_single/change_cone.txt
	@rm -f $(BUILD)/rap_top_single/equivalence_release.txt
	$(call metal_equivalence,$(realpath $(BUILD))/rap_top_single/equivalence_release,$(BUILD)/rap_top_eco/6_final.odb,$(abspath $(BUILD))/rap_top_single/equivalence_release.txt)
	@tools/eqcheck/refused_in_cone.sh $(BUILD)/rap_top_single/equivalence_release netlist_func \
	  $(BUILD)/rap_top_single/change_cone.txt $(METAL_CHANGE_REGISTER)

# The verdict above on planted eqcheck outputs: differences at either read
# bit are taken, one outside the cone, an equivalent verdict, a run without
# a verdict and a matched register are refused.
.PHONY: test-metal-equivalence-verdict
test-metal-equivalence-verdict:
	tools/eqcheck/test_refused_in_cone.sh $(BUILD)/tests/metal_equivalence_verdict
