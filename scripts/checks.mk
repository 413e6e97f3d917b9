# ============================================================================
# checks.mk : scan shift, four-state, flat timing and clock tree checks
# ============================================================================

# Included by the Makefile after its level settings and tools/tools.mk.

include tools/checks.mk

CHECKS           := $(BUILD)/checks
CHECK_THREADS    ?= 3
CHECK_TIME_LIMIT := 3600

INSTANCES_rap_group := u_group0 u_group1 u_group2 u_group3

# ----------------------------------------------------------------------------
# Stages read
# ----------------------------------------------------------------------------

# The checks read each level at CHECK_STAGE (3_place, 4_cts, 5_route or
# 6_final); CHECK_STAGE_<level> overrides it for one level.
CHECK_STAGE ?= 6_final
check_stage  = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))

# The flow writes a netlist at placement and at the end. The other stages'
# netlists are written from their databases, beside estimated parasitics.
FLOW_NETLIST_STAGES := 3_place 6_final
check_netlist = $(if $(filter $(call check_stage,$(1)),$(FLOW_NETLIST_STAGES)),$(BUILD)/$(1)/$(call check_stage,$(1)).v,$(CHECKS)/layout/$(1)/$(call check_stage,$(1)).v)

# Parasitics of a level at a corner: extracted at the end and scaled to the
# corner, estimated from placement before. SPEF_<level>_<corner> names
# another file, such as sign-off's extraction at that corner.
check_spef = $(or $(SPEF_$(1)_$(2)),$(if $(filter 6_final,$(call check_stage,$(1))),$(BUILD)/$(1)/6_final_$(2).spef,$(CHECKS)/layout/$(1)/$(call check_stage,$(1)).spef))

# The checks read what the flow has left in the build folder and never run
# the flow. Their stamps hash those files, so a check reruns when one changes
# and fails when one is missing, and make sees only the files of the checks.
own_files = $(filter $(CHECKS)/%,$(1))

# Clocks are propagated once every level read has its tree.
level_tree   = $(if $(filter 2_% 3_%,$(call check_stage,$(1))),0,1)
design_tree  = $(if $(filter 0,$(foreach level,$(1) $(BLOCKS_$(1)),$(call level_tree,$(level)))),0,1)
design_files = $(foreach level,$(1) $(BLOCKS_$(1)),$(call check_netlist,$(level)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: checks test-checks scan-shift four-state flat-timing clock-tree-report antenna-strict test-antenna-strict
.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level)) four-state-rtl four-state-netlist
.PHONY: test-scan-shift test-four-state

TIMING_CORNERS := slow fast

checks: scan-shift four-state flat-timing clock-tree-report antenna-strict

test-checks: test-scan-shift test-four-state test-antenna-strict

scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))
$(foreach level,$(LEVELS),$(eval scan-shift-$(level): $(CHECKS)/scan_shift/$(level)/pass))

four-state: four-state-rtl four-state-netlist
four-state-rtl: $(CHECKS)/four_state/rtl/pass
four-state-netlist: $(CHECKS)/four_state/netlist/pass

flat-timing: $(foreach corner,$(TIMING_CORNERS),$(CHECKS)/flat_timing/$(corner).pass)

# rap_top reads both levels flat; rap_group measures the partition alone.
CLOCK_TREE_LEVEL ?= rap_top
clock-tree-report: $(foreach corner,$(TIMING_CORNERS),$(CHECKS)/clock_tree/$(corner).pass)

# ----------------------------------------------------------------------------
# Netlists and parasitics of stages without their own
# ----------------------------------------------------------------------------

$(CHECKS)/layout/%.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(PLATFORM_RC)" $(BUILD)/$*.odb scripts/layout_parasitics.tcl tools/checks.mk

$(CHECKS)/layout/%.spef $(CHECKS)/layout/%.v: $(CHECKS)/layout/%.stamp
	@$(call run_logged,checks/layout/$*,LIB_FILES="$(strip $(LIB_FILES) $(call block_libs,$(firstword $(subst /, ,$*))))" \
	  LAYOUT_DB=$(BUILD)/$*.odb PLATFORM_RC=$(PLATFORM_RC) LAYOUT_SPEF=$(CHECKS)/layout/$*.spef \
	  LAYOUT_NETLIST=$(CHECKS)/layout/$*.v timeout $(CHECK_TIME_LIMIT) $(RUN_CHECK_LAYOUT) scripts/layout_parasitics.tcl)
	@tail -1 $(CHECKS)/layout/$*.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_BENCH := scripts/scan_shift/scan_chains.py scripts/scan_shift/scan_shift_tb.sv

