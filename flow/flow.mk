# Bank flow targets

ifndef PNR_RUN
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_PERIOD ?= 1111
PICTURE_RUN ?= openroad -no_init -threads 4 -exit
export PLATFORM_DIR

# Bank sources and results
BANK_SOURCES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/bank/*.sv)))
BANK_MACROS := fakeram_256x128 fakeram_256x64 fakeram_32x46
BANK_SYNTH := build/synth/llc_bank
BANK_NETLIST ?= $(BANK_SYNTH)/llc_bank.v
BANK_RESULTS := build/flow/llc_bank
BANK_SDC := constraints/llc_bank.func.sdc
BANK_FLOW_LIB := $(wildcard flow/lib/*.tcl) flow/llc_bank/setup.tcl
BANK_ENV = FLOW_NETLIST=$(BANK_NETLIST) FLOW_RESULTS=$(BANK_RESULTS) FLOW_SDC=$(BANK_SDC) CORE_PERIOD=$(FLOW_PERIOD)

# Top sources
TOP_SOURCES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/bank/llc_bank.sv
TOP_MACROS := fakeregfile_64x64 fakeregfile_128x64
TOP_SYNTH := build/synth/ordesa_llc

.DELETE_ON_ERROR:

.PHONY: synth-llc_bank synth-ordesa_llc floorplan-llc_bank pdn-llc_bank place-llc_bank abstract-llc_bank ci-llc_bank eq-llc_bank

synth-llc_bank: $(BANK_NETLIST)
synth-ordesa_llc: $(TOP_SYNTH)/ordesa_llc.v
floorplan-llc_bank: $(BANK_RESULTS)/floorplan.odb
pdn-llc_bank: $(BANK_RESULTS)/pdn.odb
place-llc_bank: $(BANK_RESULTS)/place.odb

# Synthesize the bank from a copy of its sources, which equivalence reads too
BANK_SOURCE_COPIES = $(addprefix $(BANK_SYNTH)/sources/,$(notdir $(BANK_SOURCES)))

$(BANK_SYNTH)/inputs.stamp: $(BANK_SOURCES) constraints/llc_bank.sdc $(BANK_SDC) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(BANK_SYNTH)/llc_bank.v: $(BANK_SYNTH)/inputs.stamp
	@rm -rf $(@D)/sources
	@mkdir -p $(@D)/sources
	cp $(BANK_SOURCES) $(@D)/sources/
	@echo "Synthesizing llc_bank at $(FLOW_PERIOD) ps"
	SYNTH_TOP=llc_bank SYNTH_SOURCES="$(BANK_SOURCE_COPIES)" SYNTH_SDC=$(BANK_SDC) SYNTH_OUT=$(@D) \
	  SYNTH_MACROS="$(BANK_MACROS)" CORE_PERIOD=$(FLOW_PERIOD) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@$(call check_synth_log,$(@D)/synth.log)

# Synthesize the top with the bank as a black box
$(TOP_SYNTH)/ordesa_llc.v: $(TOP_SOURCES) constraints/ordesa_llc.sdc constraints/ordesa_llc.func.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	@echo "Synthesizing ordesa_llc at $(FLOW_PERIOD) ps"
	SYNTH_TOP=ordesa_llc SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=constraints/ordesa_llc.func.sdc SYNTH_OUT=$(@D) \
	  SYNTH_MACROS="$(TOP_MACROS)" SYNTH_BLACKBOXES=llc_bank CORE_PERIOD=$(FLOW_PERIOD) \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@$(call check_synth_log,$(@D)/synth.log)

# Floorplan, scan swap, power grid and placement of the bank
$(BANK_RESULTS)/floorplan.stamp: $(BANK_NETLIST) $(BANK_SDC) constraints/llc_bank.sdc $(BANK_FLOW_LIB) flow/llc_bank/floorplan.tcl FORCE
	$(content_stamp)

$(BANK_RESULTS)/floorplan.odb: $(BANK_RESULTS)/floorplan.stamp
	$(call bank_stage,floorplan)

$(BANK_RESULTS)/pdn.odb: $(BANK_RESULTS)/floorplan.odb flow/llc_bank/pdn.tcl
	$(call bank_stage,pdn)

$(BANK_RESULTS)/place.odb: $(BANK_RESULTS)/pdn.odb flow/llc_bank/place.tcl
	$(call bank_stage,place)

# Abstract of the placed bank for the top: LEF and a timing view per corner
# The top places and times on these until the routed bank's views replace
# them. Each corner's view is written in a session of its own.
BANK_VIEWS := $(BANK_RESULTS)/llc_bank.lef $(foreach corner,slow typical fast,$(BANK_RESULTS)/llc_bank_$(corner).lib \
  $(BANK_RESULTS)/llc_bank_$(corner).latency)

abstract-llc_bank: $(BANK_VIEWS)

$(BANK_VIEWS) &: $(BANK_RESULTS)/place.odb flow/llc_bank/abstract.tcl
	@echo "Writing the llc_bank abstract from placement"
	$(call bank_view,slow,SS)
	$(call bank_view,typical,TT)
	$(call bank_view,fast,FF)

define bank_view
	ABSTRACT_STAGE=place ABSTRACT_NAME=$(1) FLOW_CORNER=$(2) $(BANK_ENV) $(PNR_RUN) flow/llc_bank/abstract.tcl \
	  > $(BANK_RESULTS)/abstract_$(1).log 2>&1 || { tail -40 $(BANK_RESULTS)/abstract_$(1).log; exit 1; }
endef

# Run the bank through global placement and its checks, then prove the netlist
ci-llc_bank: place-llc_bank eq-llc_bank

eq-llc_bank: $(BANK_RESULTS)/place.odb
	$(call eq_bank,$(BANK_RESULTS)/place.v)

# Touch a stamp only when the content of its inputs changes
# A step then reruns after a real edit, not after a checkout or a rebuild
# that gives the same files.
# The new sum goes to a file of the shell's own, since the sign-off lanes can
# check one stamp at the same time.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; md5sum $(filter-out FORCE,$^) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:

define bank_stage
	@mkdir -p $(BANK_RESULTS)
	@echo "Running llc_bank $(1)"
	$(BANK_ENV) $(PNR_RUN) flow/llc_bank/$(1).tcl > $(BANK_RESULTS)/$(1).log 2>&1 || { tail -40 $(BANK_RESULTS)/$(1).log; exit 1; }
	@$(call check_pnr_log,$(BANK_RESULTS)/$(1).log)
	@grep -E "^(Floorplan|Utilization|Macros|Supplies|Constraints|Scan|Timing|Vt mix|Saved)" $(BANK_RESULTS)/$(1).log || true
endef


# Clock tree, routing and finish of the bank
.PHONY: cts-llc_bank route-llc_bank final-llc_bank views-llc_bank

cts-llc_bank: $(BANK_RESULTS)/cts.odb
route-llc_bank: $(BANK_RESULTS)/route.odb
final-llc_bank: $(BANK_RESULTS)/final.gds

$(BANK_RESULTS)/cts.odb: $(BANK_RESULTS)/place.odb flow/llc_bank/clock.tcl
	$(call bank_stage,clock)

$(BANK_RESULTS)/route.odb: $(BANK_RESULTS)/cts.odb flow/llc_bank/route.tcl
	$(call bank_stage,route)

$(BANK_RESULTS)/final.odb $(BANK_RESULTS)/final.def &: $(BANK_RESULTS)/route.odb flow/llc_bank/finish.tcl
	$(call bank_stage,finish)

# Merge the cells' layouts into the routed bank
# The SRAMs have no layout in the kit and stay empty cells. KLayout finds the
# LEF files of a technology file relative to the DEF, so a copy with full
# paths is made for the run.
BANK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(BANK_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
BANK_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_RESULTS)/final.gds: $(BANK_RESULTS)/final.def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(BANK_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BANK_RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=llc_bank -rd in_def=$< -rd in_files="$(BANK_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BANK_RESULTS)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BANK_RESULTS)/gds.log 2>&1 || { tail -20 $(BANK_RESULTS)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(BANK_RESULTS)/gds.log || true

# Views of the routed bank for the top: LEF, and a timing view and the
# registers' mean clock latency per corner
# They stand in a folder of their own, because the placed abstract keeps the
# same file names for the top's early runs.
BANK_ROUTED := $(BANK_RESULTS)/routed
BANK_ROUTED_VIEWS := $(BANK_ROUTED)/llc_bank.lef $(foreach corner,slow typical fast,$(BANK_ROUTED)/llc_bank_$(corner).lib \
  $(BANK_ROUTED)/llc_bank_$(corner).latency)

views-llc_bank: $(BANK_ROUTED_VIEWS)

$(BANK_ROUTED_VIEWS) &: $(BANK_RESULTS)/final.odb flow/llc_bank/views.tcl
	@mkdir -p $(BANK_ROUTED)
	@echo "Writing the llc_bank views from the routed layout"
	$(call bank_routed_view,slow,SS)
	$(call bank_routed_view,typical,TT)
	$(call bank_routed_view,fast,FF)

define bank_routed_view
	VIEW_NAME=$(1) FLOW_CORNER=$(2) VIEWS_DIR=$(BANK_ROUTED) $(BANK_ENV) $(PNR_RUN) flow/llc_bank/views.tcl \
	  > $(BANK_ROUTED)/views_$(1).log 2>&1 || { tail -40 $(BANK_ROUTED)/views_$(1).log; exit 1; }
	@grep -E "^(Timing|Saved)" $(BANK_ROUTED)/views_$(1).log
endef

# Draw the routed bank from its DEF
.PHONY: picture-llc_bank
picture-llc_bank: $(BANK_RESULTS)/llc_bank_final.png

$(BANK_RESULTS)/llc_bank_final.png: $(BANK_RESULTS)/final.def flow/llc_bank/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_RESULTS=$(BANK_RESULTS) QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/llc_bank/picture.tcl \
	  > $(BANK_RESULTS)/picture.log 2>&1 || { tail -20 $(BANK_RESULTS)/picture.log; exit 1; }
