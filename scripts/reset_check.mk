# ============================================================================
# reset_check.mk : reset sources of the weight write's path at both levels
# ============================================================================

# Included by the Makefile, which gives BUILD, LIB_FILES, block_libs,
# level_env and the synthesis command.
#
# A weight write runs from the register port through the top's configuration
# stage to the registers on the partitions' configuration pins, and inside a
# partition from its pin registers through the weight store to the weight
# SRAM. No register on it may be cleared between clock edges by rst_n, and
# no data or enable input of one that loads the write may move with rst_n
# between edges, or a reset could take a write in part.
#
# rap_group: the registers that form the weight SRAM's inputs (one stage).
# Their data and enable inputs are reported, since some of them, on the read
# side, move with the partition's reset.
# rap_top: three stages back from the partitions' configuration pins: the
# registers on the pins, the configuration stage, and the register port's
# access with the refusal state. The data and enable inputs of the first two
# stages are refused when they move, those of the third are reported.

RESET_CHECK        := $(BUILD)/reset_check
RESET_CHECK_PORT   := rst_n
RESET_CHECK_LEVELS := rap_group rap_top

RESET_CHECK_OPTIONS_rap_group := --macro u_weight_ram
RESET_CHECK_OPTIONS_rap_top   := --macro 'u_group?' --count 4 --pins cfg_valid cfg_addr cfg_data --stages 3

# Release 2.1, whose top cleared the configuration path between edges: the
# check must refuse its top, synthesized from that commit's RTL.
RESET_RELEASE       := 72483c9d07448900709d1b21243c954f49cf201f
RESET_RELEASE_BUILD := $(RESET_CHECK)/release_2.1

reset_check_sdc   = constraints/$(1)/func.sdc
reset_check_libs  = $(LIB_FILES) $(call block_libs,$(1))

# Functional mode holds the ports that the functional constraints hold.
reset_check_cases = $(shell sed -n 's/^set_case_analysis \([01]\) \[get_ports \([a-z_]*\)\]$$/\2=\1/p' $(call reset_check_sdc,$(1)))

# reset_check(level, netlist, log, options)
reset_check = python3 scripts/reset_check.py --netlist $(2) --liberty $(call reset_check_libs,$(1)) \
  $(RESET_CHECK_OPTIONS_$(1)) --reset $(RESET_CHECK_PORT) $(addprefix --case ,$(call reset_check_cases,$(1))) \
  $(4) > $(3) 2>&1

reset_check_inputs = $(BUILD)/$(1)/synth.v scripts/reset_check.py scripts/reset_check.mk \
  $(call reset_check_sdc,$(1)) $(call reset_check_libs,$(1))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: reset-check test-reset-check $(addprefix reset-check-,$(RESET_CHECK_LEVELS)) \
  $(addprefix test-reset-check-,$(RESET_CHECK_LEVELS)) test-reset-check-release

reset-check: $(addprefix reset-check-,$(RESET_CHECK_LEVELS))

test-reset-check: $(addprefix test-reset-check-,$(RESET_CHECK_LEVELS)) test-reset-check-release

define reset_check_level
reset-check-$(1): $(RESET_CHECK)/$(1)/pass

$(RESET_CHECK)/$(1)/pass: $(call reset_check_inputs,$(1))
	@rm -f $$@ && mkdir -p $$(@D)
	@[ -n "$$(call reset_check_cases,$(1))" ] || { echo "reset check: no case analysis in $$(call reset_check_sdc,$(1))"; exit 1; }
	@$$(call reset_check,$(1),$$<,$$(@D)/report.txt) \
	  || { echo "reset check $(1): failed, see $$(@D)/report.txt"; grep -E '^(stage|cone|reset sources|  )' $$(@D)/report.txt; \
	       grep '^FAIL' $$(@D)/report.txt | head -6; grep '^RESET CHECK' $$(@D)/report.txt; exit 1; }
	@grep -E '^(stage|cone|reset sources|  )' $$(@D)/report.txt
	@grep '^RESET CHECK PASS' $$(@D)/report.txt
	@touch $$@

