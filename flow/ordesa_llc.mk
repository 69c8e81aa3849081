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

# Clock tree, routing and finish of the top
# The stages read the bank's timing views of all three corners from one folder,
# the placed abstract's by default. Pointing TOP_BANK_VIEWS at the routed bank's
# folder times the top against those without redoing its placement.
.PHONY: cts-ordesa_llc route-ordesa_llc final-ordesa_llc

TOP_BANK_VIEWS ?= $(patsubst %/,%,$(dir $(BANK_LIB)))
TOP_BANK_VIEW_FILES = $(TOP_BANK_VIEWS)/llc_bank.lef $(foreach corner,slow typical fast,$(TOP_BANK_VIEWS)/llc_bank_$(corner).lib)
TOP_LATE_ENV = $(TOP_ENV) BANK_VIEWS=$(TOP_BANK_VIEWS) BANK_LEF=$(TOP_BANK_VIEWS)/llc_bank.lef
TOP_LATE_LIB := $(TOP_FLOW_LIB) flow/ordesa_llc/corners.tcl

cts-ordesa_llc: $(TOP_RESULTS)/cts.odb
route-ordesa_llc: $(TOP_RESULTS)/route.odb
final-ordesa_llc: $(TOP_RESULTS)/final.gds

$(TOP_RESULTS)/cts.odb: $(TOP_RESULTS)/place.odb $(TOP_BANK_VIEW_FILES) $(TOP_LATE_LIB) flow/ordesa_llc/clock.tcl
	$(call top_late_stage,clock,cts)

$(TOP_RESULTS)/route.odb: $(TOP_RESULTS)/cts.odb flow/ordesa_llc/route.tcl
	$(call top_late_stage,route,route)

$(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def &: $(TOP_RESULTS)/route.odb flow/ordesa_llc/finish.tcl
	$(call top_late_stage,finish,final)

# Merge the cells' and the routed bank's layouts into the top
# The register files, and the bank's SRAMs, have no layout in the kit and stay
# empty cells. The merge needs the bank's own GDS, and stops with a message
# until it exists.
BANK_GDS ?= build/flow/llc_bank/final.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
TOP_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_RESULTS)/final.gds: $(TOP_RESULTS)/final.def $(wildcard $(BANK_GDS))
	@test -f $(BANK_GDS) || { echo "The top's GDS waits for the bank's layout, $(BANK_GDS)"; exit 1; }
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS) $(TOP_BANK_VIEWS)/llc_bank.lef,<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_RESULTS)/final_klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ordesa_llc -rd in_def=$< \
	  -rd in_files="$(TOP_CELL_GDS) $(abspath $(BANK_GDS))" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_RESULTS)/final_klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_RESULTS)/final_gds.log 2>&1 || { tail -20 $(TOP_RESULTS)/final_gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(TOP_RESULTS)/final_gds.log || true

# Run a late stage's script, with its log named after the stage's results
define top_late_stage
	@mkdir -p $(TOP_RESULTS)
	@echo "Running ordesa_llc $(1)"
	$(TOP_LATE_ENV) $(PNR_RUN) flow/ordesa_llc/$(1).tcl > $(TOP_RESULTS)/$(2).log 2>&1 || { tail -40 $(TOP_RESULTS)/$(2).log; exit 1; }
	@$(call check_pnr_log,$(TOP_RESULTS)/$(2).log)
	@grep -E "^(Ports|Clock:|Timing|Congestion|Routing|Wiring|Constraints|Macros|Supplies|Vt mix|Saved)" $(TOP_RESULTS)/$(2).log || true
endef
