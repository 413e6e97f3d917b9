# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

# Included by the Makefile after its level settings, tools/tools.mk and
# scripts/checks.mk.

HANDOFF        ?= $(BUILD)/handoff
HANDOFF_LOGS   := $(HANDOFF)/logs
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The whole sign-off runs whose parasitics are handed off; make signoff
# writes them, and the hand-off only reads them.
HANDOFF_RUNS ?= $(BUILD)/signoff

# The partition's port budgets as measured on the top handed off: by make
# budgets on the release's top, by the changed top's own budgets target
# (HANDOFF_BUDGETS_TARGET) where an ECO's makefile names one.
HANDOFF_BUDGETS_TARGET ?= budgets
HANDOFF_BUDGETS_CSV    ?= $(or $(BUDGETS),$(BUILD)/budgets)/budgets.csv

HANDOFF_TOP   := rap_top
HANDOFF_MODES := func shift

# ----------------------------------------------------------------------------
# Top build handed off
# ----------------------------------------------------------------------------

# HANDOFF_TOP_BUILD names both the top's build folder and its sign-off run.
# It defaults to the last change made on the routed top: the metal-only
# change (rap_top_single) where flow/metal_eco.mk is included, else the
# BLANK ECO's top (rap_top_eco) where flow/eco.mk is, and the release's
# rap_top elsewhere. The files keep the level's names, because the chip sees
# the block as rap_top either way. Both makefiles are read after this file,
# so every prerequisite that uses the name is expanded a second time, once
# all makefiles are read.
HANDOFF_TOP_BUILD ?= $(notdir $(or $(SINGLE_DIR),$(ECO_DIR),$(HANDOFF_TOP)))

# The routed top that a changed top was made from, and the files that made
# the change; the manifest names them.
HANDOFF_CHANGE_START   ?= $(ECO_START)
HANDOFF_CHANGE_SOURCES ?= $(ECO_PATCHES)

handoff_build     = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_BUILD),$(1))
handoff_build_dir = $(BUILD)/$(call handoff_build,$(1))
handoff_run_dir   = $(HANDOFF_RUNS)/$(call handoff_build,$(1))

# Flat timing and clock tree reports on each build's sign-off extraction
HANDOFF_FLAT_TARGET_rap_top     := checks-signoff-rc
HANDOFF_FLAT_DIR_rap_top        := $(BUILD)/checks_signoff_rc
HANDOFF_FLAT_TARGET_rap_top_eco := eco-checks-signoff-rc
HANDOFF_FLAT_DIR_rap_top_eco    := $(BUILD)/checks_signoff_rc/rap_top_eco
HANDOFF_FLAT_TARGET_rap_top_single := single-checks-signoff-rc
HANDOFF_FLAT_DIR_rap_top_single    := $(BUILD)/checks_signoff_rc/rap_top_single

# The functional views keep the plain names, such as rap_top_slow.lib, and
# every other mode's views carry the mode, such as rap_top_shift_slow.lib.
handoff_view = $(HANDOFF)/$(1)/$(1)$(if $(filter-out func,$(2)),_$(2))_$(3).lib

# Ports that each mode's view of the top must time, whatever else it excuses
HANDOFF_TIMED_func  := sample_valid sample_data[*] sample_ready map_valid map_data[*] map_last map_ready
HANDOFF_TIMED_shift := scan_in[*] scan_out[*]

# Sign-off names its parasitics by the corners of the cell libraries.
handoff_rc = $(CELL_CORNER_$(1))

# ----------------------------------------------------------------------------
# Files of the set
# ----------------------------------------------------------------------------

handoff_level_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(call handoff_rc,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_PARTITION_FILES := $(foreach partition,$(PARTITIONS), \
  $(addprefix $(HANDOFF)/$(partition)/,$(partition)_pins.csv $(partition)_placement.txt budgets.rst budgets.csv))

HANDOFF_REPORTS := $(foreach corner,$(TIMING_CORNERS),$(HANDOFF)/reports/flat_timing_$(corner).txt \
  $(HANDOFF)/reports/clock_tree_$(corner).txt) \
  $(foreach level,$(LEVELS),$(HANDOFF)/reports/signoff_$(level).txt) $(HANDOFF)/reports/$(HANDOFF_TOP)_liberty.txt

HANDOFF_TOP_MODE_VIEWS := $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,$(CORNERS), \
  $(call handoff_view,$(HANDOFF_TOP),$(mode),$(corner))))

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(call handoff_level_views,$(level))) $(HANDOFF_TOP_MODE_VIEWS) \
  $(HANDOFF_PARTITION_FILES) $(HANDOFF_REPORTS) $(HANDOFF)/reports/readback.txt

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-inputs handoff-signoff handoff-flat

