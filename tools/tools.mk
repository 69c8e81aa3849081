# Tool commands

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, from an OpenROAD Tcl script
PNR := laypnr
PNR_RUN = $(PNR) -exit

# Simulation, four-state, from a file list
SIM := poppy
SIM_RUN = $(SIM) sim --top $(SIM_TOP) --seed 1 $(SIM_FILES) $(SIM_PLUSARGS)

# Flat timing across the hierarchy, from an OpenROAD Tcl script, in the layout
# tool's timer; linked from Liberty alone, it says once that no LEF was read
FLAT_RUN := $(PNR) -exit
FLAT_TIMER_NOTICES := ^\[WARNING LPN-0068\] No LEF has been read\.

# Equivalence, from a job file
EQ := eqcheck
EQ_RUN = $(EQ) --config

# Constraint warnings that mean a name matched nothing
PNR_UNMATCHED := STA-036[0-9]|STA-047[0-9]|not found

# Fail a layout step whose constraints named something that is not there
check_pnr_log = if grep -En '$(PNR_UNMATCHED)' $(1); then echo "Constraints name objects that do not exist ($(1))"; exit 1; fi

# Fail a synthesis whose constraints could not all be applied
check_synth_log = if grep -En 'SDC-00[2-9]' $(1); then echo "Constraints were not applied ($(1))"; exit 1; fi; \
	grep -E 'FLOW-040|Vt mix' $(1)

# Slow-corner cell views for equivalence
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# Prove a placed bank netlist equal to the RTL, scan held off and scan outputs removed
eq_bank = python3 tools/eqcheck_job.py --synth "$(SYNTH)" --prove "$(EQ_RUN)" --top llc_bank --netlist $(1) --stages $(BANK_SYNTH)/stages \
	--work $(BANK_RESULTS)/eq $(foreach lib,$(EQ_LIBS) $(BANK_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib),--lib $(lib)) \
	--remove-port scan_out --const scan_en=0 \
	--clock core_clk --ignore-cell TAPCELL_ASAP7_75t_R $(BANK_SOURCE_COPIES)

# Own simulations
SCAN_SIM_RUN = $(SIM) sim -nospecify --threads 4 --seed 1 --top $(SCAN_SIM_TOP) -f
XCHECK_SIM_RUN = $(SIM) sim --threads 4 --seed 1 --top $(XCHECK_SIM_TOP)

# Procedures for the layout tool's own commands, read by the layout scripts
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