scan_chain_lists = $(foreach level,$(1) $(BLOCKS_$(1)),$(BUILD)/$(level)/scan_chains.txt)

# scan_shift(level, level netlist, block netlist, folder, chain list): shifts
# every chain of the level, the block's chains through it included, against
# the level's own chain list unless another is given.
scan_shift = mkdir -p $(4) && \
  python3 scripts/scan_shift/scan_chains.py --top $(1) --netlist $(2) --chains $(or $(5),$(BUILD)/$(1)/scan_chains.txt) \
    $(foreach block,$(BLOCKS_$(1)),--block $(block) --block-netlist $(3) \
      --block-chains $(BUILD)/$(block)/scan_chains.txt --block-instances $(INSTANCES_$(block))) \
    --out $(4) && \
  timeout $(CHECK_TIME_LIMIT) $(call simulate,$(2) $(3) $(4)/scan_shift_dut.sv scripts/scan_shift/scan_shift_tb.sv,scan_shift_tb,$(4),$(4)/simulation.log) && \
  grep -q '^SCAN PASS' $(4)/simulation.log

$(CHECKS)/scan_shift/%/inputs.stamp: $$(call own_files,$$(call design_files,$$*)) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(foreach level,$* $(BLOCKS_$*),$(level)=$(call check_stage,$(level)))" \
	  $(call design_files,$*) $(call scan_chain_lists,$*) $(SCAN_BENCH) tools/checks.mk tb/kit_models.f

$(CHECKS)/scan_shift/%/pass: $(CHECKS)/scan_shift/%/inputs.stamp
	@rm -f $@
	@$(call scan_shift,$*,$(call check_netlist,$*),$(foreach block,$(BLOCKS_$*),$(call check_netlist,$(block))),$(@D)) \
	  || { echo "scan shift $*: failed, see $(@D)/simulation.log"; tail -12 $(@D)/simulation.log 2>/dev/null; exit 1; }
	@echo "scan shift $*: $$(grep -h "^SCAN PASS" $(@D)/simulation.log)"
	@touch $@

# Each faulty copy must be refused, and for its own fault: a chain cut in the
# partition, the partition's reset bypass held off, and the top's bypass for
# one partition held off (the partition then resets from a scan flop).
SCAN_FAULTS := $(CHECKS)/scan_faults

