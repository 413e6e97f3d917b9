# ============================================================================
# compare.mk : partition pins against the released partition's RTL
# ============================================================================

# Included by the Makefile after scripts/checks.mk and flow/eco.mk, which
# give bench_run and INSTANCES_rap_group, and after scripts/bench.mk.

COMPARE            := $(BUILD)/compare
COMPARE_PREFIX     := release_
COMPARE_BENCH      := scripts/compare/rap_group_compare.sv
COMPARE_BENCH_TOP  := rap_tb
COMPARE_TIME_LIMIT := 1200
BENCH_RUNS         := python3 scripts/compare/bench_runs.py

# ----------------------------------------------------------------------------
# Released partition
# ----------------------------------------------------------------------------

# The files of the partition's design description at COMPARE_RELEASE, with
# every module and package renamed, so that both partitions can stand in one
# simulation. The kit's cell and SRAM models stay shared.
$(COMPARE)/release/source.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(COMPARE_RELEASE) $(COMPARE_PREFIX) designs/rap_group.json" scripts/compare/release_rtl.py scripts/compare.mk

$(COMPARE)/release/files.f: $(COMPARE)/release/source.stamp
	python3 scripts/compare/release_rtl.py --commit $(COMPARE_RELEASE) --design designs/rap_group.json \
	  --prefix $(COMPARE_PREFIX) --out $(@D)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each level compares over the runs of its own design description. The
# partition's runs and the top's run the same bench on the same sources, so
# a run that both list is made once.
COMPARE_LEVELS := rap_group rap_top

COMPARE_DESIGN_rap_group   := designs/rap_group.json
COMPARE_DESIGN_rap_top     := designs/rap_top.json

COMPARE_SET_rap_group   := rtl
COMPARE_SET_rap_top     := rtl

# A set's bench sources, its levels' run lists, and what must exist first
COMPARE_SOURCES_rtl := designs/rap_top.json
COMPARE_RUNS_rtl    := designs/rap_group.json designs/rap_top.json
COMPARE_BEFORE_rtl  := $(BENCH_BUILD)/source.done

# The run folders are $(COMPARE)/SET/RUN.
compare_set = $(firstword $(subst /, ,$(1)))
compare_run = $(lastword $(subst /, ,$(1)))

# compare_verdict(log): the bench ran to its end, every partition was
# compared over at least one cycle, and no pin differed
compare_verdict = grep -q '^BENCH PASS' $(1) && \
  ! grep -q 'COMPARE MISMATCH' $(1) && \
  [ "$$(grep -Ec '^COMPARE .*: [1-9][0-9]* cycles, [0-9]+ edges, 0 mismatches, [0-9]+ edges with unknown bits$$' $(1))" \
    = $(words $(INSTANCES_rap_group)) ] && \
  $(foreach instance,$(INSTANCES_rap_group),grep -Eq '^COMPARE .*\.$(instance)\.u_release_compare: [1-9]' $(1) &&) true

# compare_simulation(sources, set/run, log): the released partition and the
# checker beside the sources; a run past the time limit fails
compare_simulation = plusargs=$$($(BENCH_RUNS) plusargs $(COMPARE_RUNS_$(call compare_set,$(2))) --run $(call compare_run,$(2))) && \
  timeout $(COMPARE_TIME_LIMIT) $(call bench_run,$$(cat $(COMPARE)/release/files.f) $(COMPARE_BENCH) $(1),$(COMPARE_BENCH_TOP),$$plusargs,$(3))

$(COMPARE)/%/inputs.stamp: $(COMPARE)/release/files.f $$(COMPARE_BEFORE_$$(call compare_set,$$*)) FORCE
	@mkdir -p $(@D)
	@sources=$$($(BENCH_RUNS) sources $(COMPARE_SOURCES_$(call compare_set,$*))) && \
	  data=$$($(BENCH_RUNS) data $(COMPARE_SOURCES_$(call compare_set,$*))) && \
	  plusargs=$$($(BENCH_RUNS) plusargs $(COMPARE_RUNS_$(call compare_set,$*)) --run $(call compare_run,$*)) && \
	  scripts/stamp.sh $@ "$(COMPARE_RELEASE) $$plusargs" $$(cat $(COMPARE)/release/files.f) $(COMPARE_BENCH) \
	    $$sources $$data scripts/compare/bench_runs.py scripts/compare.mk tools/checks.mk tb/kit_models.f