# Each bad input must be refused: a register of the path with its reset pin
# on the rst_n port, a netlist with a line that is not Verilog, a missing
# netlist and a missing Liberty file.
test-reset-check-$(1): $(call reset_check_inputs,$(1))
	@faults=$(RESET_CHECK)/$(1)/faults && rm -rf $$$$faults && mkdir -p $$$$faults && \
	  $$(call reset_check,$(1),$$<,$$$$faults/registers.txt,--list); \
	  grep -m 1 '^register ' $$$$faults/registers.txt > $$$$faults/chosen.txt \
	  || { echo "reset check $(1): no register listed, see $$$$faults/registers.txt"; exit 1; }
	@faults=$(RESET_CHECK)/$(1)/faults && \
	  register=$$$$(cut -d ' ' -f 2 $$$$faults/chosen.txt) && pin=$$$$(cut -d ' ' -f 4 $$$$faults/chosen.txt) && \
	  echo "reset check $(1): $$$$register with $$$$pin on $(RESET_CHECK_PORT), see $$$$faults/rewired" && \
	  python3 tests/cases/reset_netlist_fault.py $$< $$$$faults/rewired/synth.v \
	    --register "$$$$register" --pin $$$$pin --net $(RESET_CHECK_PORT) && \
	  [ "$$$$(diff $$< $$$$faults/rewired/synth.v | grep -c '^>')" = 1 ] && \
	  ! $$(call reset_check,$(1),$$$$faults/rewired/synth.v,$$$$faults/rewired/report.txt,--show 100000) && \
	  grep -qF "$$$$register: $$$$pin moves with $(RESET_CHECK_PORT)" $$$$faults/rewired/report.txt && \
	  grep -F "$$$$register: " $$$$faults/rewired/report.txt | grep '^FAIL' && \
	  grep '^RESET CHECK FAIL' $$$$faults/rewired/report.txt
	@faults=$(RESET_CHECK)/$(1)/faults && echo "reset check $(1): a line that is not Verilog, see $$$$faults/garbled" && \
	  mkdir -p $$$$faults/garbled && \
	  sed '/^endmodule/i\  this is not a netlist statement' $$< > $$$$faults/garbled/synth.v && \
	  ! $$(call reset_check,$(1),$$$$faults/garbled/synth.v,$$$$faults/garbled/report.txt) && \
	  line=$$$$(grep -n '^endmodule' $$< | cut -d : -f 1) && \
	  grep -q "^FAIL: $$$$faults/garbled/synth.v:$$$$line: " $$$$faults/garbled/report.txt && \
	  grep -q '^RESET CHECK FAIL' $$$$faults/garbled/report.txt && \
	  grep -m 1 '^FAIL' $$$$faults/garbled/report.txt
	@faults=$(RESET_CHECK)/$(1)/faults && echo "reset check $(1): a missing netlist and a missing Liberty file" && \
	  ! $$(call reset_check,$(1),$$$$faults/missing/synth.v,$$$$faults/missing_netlist.txt) && \
	  grep -q '^FAIL: cannot read netlist' $$$$faults/missing_netlist.txt && \
	  ! python3 scripts/reset_check.py --netlist $$< --liberty $$$$faults/missing.lib \
	    $(RESET_CHECK_OPTIONS_$(1)) > $$$$faults/missing_liberty.txt 2>&1 && \
	  grep -q '^FAIL: cannot read Liberty' $$$$faults/missing_liberty.txt
	@echo "reset check $(1): refused the rewired reset, the line that is not Verilog, the missing netlist and Liberty file"
endef
$(foreach level,$(RESET_CHECK_LEVELS),$(eval $(call reset_check_level,$(level))))

# ----------------------------------------------------------------------------
# Release 2.1's top
# ----------------------------------------------------------------------------

# The top's RTL at RESET_RELEASE, synthesized with today's script and views.
# The top reads the partition as its views, whose ports are the same at both
# commits. Every other file but the reset synchronizer and the partition's
# input stage, which the release's own copies replace, must be the same.
$(RESET_RELEASE_BUILD)/source.stamp: $(call block_views,rap_top) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ "$(RESET_RELEASE) $(TOOL_VERSIONS) $(LIB_FILES) $(DONT_USE_CELLS)" \
	  tools/synth.tcl $(call sdc_inputs,rap_top) $(call block_views,rap_top) scripts/reset_check.mk

$(RESET_RELEASE_BUILD)/synth.v: $(RESET_RELEASE_BUILD)/source.stamp
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	@git archive $(RESET_RELEASE) rtl | tar -x -C $(@D)
	@[ "$$(git diff --stat $(RESET_RELEASE) HEAD -- $(filter-out rtl/rap_top.sv rtl/rap_register_port.sv \
	   rtl/rap_registers.sv rtl/rap_broadcast.sv rtl/rap_sequencer.sv rtl/rap_reset_sync.sv \
	   rtl/rap_group_input.sv,$(RTL_FILES)) | wc -l)" = 0 ] \
	  || { echo "reset check: the RTL outside the top and the partition's input stage differs from release 2.1's"; exit 1; }
	@echo "reset check: synthesis of release 2.1's top, see $(@D)/synth.log"
	@$(call level_env,rap_top) LEVEL_BUILD=$(@D) SYNTH_NETLIST=$@ \
	  RTL_FILES="$(addprefix $(@D)/,$(RTL_FILES))" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

# Refused for the clears of the registers on the partitions' pins and of
# every earlier stage, and for the inputs that move with them.
test-reset-check-release: $(RESET_RELEASE_BUILD)/synth.v $(call reset_check_inputs,rap_top)
	@echo "reset check rap_top: release 2.1's top, see $(RESET_RELEASE_BUILD)/report.txt"
	@! $(call reset_check,rap_top,$<,$(RESET_RELEASE_BUILD)/report.txt,--show 100000)
	@grep -qE '^FAIL: u_group0 cfg_addr: 8 bits move with rst_n between edges' $(RESET_RELEASE_BUILD)/report.txt
	@grep -qE '^FAIL: stage 1: u_broadcast\.g_copy\[0\]\.cfg_addr_q\[0\]\S*: RESET_B moves with rst_n' $(RESET_RELEASE_BUILD)/report.txt
	@grep -qE '^FAIL: stage 2: u_registers\.cfg_addr_q\[0\]\S*: RESET_B moves with rst_n' $(RESET_RELEASE_BUILD)/report.txt
	@grep -qE '^FAIL: stage 3: u_register_port\.addr_q\[0\]\S*: RESET_B moves with rst_n' $(RESET_RELEASE_BUILD)/report.txt
	@grep -E '^(stage|cone|reset sources|  )' $(RESET_RELEASE_BUILD)/report.txt
	@grep '^RESET CHECK FAIL' $(RESET_RELEASE_BUILD)/report.txt
	@echo "reset check rap_top: refused release 2.1's top"