# The layouts and partition views are brought up to date first, then the
# whole sign-off runs are held against them, then the flat checks run on
# their parasitics. Each step is a prerequisite of the next, so that the
# order holds with -j too.
handoff-inputs: $(foreach level,$(LEVELS),$$(call handoff_build_dir,$(level))/final.gds) \
  $(foreach partition,$(PARTITIONS),views-$(partition))

handoff-signoff: handoff-inputs
	@mkdir -p $(HANDOFF)/reports $(HANDOFF_LOGS)
	@rm -f $(HANDOFF)/manifest.txt
	@status=0; $(foreach level,$(LEVELS),$(HANDOFF_PYTHON) scripts/handoff/signoff_current.py \
	  --level $(level) --name $(call handoff_build,$(level)) --run $(call handoff_run_dir,$(level)) \
	  --parasitics $(foreach corner,$(CORNERS),$(call handoff_rc,$(corner))) \
	  --out $(HANDOFF)/reports/signoff_$(level).txt || status=1;) exit $$status

handoff-flat: handoff-signoff
	@test -n "$(HANDOFF_FLAT_TARGET_$(HANDOFF_TOP_BUILD))" \
	  || { echo "handoff: no flat timing target for $(HANDOFF_TOP_BUILD)"; exit 1; }
	$(MAKE) $(HANDOFF_FLAT_TARGET_$(HANDOFF_TOP_BUILD))

handoff: $(filter-out $(HANDOFF)/reports/readback.txt,$(HANDOFF_VIEWS)) $$(HANDOFF_BUDGETS_TARGET)
	@rm -f $(HANDOFF)/manifest.txt $(HANDOFF)/reports/readback.txt
	@$(foreach level,$(LEVELS),$(call handoff_layout_check,$(level)) &&) true
	@$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(call handoff_liberty_check,$(level),$(corner),func) &&)) true
	@$(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(foreach corner,$(CORNERS),$(call handoff_liberty_check,$(HANDOFF_TOP),$(corner),$(mode)) &&)) true
	@$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(call handoff_parasitics_check,$(level),$(corner)) &&)) true
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_check,$(level),$(mode)) &&)) true
	@cut -c1-160 $(HANDOFF)/reports/readback.txt
	@$(HANDOFF_PYTHON) scripts/handoff/manifest.py --folder $(HANDOFF) --views $(HANDOFF_VIEWS:$(HANDOFF)/%=%) \
	  --top $(HANDOFF_TOP) --top-build $(call handoff_build_dir,$(HANDOFF_TOP)) \
	  $(if $(filter-out $(HANDOFF_TOP),$(HANDOFF_TOP_BUILD)),--eco-start $(HANDOFF_CHANGE_START) --eco-patches $(HANDOFF_CHANGE_SOURCES)) \
	  --runs $(foreach level,$(LEVELS),$(call handoff_run_dir,$(level)))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Libraries of a level at a corner: the cells and SRAMs, and the hand-off
# views of its partitions.
handoff_libs = $(call corner_libs,$(2)) $(foreach block,$(BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib)

# handoff_env(level, corners, parasitics, mode): a level's hand-off netlist
# read at the corners named, with its parasitics where that argument is not
# empty, and with its own timing view of the mode where one is named
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_CORNERS="$(2)" HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(2),HANDOFF_LIBS_$(corner)="$(strip $(call handoff_libs,$(1),$(corner)) \
    $(if $(4),$(call handoff_view,$(1),$(4),$(corner))))" \
    $(if $(3),HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(call handoff_rc,$(corner)).spef))

# handoff_run(log, command): a step with its log, whose end is shown when it
# fails
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
  || { grep -h 'ERROR' $(HANDOFF_LOGS)/$(1).log | tail -20; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# The stamp changes with the build that a level is taken from, so that its
# copies are made again when HANDOFF_TOP_BUILD changes, even from an older
# layout.
define handoff_copies
$(HANDOFF_LOGS)/$(1)_build.stamp: FORCE
	@mkdir -p $$(@D)
	@scripts/stamp.sh $$@ $$(call handoff_build,$(1)) $$(addprefix $$(call handoff_build_dir,$(1))/,final.gds 6_final.v)

$(HANDOFF)/$(1)/$(1).gds: $$$$(call handoff_build_dir,$(1))/final.gds $(HANDOFF_LOGS)/$(1)_build.stamp
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $$$$(call handoff_build_dir,$(1))/6_final.v $(HANDOFF_LOGS)/$(1)_build.stamp
	@mkdir -p $$(@D)
	cp $$< $$@

# Parasitics come only from a whole sign-off run that matches the layouts.
# The copy keeps the run's date, so that the views made from it are made
# again only when the run is new.
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(call handoff_rc,$(corner)).spef): \
$(HANDOFF)/$(1)/$(1)_%.spef: handoff-signoff
	@mkdir -p $$(@D)
	cp -p $$(call handoff_run_dir,$(1))/parasitics/$$*.spef $$@

