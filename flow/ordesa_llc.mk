# Top-level layout targets

ifndef PNR_RUN
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_PERIOD ?= 1111

# Top inputs and results
# The bank enters as the views of its routed layout, written by the bank's
# own run. BANK_LEF and BANK_LIB can name the placed abstract instead
# (build/flow/llc_bank), for an early look at the top.
TOP_NETLIST ?= build/synth/ordesa_llc/ordesa_llc.v
TOP_SDC := constraints/ordesa_llc.func.sdc
TOP_RESULTS ?= build/flow/ordesa_llc
BANK_LEF ?= build/flow/llc_bank/routed/llc_bank.lef
BANK_LIB ?= build/flow/llc_bank/routed/llc_bank_slow.lib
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
picture-ordesa_llc: $(TOP_RESULTS)/ordesa_llc_groute.png $(TOP_RESULTS)/ordesa_llc_final.png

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
$(TOP_RESULTS)/ordesa_llc_groute.png: $(TOP_RESULTS)/groute.odb flow/ordesa_llc/picture.tcl
	$(TOP_ENV) PICTURE_STAGE=groute QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/ordesa_llc/picture.tcl \
	  > $(TOP_RESULTS)/picture_groute.log 2>&1 || { tail -20 $(TOP_RESULTS)/picture_groute.log; exit 1; }

$(TOP_RESULTS)/ordesa_llc_final.png: $(TOP_RESULTS)/final.odb flow/ordesa_llc/picture.tcl
	$(TOP_LATE_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/ordesa_llc/picture.tcl \
	  > $(TOP_RESULTS)/picture_final.log 2>&1 || { tail -20 $(TOP_RESULTS)/picture_final.log; exit 1; }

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
# The stages read the bank's timing views of all three corners from the
# folder of BANK_LIB.
.PHONY: cts-ordesa_llc route-ordesa_llc final-ordesa_llc

TOP_BANK_VIEWS ?= $(patsubst %/,%,$(dir $(BANK_LIB)))
TOP_BANK_VIEW_FILES = $(TOP_BANK_VIEWS)/llc_bank.lef $(foreach corner,slow typical fast,$(TOP_BANK_VIEWS)/llc_bank_$(corner).lib) \
  $(TOP_BANK_VIEWS)/llc_bank_slow.latency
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

# Write the supply feed points of both levels from the top's grid
# The bank's sign-off feeds its M6 pins where the top's M7 straps cross them,
# at u_bank0's place, and the top's feeds its M7 straps where the chip's
# straps above cross them, so the points follow the top's floorplan.
.PHONY: power-sources
power-sources: $(TOP_RESULTS)/floorplan.odb $(BANK_LEF)
	python3 scripts/power_sources.py bank --top-def $(TOP_RESULTS)/floorplan.def --bank-lef $(BANK_LEF) \
	  --out signoff/llc_bank.power.toml
	python3 scripts/power_sources.py top --top-def $(TOP_RESULTS)/floorplan.def --out signoff/ordesa_llc.power.toml

# Hand-off views of the routed top: LEF, a timing view per corner and the SDC
# as read, beside the GDS, netlist and SPEF of the finish stage
.PHONY: views-ordesa_llc
TOP_VIEWS := $(TOP_RESULTS)/views
TOP_VIEW_FILES := $(TOP_VIEWS)/ordesa_llc.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/ordesa_llc_$(corner).lib)

views-ordesa_llc: $(TOP_VIEW_FILES) $(TOP_RESULTS)/final.gds

$(TOP_VIEW_FILES) &: $(TOP_RESULTS)/final.odb flow/ordesa_llc/views.tcl
	@mkdir -p $(TOP_VIEWS)
	@echo "Writing the ordesa_llc views from the routed layout"
	$(call top_view,slow,SS)
	$(call top_view,typical,TT)
	$(call top_view,fast,FF)

define top_view
	VIEW_NAME=$(1) FLOW_CORNER=$(2) VIEWS_DIR=$(TOP_VIEWS) $(TOP_LATE_ENV) $(PNR_RUN) flow/ordesa_llc/views.tcl \
	  > $(TOP_VIEWS)/views_$(1).log 2>&1 || { tail -40 $(TOP_VIEWS)/views_$(1).log; exit 1; }
	@grep -E "^(Timing|Saved)" $(TOP_VIEWS)/views_$(1).log
endef
