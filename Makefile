# ============================================================================
# Makefile : build of Rakaposhi-RAP from RTL to GDS
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 6

# Levels in build order. A level's hardened blocks are built first and
# enter it through their views.
PARTITIONS     := rap_group
LEVELS         := $(PARTITIONS) rap_top
BLOCKS_rap_top := rap_group

.DEFAULT_GOAL := all

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The flow reads the kit through the same platform files as sign-off. The
# platform lacks the two-port SRAM, which comes from the kit itself. The
# platform's Liberty of the single-port SRAMs gives A_DOUT a max_capacitance
# of "6.4e-14" pF, which reads as zero and flags every read data pin, so
# every SRAM's Liberty comes from the kit, whose copies say 0.064 pF and
# differ in nothing else. Layouts and abstracts stay the platform's.
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
sram_view  = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1)$(3)) $(KIT_SRAM)/$(2)/$(1)$(3))
sram_lib   = $(KIT_SRAM)/lib/$(1)$(2)

# Library corners. The SRAMs' fast view is characterized at -55 C.
CORNERS          := slow typ fast
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ  := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# The standard cells come first, since the first library sets the units.
corner_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
              $(foreach sram,$(SRAMS),$(call sram_lib,$(sram),_$(SRAM_CORNER_$(1)).lib))
LIB_FILES := $(call corner_libs,slow)
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(SRAMS),$(call sram_view,$(sram),lef,.lef))
PLATFORM_RC := $(PLATFORM)/setRC.tcl

DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold

export LIB_FILES TECH_LEF CELL_LEFS PLATFORM_RC DONT_USE_CELLS THREADS

STAGE_TIMES = $(BUILD)/stage_times.txt

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

