# Flat timing of the top with its four banks

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAT_DIR := build/flat
FLAT_WORK := build/flatwork
FLAT_CASES := func_slow func_fast shift_slow shift_fast

# Final netlists and parasitics of both levels
TOP_FINAL_V ?= build/flow/ordesa_llc/final.v
TOP_SPEF_slow ?= build/flow/ordesa_llc/final.spef
TOP_SPEF_fast ?= build/flow/ordesa_llc/final.spef
BANK_FINAL_V ?= build/flow/llc_bank/final.v
BANK_SPEF_slow ?= build/flow/llc_bank/routed/llc_bank_slow.spef
BANK_SPEF_fast ?= build/flow/llc_bank/routed/llc_bank_fast.spef
CORE_PERIOD ?= 1149
FLAT_SDC_DIR ?= constraints

.PHONY: flat-timing flat-timing-bad-input $(FLAT_CASES:%=flat-timing-%)

# Settings of one run: mode, corner, report folder and scratch folder
# The timer's command and the notices it gives on a design without a layout
# (FLAT_RUN, FLAT_TIMER_NOTICES) come from the tool settings.
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_DIR)/ordesa_llc.$(1).sdc FLAT_REPORT_DIR=$(3) \
  FLAT_WORK_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD=$(CORE_PERIOD) FLAT_TIMER_NOTICES='$(FLAT_TIMER_NOTICES)' \
  TOP_FINAL_V=$(TOP_FINAL_V) TOP_SPEF=$(TOP_SPEF_$(2)) BANK_FINAL_V=$(BANK_FINAL_V) BANK_SPEF=$(BANK_SPEF_$(2))

flat-timing: $(FLAT_CASES:%=flat-timing-%)
	@{ echo "Flat timing, core_clk at $(CORE_PERIOD) ps in func mode, slack in ps"; \
	  printf '%-6s %-6s %10s %10s %10s %10s %12s %12s\n' Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" \
	    Unannotated "Driver-only"; \
	  cat $(FLAT_CASES:%=$(FLAT_DIR)/%.row); } > $(FLAT_DIR)/summary.txt
	@cat $(FLAT_DIR)/summary.txt

# Each mode and corner in a session of its own
$(FLAT_CASES:%=flat-timing-%): flat-timing-%:
	@mkdir -p $(FLAT_DIR) $(FLAT_WORK)
	$(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_DIR),$(FLAT_WORK)) \
	  $(FLAT_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$*.log; exit $${PIPESTATUS[0]}

# Show the script failing on a top SPEF of the wrong block, a top netlist cut
# in half, a bank SPEF with six nets cut out of the good one and constraints
# that name a port the design does not have
FLAT_BAD := $(FLAT_WORK)/bad
flat-timing-bad-input:
	@rm -rf $(FLAT_BAD)
	@mkdir -p $(FLAT_BAD)
	@echo "Flat timing with the bank's SPEF given as the top's"
	$(call flat_env,func,slow,$(FLAT_BAD),$(FLAT_BAD)) TOP_SPEF=$(BANK_SPEF_slow) \
	  $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BAD)/wrong_block.log 2>&1; test $$? -eq 1
	grep "FAIL .*holds the parasitics of design 'llc_bank', not ordesa_llc" $(FLAT_BAD)/wrong_block.log
	@echo "Flat timing with the top's netlist cut in half"
	head -c $$(( $$(stat -c %s $(TOP_FINAL_V)) / 2 )) $(TOP_FINAL_V) > $(FLAT_BAD)/ordesa_llc_cut.v
	$(call flat_env,func,slow,$(FLAT_BAD),$(FLAT_BAD)) TOP_FINAL_V=$(FLAT_BAD)/ordesa_llc_cut.v \
	  $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BAD)/cut_netlist.log 2>&1; test $$? -eq 1
	grep "FAIL netlists, as copied to " $(FLAT_BAD)/cut_netlist.log
	@echo "Flat timing with six nets missing from the bank's SPEF"
	awk '/^\*D_NET/ { count++; skip = (count % 5000 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(BANK_SPEF_slow) > $(FLAT_BAD)/llc_bank_cut.spef
	test $$(grep -c '^\*D_NET' $(FLAT_BAD)/llc_bank_cut.spef) -lt $$(grep -c '^\*D_NET' $(BANK_SPEF_slow))
	$(call flat_env,func,slow,$(FLAT_BAD),$(FLAT_BAD)) BANK_SPEF=$(FLAT_BAD)/llc_bank_cut.spef \
	  $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BAD)/missing_nets.log 2>&1; test $$? -eq 1
	grep "FAIL nets without parasitics" $(FLAT_BAD)/missing_nets.log
	@echo "Flat timing with constraints that name a port the design does not have"
	mkdir -p $(FLAT_BAD)/sdc
	cp $(FLAT_SDC_DIR)/ordesa_llc.sdc $(FLAT_BAD)/sdc/
	{ cat $(FLAT_SDC_DIR)/ordesa_llc.func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(FLAT_BAD)/sdc/ordesa_llc.func.sdc
	$(call flat_env,func,slow,$(FLAT_BAD),$(FLAT_BAD)) FLAT_SDC=$(FLAT_BAD)/sdc/ordesa_llc.func.sdc \
	  $(FLAT_RUN) scripts/flat_timing.tcl > $(FLAT_BAD)/unknown_port.log 2>&1; test $$? -eq 1
	grep "FAIL SDC $(FLAT_BAD)/sdc/ordesa_llc.func.sdc: [0-9]* warnings" $(FLAT_BAD)/unknown_port.log
	@echo "All four bad inputs failed as expected"
