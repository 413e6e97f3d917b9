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

# ----------------------------------------------------------------------------
# ECO stage on the routed top
# ----------------------------------------------------------------------------

# The start is the routed top that the release flow builds. The registers
# whose inputs changed, and the new ones, take their cones from the patched
# netlist; the stage places, routes and repairs only what that touches.
ECO_START := $(BUILD)/$(ECO_LEVEL)
ECO_CELL_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_$(CELL_CORNER_slow).lib $(call block_libs,$(ECO_LEVEL))

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/frozen_list.pass

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/synth.v $(ECO_START)/6_final.odb $$(call backend_views,$(ECO_LEVEL)) FORCE
	@scripts/stamp.sh $@ $(call backend_stamp,$(ECO_LEVEL)) $(ECO_DIR)/synth.v $(ECO_START)/synth.v \
	  $(ECO_START)/6_final.odb $(ECO_START)/6_final.v $(ECO_START)/6_final.spef $(call sdc_inputs,$(ECO_LEVEL)) \
	  $(BACKEND_COMMON) flow/eco/cone_patch.py flow/eco/eco.tcl flow/eco/records.tcl \
	  $(call backend_settings,$(ECO_LEVEL)) $(call backend_views,$(ECO_LEVEL))

$(ECO_DIR)/cone_patch.tcl: $(ECO_DIR)/eco.stamp
	$(call run_logged,$(ECO_LEVEL)_eco/cone_patch,python3 flow/eco/cone_patch.py \
	  --release $(ECO_START)/synth.v --patched $(ECO_DIR)/synth.v --layout $(ECO_START)/6_final.v \
	  --liberty $(ECO_CELL_LIBS) --out $@)
	@head -1 $(BUILD)/$(ECO_LEVEL)_eco/cone_patch.log

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/cone_patch.tcl
	$(call run_logged,$(ECO_LEVEL)_eco/eco,$(call backend_env,$(ECO_LEVEL)) LEVEL_BUILD=$(ECO_DIR) \
	  ECO_START_DIR=$(ECO_START) $(RUN_LAYOUT) flow/eco/eco.tcl)
	@grep -h $(BACKEND_SUMMARY) $(ECO_DIR)/eco.log

# The stage writes the netlist, DEF and parasitics with the database.
$(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final_slow.spef $(ECO_DIR)/6_final_fast.spef: $(ECO_DIR)/6_final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/6_final.odb flow/common/gds_merge.py $$(call block_gds,$(ECO_LEVEL))
	$(call run_logged,$(ECO_LEVEL)_eco/gds_merge,klayout -zz -r flow/common/gds_merge.py \
	  -rd def_file=$(ECO_DIR)/6_final.def -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(call block_lefs,$(ECO_LEVEL)))" \
	  -rd gds_files="$(strip $(KIT_GDS) $(call block_gds,$(ECO_LEVEL)))" -rd layer_map=$(LAYER_MAP) -rd gds_out=$@)
	@grep -h $(BACKEND_SUMMARY) $(ECO_DIR)/gds_merge.log

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------

# The [frozen] table of the ECO's configuration lists every cell that the
# stage removes. make eco-frozen-list writes that block from the stage's
# eco_removed.txt, and make eco fails while the committed block differs.
ECO_CONFIG  := signoff/$(ECO_LEVEL)_eco.toml
FROZEN_LIST := python3 flow/eco/frozen_list.py

.PHONY: eco-frozen-list test-eco-frozen-list

eco-frozen-list: $(ECO_DIR)/6_final.odb
	$(FROZEN_LIST) write --removed $(ECO_DIR)/eco_removed.txt --config $(ECO_CONFIG)

$(ECO_DIR)/frozen_list.pass: $(ECO_DIR)/6_final.odb $(ECO_CONFIG) flow/eco/frozen_list.py
	@rm -f $@
	@$(FROZEN_LIST) check --removed $(ECO_DIR)/eco_removed.txt --config $(ECO_CONFIG)
	@touch $@

# A copy of the configuration without the first removed cell must be refused,
# and that cell named.
test-eco-frozen-list: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_CHECKS)/frozen_list
	@cell=$$(head -1 $(ECO_DIR)/eco_removed.txt); \
	  sed "s/\"$$cell\", //" $(ECO_CONFIG) > $(ECO_CHECKS)/frozen_list/dropped.toml; \
	  ! $(FROZEN_LIST) check --removed $(ECO_DIR)/eco_removed.txt --config $(ECO_CHECKS)/frozen_list/dropped.toml \
	    > $(ECO_CHECKS)/frozen_list/dropped.log && \
	  grep -q "not listed: $$cell$$" $(ECO_CHECKS)/frozen_list/dropped.log && \
	  echo "frozen list: refused a configuration without $$cell"

