# ============================================================================
# backend.mk : clock tree, routing and finishing of the partitions
# ============================================================================

# Included by the Makefile after its level settings and tools/tools.mk.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# From the clock tree on, every stage times the slow and the fast corner,
# SRAM views included. Each stage reads both lists itself, so the shared
# single-corner list is left empty.
backend_libs = $(call corner_libs,$(2)) $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/$(block)_$(2).lib)
backend_env  = $(call level_env,$(1)) LIB_FILES= \
               SLOW_LIB_FILES="$(strip $(call backend_libs,$(1),slow))" \
               FAST_LIB_FILES="$(strip $(call backend_libs,$(1),fast))" \
               RC_RULES=$(PLATFORM)/rcx_patterns.rules

BACKEND_COMMON := flow/common/setup.tcl flow/common/corners.tcl flow/common/checks.tcl \
                  flow/common/cell_counts.tcl flow/common/clock_report.tcl flow/common/stage_report.tcl
backend_settings = flow/$(1)/settings.tcl flow/$(1)/cts.tcl flow/$(1)/route.tcl
backend_stamp    = "$(TOOL_VERSIONS) $(PLATFORM_RC) $(call backend_libs,$(1),slow) $(call backend_libs,$(1),fast)"

# Lines that each stage prints as its result
BACKEND_SUMMARY := -E '^(timing|clock|routing|antennas|final|gds)[ :]'

# The kit's drawn cells and SRAMs, and the layer map for streaming
KIT_GDS   := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(call sram_view,$(sram),gds,.gds))
LAYER_MAP := $(PLATFORM)/sg13g2.map

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: $(foreach partition,$(PARTITIONS),cts-$(partition) route-$(partition) final-$(partition))

define backend_targets
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
final-$(1): $(BUILD)/$(1)/final.gds
endef
$(foreach partition,$(PARTITIONS),$(eval $(call backend_targets,$(partition))))

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

$(BUILD)/%/cts.stamp: $(BUILD)/%/3_place.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/3_place.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/cts.tcl tools/clock_tree.tcl $(call backend_settings,$*)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call run_logged,$*/cts,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/cts.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/cts.log

# ----------------------------------------------------------------------------
# Global route, repair and antennas
# ----------------------------------------------------------------------------

$(BUILD)/%/global_route.stamp: $(BUILD)/%/4_cts.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/4_cts.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/global_route.tcl $(call backend_settings,$*)

$(BUILD)/%/5_1_global.odb: $(BUILD)/%/global_route.stamp
	$(call run_logged,$*/global_route,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/global_route.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/global_route.log

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

$(BUILD)/%/route.stamp: $(BUILD)/%/5_1_global.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/5_1_global.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/route.tcl $(call backend_settings,$*)

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call run_logged,$*/route,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/route.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/route.log

# ----------------------------------------------------------------------------
# Fill, final checks and GDS
# ----------------------------------------------------------------------------

$(BUILD)/%/finish.stamp: $(BUILD)/%/5_route.odb FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$*) $(BUILD)/$*/5_route.odb $(call sdc_inputs,$*) \
	  $(BACKEND_COMMON) flow/common/finish.tcl $(call backend_settings,$*)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def: $(BUILD)/%/finish.stamp
	$(call run_logged,$*/finish,$(call backend_env,$*) $(RUN_LAYOUT) flow/common/finish.tcl)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/finish.log

$(BUILD)/%/final.gds: $(BUILD)/%/6_final.def flow/common/gds_merge.py
	$(call run_logged,$*/gds_merge,klayout -zz -r flow/common/gds_merge.py \
	  -rd def_file=$(BUILD)/$*/6_final.def -rd lef_files="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd gds_files="$(KIT_GDS)" -rd layer_map=$(LAYER_MAP) -rd gds_out=$@)
	@grep -h $(BACKEND_SUMMARY) $(BUILD)/$*/gds_merge.log
