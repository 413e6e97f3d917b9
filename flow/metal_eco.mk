# ============================================================================
# metal_eco.mk : single-dwell mode as a metal-only change
# ============================================================================

# Included by the Makefile after flow/eco.mk, whose routed top it changes.

# ----------------------------------------------------------------------------
# Patched source
# ----------------------------------------------------------------------------

# A copy of rtl/, model/, tb/ and tests/ takes the BLANK patches and then
# the single-dwell patches, each in name order, and the bench's cases are
# written again there by the patched model. A patch that needs fuzz or
# leaves a reject stops the build.
SINGLE_BUILD   := $(BUILD)/eco_single
SINGLE_SOURCE  := $(SINGLE_BUILD)/src
SINGLE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/single/*.patch))
SINGLE_DIR     := $(BUILD)/$(ECO_LEVEL)_single

# Evaluated in recipes, once the copy exists
SINGLE_RTL_FILES = $(SINGLE_SOURCE)/rtl/rap_pkg.sv $(filter-out %/rap_pkg.sv,$(sort $(wildcard $(SINGLE_SOURCE)/rtl/*.sv)))

.PHONY: single-source single-synth metal-eco

single-source: $(SINGLE_BUILD)/source.done

$(SINGLE_BUILD)/source.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(SINGLE_PATCHES)" $(SINGLE_PATCHES) $$(git ls-files $(ECO_TREES))

$(SINGLE_BUILD)/source.done: $(SINGLE_BUILD)/source.stamp
	@rm -f $@
	rm -rf $(SINGLE_SOURCE) && mkdir -p $(SINGLE_SOURCE)
	git ls-files -z $(ECO_TREES) | xargs -0 cp --parents -t $(SINGLE_SOURCE)
	@for patch in $(SINGLE_PATCHES); do \
	  echo "patch $$patch"; \
	  patch -p1 -d $(SINGLE_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(abspath $$patch) > $(SINGLE_BUILD)/patch.log 2>&1; status=$$?; \
	  cat $(SINGLE_BUILD)/patch.log; \
	  [ $$status -eq 0 ] || { echo "ECO-ERROR $$patch does not apply"; exit 1; }; \
	  ! grep -qiE 'fuzz|reject|hunk .*FAILED' $(SINGLE_BUILD)/patch.log || { echo "ECO-ERROR $$patch needs fuzz"; exit 1; }; \
	done
	cd $(SINGLE_SOURCE) && python3 model/rap_model.py cases --out tests/cases > ../cases.log 2>&1 \
	  || { tail -20 $(SINGLE_BUILD)/cases.log; exit 1; }
	@grep -c maps $(SINGLE_BUILD)/cases.log | xargs echo "single: cases written,"
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------

# The release's script and settings, on the twice-patched copy of the RTL.
# This netlist is the reference of the change, never laid out.
single_synth_env = $(call level_env,$(ECO_LEVEL)) LEVEL_BUILD=$(SINGLE_DIR) SYNTH_NETLIST=$(SINGLE_DIR)/synth.v \
                   RTL_FILES="$(SINGLE_RTL_FILES)"

single-synth: $(SINGLE_DIR)/synth.v

$(SINGLE_DIR)/synth.stamp: $(SINGLE_BUILD)/source.done $(call block_views,$(ECO_LEVEL)) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LIB_FILES) $(DONT_USE_CELLS) $(BLOCKS_$(ECO_LEVEL))" \
	  $(SINGLE_RTL_FILES) tools/synth.tcl $(call sdc_inputs,$(ECO_LEVEL)) $(call block_views,$(ECO_LEVEL))

$(SINGLE_DIR)/synth.v: $(SINGLE_DIR)/synth.stamp
	$(call run_logged,$(ECO_LEVEL)_single/synth,$(single_synth_env) $(SYNTHESIZE))

# ----------------------------------------------------------------------------
# Metal-only stage on the released top
# ----------------------------------------------------------------------------

# The start is the routed top that the release hands off, the BLANK ECO's.
# The edit list maps the change onto spare cells; its generator checks each
# named net and pin against that top's netlist and lists the touched nets.
# The stage rewires in one session, routes the touched nets in a scratch
# session from the patched DEF, splices their wiring back into that DEF and
# finishes the result in a third session.
METAL_START := $(ECO_DIR)
METAL_EDITS := flow/eco/single_edits.txt
METAL_LEFS   = $(abspath $(TECH_LEF) $(CELL_LEFS) $(call block_lefs,$(ECO_LEVEL)))
metal_env    = $(call backend_env,$(ECO_LEVEL)) LEVEL_BUILD=$(SINGLE_DIR) ECO_START_DIR=$(METAL_START)

# Spacing rule of the touched nets in the scratch session only
METAL_SPACING_RULE := held_clock_spacing

metal-eco: $(SINGLE_DIR)/final.gds

$(SINGLE_DIR)/metal.stamp: $(METAL_START)/6_final.odb FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(call backend_stamp,$(ECO_LEVEL)) $(METAL_EDITS) $(METAL_START)/6_final.odb \
	  $(METAL_START)/6_final.v $(call sdc_inputs,$(ECO_LEVEL)) $(BACKEND_COMMON) flow/eco/records.tcl \
	  flow/eco/metal_edits.py flow/eco/cone_patch.py flow/eco/metal_eco.tcl flow/eco/metal_route.tcl \
	  flow/eco/splice_nets.py flow/eco/metal_finish.tcl $(call backend_settings,$(ECO_LEVEL)) \
	  $(call backend_views,$(ECO_LEVEL))

$(SINGLE_DIR)/metal_edits.tcl: $(SINGLE_DIR)/metal.stamp
	$(call run_logged,$(ECO_LEVEL)_single/metal_edits,python3 flow/eco/metal_edits.py --edits $(METAL_EDITS) \
	  --netlist $(METAL_START)/6_final.v --liberty $(ECO_CELL_LIBS) --out $@ --nets $(SINGLE_DIR)/metal_nets.txt)
	@cat $(SINGLE_DIR)/metal_edits.log

$(SINGLE_DIR)/6_1_patched.def: $(SINGLE_DIR)/metal_edits.tcl
	$(call run_logged,$(ECO_LEVEL)_single/metal_eco,$(metal_env) $(RUN_LAYOUT) flow/eco/metal_eco.tcl)
	@grep -h '^eco: .*\(dont_touch\|rewired\|to route\)' $(SINGLE_DIR)/metal_eco.log

$(SINGLE_DIR)/6_2_routed.def: $(SINGLE_DIR)/6_1_patched.def
	$(call run_logged,$(ECO_LEVEL)_single/metal_route,$(metal_env) CELL_LEFS="$(METAL_LEFS)" \
	  METAL_SPACING_RULE=$(METAL_SPACING_RULE) $(RUN_LAYOUT) flow/eco/metal_route.tcl)
	@grep -h '^eco:' $(SINGLE_DIR)/metal_route.log

$(SINGLE_DIR)/6_3_spliced.def: $(SINGLE_DIR)/6_2_routed.def
	$(call run_logged,$(ECO_LEVEL)_single/splice,python3 flow/eco/splice_nets.py \
	  --patched $(SINGLE_DIR)/6_1_patched.def --routed $< --nets $(SINGLE_DIR)/metal_nets.txt \
	  --drop-rule $(METAL_SPACING_RULE) --out $@)
	@cat $(SINGLE_DIR)/splice.log

$(SINGLE_DIR)/6_final.odb: $(SINGLE_DIR)/6_3_spliced.def
	$(call run_logged,$(ECO_LEVEL)_single/finish,$(metal_env) CELL_LEFS="$(METAL_LEFS)" \
	  $(RUN_LAYOUT) flow/eco/metal_finish.tcl)
	@grep -h $(BACKEND_SUMMARY) $(SINGLE_DIR)/finish.log

# The finishing session writes the netlist, DEF and parasitics with the
# database.
$(SINGLE_DIR)/6_final.v $(SINGLE_DIR)/6_final.def $(SINGLE_DIR)/6_final.spef $(SINGLE_DIR)/6_final_slow.spef $(SINGLE_DIR)/6_final_fast.spef: $(SINGLE_DIR)/6_final.odb ;

$(SINGLE_DIR)/final.gds: $(SINGLE_DIR)/6_final.odb flow/common/gds_merge.py $$(call block_gds,$(ECO_LEVEL))
	$(call run_logged,$(ECO_LEVEL)_single/gds_merge,klayout -zz -r flow/common/gds_merge.py \
	  -rd def_file=$(SINGLE_DIR)/6_final.def -rd lef_files="$(METAL_LEFS)" \
	  -rd gds_files="$(strip $(KIT_GDS) $(call block_gds,$(ECO_LEVEL)))" -rd layer_map=$(LAYER_MAP) -rd gds_out=$@)
	@grep -h $(BACKEND_SUMMARY) $(SINGLE_DIR)/gds_merge.log

# ----------------------------------------------------------------------------
# Mask report
# ----------------------------------------------------------------------------

# Layer by layer, which masks of the changed GDS differ from the released
# top's, for the README and the mask order. It is a listing: the frozen
# check of the sign-off below holds the base layers and TopMetal2.
MASK_REPORT := $(SINGLE_DIR)/mask_report.txt
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: mask-report
mask-report: $(MASK_REPORT)

$(MASK_REPORT): $(SINGLE_DIR)/final.gds $(ECO_DIR)/final.gds scripts/mask_report.py
	$(MASK_PYTHON) scripts/mask_report.py --released $(ECO_DIR)/final.gds --changed $(SINGLE_DIR)/final.gds \
	  --layers $(PLATFORM)/sg13g2.lyp --out $@

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

# After the BLANK ECO's run, as that one follows the release's. The
# equivalence proof and its refusal of the released top join the own checks.
SINGLE_CONFIG := signoff/$(ECO_LEVEL)_single.toml
SIGNOFF_RUNS  += $(ECO_LEVEL)_single

SINGLE_OWN_CHECKS := metal-equivalence test-metal-equivalence single-flat-timing single-clock-tree single-scan-shift single-four-state
SINGLE_OWN_CHECKS_SIGNOFF_RC := single-checks-signoff-rc single-budgets

.PHONY: signoff-$(ECO_LEVEL)_single own-checks-single own-checks-single-signoff-rc

signoff: signoff-$(ECO_LEVEL)_single own-checks-single own-checks-single-signoff-rc mask-report

signoff-rap_group: metal-eco
own-checks: signoff-$(ECO_LEVEL)_single
signoff-$(ECO_LEVEL)_single: signoff-$(ECO_LEVEL)_eco metal-eco single-source single-synth $(foreach partition,$(PARTITIONS),views-$(partition))
	scripts/timed.sh $(STAGE_TIMES) $@ sh -c 'signoff run -j $(SIGNOFF_CORES) $(SINGLE_CONFIG) > $(BUILD)/signoff_$(ECO_LEVEL)_single.log 2>&1'; \
	  echo $$? > $(BUILD)/signoff_$(ECO_LEVEL)_single.status
	@tail -1 $(BUILD)/signoff_$(ECO_LEVEL)_single.log

own-checks-single: own-checks-eco-signoff-rc metal-eco
	$(call run_own_checks,$(SINGLE_OWN_CHECKS))

own-checks-single-signoff-rc: signoff-$(ECO_LEVEL)_single own-checks-single
	$(call run_own_checks,$(SINGLE_OWN_CHECKS_SIGNOFF_RC))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# make handoff takes the changed top by default (scripts/handoff.mk), with
# the port budgets measured on it and the manifest naming the BLANK ECO's
# routed top and the change's patches and edit list. HANDOFF_TOP_BUILD of
# another top keeps that top's settings.
handoff_single = $(filter $(notdir $(SINGLE_DIR)),$(HANDOFF_TOP_BUILD))
HANDOFF_BUDGETS_TARGET = $(if $(handoff_single),single-budgets,budgets)
HANDOFF_BUDGETS_CSV    = $(if $(handoff_single),$(BUILD)/budgets_single,$(BUILD)/budgets)/budgets.csv
HANDOFF_CHANGE_START   = $(if $(handoff_single),$(METAL_START),$(ECO_START))
HANDOFF_CHANGE_SOURCES = $(if $(handoff_single),$(SINGLE_PATCHES) $(METAL_EDITS),$(ECO_PATCHES))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The same function checks as the BLANK ECO's, on the twice-patched copy,
# whose design description names build/eco_single/src. The planted fault
# moves a cell of the routed change, which CI does not build, so it is left
# to the change's whole sign-off run.
SINGLE_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: function-$(ECO_LEVEL)_single

ci-function: function-$(ECO_LEVEL)_single

function-$(ECO_LEVEL)_single: single-source
	@[ "$(abspath $(BUILD))" = "$(abspath build)" ] || { echo "function-$(ECO_LEVEL)_single: eco/single/rap_top.json reads build/eco_single/src, so BUILD must be build"; exit 1; }
	@mkdir -p $(BUILD)/ci
	signoff run $(SINGLE_CONFIG) --only $(SINGLE_FUNCTION_CHECKS) --out $(BUILD)/signoff_function_$(ECO_LEVEL)_single \
	  > $(BUILD)/ci/function_$(ECO_LEVEL)_single.log 2>&1 || { tail -40 $(BUILD)/ci/function_$(ECO_LEVEL)_single.log; exit 1; }
	@tail -2 $(BUILD)/ci/function_$(ECO_LEVEL)_single.log

# ----------------------------------------------------------------------------
# Own checks on the changed top
# ----------------------------------------------------------------------------

# Flat timing and the clock tree from clk, as for the BLANK ECO, on the
# changed top with the stage's extraction. The BLANK flops must still be
# sinks; the spare flop was one from the start.
SINGLE_CHECKS := $(BUILD)/checks/$(ECO_LEVEL)_single
# single_top_view(corner): the stage's extraction at the corner's scale;
# SINGLE_SPEF_<corner> names other parasitics
single_top_view = TIMING_TOP_NETLIST=$(SINGLE_DIR)/6_final.v TIMING_TOP_SPEF=$(or $(SINGLE_SPEF_$(1)),$(SINGLE_DIR)/6_final_$(1).spef)

# single_timing(script, corner, folder, extra settings, pass line)
define single_timing
	@$(call timing_env,$(ECO_LEVEL),$(2),$(3)/$(2).txt) $(call single_top_view,$(2)) $(4) \
	  timeout $(CHECK_TIME_LIMIT) $(RUN_CHECK_LAYOUT) $(1) > $(3)/$(2).log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(3)/$(2).log | tail -5; echo "see $(3)/$(2).txt and $(2).log"; exit 1; }
	@grep '^$(5)' $(3)/$(2).log

endef

.PHONY: single-flat-timing single-clock-tree

single-flat-timing: $(SINGLE_DIR)/6_final.odb
	@mkdir -p $(SINGLE_CHECKS)/flat_timing
	$(foreach corner,$(TIMING_CORNERS),$(call single_timing,scripts/flat_timing.tcl,$(corner),$(SINGLE_CHECKS)/flat_timing,,FLAT TIMING PASS))

single-clock-tree: $(SINGLE_DIR)/6_final.odb $(ECO_REGISTERS)
	@mkdir -p $(SINGLE_CHECKS)/clock_tree
	$(foreach corner,$(TIMING_CORNERS),$(call single_timing,scripts/clock_tree_report.tcl,$(corner),$(SINGLE_CHECKS)/clock_tree,\
	  CLOCK_PORT=clk CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_NS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_NS) \
	  CLOCK_REQUIRED_SINKS=$(ECO_REGISTERS),CLOCK TREE PASS))

# Every chain shifted through on the changed netlist. The change moves no
# flop in a chain, so the BLANK ECO's chain list serves.
.PHONY: single-scan-shift
single-scan-shift: $(SINGLE_DIR)/6_final.odb
	@rm -rf $(SINGLE_CHECKS)/scan_shift && mkdir -p $(SINGLE_CHECKS)/scan_shift
	@python3 scripts/scan_shift/scan_chains.py --top $(ECO_LEVEL) --netlist $(SINGLE_DIR)/6_final.v \
	  --chains $(ECO_DIR)/scan_chains.txt \
	  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),--block $(block) --block-netlist $(call check_netlist,$(block)) \
	    --block-chains $(BUILD)/$(block)/scan_chains.txt --block-instances $(INSTANCES_$(block))) \
	  --out $(SINGLE_CHECKS)/scan_shift
	@timeout $(CHECK_TIME_LIMIT) $(call simulate,$(SINGLE_DIR)/6_final.v \
	  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),$(call check_netlist,$(block))) $(SINGLE_CHECKS)/scan_shift/scan_shift_dut.sv \
	  scripts/scan_shift/scan_shift_tb.sv,scan_shift_tb,$(SINGLE_CHECKS)/scan_shift,$(SINGLE_CHECKS)/scan_shift/simulation.log) \
	  && grep -q '^SCAN PASS' $(SINGLE_CHECKS)/scan_shift/simulation.log \
	  || { echo "single scan shift: failed, see $(SINGLE_CHECKS)/scan_shift/simulation.log"; exit 1; }
	@echo "single scan shift: $$(grep -h '^SCAN PASS' $(SINGLE_CHECKS)/scan_shift/simulation.log)"

# No control output unknown after reset, on the changed top's netlist with
# the partition's final netlist.
.PHONY: single-four-state
single-four-state: $(SINGLE_DIR)/6_final.odb
	@rm -rf $(SINGLE_CHECKS)/four_state
	@$(call four_state,$(BUILD)/rap_group/6_final.v $(SINGLE_DIR)/6_final.v,$(SINGLE_CHECKS)/four_state) \
	  || { echo "single four-state: failed, see $(SINGLE_CHECKS)/four_state/simulation.log"; exit 1; }
	@echo "single four-state: $$(grep -h '^FOUR-STATE PASS' $(SINGLE_CHECKS)/four_state/simulation.log)"

# ----------------------------------------------------------------------------
# Own checks on sign-off's extraction
# ----------------------------------------------------------------------------

# Flat timing and the clock tree again, and the partition's port budgets
# with its pins' loads and slews, on the parasitics that the changed top's
# whole sign-off run and the partition's extracted. Each fails if a run is
# missing.
SINGLE_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO_LEVEL)_single
single_signoff_spefs = $(foreach corner,$(TIMING_CORNERS),\
  SINGLE_SPEF_$(corner)=$(SINGLE_SIGNOFF_RUN)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),SPEF_$(block)_$(corner)=$(BUILD)/signoff/$(block)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef))

.PHONY: single-checks-signoff-rc single-budgets
single-checks-signoff-rc:
	@for spef in $(foreach setting,$(single_signoff_spefs),$(lastword $(subst =, ,$(setting)))); do \
	  [ -f $$spef ] || { echo "single checks on sign-off's extraction: $$spef is missing"; exit 1; }; \
	done
	$(MAKE) --no-print-directory single-flat-timing single-clock-tree SINGLE_CHECKS=$(BUILD)/checks_signoff_rc/$(ECO_LEVEL)_single \
	  $(single_signoff_spefs)

# make budgets on the changed top, in a folder of its own; the hand-off's
# budgets.csv is this one's.
single-budgets: $(SINGLE_DIR)/6_final.odb
	$(MAKE) --no-print-directory budgets BUDGETS=$(BUILD)/budgets_single BUDGET_TOP_BUILD=$(ECO_LEVEL)_single

# ----------------------------------------------------------------------------
# Power of the spare islands
# ----------------------------------------------------------------------------

# Read from sign-off's instance tables of the partition (four copies) and of
# the changed top; a measurement for the records, not a check.
SPARE_POWER := $(BUILD)/spare_power.txt

.PHONY: spare-power
spare-power: signoff-$(ECO_LEVEL)_single
	@rm -f $(SPARE_POWER)
	python3 scripts/records/spare_power.py $(BUILD)/signoff/rap_group/power/instances.tsv \
	  $(BUILD)/signoff/rap_group/layout/final.v --level rap_group --copies $(words $(INSTANCES_rap_group)) > $(SPARE_POWER).part
	python3 scripts/records/spare_power.py $(BUILD)/signoff/$(ECO_LEVEL)_single/power/instances.tsv \
	  $(BUILD)/signoff/$(ECO_LEVEL)_single/layout/final.v --level $(ECO_LEVEL)_single >> $(SPARE_POWER).part
	@mv $(SPARE_POWER).part $(SPARE_POWER) && cat $(SPARE_POWER)

signoff: spare-power

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The rewired spares in red and the routed nets in yellow, over the register
# port's island and 250 um round it. The selection needs the viewer, so it
# runs offscreen.
pictures: doc/images/$(ECO_LEVEL)_single_change.png

doc/images/$(ECO_LEVEL)_single_change.png: $(SINGLE_DIR)/6_final.odb $(METAL_EDITS) flow/eco/single_picture.tcl
	@mkdir -p $(dir $@)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,$(ECO_LEVEL)))" \
	  PICTURE_DEF=$(SINGLE_DIR)/6_final.def PICTURE_EDITS=$(METAL_EDITS) PICTURE_NETS=$(SINGLE_DIR)/metal_nets.txt \
	  PICTURE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/eco/single_picture.tcl > $(SINGLE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(SINGLE_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(SINGLE_DIR)/picture.log