test-scan-shift: $(CHECKS)/scan_shift/rap_group/pass $(CHECKS)/scan_shift/rap_top/pass
	@rm -rf $(SCAN_FAULTS)
	@echo "scan shift: a cut chain in rap_group, see $(SCAN_FAULTS)/cut_link"
	@python3 tests/cases/scan_netlist_fault.py cut-link $(call check_netlist,rap_group) \
	  $(SCAN_FAULTS)/cut_link/rap_group.v --chains $(BUILD)/rap_group/scan_chains.txt --chain 1
	@! ( $(call scan_shift,rap_group,$(SCAN_FAULTS)/cut_link/rap_group.v,,$(SCAN_FAULTS)/cut_link) )
	@grep -q 'SCAN FAIL' $(SCAN_FAULTS)/cut_link/simulation.log
	@grep -q 'chain 1 (' $(SCAN_FAULTS)/cut_link/simulation.log
	@! grep -q 'chain [02-9] (' $(SCAN_FAULTS)/cut_link/simulation.log
	@echo "scan shift: two neighbours of a rap_group chain swapped in its list, see $(SCAN_FAULTS)/swapped"
	@mkdir -p $(SCAN_FAULTS)/swapped
	@python3 tests/cases/scan_list_swap.py $(BUILD)/rap_group/scan_chains.txt $(SCAN_FAULTS)/swapped/scan_chains.txt \
	  --chain 2 --index 200
	@! ( $(call scan_shift,rap_group,$(call check_netlist,rap_group),,$(SCAN_FAULTS)/swapped,$(SCAN_FAULTS)/swapped/scan_chains.txt) )
	@grep -Eq 'flop 20[01] of chain 2, holds' $(SCAN_FAULTS)/swapped/simulation.log
	@echo "scan shift: the reset bypass of rap_group held off, see $(SCAN_FAULTS)/group_bypass"
	@python3 tests/cases/scan_netlist_fault.py bypass-off $(call check_netlist,rap_group) \
	  $(SCAN_FAULTS)/group_bypass/rap_group.v --synchronizer u_input.u_reset_sync.stage2_q
	@! ( $(call scan_shift,rap_group,$(SCAN_FAULTS)/group_bypass/rap_group.v,,$(SCAN_FAULTS)/group_bypass) )
	@grep -Eq 'SCAN FAIL.* [1-9][0-9]* reset net checks failed' $(SCAN_FAULTS)/group_bypass/simulation.log
	@echo "scan shift: the reset bypass of u_group1 held off in rap_top, see $(SCAN_FAULTS)/top_bypass"
	@python3 tests/cases/scan_netlist_fault.py bypass-off $(call check_netlist,rap_top) \
	  $(SCAN_FAULTS)/top_bypass/rap_top.v --synchronizer 'group_reset_q[1]'
	@! ( $(call scan_shift,rap_top,$(SCAN_FAULTS)/top_bypass/rap_top.v,$(call check_netlist,rap_group),$(SCAN_FAULTS)/top_bypass) )
	@grep -Eq 'SCAN FAIL.* [1-9][0-9]* reset net checks failed' $(SCAN_FAULTS)/top_bypass/simulation.log
	@grep -q 'u_group1\.' $(SCAN_FAULTS)/top_bypass/simulation.log
	@! grep -q 'u_group[023]\.' $(SCAN_FAULTS)/top_bypass/simulation.log
	@echo "scan shift: refused the cut chain, the swapped list and both reset bypass faults"

# ----------------------------------------------------------------------------
# Four-state
# ----------------------------------------------------------------------------

FOUR_STATE_BENCH := scripts/four_state/four_state_tb.sv

# The synthesized netlists by default; FOUR_STATE_STAGE=3_place or 6_final
# reads a layout's.
FOUR_STATE_STAGE ?= synth
four_state_netlists = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FOUR_STATE_STAGE).v)

# four_state(files, folder)
four_state = mkdir -p $(2) && \
  timeout $(CHECK_TIME_LIMIT) $(call simulate,$(1) $(FOUR_STATE_BENCH),four_state_tb,,$(2)/simulation.log) && \
  grep -q '^FOUR-STATE PASS' $(2)/simulation.log

$(CHECKS)/four_state/rtl/inputs.stamp: $(RTL_FILES) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "rtl" $(RTL_FILES) $(FOUR_STATE_BENCH) tools/checks.mk tb/kit_models.f

$(CHECKS)/four_state/netlist/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(FOUR_STATE_STAGE)" $(four_state_netlists) $(FOUR_STATE_BENCH) tools/checks.mk tb/kit_models.f

$(CHECKS)/four_state/rtl/pass: $(CHECKS)/four_state/rtl/inputs.stamp
	@rm -f $@
	@$(call four_state,$(RTL_FILES),$(@D)) \
	  || { echo "four-state rtl: failed, see $(@D)/simulation.log"; grep -v '^ *Time:' $(@D)/simulation.log | tail -12; exit 1; }
	@echo "four-state rtl: $$(grep -h "^FOUR-STATE PASS" $(@D)/simulation.log)"
	@touch $@

$(CHECKS)/four_state/netlist/pass: $(CHECKS)/four_state/netlist/inputs.stamp
	@rm -f $@
	@$(call four_state,$(four_state_netlists),$(@D)) \
	  || { echo "four-state netlist: failed, see $(@D)/simulation.log"; grep -v '^ *Time:' $(@D)/simulation.log | tail -12; exit 1; }
	@echo "four-state $(FOUR_STATE_STAGE) netlist: $$(grep -h "^FOUR-STATE PASS" $(@D)/simulation.log)"
	@touch $@

# The map port's output valid without its reset value must be refused, and
# named.
FOUR_STATE_FAULT := $(CHECKS)/four_state_fault

