# Top-level layout targets

ifndef PNR_RUN
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_PERIOD ?= 1111
PICTURE_RUN ?= openroad -no_init -threads 4 -exit

# Top inputs and results
# The bank enters as its hardened views, written by the bank's own run.
TOP_NETLIST ?= build/synth/ordesa_llc/ordesa_llc.v
TOP_SDC := constraints/ordesa_llc.func.sdc
TOP_RESULTS ?= build/flow/ordesa_llc
BANK_LEF ?= build/flow/llc_bank/llc_bank.lef
BANK_LIB ?= build/flow/llc_bank/llc_bank_slow.lib
TOP_FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/ordesa_llc/setup.tcl flow/ordesa_llc/regions.tcl
TOP_ENV = FLOW_NETLIST=$(TOP_NETLIST) FLOW_RESULTS=$(TOP_RESULTS) FLOW_SDC=$(TOP_SDC) CORE_PERIOD=$(FLOW_PERIOD) \
  BANK_LEF=$(BANK_LEF) BANK_LIB=$(BANK_LIB) PLATFORM_DIR=$(PLATFORM_DIR)
TOP_CHECK = python3 scripts/check_targets.py top --platform $(PLATFORM_DIR) \
  --flow-script flow/ordesa_llc/place.tcl --flow-script flow/ordesa_llc/groute.tcl

.PHONY: floorplan-ordesa_llc place-ordesa_llc groute-ordesa_llc picture-ordesa_llc \
  targets-ordesa_llc targets-bad-input

floorplan-ordesa_llc: $(TOP_RESULTS)/floorplan.odb
place-ordesa_llc: $(TOP_RESULTS)/place.odb
groute-ordesa_llc: $(TOP_RESULTS)/groute.odb
picture-ordesa_llc: $(TOP_RESULTS)/ordesa_llc.png

# Floorplan, macros, pins, scan swap and power grid
$(TOP_RESULTS)/floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) constraints/ordesa_llc.sdc $(BANK_LEF) $(BANK_LIB) \
    $(TOP_FLOW_LIB) $(addprefix flow/ordesa_llc/,floorplan.tcl macros.tcl pins.tcl pdn.tcl)
	$(call top_stage,floorplan)

# Placement and scan stitching
$(TOP_RESULTS)/place.odb: $(TOP_RESULTS)/floorplan.odb flow/ordesa_llc/place.tcl flow/ordesa_llc/groups.tcl
	$(call top_stage,place)

# First global route, with congestion by region
$(TOP_RESULTS)/groute.odb: $(TOP_RESULTS)/place.odb flow/ordesa_llc/groute.tcl flow/ordesa_llc/congestion.tcl
	$(call top_stage,groute)
	@cat $(TOP_RESULTS)/regions.rpt

# Draw the layout from the DEF, since the picture tool can't read the router's database
$(TOP_RESULTS)/ordesa_llc.png: $(TOP_RESULTS)/groute.odb flow/ordesa_llc/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/ordesa_llc/picture.tcl \
	  > $(TOP_RESULTS)/picture.log 2>&1 || { tail -20 $(TOP_RESULTS)/picture.log; exit 1; }

# Hold the placed top to its floorplan and scan targets
targets-ordesa_llc: $(TOP_RESULTS)/place.odb
	$(TOP_CHECK) --def $(TOP_RESULTS)/place.def --bank-lef $(BANK_LEF) --netlist $(TOP_NETLIST) --chains

# Show the check failing on a layout that breaks the targets, and on a cut-off DEF
TARGET_CASES := tests/cases/check_targets
targets-bad-input:
	@mkdir -p $(TOP_RESULTS)
	@echo "Checking a layout that breaks ten targets"
	python3 scripts/check_targets.py top --platform $(PLATFORM_DIR) --def $(TARGET_CASES)/bad_top.def \
	  --flow-script $(TARGET_CASES)/bad_place.tcl --bank-lef $(TARGET_CASES)/bank_abstract.lef \
	  > $(TOP_RESULTS)/bad_input.log; test $$? -eq 1
	@while read -r check; do \
	  grep -qF "FAIL $$check:" $(TOP_RESULTS)/bad_input.log || { echo "missed failure: $$check"; exit 1; }; \
	done < $(TARGET_CASES)/expected_failures.txt
	@echo "Checking a cut-off DEF"
	python3 scripts/check_targets.py top --platform $(PLATFORM_DIR) --def $(TARGET_CASES)/truncated_top.def \
	  --flow-script $(TARGET_CASES)/bad_place.tcl --bank-lef $(TARGET_CASES)/bank_abstract.lef \
	  > $(TOP_RESULTS)/cut_input.log; test $$? -eq 2
	@echo "Both bad inputs failed as expected"

define top_stage
	@mkdir -p $(TOP_RESULTS)
	@echo "Running ordesa_llc $(1)"
	$(TOP_ENV) $(PNR_RUN) flow/ordesa_llc/$(1).tcl > $(TOP_RESULTS)/$(1).log 2>&1 || { tail -40 $(TOP_RESULTS)/$(1).log; exit 1; }
	@$(call check_pnr_log,$(TOP_RESULTS)/$(1).log)
	@grep -E "^(Floorplan|Utilization|Macros|Supplies|Constraints|Scan|Timing|Congestion|Groups|Saved)" $(TOP_RESULTS)/$(1).log || true
endef
