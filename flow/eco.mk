# ============================================================================
# eco.mk : functional change on the routed top
# ============================================================================

# Included by the Makefile after flow/backend.mk.

# ----------------------------------------------------------------------------
# Patched source
# ----------------------------------------------------------------------------

# The released rtl/, model/, tb/ and tests/ stay as they are. A copy of them
# takes the patches in eco/, in name order, and the bench's cases are
# written again there by the patched model. A patch that needs fuzz or
# leaves a reject stops the build.
ECO_BUILD   := $(BUILD)/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl model tb tests
ECO_LEVEL   := rap_top
ECO_DIR     := $(BUILD)/$(ECO_LEVEL)_eco

# Evaluated in recipes, once the copy exists
ECO_RTL_FILES = $(ECO_SOURCE)/rtl/rap_pkg.sv $(filter-out %/rap_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))

.PHONY: eco-source eco-synth eco

eco-source: $(ECO_BUILD)/source.done

$(ECO_BUILD)/source.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(ECO_PATCHES)" $(ECO_PATCHES) $$(git ls-files $(ECO_TREES))

$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.stamp
	@rm -f $@
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git ls-files -z $(ECO_TREES) | xargs -0 cp --parents -t $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(abspath $$patch) > $(ECO_BUILD)/patch.log 2>&1; status=$$?; \
	  cat $(ECO_BUILD)/patch.log; \
	  [ $$status -eq 0 ] || { echo "ECO-ERROR $$patch does not apply"; exit 1; }; \
	  ! grep -qiE 'fuzz|reject|hunk .*FAILED' $(ECO_BUILD)/patch.log || { echo "ECO-ERROR $$patch needs fuzz"; exit 1; }; \
	done
	cd $(ECO_SOURCE) && python3 model/rap_model.py cases --out tests/cases > ../cases.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/cases.log; exit 1; }
	@tail -n +1 $(ECO_BUILD)/cases.log | grep -c maps | xargs echo "eco: cases written,"
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

# The release's script and settings, on the patched copy of the RTL
eco_synth_env = $(call level_env,$(ECO_LEVEL)) LEVEL_BUILD=$(ECO_DIR) SYNTH_NETLIST=$(ECO_DIR)/synth.v \
                RTL_FILES="$(ECO_RTL_FILES)"

eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.stamp: $(ECO_BUILD)/source.done $(call block_views,$(ECO_LEVEL)) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LIB_FILES) $(DONT_USE_CELLS) $(BLOCKS_$(ECO_LEVEL))" \
	  $(ECO_RTL_FILES) tools/synth.tcl $(call sdc_inputs,$(ECO_LEVEL)) $(call block_views,$(ECO_LEVEL))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call run_logged,$(ECO_LEVEL)_eco/synth,$(eco_synth_env) $(SYNTHESIZE))
