# ============================================================================
# unit.mk : unit benches of the partition's and top's blocks
# ============================================================================

# Included by the Makefile after scripts/checks.mk, which gives unit_run and
# CHECK_THREADS.

UNIT            := $(BUILD)/unit
UNIT_LISTS      := $(sort $(wildcard tests/unit/*.f))
UNIT_BENCHES    := $(basename $(notdir $(UNIT_LISTS)))
UNIT_TIME_LIMIT := 300

# unit_verdict(log): no failure or failed assertion printed and the bench's
# own pass line last. The edge detector, log converter and register port
# benches print "PASS: " and a count, the others "UNIT PASS".
unit_verdict = ! grep -q 'FAIL' $(1) && ! grep -q '$(SIMULATOR_ERROR)' $(1) && tail -1 $(1) | grep -Eq '^(UNIT PASS|PASS: )'

# The inputs are the list and every file that it names, with the kit's root
# written out.
unit_inputs = tests/unit/$(1).f $$(sed -e '/^[+-]/d' -e 's|^\$$PDK_ROOT|$(PDK_ROOT)|' tests/unit/$(1).f)

$(UNIT)/%/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$*" $(call unit_inputs,$*) scripts/unit.mk tools/checks.mk

$(UNIT)/%/pass: $(UNIT)/%/inputs.stamp
	@rm -f $@
	@timeout $(UNIT_TIME_LIMIT) $(call unit_run,tests/unit/$*.f,$*_tb,$(@D)/simulation.log) && \
	  $(call unit_verdict,$(@D)/simulation.log) \
	  || { echo "unit $*: failed, see $(@D)/simulation.log"; grep -Ei 'error|fail' $(@D)/simulation.log | head -8; exit 1; }
	@echo "unit $*: $$(tail -1 $(@D)/simulation.log)"
	@touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: unit-tests test-unit-pending-gate $(addprefix unit-,$(UNIT_BENCHES))

$(foreach bench,$(UNIT_BENCHES),$(eval unit-$(bench): $(UNIT)/$(bench)/pass))

unit-tests: $(foreach bench,$(UNIT_BENCHES),$(UNIT)/$(bench)/pass)
	@[ $(words $(UNIT_BENCHES)) -gt 0 ] || { echo "unit: no bench list in tests/unit"; exit 1; }
	@echo "unit: $(words $(UNIT_BENCHES)) benches pass ($(UNIT_BENCHES))"

# ----------------------------------------------------------------------------
# Pending weight write gate open in every cycle
# ----------------------------------------------------------------------------

# Mutant 108 of the partition's draw: '!rst_n' inverted in the enable of the
# pending weight write's gate, so the pending registers reload from the
# configuration payload in every cycle. The front-end bench passes on the
# RTL first and must then fail on a copy with that change, for a weight that
# a configuration write overtook.
UNIT_MUTANT        := $(UNIT)/pending_gate_open
UNIT_MUTANT_FILE   := rtl/rap_weight_store.sv
UNIT_MUTANT_CHANGE := s/(write_request || !store_rst_n)/(write_request || store_rst_n)/

test-unit-pending-gate: $(UNIT)/rap_front/pass
	@rm -rf $(UNIT_MUTANT) && mkdir -p $(UNIT_MUTANT)/rtl
	@echo "unit: the pending weight write's gate open in every cycle, see $(UNIT_MUTANT)"
	@sed -e '$(UNIT_MUTANT_CHANGE)' $(UNIT_MUTANT_FILE) > $(UNIT_MUTANT)/$(UNIT_MUTANT_FILE)
	@[ "$$(diff $(UNIT_MUTANT_FILE) $(UNIT_MUTANT)/$(UNIT_MUTANT_FILE) | grep -c '^>')" = 1 ] \
	  || { echo "unit: the gate enable is no longer written as the change expects"; exit 1; }
	@sed -e 's|^$(UNIT_MUTANT_FILE)$$|$(UNIT_MUTANT)/$(UNIT_MUTANT_FILE)|' tests/unit/rap_front.f > $(UNIT_MUTANT)/rap_front.f
	@grep -qx '$(UNIT_MUTANT)/$(UNIT_MUTANT_FILE)' $(UNIT_MUTANT)/rap_front.f \
	  || { echo "unit: tests/unit/rap_front.f does not list $(UNIT_MUTANT_FILE)"; exit 1; }
	@! ( timeout $(UNIT_TIME_LIMIT) $(call unit_run,$(UNIT_MUTANT)/rap_front.f,rap_front_tb,$(UNIT_MUTANT)/simulation.log) && \
	    $(call unit_verdict,$(UNIT_MUTANT)/simulation.log) )
	@grep -q 'overtaken by a configuration write: stored' $(UNIT_MUTANT)/simulation.log \
	  || { echo "unit: the copy was not refused for an overtaken weight"; grep -Ei 'error|fail' $(UNIT_MUTANT)/simulation.log | head -8; exit 1; }
	@grep -m 1 -o 'weight bank .* overtaken by a configuration write: .*' $(UNIT_MUTANT)/simulation.log
	@lost=$$(grep -c 'overtaken by a configuration write: stored' $(UNIT_MUTANT)/simulation.log) && \
	  pending=$$(sed -n 's/.*still pending then \([0-9]*\).*/\1/p' $(UNIT_MUTANT)/simulation.log) && \
	  echo "unit: refused the open gate, $$lost of $$pending overtaken weights with a word left were lost"