RTL_FILES := rtl/rap_pkg.sv $(filter-out rtl/rap_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Release 1.1, whose partition RTL every bench run also compares with the
# current partition at its pins (make compare)
COMPARE_RELEASE := f04a37981d503461d464000e7ab6c672e8d689fe

# Functional-mode constraints of a level; SDC_<level> overrides them.
sdc_of         = $(or $(SDC_$(1)),constraints/$(1)/func.sdc)
sdc_inputs     = $(sort $(call sdc_of,$(1)) $(wildcard constraints/$(1)/*.sdc constraints/$(1)/*.tcl constraints/common/*))

# Views of the hardened blocks that a level instantiates: the abstract and
# the slow corner's timing, which synthesis and layout of the level read.
block_lefs  = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).lef)
block_libs  = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_slow.lib)
block_views = $(call block_lefs,$(1)) $(call block_libs,$(1))

level_env = LEVEL=$(1) TOP=$(1) LEVEL_BUILD=$(BUILD)/$(1) SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
            SDC=$(call sdc_of,$(1)) SYNTH_SDC=$(call sdc_of,$(1)) SDC_HELPER_DIR=/opt/signoff \
            RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
            LIB_FILES="$(strip $(LIB_FILES) $(call block_libs,$(1)))" \
            CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,$(1)))"

# Runs a step with its log in the level's folder and shows the log's end
# when it fails.
run_logged = scripts/timed.sh $(STAGE_TIMES) $(1) sh -c '$(subst ','\'',$(2)) > $(BUILD)/$(1).log 2>&1' || { tail -30 $(BUILD)/$(1).log; exit 1; }

include tools/tools.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all ci-flow pictures clean FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) equivalence-$(level) early-$(level))
.PHONY: $(foreach partition,$(PARTITIONS),views-$(partition))
.SECONDARY:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

all: $(foreach level,$(LEVELS),place-$(level))

define level_targets
synth-$(1): $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth_counts.txt
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
equivalence-$(1): $(BUILD)/$(1)/equivalence.pass
early-$(1): $(BUILD)/$(1)/early.pass
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

define partition_targets
views-$(1): $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

# The flow through placement, its checks, and the proof of its netlist
ci-flow: place-rap_group equivalence-rap_group

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sign-off's checks of the bench, its coverage, mutants and planted faults at each level, the flow
# through placement with its proof, the early sign-off of both placed
# levels, the floorplan rules with the case that they must refuse, the
# partition's pins against release 1.1 with the slip that they must refuse,
# the unit benches with the mutant that the front-end bench must refuse, and
# the reset sources of the weight write's path at both levels with the netlists
# that they must refuse.
.PHONY: ci ci-function ci-early ci-floorplan ci-compare ci-unit
.PHONY: $(foreach level,$(LEVELS),function-$(level) check-floorplan-$(level)) test-floorplan-check test-chain-end-check

FUNCTION_CHECKS := lock,design,bench,coverage,mutants,faults

ci: ci-function ci-flow ci-early ci-floorplan ci-compare ci-unit

ci-function: $(foreach level,$(LEVELS),function-$(level))

ci-early: $(foreach level,$(LEVELS),early-$(level))

ci-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level)) test-floorplan-check test-chain-end-check check-feed-points

ci-compare: compare test-compare-slip

ci-unit: unit-tests test-unit-pending-gate reset-check test-reset-check

# Phony targets get no pattern rules, so each level's are written out.
define ci_targets
function-$(1): bench-source
	@mkdir -p $(BUILD)/ci
	signoff run signoff/$(1).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function_$(1) \
	  > $(BUILD)/ci/function_$(1).log 2>&1 || { tail -40 $(BUILD)/ci/function_$(1).log; exit 1; }
	@tail -2 $(BUILD)/ci/function_$(1).log

check-floorplan-$(1): $(BUILD)/$(1)/3_place.odb
	LEVEL=$(1) DEF=$(BUILD)/$(1)/3_place.def SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
	  CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,$(1)))" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1 \
	  || { cat $(BUILD)/$(1)/check_floorplan.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/check_floorplan.log
endef
$(foreach level,$(LEVELS),$(eval $(call ci_targets,$(level))))

test-floorplan-check: $(BUILD)/rap_group/3_place.odb
	tests/floorplan_check_fails.sh

# No top chain may end on a flop that drives a partition pin; a copy of the
# placed top whose first chain ends so is refused.
test-chain-end-check: $(BUILD)/rap_top/3_place.odb $(call block_lefs,rap_top)
	CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,rap_top))" tests/chain_end_check_fails.sh

# The top's sign-off configurations name the feed points that its power
# grid stage writes; scripts/feed_points.py copies them in, and here fails
# when the two differ.
.PHONY: check-feed-points
check-feed-points: $(BUILD)/rap_top/2_floorplan.odb
	python3 scripts/feed_points.py --check $(BUILD)/rap_top/feed_points.toml signoff/rap_top.toml

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/synth.stamp: $$(call block_views,$$*) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LIB_FILES) $(DONT_USE_CELLS) $(BLOCKS_$*)" \
	  $(RTL_FILES) tools/synth.tcl $(call sdc_inputs,$*) $(call block_views,$*)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call run_logged,$*/synth,$(call level_env,$*) $(SYNTHESIZE))

$(BUILD)/%/counts.stamp: $(BUILD)/%/synth.v FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(CELL_LEFS)" $(BUILD)/$*/synth.v $(call block_views,$*) \
	  flow/common/setup.tcl flow/common/synth_counts.tcl flow/common/cell_counts.tcl flow/$*/settings.tcl

$(BUILD)/%/synth_counts.txt: $(BUILD)/%/counts.stamp
	$(call run_logged,$*/synth_counts,$(call level_env,$*) $(RUN_LAYOUT) flow/common/synth_counts.tcl)
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $(BUILD)/%/synth_counts.txt FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(CELL_LEFS)" $(BUILD)/$*/synth.v $(call sdc_inputs,$*) \
	  $(call block_views,$*) flow/common/setup.tcl flow/common/checks.tcl flow/common/floorplan.tcl \
	  flow/common/tracks.tcl flow/common/scan_swap.tcl flow/common/regions.tcl flow/$*/settings.tcl \
	  flow/$*/floorplan.tcl flow/$*/pins.tcl flow/$*/pdn.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_logged,$*/floorplan,$(call level_env,$*) $(RUN_LAYOUT) flow/common/floorplan.tcl)
	@cat $(BUILD)/$*/floorplan.txt

# ----------------------------------------------------------------------------
# Placement, scan stitching and placed timing
# ----------------------------------------------------------------------------

$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(PLATFORM_RC)" $(BUILD)/$*/2_floorplan.odb $(call sdc_inputs,$*) \
	  $(call block_views,$*) flow/common/setup.tcl flow/common/checks.tcl flow/common/place.tcl \
	  flow/common/spare_islands.tcl flow/common/scan_stitch.tcl flow/common/partition_mouths.tcl flow/common/regions.tcl \
	  flow/common/capture_banks.tcl flow/common/feedthroughs.tcl \
	  flow/common/timing_report.tcl flow/common/cell_counts.tcl flow/$*/settings.tcl

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call run_logged,$*/place,$(call level_env,$*) $(RUN_LAYOUT) flow/common/place.tcl)
	@head -3 $(BUILD)/$*/place_timing.txt

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# Views come from the routed partition with its extracted parasitics, each
# corner in a session of its own. The slow session also writes the abstract.
VIEW_STAGE := 6_final

$(BUILD)/%/views.stamp: $(BUILD)/%/$(VIEW_STAGE).odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(PLATFORM_RC) $(VIEW_STAGE) $(foreach corner,$(CORNERS),$(call corner_libs,$(corner)))" \
	  $(BUILD)/$*/$(VIEW_STAGE).odb $(wildcard $(BUILD)/$*/$(VIEW_STAGE).spef) $(call sdc_inputs,$*) \
	  flow/common/setup.tcl flow/common/views.tcl flow/$*/settings.tcl

view_env = $(call level_env,$(1)) LIB_FILES="$(call corner_libs,$(2))" VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$(2)

define partition_views
$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib &: $(BUILD)/$(1)/views.stamp
	$$(call run_logged,$(1)/views_slow,$$(call view_env,$(1),slow) $$(RUN_LAYOUT) flow/common/views.tcl)

$(foreach corner,$(filter-out slow,$(CORNERS)),$(call partition_view,$(1),$(corner)))
endef

# Each corner's view has an explicit rule, so that make builds it inside
# another level's chain of pattern rules.
define partition_view
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/views.stamp
	$$(call run_logged,$(1)/views_$(2),$$(call view_env,$(1),$(2)) $$(RUN_LAYOUT) flow/common/views.tcl)

endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_views,$(partition))))