# ----------------------------------------------------------------------------
# Own checks on the ECO's layout
# ----------------------------------------------------------------------------

# The release's scan shift, flat timing, clock tree and strict antenna
# checks, reading the ECO's top in place of the release's. The partitions
# are read as released.
ECO_CHECKS   := $(BUILD)/checks/$(ECO_LEVEL)_eco

# The top's parasitics at a corner: the stage's extraction at the corner's
# scale, or the file that ECO_SPEF_<corner> names
eco_top_view  = TIMING_TOP_NETLIST=$(ECO_DIR)/6_final.v TIMING_TOP_SPEF=$(or $(ECO_SPEF_$(1)),$(ECO_DIR)/6_final_$(1).spef)

# The stage's new flops, which the clock report must find among its sinks
ECO_REGISTERS := $(ECO_DIR)/eco_registers.txt

$(ECO_REGISTERS): $(ECO_DIR)/cone_patch.tcl
	@sed -n 's/^eco_add_register {\([^}]*\)}.*/\1/p' $< > $@

.PHONY: eco-checks eco-check-floorplan eco-scan-shift eco-flat-timing eco-clock-tree eco-antenna-strict

eco-checks: eco-check-floorplan eco-scan-shift eco-flat-timing eco-clock-tree eco-antenna-strict test-eco-frozen-list \
            test-eco-port-net test-eco-port-input test-eco-locked-cells

eco-check-floorplan: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_CHECKS)
	@LEVEL=$(ECO_LEVEL) DEF=$(ECO_DIR)/6_final.def SYNTH_NETLIST=$(ECO_DIR)/synth.v \
	  CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,$(ECO_LEVEL)))" \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(ECO_CHECKS)/check_floorplan.log 2>&1 \
	  || { cat $(ECO_CHECKS)/check_floorplan.log; exit 1; }
	@tail -1 $(ECO_CHECKS)/check_floorplan.log

eco-scan-shift: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_CHECKS)/scan_shift && mkdir -p $(ECO_CHECKS)/scan_shift
	@python3 scripts/scan_shift/scan_chains.py --top $(ECO_LEVEL) --netlist $(ECO_DIR)/6_final.v \
	  --chains $(ECO_DIR)/scan_chains.txt \
	  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),--block $(block) --block-netlist $(call check_netlist,$(block)) \
	    --block-chains $(BUILD)/$(block)/scan_chains.txt --block-instances $(INSTANCES_$(block))) \
	  --out $(ECO_CHECKS)/scan_shift
	@timeout $(CHECK_TIME_LIMIT) $(call simulate,$(ECO_DIR)/6_final.v \
	  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),$(call check_netlist,$(block))) $(ECO_CHECKS)/scan_shift/scan_shift_dut.sv \
	  scripts/scan_shift/scan_shift_tb.sv,scan_shift_tb,$(ECO_CHECKS)/scan_shift,$(ECO_CHECKS)/scan_shift/simulation.log) \
	  && grep -q '^SCAN PASS' $(ECO_CHECKS)/scan_shift/simulation.log \
	  || { echo "eco scan shift: failed, see $(ECO_CHECKS)/scan_shift/simulation.log"; exit 1; }
	@echo "eco scan shift: $$(grep -h '^SCAN PASS' $(ECO_CHECKS)/scan_shift/simulation.log)"

