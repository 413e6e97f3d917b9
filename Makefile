# ============================================================================
# Makefile : synthesis, floorplan and placement of Rakaposhi-RAP
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
LEVELS  := rap_group
THREADS ?= 6

.DEFAULT_GOAL := all

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

# The flow reads the kit through the same platform files as sign-off. The
# platform lacks the two-port SRAM, which comes from the kit itself.
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
sram_view  = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1)$(3)) $(KIT_SRAM)/$(2)/$(1)$(3))

# The standard cells come first, since the first library sets the units.
LIB_FILES := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(call sram_view,$(sram),lib,_slow_1p08V_125C.lib))
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(SRAMS),$(call sram_view,$(sram),lef,.lef))
PLATFORM_RC := $(PLATFORM)/setRC.tcl

DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold

export LIB_FILES TECH_LEF CELL_LEFS PLATFORM_RC DONT_USE_CELLS THREADS

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

RTL_FILES := rtl/rap_pkg.sv $(filter-out rtl/rap_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Functional-mode constraints of a level; SDC_<level> overrides them.
sdc_of         = $(or $(SDC_$(1)),constraints/$(1)/func.sdc)
sdc_inputs     = $(call sdc_of,$(1)) $(wildcard constraints/$(1)/*.tcl constraints/common/*)

level_env = LEVEL=$(1) TOP=$(1) LEVEL_BUILD=$(BUILD)/$(1) SYNTH_NETLIST=$(BUILD)/$(1)/synth.v \
            SDC=$(call sdc_of,$(1)) SYNTH_SDC=$(call sdc_of,$(1)) SDC_HELPER_DIR=/opt/signoff \
            RTL_FILES="$(RTL_FILES)"

# Runs a step with its log in the level's folder and shows the log's end
# when it fails.
run_logged = $(2) > $(BUILD)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1).log; exit 1; }

include tools/tools.mk

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: all ci-flow clean FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) equivalence-$(level))
.SECONDARY:
.DELETE_ON_ERROR:

all: place-rap_group

define level_targets
synth-$(1): $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth_counts.txt
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
equivalence-$(1): $(BUILD)/$(1)/equivalence.pass
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# The flow through placement, its checks, and the proof of its netlist
ci-flow: place-rap_group equivalence-rap_group

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/%/synth.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(LIB_FILES) $(DONT_USE_CELLS)" \
	  $(RTL_FILES) tools/synth.tcl $(call sdc_inputs,$*)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call run_logged,$*/synth,$(call level_env,$*) $(SYNTHESIZE))

$(BUILD)/%/counts.stamp: $(BUILD)/%/synth.v FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(CELL_LEFS)" $(BUILD)/$*/synth.v \
	  flow/common/setup.tcl flow/common/synth_counts.tcl flow/common/cell_counts.tcl flow/$*/settings.tcl

$(BUILD)/%/synth_counts.txt: $(BUILD)/%/counts.stamp
	$(call run_logged,$*/synth_counts,$(call level_env,$*) $(RUN_LAYOUT) flow/common/synth_counts.tcl)
	@cat $@

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $(BUILD)/%/synth_counts.txt FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(CELL_LEFS)" $(BUILD)/$*/synth.v $(call sdc_inputs,$*) \
	  flow/common/setup.tcl flow/common/checks.tcl flow/common/floorplan.tcl flow/common/tracks.tcl \
	  flow/common/scan_swap.tcl flow/common/regions.tcl flow/$*/settings.tcl flow/$*/floorplan.tcl \
	  flow/$*/pins.tcl flow/$*/pdn.tcl

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call run_logged,$*/floorplan,$(call level_env,$*) $(RUN_LAYOUT) flow/common/floorplan.tcl)
	@cat $(BUILD)/$*/floorplan.txt

# ----------------------------------------------------------------------------
# Placement, scan stitching and placed timing
# ----------------------------------------------------------------------------

$(BUILD)/%/place.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ "$(TOOL_VERSIONS) $(PLATFORM_RC)" $(BUILD)/$*/2_floorplan.odb $(call sdc_inputs,$*) \
	  flow/common/setup.tcl flow/common/checks.tcl flow/common/place.tcl flow/common/scan_stitch.tcl \
	  flow/common/regions.tcl flow/common/timing_report.tcl flow/common/cell_counts.tcl flow/$*/settings.tcl

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call run_logged,$*/place,$(call level_env,$*) $(RUN_LAYOUT) flow/common/place.tcl)
	@head -3 $(BUILD)/$*/place_timing.txt