test-four-state: $(CHECKS)/four_state/rtl/pass
	@rm -rf $(FOUR_STATE_FAULT)
	@echo "four-state: the map port without its valid reset, see $(FOUR_STATE_FAULT)"
	@python3 tests/cases/four_state_unreset.py rtl/rap_map_port.sv out_valid_q $(FOUR_STATE_FAULT)/rap_map_port.sv
	@! ( $(call four_state,$(filter-out rtl/rap_map_port.sv,$(RTL_FILES)) $(FOUR_STATE_FAULT)/rap_map_port.sv,$(FOUR_STATE_FAULT)) )
	@grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_FAULT)/simulation.log
	@grep -q 'map_valid is x' $(FOUR_STATE_FAULT)/simulation.log
	@echo "four-state: refused the map port without its valid reset"

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------

TIMING_SCRIPTS := scripts/timing_design.tcl scripts/flat_timing.tcl scripts/clock_tree_report.tcl

# The requirements' clock targets, from the clk port to every flop and SRAM
# clock pin of both levels
CLOCK_INSERTION_LIMIT_NS := 5.1
CLOCK_SKEW_LIMIT_NS      := 0.7

design_spefs = $(foreach level,$(1) $(BLOCKS_$(1)),$(call check_spef,$(level),$(2)))

# timing_env(level, corner, report): the level read with its blocks' netlists
timing_env = TIMING_TOP=$(1) TIMING_BLOCK="$(BLOCKS_$(1))" \
  TIMING_INSTANCES="$(foreach block,$(BLOCKS_$(1)),$(INSTANCES_$(block)))" \
  TIMING_CORNER=$(2) TIMING_REPORT=$(3) LIB_FILES="$(call corner_libs,$(2))" \
  TIMING_TOP_NETLIST=$(call check_netlist,$(1)) TIMING_TOP_SPEF=$(call check_spef,$(1),$(2)) \
  TIMING_BLOCK_NETLIST="$(foreach block,$(BLOCKS_$(1)),$(call check_netlist,$(block)))" \
  TIMING_BLOCK_SPEF="$(foreach block,$(BLOCKS_$(1)),$(call check_spef,$(block),$(2)))" \
  TIMING_PROPAGATED=$(call design_tree,$(1)) TIMING_SDC=$(call sdc_of,$(1))

timing_stamp_settings = $(foreach level,$(1) $(BLOCKS_$(1)),$(level)=$(call check_stage,$(level))) $(2) \
  $(call corner_libs,$(2))

# Flat timing: the top with its partitions, one session a corner
FLAT_TOP := rap_top

$(CHECKS)/flat_timing/%.stamp: $$(call own_files,$$(call design_files,$(FLAT_TOP)) $$(call design_spefs,$(FLAT_TOP),$$*)) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(call timing_stamp_settings,$(FLAT_TOP),$*)" $(call design_files,$(FLAT_TOP)) \
	  $(call design_spefs,$(FLAT_TOP),$*) $(call sdc_inputs,$(FLAT_TOP)) $(TIMING_SCRIPTS) tools/checks.mk

$(CHECKS)/flat_timing/%.pass: $(CHECKS)/flat_timing/%.stamp
	@rm -f $@
	@$(call timing_env,$(FLAT_TOP),$*,$(@D)/$*.txt) timeout $(CHECK_TIME_LIMIT) $(RUN_CHECK_LAYOUT) \
	  scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(@D)/$*.log | tail -5; echo "flat timing $*: see $(@D)/$*.txt and $*.log"; exit 1; }
	@grep '^FLAT TIMING PASS' $(@D)/$*.log
	@touch $@

# Clock tree: CLOCK_TREE_LEVEL with its blocks, one session a corner
$(CHECKS)/clock_tree/%.stamp: $$(call own_files,$$(call design_files,$(CLOCK_TREE_LEVEL)) $$(call design_spefs,$(CLOCK_TREE_LEVEL),$$*)) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(call timing_stamp_settings,$(CLOCK_TREE_LEVEL),$*) $(CLOCK_INSERTION_LIMIT_NS) $(CLOCK_SKEW_LIMIT_NS)" \
	  $(call design_files,$(CLOCK_TREE_LEVEL)) $(call design_spefs,$(CLOCK_TREE_LEVEL),$*) \
	  $(call sdc_inputs,$(CLOCK_TREE_LEVEL)) $(TIMING_SCRIPTS) tools/checks.mk

