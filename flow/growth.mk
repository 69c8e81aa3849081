# Cell growth from synthesis to the routed layout

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GROWTH_DIR := build/growth
GROWTH_CASES := tests/cases/cell_growth
CELL_GROWTH = python3 scripts/cell_growth.py
GROWTH_CELL_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GROWTH_BANK_STAGES := floorplan pdn place cts route final
GROWTH_TOP_STAGES := floorplan place cts route final

.PHONY: cell-growth cell-growth-bad-input

# Count both levels' cells by stage and kind from the layouts in build/
# Nothing is rebuilt: a missing netlist or DEF fails the count.
cell-growth:
	@mkdir -p $(GROWTH_DIR)
	$(CELL_GROWTH) --level llc_bank --netlist $(BANK_NETLIST) \
	  $(foreach stage,$(GROWTH_BANK_STAGES),--stage $(stage)=$(BANK_RESULTS)/$(stage).def) \
	  $(GROWTH_CELL_LEFS) $(foreach macro,$(BANK_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  | tee $(GROWTH_DIR)/llc_bank.txt; exit $${PIPESTATUS[0]}
	$(CELL_GROWTH) --level ordesa_llc --netlist $(TOP_NETLIST) \
	  $(foreach stage,$(GROWTH_TOP_STAGES),--stage $(stage)=$(TOP_RESULTS)/$(stage).def) \
	  $(GROWTH_CELL_LEFS) $(foreach macro,$(TOP_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) --lef $(BANK_LEF) \
	  | tee $(GROWTH_DIR)/ordesa_llc.txt; exit $${PIPESTATUS[0]}

# Show the count passing on a small hand-written layout, then failing on a
# cell that no rule names and on a DEF cut off in its components
GROWTH_SMALL = $(CELL_GROWTH) --level small --netlist $(GROWTH_CASES)/small.v --lef $(GROWTH_CASES)/cells.lef \
  --stage floorplan=$(GROWTH_CASES)/floorplan.def

cell-growth-bad-input:
	@mkdir -p $(GROWTH_DIR)
	@echo "Counting the small layout"
	$(GROWTH_SMALL) --stage place=$(GROWTH_CASES)/place.def > $(GROWTH_DIR)/small.log
	@echo "Counting a layout with a cell that no rule names"
	$(GROWTH_SMALL) --stage place=$(GROWTH_CASES)/unknown_cell.def > $(GROWTH_DIR)/unknown_cell.log; test $$? -eq 1
	grep -q "^FAIL place: cannot attribute spare_buffer4" $(GROWTH_DIR)/unknown_cell.log
	@echo "Counting a cut-off DEF"
	$(GROWTH_SMALL) --stage place=$(GROWTH_CASES)/cut_off.def > $(GROWTH_DIR)/cut_off.log; test $$? -eq 2
	grep -q "^FAIL unreadable input: $(GROWTH_CASES)/cut_off.def" $(GROWTH_DIR)/cut_off.log
	@echo "Both bad inputs failed as expected"
