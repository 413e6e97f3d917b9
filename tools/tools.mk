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
