# ============================================================================
# backend.mk : clock tree, routing and finishing of every level
# ============================================================================

# Included by the Makefile after its level settings and tools/tools.mk.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# From the clock tree on, every stage times the slow and the fast corner,
# SRAM views included. Each stage reads both lists itself, so the shared
# single-corner list is left empty.
block_corner_libs = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_$(2).lib)
backend_libs = $(call corner_libs,$(2)) $(call block_corner_libs,$(1),$(2))
backend_env  = $(call level_env,$(1)) LIB_FILES= \
               SLOW_LIB_FILES="$(strip $(call backend_libs,$(1),slow))" \
               FAST_LIB_FILES="$(strip $(call backend_libs,$(1),fast))" \
               RC_RULES=$(PLATFORM)/rcx_patterns.rules

BACKEND_COMMON := flow/common/setup.tcl flow/common/corners.tcl flow/common/checks.tcl \
                  flow/common/cell_counts.tcl flow/common/clock_report.tcl flow/common/stage_report.tcl \
                  flow/common/feedthroughs.tcl

# A level's own settings, its own clock structure if it has one, and the
# views of its partitions at both corners
backend_settings = flow/$(1)/settings.tcl flow/$(1)/cts.tcl flow/$(1)/route.tcl $(wildcard flow/$(1)/clock_tree.tcl)
backend_views    = $(call block_corner_libs,$(1),slow) $(call block_corner_libs,$(1),fast) $(call block_lefs,$(1))
backend_stamp    = "$(TOOL_VERSIONS) $(PLATFORM_RC) $(call backend_libs,$(1),slow) $(call backend_libs,$(1),fast)"

# Lines that each stage prints as its result
BACKEND_SUMMARY := -E '^(timing|clock|routing|antennas|eco|final|gds)[ :]'

# The kit's drawn cells and SRAMs, the layer map for streaming, and the
# layouts of a level's partitions, each a copy of its merged GDS under the
# partition's name
KIT_GDS    := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(call sram_view,$(sram),gds,.gds))
LAYER_MAP  := $(PLATFORM)/sg13g2.map
block_gds   = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block).gds)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(foreach level,$(LEVELS),cts-$(level) global-route-$(level) route-$(level) eco-$(level) final-$(level))

define backend_targets
cts-$(1): $(BUILD)/$(1)/4_cts.odb
global-route-$(1): $(BUILD)/$(1)/5_1_global.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
eco-$(1): $(BUILD)/$(1)/5_2_eco.odb
final-$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call backend_targets,$(level))))

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb $$(call backend_views,$$*) FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/3_place.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/cts.tcl tools/clock_tree.tcl $(call backend_settings,$*) \
	  $(call backend_views,$*)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call run_logged,$*/cts,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/cts.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/cts.log

# ----------------------------------------------------------------------------
# Global route, repair and antennas
# ----------------------------------------------------------------------------

$(BUILD)/%/global_route.stamp: $(BUILD)/%/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/4_cts.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/global_route.tcl flow/common/partition_diodes.tcl \
	  $(call backend_settings,$*) $(call backend_views,$*)

$(BUILD)/%/5_1_global.odb: $(BUILD)/%/global_route.stamp
	$(call run_logged,$*/global_route,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/global_route.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/global_route.log

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

$(BUILD)/%/route.stamp: $(BUILD)/%/5_1_global.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/5_1_global.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/route.tcl $(call backend_settings,$*) $(call backend_views,$*)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call run_logged,$*/route,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/route.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/route.log

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# Both modes at both corners on the extracted layout. The stage writes
# 5_2_eco.odb in every case, and eco_report.txt says what it changed.
$(BUILD)/%/eco.stamp: $(BUILD)/%/5_route.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/5_route.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/eco.tcl $(call backend_settings,$*) $(call backend_views,$*)

$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/eco.stamp
	$(call run_logged,$*/eco,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/eco.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/eco.log

# ----------------------------------------------------------------------------
# Fill, final checks and GDS
# ----------------------------------------------------------------------------

$(BUILD)/%/finish.stamp: $(BUILD)/%/5_2_eco.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/5_2_eco.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/finish.tcl $(call backend_settings,$*) $(call backend_views,$*)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef $(BUILD)/%/6_final_slow.spef $(BUILD)/%/6_final_fast.spef: $(BUILD)/%/finish.stamp
	$(call run_logged,$*/finish,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/finish.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/finish.log

# The merge reads the DEF, which the finishing stage writes with the
# database. Every rule names the database alone, since make remakes a
# group of targets when it reaches a second member of it. The reader takes
# relative LEF paths from the DEF's folder, so every path is made absolute.
$(BUILD)/%/final.gds: $(BUILD)/%/6_final.odb flow/common/gds_merge.py $$(call block_gds,$$*)
	$(call run_logged,$*/gds_merge,klayout -zz -r flow/common/gds_merge.py \
	  -rd def_file=$(BUILD)/$*/6_final.def -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(call block_lefs,$*))" \
	  -rd gds_files="$(strip $(KIT_GDS) $(call block_gds,$*))" -rd layer_map=$(LAYER_MAP) -rd gds_out=$@)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/gds_merge.log

# The layout that a parent level places, and that its sign-off names
define partition_gds
$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	cp $$< $$@
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_gds,$(partition))))

# ----------------------------------------------------------------------------
# Worst setup into each SRAM's read capture registers, on the finished level
# ----------------------------------------------------------------------------

.PHONY: capture-paths-rap_group
capture-paths-rap_group: $(BUILD)/rap_group/6_final.odb
	$(call run_logged,rap_group/capture_paths,$(call backend_env,rap_group) $(RUN_LAYOUT) flow/common/capture_paths.tcl)
