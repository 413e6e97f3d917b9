# ============================================================================
# budgets.mk : partition port budgets measured on the routed top
# ============================================================================

# Included by the Makefile after scripts/checks.mk, whose timer command,
# instances and sign-off corner names it uses.

BUDGETS        := $(BUILD)/budgets
BUDGET_LEVEL   := rap_top
BUDGET_BLOCK   := rap_group
BUDGET_MODES   := func shift
BUDGET_CORNERS := slow fast
BUDGET_STAGE   := 6_final

# The top's build folder and sign-off run measured: the release's top by
# default, an ECO's changed top where its makefile names it. The top keeps
# its level's name and constraints either way.
BUDGET_TOP_BUILD ?= $(BUDGET_LEVEL)
budget_build = $(if $(filter $(BUDGET_LEVEL),$(1)),$(BUDGET_TOP_BUILD),$(1))

# Constraints of both levels, by level and mode
BUDGET_CONSTRAINTS := constraints

# The parasitics that sign-off extracted in each level's last whole run;
# BUDGET_SPEF_<level>_<corner> names another file.
budget_spef = $(or $(BUDGET_SPEF_$(1)_$(2)),$(BUILD)/signoff/$(call budget_build,$(1))/parasitics/$(SIGNOFF_SPEF_$(2)).spef)