endef
$(foreach level,$(LEVELS),$(eval $(call handoff_copies,$(level))))

define handoff_partition_copies
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/budgets.rst: doc/budgets.rst
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/budgets.csv: $$$$(HANDOFF_BUDGETS_TARGET)
	@mkdir -p $$(@D)
	@test -s $(HANDOFF_BUDGETS_CSV) || { echo "handoff: budgets made no $(HANDOFF_BUDGETS_CSV)"; exit 1; }
	cp $(HANDOFF_BUDGETS_CSV) $$@

endef
$(foreach partition,$(PARTITIONS),$(eval $(call handoff_partition_copies,$(partition))))

# Flat timing and the clock tree from clk, on sign-off's parasitics of the
# top build handed off
$(HANDOFF)/reports/flat_timing_%.txt: handoff-flat
	@mkdir -p $(@D)
	cp $(HANDOFF_FLAT_DIR_$(HANDOFF_TOP_BUILD))/flat_timing/$*.txt $@

$(HANDOFF)/reports/clock_tree_%.txt: handoff-flat
	@mkdir -p $(@D)
	cp $(HANDOFF_FLAT_DIR_$(HANDOFF_TOP_BUILD))/clock_tree/$*.txt $@

$(HANDOFF)/reports/signoff_%.txt: handoff-signoff
	@test -s $@

# ----------------------------------------------------------------------------
# Top abstract and timing views
# ----------------------------------------------------------------------------

$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef: $$(call handoff_build_dir,$(HANDOFF_TOP))/6_final.odb \
  $(HANDOFF_LOGS)/$(HANDOFF_TOP)_build.stamp scripts/handoff/top_lef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(call handoff_run,$(HANDOFF_TOP)_lef,HANDOFF_DB=$< HANDOFF_LEF=$@ $(RUN_CHECK_LAYOUT) scripts/handoff/top_lef.tcl)
	@grep -h '^handoff:' $(HANDOFF_LOGS)/$(HANDOFF_TOP)_lef.log

# One mode and one corner a session, on the parasitics of the same corner.
# The functional views keep their log names, such as rap_top_views_slow.
handoff_view_log = $(HANDOFF_TOP)_views$(if $(filter-out func,$(1)),_$(1))_$(2)