$(COMPARE)/%/pass: $(COMPARE)/%/inputs.stamp
	@rm -f $@
	@sources=$$($(BENCH_RUNS) sources $(COMPARE_SOURCES_$(call compare_set,$*))) && \
	  $(call compare_simulation,$$sources,$*,$(@D)/simulation.log) && \
	  $(call compare_verdict,$(@D)/simulation.log) \
	  || { echo "compare $*: failed, see $(@D)/simulation.log"; grep -Ei 'COMPARE|BENCH|error' $(@D)/simulation.log | head -12; exit 1; }
	@cycles=$$(sed -n 's/^COMPARE .*: \([0-9]*\) cycles.*/\1/p' $(@D)/simulation.log | head -1) && \
	  unknown=$$(sed -n 's/^COMPARE .* \([0-9]*\) edges with unknown bits$$/\1/p' $(@D)/simulation.log | awk '{ total += $$1 } END { print total }') && \
	  echo "compare $*: $(words $(INSTANCES_rap_group)) partitions over $$cycles cycles, no pin differs ($$unknown edges with unknown bits)"
	@touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: compare test-compare-slip $(foreach level,$(COMPARE_LEVELS),compare-$(level))

compare: $(foreach level,$(COMPARE_LEVELS),compare-$(level))

compare_passes = $(foreach run,$(shell $(BENCH_RUNS) names $(COMPARE_DESIGN_$(1))),$(COMPARE)/$(COMPARE_SET_$(1))/$(run)/pass)

# The recipe reads the run list again, so that a list that cannot be read
# fails the level rather than leaving it with no runs.
define compare_level
compare-$(1): $$$$(call compare_passes,$(1))
	@runs=$$$$($(BENCH_RUNS) names $(COMPARE_DESIGN_$(1))) && \
	  for run in $$$$runs; do [ -f $(COMPARE)/$(COMPARE_SET_$(1))/$$$$run/pass ] || exit 1; done && \
	  echo "compare $(1): $$$$(echo $$$$runs | wc -w) runs of $(COMPARE_DESIGN_$(1)), every partition pin as in commit $(COMPARE_RELEASE)"
endef
$(foreach level,$(COMPARE_LEVELS),$(eval $(call compare_level,$(level))))

# ----------------------------------------------------------------------------
# One-cycle slip
# ----------------------------------------------------------------------------

# A copy of the current RTL in which every dump of the partition starts one
# cycle late must be refused on one short run, for a pin that differs. The
# same run passes on the unpatched RTL first.
COMPARE_SLIP       := $(COMPARE)/slip
COMPARE_SLIP_PATCH := tests/faults/compare_slip.patch
COMPARE_SLIP_RUN   := rtl/workload

test-compare-slip: $(COMPARE)/$(COMPARE_SLIP_RUN)/pass
	@rm -rf $(COMPARE_SLIP) && mkdir -p $(COMPARE_SLIP)/src
	@echo "compare: every dump of the partition one cycle late, see $(COMPARE_SLIP)"
	@sources=$$($(BENCH_RUNS) sources $(COMPARE_SOURCES_rtl)) && \
	  cp --parents -t $(COMPARE_SLIP)/src $$(echo $$sources | tr ' ' '\n' | grep '^rtl/') && \
	  patch -p1 -d $(COMPARE_SLIP)/src --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(abspath $(COMPARE_SLIP_PATCH)) > $(COMPARE_SLIP)/patch.log 2>&1 \
	  || { cat $(COMPARE_SLIP)/patch.log; echo "compare: $(COMPARE_SLIP_PATCH) does not apply"; exit 1; }
	@sources=$$($(BENCH_RUNS) sources $(COMPARE_SOURCES_rtl) | sed -E 's,(^| )rtl/,\1$(COMPARE_SLIP)/src/rtl/,g') && \
	  ! ( $(call compare_simulation,$$sources,$(COMPARE_SLIP_RUN),$(COMPARE_SLIP)/simulation.log) && \
	      $(call compare_verdict,$(COMPARE_SLIP)/simulation.log) )
	@$(foreach instance,$(INSTANCES_rap_group),grep -Eq 'COMPARE MISMATCH .*\.$(instance)\.u_release_compare cycle [0-9]+ .* pin pw_valid' $(COMPARE_SLIP)/simulation.log &&) true \
	  || { echo "compare: the slip was not refused for a pw_valid mismatch in every partition"; \
	       grep -Ei 'COMPARE|BENCH|error' $(COMPARE_SLIP)/simulation.log | head -12; exit 1; }
	@grep -m 1 -o 'COMPARE MISMATCH .*' $(COMPARE_SLIP)/simulation.log
	@echo "compare: refused the one-cycle slip ($$(grep -c 'COMPARE MISMATCH .* pin ' $(COMPARE_SLIP)/simulation.log) pin mismatches shown, bench: $$(grep -m 1 -o '^BENCH [A-Z]*' $(COMPARE_SLIP)/simulation.log || echo no verdict))"
