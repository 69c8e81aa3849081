# Scan shift and unknown-output checks

.PHONY: scan-shift-llc_bank scan-shift-ordesa_llc scan-shift-bad scan-shift-bad-llc_bank scan-shift-bad-ordesa_llc \
  xcheck xcheck-bad

SCAN_WORK := build/scantest
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(PLATFORM_DIR)/verilog/stdcell --simulator "$(SCAN_SIM_RUN)"

# Bank alone, and the top with the placed bank in each of its four partitions
SCAN_BANK_ARGS = --netlist $(BANK_RESULTS)/place.v --report $(BANK_RESULTS)/scan_chains.rpt --ports 4 \
  --models $(BANK_MACROS:%=models/%.v) \
  --bench $(BENCH_PKG) tests/scan/scan_shift_driver.sv tests/scan/scan_shift_llc_bank.sv
SCAN_TOP_ARGS = --netlist $(TOP_RESULTS)/place.v --report $(TOP_RESULTS)/scan_chains.rpt --ports 21 \
  --block-netlist $(BANK_RESULTS)/place.v --block-report $(BANK_RESULTS)/scan_chains.rpt --block-bases 5 9 13 17 \
  --models $(BANK_MACROS:%=models/%.v) $(TOP_MACROS:%=models/%.v) \
  --bench $(BENCH_PKG) tests/scan/scan_shift_driver.sv tests/scan/scan_shift_ordesa_llc.sv

scan-shift-llc_bank scan-shift-bad-llc_bank: SCAN_SIM_TOP = scan_shift_llc_bank
scan-shift-ordesa_llc scan-shift-bad-ordesa_llc: SCAN_SIM_TOP = scan_shift_ordesa_llc

scan-shift-llc_bank: place-llc_bank
	$(SCAN_SHIFT) $(SCAN_BANK_ARGS) --work $(SCAN_WORK)/llc_bank

scan-shift-ordesa_llc: place-llc_bank place-ordesa_llc
	$(SCAN_SHIFT) $(SCAN_TOP_ARGS) --work $(SCAN_WORK)/ordesa_llc

# Show the shift check failing on a missing report, a report with one flop
# dropped and a netlist with two SI pins swapped, all made from the placed
# netlist under build/scantest/LEVEL/bad
scan-shift-bad: scan-shift-bad-llc_bank scan-shift-bad-ordesa_llc

scan-shift-bad-llc_bank: place-llc_bank
	$(SCAN_SHIFT) $(SCAN_BANK_ARGS) --work $(SCAN_WORK)/llc_bank --self-check

scan-shift-bad-ordesa_llc: place-llc_bank place-ordesa_llc
	$(SCAN_SHIFT) $(SCAN_TOP_ARGS) --work $(SCAN_WORK)/ordesa_llc --self-check

# Four-state RTL run after reset
XCHECK_DIR := build/xcheck
XCHECK_SIM_TOP := xcheck_tb
XCHECK_FILES = $(BENCH_RTL) $(BENCH_PKG) tests/xcheck/xcheck_tb.sv

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: ordesa_llc RTL with both resets applied"
	@$(XCHECK_SIM_RUN) $(XCHECK_FILES) > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	  grep -E '^(xcheck|XCHECK|ERROR)' $(XCHECK_DIR)/xcheck.log; \
	  [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Leave one reset unapplied at a time with +skip_reset; each run must fail and
# name the outputs that only that reset makes known
XCHECK_BAD_CASES := mem:axi_arvalid,axi_awvalid,axi_wvalid,axi_bready,axi_rready core:req_ready

xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	@for case in $(XCHECK_BAD_CASES); do \
	  domain=$${case%%:*}; outputs=$${case#*:}; log=$(XCHECK_DIR)/skip_$$domain.log; \
	  echo "xcheck: $$domain reset left unapplied"; \
	  $(XCHECK_SIM_RUN) $(XCHECK_FILES) +skip_reset=$$domain > $$log 2>&1; status=$$?; \
	  grep -E '^xcheck: UNKNOWN|^XCHECK' $$log; \
	  if [ $$status -eq 0 ]; then echo "xcheck-bad: the run without the $$domain reset passed"; exit 1; fi; \
	  for output in $${outputs//,/ }; do \
	    grep -q "^xcheck: UNKNOWN $$output " $$log || { echo "xcheck-bad: $$output was not reported"; exit 1; }; \
	  done; \
	done
	@echo "xcheck-bad: both runs failed as expected"