budget_levels  = $(BUDGET_LEVEL) $(BUDGET_BLOCK)
budget_sdcs    = $(foreach level,$(budget_levels),$(wildcard $(BUDGET_CONSTRAINTS)/$(level)/*.sdc))
budget_inputs  = $(BUILD)/$(BUDGET_TOP_BUILD)/$(BUDGET_STAGE).odb \
                 $(foreach level,$(budget_levels),$(BUILD)/$(call budget_build,$(level))/$(BUDGET_STAGE).v) \
                 $(foreach level,$(budget_levels),$(foreach corner,$(BUDGET_CORNERS),$(call budget_spef,$(level),$(corner)))) \
                 $(foreach corner,$(BUDGET_CORNERS),$(call corner_libs,$(corner))) \
                 $(budget_sdcs) /opt/signoff/sdc.tcl scripts/budgets.tcl scripts/budgets.mk scripts/timing_design.tcl

# budget_env(level, corner, mode): the level read with its blocks, flat
budget_env = TIMING_TOP=$(1) TIMING_BLOCK="$(BLOCKS_$(1))" \
  TIMING_INSTANCES="$(foreach block,$(BLOCKS_$(1)),$(INSTANCES_$(block)))" \
  TIMING_CORNER=$(2) LIB_FILES="$(call corner_libs,$(2))" \
  TIMING_TOP_NETLIST=$(BUILD)/$(call budget_build,$(1))/$(BUDGET_STAGE).v TIMING_TOP_SPEF=$(call budget_spef,$(1),$(2)) \
  TIMING_BLOCK_NETLIST="$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(BUDGET_STAGE).v)" \
  TIMING_BLOCK_SPEF="$(foreach block,$(BLOCKS_$(1)),$(call budget_spef,$(block),$(2)))" \
  TIMING_PROPAGATED=1 TIMING_SDC=$(BUDGET_CONSTRAINTS)/$(1)/$(3).sdc BUDGET_MODE=$(3)

budget_mode   = $(word 1,$(subst _, ,$(1)))
budget_corner = $(word 2,$(subst _, ,$(1)))

# budget_run(step, log, settings): one session of the timer; a failure shows
# the script's verdict and the timer's errors
budget_run = BUDGET_STEP=$(1) $(3) timeout $(CHECK_TIME_LIMIT) $(RUN_CHECK_LAYOUT) scripts/budgets.tcl > $(2) 2>&1 \
  || { grep -E 'BUDGETS FAIL|ERROR|Error' $(2) | tail -5; echo "budgets: $(1) failed, see $(2)"; exit 1; }

BUDGET_DATA := $(BUDGETS)/layout.txt \
  $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(BUDGETS)/top_$(mode)_$(corner).txt \
    $(BUDGETS)/partition_$(mode)_$(corner).txt))

BUDGET_TABLES := $(BUDGETS)/budgets.txt $(BUDGETS)/budgets.csv $(BUDGETS)/budgets_pins.csv $(BUDGETS)/pins_verdict.txt

.PHONY: budgets test-budgets-check

# Every call reads the verdict, and a load or slew beyond the partition's,
# or either side short of a budget, fails it.
budgets: $(BUDGET_TABLES)
	@sed -e 's/^/budgets: /' $(BUDGETS)/pins_verdict.txt
	@grep -q '^PASS loads and slews' $(BUDGETS)/pins_verdict.txt && ! grep -qv '^PASS' $(BUDGETS)/pins_verdict.txt

# A partition load below the top's, and a budget shorter than the top's
# side, must each fail the check.
test-budgets-check:
	tests/budgets_check_fails.sh
	tests/budget_short_fails.sh

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Every input must be there, and a change of content reruns every session.
$(BUDGETS)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@missing=0; for file in $(budget_inputs); do \
	  [ -s $$file ] || { echo "budgets: missing input $$file"; missing=1; }; done; [ $$missing = 0 ]
	@scripts/stamp.sh $@ "$(BUDGET_MODES) $(BUDGET_CORNERS) $(BUDGET_STAGE)" $(budget_inputs)

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

$(BUDGETS)/layout.txt: $(BUDGETS)/inputs.stamp
	@rm -f $@
	@$(call budget_run,layout,$(BUDGETS)/layout.log,BUDGET_TOP_DB=$(BUILD)/$(BUDGET_TOP_BUILD)/$(BUDGET_STAGE).odb BUDGET_DATA=$@)
	@tail -1 $(BUDGETS)/layout.log

$(BUDGETS)/top_%.txt: $(BUDGETS)/inputs.stamp
	@rm -f $@
	@$(call budget_run,top,$(BUDGETS)/top_$*.log,$(call budget_env,$(BUDGET_LEVEL),$(call budget_corner,$*),$(call budget_mode,$*)) BUDGET_DATA=$@)
	@tail -1 $(BUDGETS)/top_$*.log

$(BUDGETS)/partition_%.txt: $(BUDGETS)/inputs.stamp
	@rm -f $@
	@$(call budget_run,partition,$(BUDGETS)/partition_$*.log,$(call budget_env,$(BUDGET_BLOCK),$(call budget_corner,$*),$(call budget_mode,$*)) BUDGET_DATA=$@)
	@tail -1 $(BUDGETS)/partition_$*.log

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# The run is named by the commit of the sources, marked when the scripts or
# constraints differ from it or the constraints come from another folder.
$(BUDGET_TABLES) &: $(BUDGET_DATA)
	@rm -f $(BUDGET_TABLES)
	@run="make budgets, commit $$(git rev-parse --short HEAD)$(if $(filter-out $(BUDGET_LEVEL),$(BUDGET_TOP_BUILD)),$(comma) top $(BUDGET_TOP_BUILD))"; \
	  [ -z "$$(git status --porcelain -- scripts constraints)" ] || run="$$run with local changes to scripts or constraints"; \
	  [ "$(BUDGET_CONSTRAINTS)" = constraints ] || run="$$run, constraints from $(BUDGET_CONSTRAINTS)"; \
	  inputs="$$(tail -n +2 $(BUDGETS)/inputs.stamp | sed -e 's/^\([0-9a-f]\{12\}\)[0-9a-f]* */\1 /')"; \
	  $(call budget_run,table,$(BUDGETS)/table.log,BUDGET_FOLDER=$(BUDGETS) BUDGET_MODES="$(BUDGET_MODES)" \
	    BUDGET_CORNERS="$(BUDGET_CORNERS)" BUDGET_TEXT=$(BUDGETS)/budgets.txt BUDGET_CSV=$(BUDGETS)/budgets.csv \
	    BUDGET_PINS_CSV=$(BUDGETS)/budgets_pins.csv BUDGET_VERDICT=$(BUDGETS)/pins_verdict.txt \
	    BUDGET_RUN="$$run" BUDGET_INPUTS="$$inputs")
	@tail -4 $(BUDGETS)/table.log

# ----------------------------------------------------------------------------
# Budgets document
# ----------------------------------------------------------------------------

# The document's measured tables and figures, written from a folder of make
# budgets (by default this one) and named by the run record that made it.
BUDGETS_DOC_FROM ?= $(BUDGETS)

.PHONY: budgets-doc
budgets-doc:
	@test -n "$(BUDGETS_DOC_RUN)" || { echo "budgets-doc: name the run record, as BUDGETS_DOC_RUN='run N'"; exit 1; }
	python3 scripts/budgets_doc.py $(BUDGETS_DOC_FROM) --template doc/budgets_template.rst \
	  --run "$(BUDGETS_DOC_RUN)" --output doc/budgets.rst
