# Timing ECO to 900 MHz

# This file follows flow/flow.mk and flow/ordesa_llc.mk, whose results and
# view lists it reads.
ifndef PNR_RUN
include tools/tools.mk
endif

ECO_PERIOD := 1111
ECO_ROOT := build/eco
BANK_ECO := $(ECO_ROOT)/llc_bank
TOP_ECO := $(ECO_ROOT)/ordesa_llc
BANK_ECO_VIEWS := $(BANK_ECO)/views
TOP_ECO_VIEWS := $(TOP_ECO)/views
BANK_ECO_VIEW_FILES := $(BANK_ECO_VIEWS)/llc_bank.lef $(foreach corner,slow typical fast,$(BANK_ECO_VIEWS)/llc_bank_$(corner).lib)
TOP_ECO_VIEW_FILES := $(TOP_ECO_VIEWS)/ordesa_llc.lef $(foreach corner,slow typical fast,$(TOP_ECO_VIEWS)/ordesa_llc_$(corner).lib)
ECO_SCRIPTS := eco/corners.tcl $(wildcard flow/lib/*.tcl)

# Margins of a round, as in the routed repair of the 870 MHz flow
# A round repairs only when the worst setup or hold slack falls below them.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 10
ECO_CHANGED_LIMIT_PCT := 4

ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_CHANGED_LIMIT_PCT=$(ECO_CHANGED_LIMIT_PCT)
BANK_ECO_ENV = $(ECO_ENV) ECO_LEVEL=llc_bank ECO_DIR=$(BANK_ECO) ECO_TOP_LAYER=M6
TOP_ECO_ENV = $(ECO_ENV) ECO_LEVEL=ordesa_llc ECO_DIR=$(TOP_ECO) ECO_TOP_LAYER=M7 BANK_VIEWS=$(BANK_ECO_VIEWS)

.PHONY: eco eco-views eco-llc_bank eco-ordesa_llc eco-views-llc_bank eco-views-ordesa_llc eco-timing-llc_bank \
  eco-timing-ordesa_llc eco-signoff-llc_bank eco-signoff-ordesa_llc eco-count eco-count-bad-input

# The top's sign-off reads the bank's report, so the bank's run goes first
eco: eco-signoff-llc_bank eco-signoff-ordesa_llc eco-count
.NOTPARALLEL: eco

eco-llc_bank: $(BANK_ECO)/final.gds
eco-ordesa_llc: $(TOP_ECO)/final.gds

# Run a session of the ECO and fail on constraints that match nothing
# $(1) level environment, $(2) script, $(3) log
define eco_session
	@mkdir -p $(dir $(3))
	$(1) $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }
	@$(call check_pnr_log,$(3))
	@grep -E "^(Timing|ECO|Wiring|Routing|Supplies|Macros|Vt mix|Saved)" $(3) || true
endef

# Start each level from a copy of its routed 870 MHz layout, with its
# parasitics extracted at both corners
$(BANK_ECO)/start.odb: $(BANK_RESULTS)/final.odb $(BANK_RESULTS)/final.def eco/extract.tcl eco/llc_bank.func.sdc \
    constraints/llc_bank.sdc $(ECO_SCRIPTS)
	@mkdir -p $(BANK_ECO)
	cp $(BANK_RESULTS)/final.def $(BANK_ECO)/start.def
	cp $(BANK_RESULTS)/final.odb $@.copy
	mv $@.copy $@
	$(call eco_session,$(BANK_ECO_ENV),eco/extract.tcl,$(BANK_ECO)/start.log)

$(TOP_ECO)/start.odb: $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/final.def $(BANK_ECO_VIEW_FILES) eco/extract.tcl \
    eco/ordesa_llc.func.sdc constraints/ordesa_llc.sdc $(ECO_SCRIPTS)
	@mkdir -p $(TOP_ECO)
	cp $(TOP_RESULTS)/final.def $(TOP_ECO)/start.def
	cp $(TOP_RESULTS)/final.odb $@.copy
	mv $@.copy $@
	$(call eco_session,$(TOP_ECO_ENV),eco/extract.tcl,$(TOP_ECO)/start.log)

# Rounds, each on the one before
# A new round gets a rule of its own here, and its name in the *_ECO_LAST
# variable below.
$(BANK_ECO)/round1.odb: $(BANK_ECO)/start.odb eco/round.tcl
	$(call eco_session,$(BANK_ECO_ENV) ECO_ROUND=1 ECO_INPUT=start,eco/round.tcl,$(BANK_ECO)/round1.log)

$(TOP_ECO)/round1.odb: $(TOP_ECO)/start.odb eco/round.tcl
	$(call eco_session,$(TOP_ECO_ENV) ECO_ROUND=1 ECO_INPUT=start,eco/round.tcl,$(TOP_ECO)/round1.log)

BANK_ECO_LAST := round1
TOP_ECO_LAST := round1

# Take the last round as the ECO's layout
# The top's view stage reads final.spef, which is the slow corner's file
# (both corners hold the same extraction).
define eco_final
	cp $(1)/$(2).def $(1)/final.def
	cp $(1)/$(2).v $(1)/final.v
	cp $(1)/$(2)_slow.spef $(1)/final_slow.spef
	cp $(1)/$(2)_fast.spef $(1)/final_fast.spef
	cp $(1)/$(2)_slow.spef $(1)/final.spef
	cp $(1)/$(2).odb $(1)/final.odb
endef

$(BANK_ECO)/final.odb $(BANK_ECO)/final.def &: $(BANK_ECO)/$(BANK_ECO_LAST).odb
	$(call eco_final,$(BANK_ECO),$(BANK_ECO_LAST))

$(TOP_ECO)/final.odb $(TOP_ECO)/final.def &: $(TOP_ECO)/$(TOP_ECO_LAST).odb
	$(call eco_final,$(TOP_ECO),$(TOP_ECO_LAST))

# Stream the GDS as the 870 MHz flow does
# KLayout finds the LEF files of a technology file relative to the DEF, so a
# copy with full paths is made for the run.
$(BANK_ECO)/final.gds: $(BANK_ECO)/final.def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(BANK_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BANK_ECO)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=llc_bank -rd in_def=$< -rd in_files="$(BANK_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BANK_ECO)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BANK_ECO)/gds.log 2>&1 || { tail -20 $(BANK_ECO)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(BANK_ECO)/gds.log || true

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(BANK_ECO)/final.gds $(BANK_ECO_VIEWS)/llc_bank.lef
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS) $(BANK_ECO_VIEWS)/llc_bank.lef,<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_ECO)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ordesa_llc -rd in_def=$< \
	  -rd in_files="$(TOP_CELL_GDS) $(abspath $(BANK_ECO)/final.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_ECO)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO)/gds.log 2>&1 || { tail -20 $(TOP_ECO)/gds.log; exit 1; }
	@grep -E "ERROR|WARNING" $(TOP_ECO)/gds.log || true

# Views of the ECO layouts at 900 MHz: LEF, netlist, SPEF and a timing view
# per corner, each corner in a session of its own, by the 870 MHz view scripts
eco-views: eco-views-llc_bank eco-views-ordesa_llc
eco-views-llc_bank: $(BANK_ECO_VIEW_FILES) $(BANK_ECO)/final.gds
eco-views-ordesa_llc: $(TOP_ECO_VIEW_FILES) $(TOP_ECO)/final.gds

$(BANK_ECO_VIEW_FILES) &: $(BANK_ECO)/final.odb flow/llc_bank/views.tcl eco/llc_bank.func.sdc
	@mkdir -p $(BANK_ECO_VIEWS)
	@echo "Writing the llc_bank views from the ECO layout"
	$(call bank_eco_view,slow,SS)
	$(call bank_eco_view,typical,TT)
	$(call bank_eco_view,fast,FF)

define bank_eco_view
	VIEW_NAME=$(1) FLOW_CORNER=$(2) VIEWS_DIR=$(BANK_ECO_VIEWS) FLOW_RESULTS=$(BANK_ECO) FLOW_SDC=eco/llc_bank.func.sdc \
	  CORE_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) flow/llc_bank/views.tcl \
	  > $(BANK_ECO_VIEWS)/views_$(1).log 2>&1 || { tail -40 $(BANK_ECO_VIEWS)/views_$(1).log; exit 1; }
	@grep -E "^(Timing|Saved)" $(BANK_ECO_VIEWS)/views_$(1).log
endef

$(TOP_ECO_VIEW_FILES) &: $(TOP_ECO)/final.odb $(BANK_ECO_VIEW_FILES) flow/ordesa_llc/views.tcl eco/ordesa_llc.func.sdc
	@mkdir -p $(TOP_ECO_VIEWS)
	@echo "Writing the ordesa_llc views from the ECO layout"
	$(call top_eco_view,slow,SS)
	$(call top_eco_view,typical,TT)
	$(call top_eco_view,fast,FF)

define top_eco_view
	VIEW_NAME=$(1) FLOW_CORNER=$(2) VIEWS_DIR=$(TOP_ECO_VIEWS) FLOW_RESULTS=$(TOP_ECO) FLOW_SDC=eco/ordesa_llc.func.sdc \
	  CORE_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) BANK_LEF=$(BANK_ECO_VIEWS)/llc_bank.lef \
	  BANK_VIEWS=$(BANK_ECO_VIEWS) $(PNR_RUN) flow/ordesa_llc/views.tcl \
	  > $(TOP_ECO_VIEWS)/views_$(1).log 2>&1 || { tail -40 $(TOP_ECO_VIEWS)/views_$(1).log; exit 1; }
	@grep -E "^(Timing|Saved)" $(TOP_ECO_VIEWS)/views_$(1).log
endef

# Setup and hold of both modes at both corners, at the start and after the ECO
define eco_timing
	@for stage in start final; do \
	  for mode in func shift; do \
	    log=$(2)/timing_$${stage}_$${mode}.log; \
	    $(1) ECO_STAGE=$$stage ECO_MODE=$$mode $(PNR_RUN) eco/timing.tcl > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	    grep -E "^Timing" $$log; \
	  done; \
	done
endef

eco-timing-llc_bank: $(BANK_ECO)/start.odb $(BANK_ECO)/final.odb eco/timing.tcl eco/llc_bank.shift.sdc
	$(call eco_timing,$(BANK_ECO_ENV),$(BANK_ECO))

eco-timing-ordesa_llc: $(TOP_ECO)/start.odb $(TOP_ECO)/final.odb eco/timing.tcl eco/ordesa_llc.shift.sdc
	$(call eco_timing,$(TOP_ECO_ENV),$(TOP_ECO))

# Sign off each level's ECO, the bank first
# Each run writes build/eco/NAME/signoff. The top's configuration finds the
# bank's report there.
eco-signoff-llc_bank: eco-views-llc_bank eco-timing-llc_bank
	signoff run signoff/llc_bank_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BANK_ECO)/signoff | tee $(BANK_ECO)/signoff.log
	@grep -q "^SIGNOFF PASS" $(BANK_ECO)/signoff.log

eco-signoff-ordesa_llc: eco-views-ordesa_llc eco-timing-ordesa_llc
	signoff run signoff/ordesa_llc_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TOP_ECO)/signoff | tee $(TOP_ECO)/signoff.log
	@grep -q "^SIGNOFF PASS" $(TOP_ECO)/signoff.log

# Count each level's changes and check what the ECO froze
ECO_COUNT = python3 scripts/eco_count.py --limit $(ECO_CHANGED_LIMIT_PCT)
BANK_ECO_COUNT = $(ECO_COUNT) --level llc_bank $(BANK_MACROS:%=--macro %)
TOP_ECO_COUNT = $(ECO_COUNT) --level ordesa_llc $(TOP_MACROS:%=--macro %) --macro llc_bank

eco-count: $(BANK_ECO)/final.def $(TOP_ECO)/final.def
	$(BANK_ECO_COUNT) --start $(BANK_ECO)/start.def --eco $(BANK_ECO)/final.def
	$(TOP_ECO_COUNT) --start $(TOP_ECO)/start.def --eco $(TOP_ECO)/final.def

# Show the count failing on a share over the limit, a moved macro, a changed
# grid, a resized or rewired clock tree, and on files it can't read
# (eco_missing.def is absent on purpose)
ECO_COUNT_CASES := tests/cases/eco_count
ECO_COUNT_CASE = $(ECO_COUNT) --level small_bank --macro 'fakeram_*' --start $(ECO_COUNT_CASES)/start.def --eco $(ECO_COUNT_CASES)

eco-count-bad-input:
	@mkdir -p $(ECO_ROOT)/bad_input
	@echo "Checking an ECO that swaps one gate's Vt, within the limit"
	$(ECO_COUNT_CASE)/eco_one_swap.def
	@for case in over_share:share macro_moved:macros grid_changed:grid clock_resized:clock_tree clock_rewired:clock_tree; do \
	  name=$${case%%:*}; check=$${case##*:}; \
	  echo "Checking $$name, which must fail $$check"; \
	  $(ECO_COUNT_CASE)/eco_$$name.def > $(ECO_ROOT)/bad_input/$$name.log; status=$$?; \
	  cat $(ECO_ROOT)/bad_input/$$name.log; \
	  test $$status -eq 1 || { echo "expected exit 1, got $$status"; exit 1; }; \
	  grep -q "^FAIL $$check:" $(ECO_ROOT)/bad_input/$$name.log || { echo "missed failure: $$check"; exit 1; }; \
	done
	@for name in truncated garbled missing; do \
	  echo "Checking $$name, which can't be read"; \
	  $(ECO_COUNT_CASE)/eco_$$name.def; status=$$?; \
	  test $$status -eq 2 || { echo "expected exit 2, got $$status"; exit 1; }; \
	done
	@echo "Every bad input failed as expected"

# Flat timing of the 900 MHz revision, by the 870 MHz script and rules
FLAT_ECO = $(MAKE) --no-print-directory FLAT_SDC_DIR=eco CORE_PERIOD=$(ECO_PERIOD) FLAT_DIR=build/flat_eco \
  FLAT_WORK=build/flatwork_eco TOP_FINAL_V=$(TOP_ECO)/final.v BANK_FINAL_V=$(BANK_ECO)/final.v \
  TOP_SPEF_slow=$(TOP_ECO)/final_slow.spef TOP_SPEF_fast=$(TOP_ECO)/final_fast.spef \
  BANK_SPEF_slow=$(BANK_ECO_VIEWS)/llc_bank_slow.spef BANK_SPEF_fast=$(BANK_ECO_VIEWS)/llc_bank_fast.spef
.PHONY: flat-timing-eco
flat-timing-eco: $(TOP_ECO)/final.def $(BANK_ECO_VIEW_FILES)
	$(FLAT_ECO) flat-timing
