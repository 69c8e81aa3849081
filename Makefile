# Ordesa-LLC build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include flow/flow.mk
include flow/ordesa_llc.mk
include eco/eco.mk
include flow/handoff.mk
include tb/bench.mk
include model/model.mk
include tests/tests.mk
include flow/flat.mk
include flow/growth.mk

LEVELS := llc_bank ordesa_llc
SIGNOFF_JOBS ?= 7
ECO_SIGNOFF_JOBS ?= 7
RELEASE_JOBS ?= 7
# Extra arguments of the whole sign-off runs, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
BANK_FUNCTION_CHECKS ?= $(FUNCTION_CHECKS),faults
CI_DIR := build/ci

# Thread counts of the CI steps
# Both levels' function runs go beside a lane of the other steps, which run
# one at a time, at 4 threads each (synthesis, layout, equivalence and the
# simulator). Together they stay within the machine's 15 cores.
CI_TOP_JOBS ?= 5
CI_BANK_JOBS ?= 6
CI_LANE_JOBS ?= 4

.PHONY: ci ci-lane function function-ordesa_llc function-llc_bank early targets docs reference-model lock

# Checks run on every landing
CI_LANE_STEPS := lock docs reference-model xcheck ci-llc_bank scan-shift-llc_bank targets early
CI_STEPS := function-ordesa_llc function-llc_bank $(CI_LANE_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/steps.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target ci-step-function-ordesa_llc ci-step-function-llc_bank ci-lane; \
	status=$$?; \
	for step in $(CI_STEPS); do grep -q "^ci: $$step " $(CI_DIR)/steps.txt || echo "ci: $$step not run"; done; \
	passed=$$(grep -c ' passed ' $(CI_DIR)/steps.txt); \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Run the lane in order, and its layout checks after the bank's placement
ci-lane: $(CI_LANE_STEPS:%=ci-step-%)
.NOTPARALLEL: ci-lane
ci-step-scan-shift-llc_bank ci-step-targets ci-step-early: ci-step-ci-llc_bank

ci-step-function-ordesa_llc: CI_STEP_JOBS = $(CI_TOP_JOBS)
ci-step-function-llc_bank: CI_STEP_JOBS = $(CI_BANK_JOBS)
CI_STEP_JOBS ?= $(CI_LANE_JOBS)

# Run one step in a make of its own and print its time
ci-step-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_STEP_JOBS) $*; then verdict=passed; else verdict=failed; fi; \
	echo "ci: $* $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/steps.txt; \
	test $$verdict = passed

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
function: function-ordesa_llc function-llc_bank

function-ordesa_llc:
	signoff run signoff/ordesa_llc.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_DIR)/ordesa_llc.function

function-llc_bank:
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) --only $(BANK_FUNCTION_CHECKS) --out $(CI_DIR)/llc_bank.function

# Constraints at each level, on the placed bank and the synthesized top
early: place-llc_bank abstract-llc_bank synth-ordesa_llc
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_RESULTS)/place.def --out $(CI_DIR)/llc_bank.early
	signoff run signoff/ordesa_llc.toml -j $(SIGNOFF_JOBS) -D bank_views=$(BANK_RESULTS) --early $(TOP_SYNTH)/ordesa_llc.v --out $(CI_DIR)/ordesa_llc.early

# Floorplan and scan targets of the placed bank, the IR split of the limits,
# and both checks seen to fail
targets: place-llc_bank targets-bad-input ir-split-bad-input nested-markers-bad-input eco-count-bad-input
	python3 scripts/check_targets.py bank --platform $(PLATFORM_DIR) --def $(BANK_RESULTS)/place.def \
	  --flow-script flow/llc_bank/place.tcl --netlist $(BANK_NETLIST) --chains
	$(IR_SPLIT)

# Static IR drop shared between the levels, from their limits, and in
# ir-split also from the drops of both levels' last whole sign-off
IR_SPLIT = python3 scripts/check_ir_split.py --bank-limits signoff/llc_bank.limits.toml \
  --top-limits signoff/ordesa_llc.limits.toml
IR_CASES := tests/cases/ir_split
.PHONY: ir-split ir-split-bad-input
ir-split:
	$(IR_SPLIT) --bank-report build/signoff/llc_bank/report.json --top-report build/signoff/ordesa_llc/report.json