$(CHECKS)/clock_tree/%.pass: $(CHECKS)/clock_tree/%.stamp
	@rm -f $@
	@$(call timing_env,$(CLOCK_TREE_LEVEL),$*,$(@D)/$*.txt) CLOCK_PORT=clk \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_NS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_NS) \
	  timeout $(CHECK_TIME_LIMIT) $(RUN_CHECK_LAYOUT) scripts/clock_tree_report.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(@D)/$*.log | tail -5; echo "clock tree $*: see $(@D)/$*.txt and $*.log"; exit 1; }
	@grep '^CLOCK TREE PASS' $(@D)/$*.log
	@touch $@

# ----------------------------------------------------------------------------
# Antennas across the partition edge
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna areas, so sign-off's antenna
# check leaves the nets into the partitions out, and the kit's deck passes a
# gate whose driver only a higher metal joins. The deck is therefore run on
# the top's merged GDS in a stricter form, made from the kit's own deck at
# run time: a net counts as protected only if a diode joins it at or below
# the layer judged. The check passes only on a readable report with no marker.
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA       := $(CHECKS)/antenna
ANTENNA_LEVEL := rap_top

$(ANTENNA)/strict.drc: $(KIT_DRC_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $< > $@
	@grep -q '"d" => diode, var =>' $@ || { echo "antenna: the kit's deck no longer has the expected form"; exit 1; }

# antenna_run(gds, top cell, folder)
antenna_run = mkdir -p $(3) && timeout $(CHECK_TIME_LIMIT) klayout -b -r $(ANTENNA)/strict.drc -rd input=$(1) \
  -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(CHECK_THREADS) > $(3)/antenna.log 2>&1 && \
  python3 scripts/antenna/count_markers.py $(3)/antenna.lyrdb $(2) > $(3)/verdict.txt

$(ANTENNA)/$(ANTENNA_LEVEL)/inputs.stamp: $(ANTENNA)/strict.drc FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(ANTENNA_LEVEL)" $(BUILD)/$(ANTENNA_LEVEL)/final.gds $(ANTENNA)/strict.drc scripts/antenna/count_markers.py

$(ANTENNA)/$(ANTENNA_LEVEL)/pass: $(ANTENNA)/$(ANTENNA_LEVEL)/inputs.stamp
	@rm -f $@
	@$(call antenna_run,$(BUILD)/$(ANTENNA_LEVEL)/final.gds,$(ANTENNA_LEVEL),$(@D)) \
	  || { cat $(@D)/verdict.txt 2>/dev/null; tail -5 $(@D)/antenna.log; exit 1; }
	@tail -1 $(@D)/verdict.txt
	@touch $@

antenna-strict: $(ANTENNA)/$(ANTENNA_LEVEL)/pass

# One gate on 200 um2 of Metal1 without a diode must be refused.
test-antenna-strict: $(ANTENNA)/strict.drc
	@rm -rf $(ANTENNA)/bad_gate && mkdir -p $(ANTENNA)/bad_gate
	@klayout -b -r scripts/antenna/bad_gate.py -rd gds=$(ANTENNA)/bad_gate/bad_gate.gds
	@! ( $(call antenna_run,$(ANTENNA)/bad_gate/bad_gate.gds,bad_gate,$(ANTENNA)/bad_gate) )
	@grep -q '^ANTENNA FAIL bad_gate' $(ANTENNA)/bad_gate/verdict.txt
	@grep -q 'Ant.b_Metal1' $(ANTENNA)/bad_gate/verdict.txt
	@echo "antenna: refused a gate on 200 um2 of Metal1 without a diode"

# ----------------------------------------------------------------------------
# Flat timing and clock tree on sign-off's parasitics
# ----------------------------------------------------------------------------

# The same two checks on the parasitics that sign-off extracted in each
# level's whole run, in a folder of their own. They fail if a level has no
# such run.
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_fast := fast_1p32V_m40C

.PHONY: checks-signoff-rc
checks-signoff-rc:
	$(MAKE) flat-timing clock-tree-report CHECKS=$(BUILD)/checks_signoff_rc \
	  $(foreach level,$(LEVELS),$(foreach corner,$(TIMING_CORNERS),SPEF_$(level)_$(corner)=$(BUILD)/signoff/$(level)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef))