# eco_timing(script, corner, folder, extra settings, pass line)
define eco_timing
	@$(call timing_env,$(ECO_LEVEL),$(2),$(3)/$(2).txt) $(call eco_top_view,$(2)) $(4) \
	  timeout $(CHECK_TIME_LIMIT) $(RUN_CHECK_LAYOUT) $(1) > $(3)/$(2).log 2>&1 \
	  || { grep -E 'FAIL|ERROR' $(3)/$(2).log | tail -5; echo "see $(3)/$(2).txt and $(2).log"; exit 1; }
	@grep '^$(5)' $(3)/$(2).log

endef

eco-flat-timing: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_CHECKS)/flat_timing
	$(foreach corner,$(TIMING_CORNERS),$(call eco_timing,scripts/flat_timing.tcl,$(corner),$(ECO_CHECKS)/flat_timing,,FLAT TIMING PASS))

eco-clock-tree: $(ECO_DIR)/6_final.odb $(ECO_REGISTERS)
	@mkdir -p $(ECO_CHECKS)/clock_tree
	$(foreach corner,$(TIMING_CORNERS),$(call eco_timing,scripts/clock_tree_report.tcl,$(corner),$(ECO_CHECKS)/clock_tree,\
	  CLOCK_PORT=clk CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_NS) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_NS) \
	  CLOCK_REQUIRED_SINKS=$(ECO_REGISTERS),CLOCK TREE PASS))

eco-antenna-strict: $(ECO_DIR)/final.gds $(ANTENNA)/strict.drc
	@$(call antenna_run,$(ECO_DIR)/final.gds,$(ECO_LEVEL),$(ECO_CHECKS)/antenna) \
	  || { cat $(ECO_CHECKS)/antenna/verdict.txt 2>/dev/null; tail -5 $(ECO_CHECKS)/antenna/antenna.log; exit 1; }
	@tail -1 $(ECO_CHECKS)/antenna/verdict.txt

# ----------------------------------------------------------------------------
# Guards of the stage
# ----------------------------------------------------------------------------

# The stage stops when a new flop would join a net on a port, or when
# legalization moves a locked cell. Each guard is run once on a bad input,
# in a folder of its own from the routed top, and must stop the stage with
# its own message. The good input is the stage's own run, which these
# targets need.
ECO_GUARDS := $(ECO_CHECKS)/guards

# eco_stage_in(folder, settings): the stage with the cone patch and log of
# another folder
eco_stage_in = $(call backend_env,$(ECO_LEVEL)) LEVEL_BUILD=$(1) ECO_START_DIR=$(ECO_START) $(2) \
  timeout $(ECO_GUARD_TIME_LIMIT) $(RUN_LAYOUT) flow/eco/eco.tcl > $(1)/eco.log 2>&1

ECO_GUARD_TIME_LIMIT := 600

.PHONY: test-eco-port-net test-eco-port-input test-eco-locked-cells

# The first new flop keeps one clock peer, and the patch moves that peer's
# clock pin onto the net of the map_valid output. That net has a driver and
# free load slots, so the port rule alone can refuse it.
test-eco-port-net: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_GUARDS)/port_net && mkdir -p $(ECO_GUARDS)/port_net
	@python3 tests/cases/eco_port_clock.py $(ECO_DIR)/cone_patch.tcl $(ECO_GUARDS)/port_net/cone_patch.tcl \
	  --port map_valid --flop-name $(ECO_GUARDS)/port_net/flop.txt
	@! ( $(call eco_stage_in,$(ECO_GUARDS)/port_net) ) \
	  || { echo "eco port net: the stage passed with a clock leaf on map_valid, see $(ECO_GUARDS)/port_net/eco.log"; exit 1; }
	@grep -qxF "FLOW-ERROR no net with a free load slot for $$(cat $(ECO_GUARDS)/port_net/flop.txt)/CLK, port nets refused: map_valid" \
	  $(ECO_GUARDS)/port_net/eco.log \
	  || { echo "eco port net: the stage did not refuse the port net, see $(ECO_GUARDS)/port_net/eco.log"; exit 1; }
	@echo "eco port net: refused the map_valid net for $$(cat $(ECO_GUARDS)/port_net/flop.txt)/CLK"