ir-split-bad-input:
	@echo "Checking limits that add up to 4%"
	python3 scripts/check_ir_split.py --bank-limits $(IR_CASES)/bank_over.limits.toml \
	  --top-limits signoff/ordesa_llc.limits.toml; test $$? -eq 1
	@echo "Checking reports without an ir check and without a VSS drop"
	$(IR_SPLIT) --bank-report $(IR_CASES)/report_no_ir.json --top-report $(IR_CASES)/report_vdd_only.json; test $$? -eq 2
	$(IR_SPLIT) --bank-report $(IR_CASES)/report_vdd_only.json --top-report $(IR_CASES)/report_vdd_only.json; test $$? -eq 2
	@echo "Every bad input failed as expected"

# DRC markers of the top that lie inside the banks' memory macros, whose
# pins the top's deck does not draw, and the check seen to fail
NESTED_MARKERS = python3 scripts/check_nested_markers.py --lef-dir $(PLATFORM_DIR)/lef
NESTED_CASES := tests/cases/nested_markers
.PHONY: nested-markers nested-markers-bad-input
nested-markers:
	$(NESTED_MARKERS) --violations build/signoff/ordesa_llc/drc/violations.txt \
	  --top-def $(TOP_RESULTS)/final.def --bank-def $(BANK_RESULTS)/final.def

nested-markers-bad-input:
	@echo "Checking markers inside and outside a bank's memory macro, and a garbled list"
	$(NESTED_MARKERS) --violations $(NESTED_CASES)/violations_inside.txt \
	  --top-def $(NESTED_CASES)/top.def --bank-def $(NESTED_CASES)/bank.def
	$(NESTED_MARKERS) --violations $(NESTED_CASES)/violations_outside.txt \
	  --top-def $(NESTED_CASES)/top.def --bank-def $(NESTED_CASES)/bank.def; test $$? -eq 1
	$(NESTED_MARKERS) --violations $(NESTED_CASES)/violations_garbled.txt \
	  --top-def $(NESTED_CASES)/top.def --bank-def $(NESTED_CASES)/bank.def; test $$? -eq 2
	@echo "Every bad input failed as expected"

# Rebuild every level to GDS and sign it off
# This runs outside CI, from a clean checkout, in three lanes. The first signs
# off the 870 MHz revision and the second builds and signs off the 900 MHz
# ECO, each the bank before the top, because the top's levels check reads the
# bank's verdict. The third runs the project's own checks. A top-level run
# held about 18 GB in its layout and deck checks, so the two can overlap on a
# 48 GB machine. Each step runs even when one
# before it failed, with its output in build/signoff/steps, and the summary
# names every failure.
SIGNOFF_RUNS := signoff-llc_bank signoff-ordesa_llc ir-split nested-markers handoff
ECO_SIGNOFF_RUNS := eco-views eco-signoff-llc_bank eco-signoff-ordesa_llc handoff-eco
SIGNOFF_CHECKS := power-sources-current scan-shift-llc_bank scan-shift-ordesa_llc scan-shift-bad xcheck xcheck-bad \
  flat-timing flat-timing-bad-input targets targets-ordesa_llc cell-growth cell-growth-bad-input handoff-bad-input \
  wait-for-eco-views eco-count flat-timing-eco
SIGNOFF_STEP_LOGS := build/signoff/steps
.PHONY: signoff signoff-llc_bank signoff-ordesa_llc power-sources-current views

# Run the steps of one lane, $(1), with the sign-off cores $(2), and mark
# each step done
define signoff_lane
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory SIGNOFF_JOBS=$(2) $$step > $(SIGNOFF_STEP_LOGS)/$$step.log 2>&1; then verdict=passed; \
  else verdict=failed; echo $$step >> $(SIGNOFF_STEP_LOGS)/failed; fi; \
  touch $(SIGNOFF_STEP_LOGS)/$$step.done; \
  echo "signoff: $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
done
endef

signoff: views
	@rm -rf $(SIGNOFF_STEP_LOGS)
	@mkdir -p $(SIGNOFF_STEP_LOGS)
	@{ $(call signoff_lane,$(SIGNOFF_RUNS),$(SIGNOFF_JOBS)); } & \
	  { $(call signoff_lane,$(ECO_SIGNOFF_RUNS),$(ECO_SIGNOFF_JOBS)); } & \
	  { $(call signoff_lane,$(SIGNOFF_CHECKS),$(SIGNOFF_JOBS)); } & wait
	@if [ -s $(SIGNOFF_STEP_LOGS)/failed ]; then \
	  echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_STEP_LOGS)/failed)"; exit 1; fi
	@echo "signoff: every step passed"