# ----------------------------------------------------------------------------
# Early sign-off on the placed design
# ----------------------------------------------------------------------------

# Sign-off times the placed level at every corner, so it reads each corner's
# view of the level's hardened blocks.
block_all_libs = $(foreach corner,$(CORNERS),$(call block_corner_libs,$(1),$(corner)))

$(BUILD)/%/early.pass: $(BUILD)/%/3_place.odb $$(call block_all_libs,$$*) FORCE
	@rm -f $@
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(BUILD)/signoff_early_$* \
	  > $(BUILD)/$*/early.log 2>&1 || { tail -30 $(BUILD)/$*/early.log; exit 1; }
	@tail -3 $(BUILD)/$*/early.log
	@touch $@

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# A cell must span a pixel to be drawn, so the top needs the wider picture.
PICTURE_WIDTH         := 600
PICTURE_WIDTH_rap_top := 900

pictures: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png)

# picture(level, def, image)
define picture
	@mkdir -p $(dir $(3))
	LEVEL=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,$(1)))" \
	  PICTURE_DEF=$(2) PICTURE=$(3) PICTURE_WIDTH=$(or $(PICTURE_WIDTH_$(1)),$(PICTURE_WIDTH)) \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

doc/images/%_placed.png: $(BUILD)/%/3_place.odb flow/common/picture.tcl
	$(call picture,$*,$(BUILD)/$*/3_place.def,$@)

doc/images/%_routed.png: $(BUILD)/%/6_final.odb flow/common/picture.tcl
	$(call picture,$*,$(BUILD)/$*/6_final.def,$@)
# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from RTL to GDS, the sign-off of the partition and then of the
# top (whose levels check reads the partition's run), and the project's own
# checks. Each run's verdict and each check's result are kept, so that every
# one is judged even when another fails; the target fails if any did.
# Every stage, run and check logs its wall time in stage_times.txt.
.PHONY: signoff own-checks own-checks-signoff-rc $(foreach level,$(LEVELS),signoff-$(level))

OWN_CHECKS := scan-shift four-state flat-timing clock-tree-report antenna-strict test-checks \
              $(foreach level,$(LEVELS),check-floorplan-$(level)) test-floorplan-check test-chain-end-check check-feed-points compare test-compare-slip \
              reset-check test-reset-check
OWN_RESULTS := $(BUILD)/own_checks.txt

# Sign-off runs whose verdicts count
SIGNOFF_RUNS := $(LEVELS)