# The first new gate input of the patch is pointed at the sample_valid
# port itself, as the cone patch did before it preferred each input port's
# own buffer; the stage must refuse it.
test-eco-port-input: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_GUARDS)/port_input && mkdir -p $(ECO_GUARDS)/port_input
	@awk '!done && /^eco_connect / { match($$0, /^eco_connect [^ ]+ [^ ]+ /); $$0 = substr($$0, 1, RLENGTH) "{{port} {sample_valid}}"; done = 1 } { print }' $(ECO_DIR)/cone_patch.tcl \
	  > $(ECO_GUARDS)/port_input/cone_patch.tcl
	@grep -q '^eco_connect .* {{port} {sample_valid}}$$' $(ECO_GUARDS)/port_input/cone_patch.tcl \
	  || { echo "eco port input: the patch has no new gate input to point at the port"; exit 1; }
	@! ( $(call eco_stage_in,$(ECO_GUARDS)/port_input) ) \
	  || { echo "eco port input: the stage passed with a gate on the sample_valid port net, see $(ECO_GUARDS)/port_input/eco.log"; exit 1; }
	@grep -qE "^FLOW-ERROR the patch joins [^ ]+ to the net of input port sample_valid, ahead of its buffer" \
	  $(ECO_GUARDS)/port_input/eco.log \
	  || { echo "eco port input: the stage did not refuse the port net, see $(ECO_GUARDS)/port_input/eco.log"; exit 1; }
	@echo "eco port input: refused a new gate input on the sample_valid port net"

# The placer leaves locked cells where they are, so no input database can
# make this guard act. The real cone patch is run with the cells that
# legalization must hold left unlocked (ECO_UNLOCKED=1), as under a placer
# that ignored the lock.
test-eco-locked-cells: $(ECO_DIR)/6_final.odb
	@rm -rf $(ECO_GUARDS)/locked_cells && mkdir -p $(ECO_GUARDS)/locked_cells
	@cp $(ECO_DIR)/cone_patch.tcl $(ECO_GUARDS)/locked_cells/
	@! ( $(call eco_stage_in,$(ECO_GUARDS)/locked_cells,ECO_UNLOCKED=1) ) \
	  || { echo "eco locked cells: the stage passed with its cells unlocked, see $(ECO_GUARDS)/locked_cells/eco.log"; exit 1; }
	@grep -qE "^FLOW-ERROR legalization moved locked cells: [^ ]+" $(ECO_GUARDS)/locked_cells/eco.log \
	  || { echo "eco locked cells: the stage did not stop at a moved cell, see $(ECO_GUARDS)/locked_cells/eco.log"; exit 1; }
	@sed -n 's/^FLOW-ERROR legalization moved locked cells: //p' $(ECO_GUARDS)/locked_cells/eco.log \
	  | awk '{ print "eco locked cells: refused a legalization that moved " NF " locked cells, first " $$1 }'

# ----------------------------------------------------------------------------
# Own checks on sign-off's extraction
# ----------------------------------------------------------------------------

# Flat timing and the clock tree again, on the parasitics that the ECO's
# whole sign-off run and the partition's extracted. Both fail if a run is
# missing.
ECO_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO_LEVEL)_eco
eco_signoff_spefs = $(foreach corner,$(TIMING_CORNERS),\
  ECO_SPEF_$(corner)=$(ECO_SIGNOFF_RUN)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef \
  $(foreach block,$(BLOCKS_$(ECO_LEVEL)),SPEF_$(block)_$(corner)=$(BUILD)/signoff/$(block)/parasitics/$(SIGNOFF_SPEF_$(corner)).spef))