# Wait in one lane for a step of another, so that the ECO's layouts are
# built by one make at a time
wait-for-%:
	@echo "Waiting for $*"
	@while [ ! -e $(SIGNOFF_STEP_LOGS)/$*.done ]; do sleep 20; done
	@if grep -qx "$*" $(SIGNOFF_STEP_LOGS)/failed 2>/dev/null; then echo "$* failed"; else echo "$* passed"; fi

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
views: final-llc_bank views-llc_bank final-ordesa_llc views-ordesa_llc picture-llc_bank picture-ordesa_llc

signoff-llc_bank: final-llc_bank
	@mkdir -p build/signoff
	signoff run signoff/llc_bank.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff/llc_bank.log
	@grep -q "^SIGNOFF PASS" build/signoff/llc_bank.log

signoff-ordesa_llc: final-ordesa_llc views-llc_bank
	@mkdir -p build/signoff
	signoff run signoff/ordesa_llc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff/ordesa_llc.log
	@grep -q "^SIGNOFF PASS" build/signoff/ordesa_llc.log

# Judge every level of both revisions at the release bars, on the build that
# make signoff left, each run with a folder of its own under build/release
# Two lanes, one a revision, the bank before the top; the tops' runs overlap
# as in make signoff. A level passes only on SIGNOFF PASS, and a release
# allows no open item, so a level with a tool row fails here; the summary
# names each level's verdict line.
RELEASE_DIR := build/release
RELEASE_LEVELS := llc_bank ordesa_llc
RELEASE_ECO_LEVELS := llc_bank_eco ordesa_llc_eco
.PHONY: release $(RELEASE_LEVELS:%=release-%) $(RELEASE_ECO_LEVELS:%=release-%)

release: views eco-views
	@rm -rf $(RELEASE_DIR)/steps
	@mkdir -p $(RELEASE_DIR)/steps
	@{ for level in $(RELEASE_LEVELS); do $(MAKE) --no-print-directory release-$$level \
	    > $(RELEASE_DIR)/steps/$$level.log 2>&1 || echo $$level >> $(RELEASE_DIR)/steps/failed; done; } & \
	  { for level in $(RELEASE_ECO_LEVELS); do $(MAKE) --no-print-directory release-$$level \
	    > $(RELEASE_DIR)/steps/$$level.log 2>&1 || echo $$level >> $(RELEASE_DIR)/steps/failed; done; } & wait
	@for level in $(RELEASE_LEVELS) $(RELEASE_ECO_LEVELS); do \
	  grep -h "^SIGNOFF " $(RELEASE_DIR)/$$level.log 2>/dev/null || echo "$$level: no verdict"; done
	@if [ -s $(RELEASE_DIR)/steps/failed ]; then \
	  echo "release: not passed: $$(tr '\n' ' ' < $(RELEASE_DIR)/steps/failed)"; exit 1; fi
	@echo "release: every level passed"

$(RELEASE_LEVELS:%=release-%) $(RELEASE_ECO_LEVELS:%=release-%): release-%:
	@mkdir -p $(RELEASE_DIR)
	start=$$(date +%s); signoff run signoff/$*.toml --release -j $(RELEASE_JOBS) --out $(RELEASE_DIR)/$* \
	  | tee $(RELEASE_DIR)/$*.log; echo "release-$*: $$(( $$(date +%s) - start )) s"
	@grep -q "^SIGNOFF PASS" $(RELEASE_DIR)/$*.log

# Fail when the committed feed points no longer match the top's floorplan
power-sources-current: $(TOP_RESULTS)/floorplan.odb $(BANK_LEF)
	@mkdir -p build/power
	python3 scripts/power_sources.py bank --top-def $(TOP_RESULTS)/floorplan.def --bank-lef $(BANK_LEF) \
	  --out build/power/llc_bank.power.toml
	python3 scripts/power_sources.py top --top-def $(TOP_RESULTS)/floorplan.def --out build/power/ordesa_llc.power.toml
	cmp build/power/llc_bank.power.toml signoff/llc_bank.power.toml
	cmp build/power/ordesa_llc.power.toml signoff/ordesa_llc.power.toml

# Scale the routed levels' pictures down for the documents
.PHONY: doc-images
doc-images: picture-llc_bank picture-ordesa_llc
	convert $(TOP_RESULTS)/ordesa_llc_final.png -resize 560x760 -strip doc/images/ordesa_llc_final.png
	convert $(BANK_RESULTS)/llc_bank_final.png -resize 380x580 -strip doc/images/llc_bank_final.png