# run_own_checks(checks): a PASS or FAIL line for each in OWN_RESULTS
define run_own_checks
	@for check in $(1); do \
	  if scripts/timed.sh $(STAGE_TIMES) $$check $(MAKE) --no-print-directory $$check > $(BUILD)/own_$$check.log 2>&1; \
	  then echo "PASS $$check" >> $(OWN_RESULTS); else echo "FAIL $$check (see $(BUILD)/own_$$check.log)" >> $(OWN_RESULTS); fi; \
	done
endef

signoff: $(foreach level,$(LEVELS),signoff-$(level)) own-checks own-checks-signoff-rc
	@for run in $(SIGNOFF_RUNS); do tail -1 $(BUILD)/signoff_$$run.log; done
	@cat $(OWN_RESULTS)
	@for run in $(SIGNOFF_RUNS); do [ "$$(cat $(BUILD)/signoff_$$run.status)" = 0 ] || exit 1; done
	@! grep -q FAIL $(OWN_RESULTS)

# Sign-off runs start once every layout is built and run one at a time, each
# on SIGNOFF_CORES, and the own checks follow them. A run spreads its checks
# over every core it is given: two side by side loaded 15 cores to 30, and the
# partition's run beside the top's flow once timed out its rtl check.
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_LAYOUTS := $(foreach level,$(LEVELS),final-$(level)) $(foreach partition,$(PARTITIONS),views-$(partition))

signoff-rap_group: bench-source $(SIGNOFF_LAYOUTS)
signoff-rap_top: signoff-rap_group bench-source $(SIGNOFF_LAYOUTS)

$(foreach level,$(LEVELS),signoff-$(level)):
	scripts/timed.sh $(STAGE_TIMES) $@ sh -c 'signoff run -j $(SIGNOFF_CORES) signoff/$(@:signoff-%=%).toml > $(BUILD)/signoff_$(@:signoff-%=%).log 2>&1'; \
	  echo $$? > $(BUILD)/signoff_$(@:signoff-%=%).status
	@tail -1 $(BUILD)/signoff_$(@:signoff-%=%).log

# The own checks on the flow's extraction follow the sign-off runs, and the
# same timing and clock checks on sign-off's extraction follow them.
own-checks: $(foreach level,$(LEVELS),final-$(level)) $(foreach level,$(LEVELS),signoff-$(level))
	@rm -f $(OWN_RESULTS)
	$(call run_own_checks,$(OWN_CHECKS))

# The port budgets and the pins' loads and slews read sign-off's extraction
# too, and the load check is shown to refuse a partition load below the top's.
OWN_CHECKS_SIGNOFF_RC := checks-signoff-rc budgets test-budgets-check

own-checks-signoff-rc: $(foreach level,$(LEVELS),signoff-$(level)) own-checks
	$(call run_own_checks,$(OWN_CHECKS_SIGNOFF_RC))

include flow/backend.mk
include scripts/bench.mk
include scripts/checks.mk
include scripts/unit.mk
include scripts/budgets.mk
include scripts/handoff.mk
include scripts/compare.mk
include scripts/reset_check.mk

# ----------------------------------------------------------------------------
# Power of the spare islands
# ----------------------------------------------------------------------------

# Read from sign-off's instance tables of the partition (four copies) and of
# the top; a measurement for the records, not a check.
SPARE_POWER := $(BUILD)/spare_power.txt

.PHONY: spare-power
spare-power: signoff-rap_top
	@rm -f $(SPARE_POWER)
	python3 scripts/records/spare_power.py $(BUILD)/signoff/rap_group/power/instances.tsv \
	  $(BUILD)/signoff/rap_group/layout/final.v --level rap_group --copies $(words $(INSTANCES_rap_group)) > $(SPARE_POWER).part
	python3 scripts/records/spare_power.py $(BUILD)/signoff/rap_top/power/instances.tsv \
	  $(BUILD)/signoff/rap_top/layout/final.v --level rap_top >> $(SPARE_POWER).part
	@mv $(SPARE_POWER).part $(SPARE_POWER) && cat $(SPARE_POWER)

signoff: spare-power

# Placed utilization of the partition's two bands (BAND_DEF names another
# placed DEF, such as an earlier release's)
.PHONY: band-utilization
band-utilization: $(BUILD)/rap_group/3_place.odb
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(or $(BAND_DEF),$(BUILD)/rap_group/3_place.def) \
	  openroad -no_init -no_splash -exit scripts/band_utilization.tcl | grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^license'