handoff_view_inputs = $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(call handoff_rc,$(2)).spef \
  $(foreach block,$(BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib) $(wildcard constraints/$(1)/*.sdc) \
  scripts/handoff/design.tcl scripts/handoff/top_views.tcl

define handoff_top_view
$(call handoff_view,$(HANDOFF_TOP),$(1),$(2)): $(call handoff_view_inputs,$(HANDOFF_TOP),$(2))
	@$$(call handoff_run,$(call handoff_view_log,$(1),$(2)),$$(call handoff_env,$(HANDOFF_TOP),$(2),parasitics) \
	  HANDOFF_SOURCE_SDC=constraints/$(HANDOFF_TOP)/$(1).sdc HANDOFF_WORK=$(HANDOFF_LOGS)/$(call handoff_view_log,$(1),$(2)) \
	  HANDOFF_LIB=$$@ $(RUN_CHECK_LAYOUT) scripts/handoff/top_views.tcl)
	@grep -h '^handoff:' $(HANDOFF_LOGS)/$(call handoff_view_log,$(1),$(2)).log

endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_top_view,$(mode),$(corner)))))

$(HANDOFF)/reports/$(HANDOFF_TOP)_liberty.txt: \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(call handoff_view,$(HANDOFF_TOP),$(mode),$(corner))))
	@grep -h '^handoff:' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS), \
	  $(HANDOFF_LOGS)/$(call handoff_view_log,$(mode),$(corner)).log)) | sed 's/^handoff: //' > $@

# ----------------------------------------------------------------------------
# Constraints, resolved
# ----------------------------------------------------------------------------

# Every corner in one session, so that the reference register of the port
# budgets is the one nearest the mean arrival at all of them.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF_LOGS)/$(1)_$(2)_slacks.txt &: $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(call handoff_rc,$(corner)).spef \
    $(foreach block,$(BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_$(corner).lib)) \
  $(wildcard constraints/$(1)/*.sdc) scripts/handoff/design.tcl scripts/handoff/level_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@$$(call handoff_run,$(1)_$(2)_sdc,$$(call handoff_env,$(1),$(CORNERS),parasitics) \
	  HANDOFF_SOURCE_SDC=constraints/$(1)/$(2).sdc HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	  HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(1)_$(2)_slacks.txt $(RUN_CHECK_LAYOUT) scripts/handoff/level_sdc.tcl)
	@grep -h '^handoff:' $(HANDOFF_LOGS)/$(1)_$(2)_sdc.log

endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Partition pin order and placement
# ----------------------------------------------------------------------------

# Read from the release's top, whose partition placement an ECO on the top
# never changes, so that every file of the partition stays as released.

define handoff_pins
$(HANDOFF)/$(1)/$(1)_pins.csv $(HANDOFF)/$(1)/$(1)_placement.txt &: $(BUILD)/$(HANDOFF_TOP)/6_final.odb scripts/handoff/pin_order.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@$$(call handoff_run,$(1)_pins,HANDOFF_DB=$(BUILD)/$(HANDOFF_TOP)/6_final.odb HANDOFF_PARTITION=$(1) \
	  HANDOFF_PINS=$(HANDOFF)/$(1)/$(1)_pins.csv HANDOFF_PLACEMENT=$(HANDOFF)/$(1)/$(1)_placement.txt \
	  $(RUN_CHECK_LAYOUT) scripts/handoff/pin_order.tcl)
	@grep -h '^handoff:' $(HANDOFF_LOGS)/$(1)_pins.log

endef
$(foreach partition,$(PARTITIONS),$(eval $(call handoff_pins,$(partition))))

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

# Each view is read by the tool that consumes it: GDS and LEF by KLayout,
# Liberty, netlist, parasitics and constraints by the timer. Each check adds
# its verdict to reports/readback.txt.
handoff_verdict = grep -h '^READBACK PASS' $(HANDOFF_LOGS)/$(1).log >> $(HANDOFF)/reports/readback.txt

handoff_layout_check = $(call handoff_run,readback_$(1)_layout,$(HANDOFF_PYTHON) scripts/handoff/views_check.py \
  --level $(1) --gds $(HANDOFF)/$(1)/$(1).gds --lef $(HANDOFF)/$(1)/$(1).lef --netlist $(HANDOFF)/$(1)/$(1).v \
  $(if $(filter $(1),$(PARTITIONS)),--edges north --pins $(HANDOFF)/$(1)/$(1)_pins.csv,--edges west$(comma)north) \
  $(foreach block,$(BLOCKS_$(1)),--partition $(block) --copies $(words $(INSTANCES_$(block))))) \
  && $(call handoff_verdict,readback_$(1)_layout)

# handoff_liberty_check(level, corner, mode): the top's views are checked
# against the constraints of their own mode, with the ports that the mode
# must time. A partition's views are those of the functional mode.
handoff_liberty_log = readback_$(1)$(if $(filter-out func,$(3)),_$(3))_$(2)_lib

handoff_liberty_check = $(call handoff_run,$(call handoff_liberty_log,$(1),$(2),$(3)),$(call handoff_env,$(1),$(2),,$(3)) \
  HANDOFF_LIB=$(call handoff_view,$(1),$(3),$(2)) HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(3).sdc \
  $(if $(filter $(1),$(HANDOFF_TOP)),HANDOFF_TIMED="$(HANDOFF_TIMED_$(3))") \
  $(RUN_CHECK_LAYOUT) scripts/handoff/liberty_readback.tcl) \
  && $(call handoff_verdict,$(call handoff_liberty_log,$(1),$(2),$(3)))

handoff_parasitics_check = $(call handoff_run,readback_$(1)_$(2)_spef,$(call handoff_env,$(1),$(2),parasitics) \
  HANDOFF_CHECK=parasitics $(RUN_CHECK_LAYOUT) scripts/handoff/timing_readback.tcl) \
  && $(call handoff_verdict,readback_$(1)_$(2)_spef)

handoff_sdc_check = $(call handoff_run,readback_$(1)_$(2)_sdc,$(call handoff_env,$(1),$(CORNERS),parasitics) \
  HANDOFF_CHECK=constraints HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(1)_$(2)_slacks.txt \
  $(RUN_CHECK_LAYOUT) scripts/handoff/timing_readback.tcl) \
  && $(call handoff_verdict,readback_$(1)_$(2)_sdc)
