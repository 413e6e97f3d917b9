# ============================================================================
# reset_check.mk : reset sources of the weight macro's input registers
# ============================================================================

# Included by the Makefile, which gives BUILD, LIB_FILES and the synthesis
# target of the partition.

RESET_CHECK        := $(BUILD)/reset_check
RESET_CHECK_LEVEL  := rap_group
RESET_CHECK_MACRO  := u_weight_ram
RESET_CHECK_PORT   := rst_n
RESET_CHECK_SDC    := constraints/$(RESET_CHECK_LEVEL)/func.sdc
RESET_CHECK_INPUTS := $(BUILD)/$(RESET_CHECK_LEVEL)/synth.v scripts/reset_check.py scripts/reset_check.mk \
                      $(RESET_CHECK_SDC) $(LIB_FILES)

# Functional mode holds the ports that the functional constraints hold.
RESET_CHECK_CASES = $(shell sed -n 's/^set_case_analysis \([01]\) \[get_ports \([a-z_]*\)\]$$/\2=\1/p' $(RESET_CHECK_SDC))

# reset_check(netlist, log, options)
reset_check = python3 scripts/reset_check.py --netlist $(1) --liberty $(LIB_FILES) --macro $(RESET_CHECK_MACRO) \
  --reset $(RESET_CHECK_PORT) $(addprefix --case ,$(RESET_CHECK_CASES)) $(3) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: reset-check test-reset-check

reset-check: $(RESET_CHECK)/pass

$(RESET_CHECK)/pass: $(RESET_CHECK_INPUTS)
	@rm -f $@ && mkdir -p $(@D)
	@[ -n "$(RESET_CHECK_CASES)" ] || { echo "reset check: no case analysis in $(RESET_CHECK_SDC)"; exit 1; }
	@$(call reset_check,$<,$(@D)/report.txt) \
	  || { echo "reset check: failed, see $(@D)/report.txt"; grep -E '^(cone|reset sources|  )' $(@D)/report.txt; \
	       grep '^FAIL' $(@D)/report.txt | head -6; grep '^RESET CHECK' $(@D)/report.txt; exit 1; }
	@grep -E '^(cone|reset sources|  )' $(@D)/report.txt
	@grep '^RESET CHECK PASS' $(@D)/report.txt
	@touch $@

# Each bad input must be refused: a register of the cone with its reset pin
# on the rst_n port, a netlist with a line that is not Verilog, a missing
# netlist and a missing Liberty file.
RESET_FAULTS := $(RESET_CHECK)/faults

test-reset-check: $(RESET_CHECK_INPUTS)
	@rm -rf $(RESET_FAULTS) && mkdir -p $(RESET_FAULTS)
	@$(call reset_check,$<,$(RESET_FAULTS)/registers.txt,--list); \
	  grep -m 1 '^register ' $(RESET_FAULTS)/registers.txt > $(RESET_FAULTS)/chosen.txt \
	  || { echo "reset check: no register listed, see $(RESET_FAULTS)/registers.txt"; exit 1; }
	@register=$$(cut -d ' ' -f 2 $(RESET_FAULTS)/chosen.txt) && pin=$$(cut -d ' ' -f 4 $(RESET_FAULTS)/chosen.txt) && \
	  echo "reset check: $$register with $$pin on $(RESET_CHECK_PORT), see $(RESET_FAULTS)/rewired" && \
	  python3 tests/cases/reset_netlist_fault.py $< $(RESET_FAULTS)/rewired/synth.v \
	    --register "$$register" --pin $$pin --net $(RESET_CHECK_PORT) && \
	  [ "$$(diff $< $(RESET_FAULTS)/rewired/synth.v | grep -c '^>')" = 1 ] && \
	  ! $(call reset_check,$(RESET_FAULTS)/rewired/synth.v,$(RESET_FAULTS)/rewired/report.txt,--show 100000) && \
	  grep -qF "FAIL: $$register: $$pin moves with $(RESET_CHECK_PORT)" $(RESET_FAULTS)/rewired/report.txt && \
	  grep -F "FAIL: $$register: " $(RESET_FAULTS)/rewired/report.txt && \
	  grep '^RESET CHECK FAIL' $(RESET_FAULTS)/rewired/report.txt
	@echo "reset check: a line that is not Verilog, see $(RESET_FAULTS)/garbled"
	@mkdir -p $(RESET_FAULTS)/garbled
	@sed '/^endmodule/i\  this is not a netlist statement' $< > $(RESET_FAULTS)/garbled/synth.v
	@! $(call reset_check,$(RESET_FAULTS)/garbled/synth.v,$(RESET_FAULTS)/garbled/report.txt)
	@line=$$(grep -n '^endmodule' $< | cut -d : -f 1) && \
	  grep -q "^FAIL: $(RESET_FAULTS)/garbled/synth.v:$$line: " $(RESET_FAULTS)/garbled/report.txt && \
	  grep -q '^RESET CHECK FAIL' $(RESET_FAULTS)/garbled/report.txt
	@grep -m 1 '^FAIL' $(RESET_FAULTS)/garbled/report.txt
	@echo "reset check: a missing netlist and a missing Liberty file"
	@! $(call reset_check,$(RESET_FAULTS)/missing/synth.v,$(RESET_FAULTS)/missing_netlist.txt)
	@grep -q '^FAIL: cannot read netlist' $(RESET_FAULTS)/missing_netlist.txt
	@! python3 scripts/reset_check.py --netlist $< --liberty $(RESET_FAULTS)/missing.lib \
	  --macro $(RESET_CHECK_MACRO) > $(RESET_FAULTS)/missing_liberty.txt 2>&1
	@grep -q '^FAIL: cannot read Liberty' $(RESET_FAULTS)/missing_liberty.txt
	@echo "reset check: refused the rewired reset, the line that is not Verilog, the missing netlist and Liberty file"