.PHONY: eco-checks-signoff-rc
eco-checks-signoff-rc:
	@for spef in $(foreach setting,$(eco_signoff_spefs),$(lastword $(subst =, ,$(setting)))); do \
	  [ -f $$spef ] || { echo "eco checks on sign-off's extraction: $$spef is missing"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eco-flat-timing eco-clock-tree ECO_CHECKS=$(BUILD)/checks_signoff_rc/$(ECO_LEVEL)_eco \
	  $(eco_signoff_spefs)

# ----------------------------------------------------------------------------
# Sign-off of the changed top
# ----------------------------------------------------------------------------

# make signoff builds the changed top and signs it off after the partition,
# whose run the levels check reads. The own checks on the stage's extraction
# follow the release's, since those start the results file; the two on
# sign-off's extraction follow the ECO's run.
SIGNOFF_RUNS += $(ECO_LEVEL)_eco

ECO_OWN_CHECKS            := eco-check-floorplan eco-scan-shift eco-flat-timing eco-clock-tree eco-antenna-strict \
                             test-eco-frozen-list test-eco-port-net test-eco-port-input test-eco-locked-cells
ECO_OWN_CHECKS_SIGNOFF_RC := eco-checks-signoff-rc

.PHONY: signoff-$(ECO_LEVEL)_eco own-checks-eco own-checks-eco-signoff-rc

signoff: signoff-$(ECO_LEVEL)_eco own-checks-eco own-checks-eco-signoff-rc

signoff-rap_group: eco
signoff-$(ECO_LEVEL)_eco: signoff-rap_group signoff-rap_top eco $(foreach partition,$(PARTITIONS),views-$(partition))
	scripts/timed.sh $(STAGE_TIMES) $@ sh -c 'signoff run -j $(SIGNOFF_CORES) $(ECO_CONFIG) > $(BUILD)/signoff_$(ECO_LEVEL)_eco.log 2>&1'; \
	  echo $$? > $(BUILD)/signoff_$(ECO_LEVEL)_eco.status
	@tail -1 $(BUILD)/signoff_$(ECO_LEVEL)_eco.log

own-checks: signoff-$(ECO_LEVEL)_eco
own-checks-eco: own-checks eco
	$(call run_own_checks,$(ECO_OWN_CHECKS))

own-checks-eco-signoff-rc: signoff-$(ECO_LEVEL)_eco own-checks-eco
	$(call run_own_checks,$(ECO_OWN_CHECKS_SIGNOFF_RC))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The ECO's configuration gets the same function checks as each level, on
# the patched copy of the sources. Its design description names that copy
# under build/, so the check refuses another build folder rather than read a
# stale copy.
.PHONY: function-$(ECO_LEVEL)_eco

ci-function: function-$(ECO_LEVEL)_eco

function-$(ECO_LEVEL)_eco: eco-source
	@[ "$(abspath $(BUILD))" = "$(abspath build)" ] || { echo "function-$(ECO_LEVEL)_eco: eco/rap_top.json reads build/eco/src, so BUILD must be build"; exit 1; }
	@mkdir -p $(BUILD)/ci
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function_$(ECO_LEVEL)_eco \
	  > $(BUILD)/ci/function_$(ECO_LEVEL)_eco.log 2>&1 || { tail -40 $(BUILD)/ci/function_$(ECO_LEVEL)_eco.log; exit 1; }
	@tail -2 $(BUILD)/ci/function_$(ECO_LEVEL)_eco.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# New gates in yellow and the BLANK flops in red, over the part of the top
# that they occupy. The selection needs the viewer, so it runs offscreen.
pictures: doc/images/$(ECO_LEVEL)_eco_cells.png

doc/images/$(ECO_LEVEL)_eco_cells.png: $(ECO_DIR)/6_final.odb flow/eco/picture.tcl
	@mkdir -p $(dir $@)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(strip $(CELL_LEFS) $(call block_lefs,$(ECO_LEVEL)))" \
	  PICTURE_DEF=$(ECO_DIR)/6_final.def PICTURE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui flow/eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(ECO_DIR)/picture.log
