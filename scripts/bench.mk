# ============================================================================
# bench.mk : patched copy of the bench and its model
# ============================================================================

# Included by the Makefile before the sign-off targets.

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------

# tb/rap_tb.sv, model/ and tests/cases stay as released. A copy of them takes
# the BLANK, single-dwell, port-fix and reset-pulse bench patches in this
# order, and the cases are written again there by the patched model. The
# reset-pulse patch adds a reset shorter than a clock period, placed while the
# broadcast holds a beat, to the reset run in test mode. Both levels'
# sign-off runs read that copy. A patch that needs fuzz or leaves a reject
# stops the build.
BENCH_BUILD   := $(BUILD)/bench
BENCH_SOURCE  := $(BENCH_BUILD)/src
BENCH_TREES   := model tb tests
BENCH_PATCHES := eco/02_blank_bench.patch eco/single/02_single_bench.patch tb/port_fixes.patch \
                 tb/reset_pulse.patch

.PHONY: bench-source

bench-source: $(BENCH_BUILD)/source.done

$(BENCH_BUILD)/source.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(BENCH_PATCHES)" $(BENCH_PATCHES) $$(git ls-files $(BENCH_TREES))

$(BENCH_BUILD)/source.done: $(BENCH_BUILD)/source.stamp
	@rm -f $@
	rm -rf $(BENCH_SOURCE) && mkdir -p $(BENCH_SOURCE)
	git ls-files -z $(BENCH_TREES) | xargs -0 cp --parents -t $(BENCH_SOURCE)
	@for patch in $(BENCH_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(BENCH_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(abspath $$patch) > $(BENCH_BUILD)/patch.log 2>&1; status=$$?; \
	  cat $(BENCH_BUILD)/patch.log; \
	  [ $$status -eq 0 ] || { echo "BENCH-ERROR $$patch does not apply"; exit 1; }; \
	  ! grep -qiE 'fuzz|reject|hunk .*FAILED' $(BENCH_BUILD)/patch.log || { echo "BENCH-ERROR $$patch needs fuzz"; exit 1; }; \
	done
	cd $(BENCH_SOURCE) && python3 model/rap_model.py cases --out tests/cases > ../cases.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/cases.log; exit 1; }
	@grep -c maps $(BENCH_BUILD)/cases.log | xargs echo "bench: cases written,"
	@touch $@
