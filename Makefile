# Ordesa-LLC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/flow.mk
include flow/ordesa_llc.mk
include tb/bench.mk
include model/model.mk
include tests/tests.mk

LEVELS := llc_bank ordesa_llc
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
BANK_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS),faults
CI_DIR := build/ci

.PHONY: ci function early targets docs reference-model lock

# Checks run on every landing
ci: lock docs reference-model function xcheck ci-llc_bank scan-shift-llc_bank early targets
	@echo "ci: 9 passed, 0 failed"

lock:
	signoff lock

# Build the documents strictly
docs:
	@mkdir -p $(CI_DIR)/doc
	@for page in doc/*.rst README.rst; do \
	  echo "docs: $$page"; \
	  python3 -m docutils --halt=warning $$page $(CI_DIR)/doc/$$(basename $$page .rst).html || exit 1; \
	done

reference-model:
	python3 model/ordesa_llc.py --self-test

# Bench, coverage and mutants at each level, and the bank's planted faults
function:
	signoff run signoff/ordesa_llc.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/ordesa_llc.function
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) --only $(BANK_FUNCTION_CHECKS) --out $(CI_DIR)/llc_bank.function

# Constraints at each level, on the placed bank and the synthesized top
early: place-llc_bank abstract-llc_bank synth-ordesa_llc
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_RESULTS)/place.def --out $(CI_DIR)/llc_bank.early
	signoff run signoff/ordesa_llc.toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH)/ordesa_llc.v --out $(CI_DIR)/ordesa_llc.early

# Floorplan and scan targets of the placed bank, and the check seen to fail
targets: place-llc_bank targets-bad-input
	python3 scripts/check_targets.py bank --platform $(PLATFORM_DIR) --def $(BANK_RESULTS)/place.def \
	  --flow-script flow/llc_bank/place.tcl --netlist $(BANK_NETLIST) --chains
