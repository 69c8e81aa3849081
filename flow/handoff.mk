# Hand-off views of both revisions

# This file follows flow/flow.mk and flow/ordesa_llc.mk, whose results it
# collects.
ifndef PNR_RUN
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_ROOT := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := llc_bank ordesa_llc

.PHONY: handoff handoff-eco handoff-bad-input

# 870 MHz views, from the routed layouts of the flow
# The bank's view stage extracts each corner in a session of its own. The
# top's finish stage extracts once, which serves every corner because the
# kit has one rule set.
HANDOFF_870 := $(HANDOFF_ROOT)/870
HANDOFF_870_PERIOD := 1149
HANDOFF_870_COPIES := \
  llc_bank/llc_bank.gds:$(BANK_RESULTS)/final.gds \
  llc_bank/llc_bank.v:$(BANK_RESULTS)/final.v \
  llc_bank/llc_bank.lef:$(BANK_ROUTED)/llc_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),llc_bank/llc_bank_$(corner).lib:$(BANK_ROUTED)/llc_bank_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),llc_bank/llc_bank_$(corner).spef:$(BANK_ROUTED)/llc_bank_$(corner).spef) \
  ordesa_llc/ordesa_llc.gds:$(TOP_RESULTS)/final.gds \
  ordesa_llc/ordesa_llc.v:$(TOP_RESULTS)/final.v \
  ordesa_llc/ordesa_llc.lef:$(TOP_VIEWS)/ordesa_llc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),ordesa_llc/ordesa_llc_$(corner).lib:$(TOP_VIEWS)/ordesa_llc_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),ordesa_llc/ordesa_llc_$(corner).spef:$(TOP_RESULTS)/final.spef)
HANDOFF_870_NOTES := \
  --note llc_bank "Each corner's SPEF is an extraction of its own, with the kit's one rule set." \
  --note ordesa_llc "One extraction (final.spef) serves every corner, since the kit has one rule set, so the slow, typical and fast SPEF files are the same file."

# 900 MHz views, from the ECO layouts
# The ECO extracts once and writes that extraction as its slow and fast
# files, so the typical file is a copy of the slow one.
HANDOFF_900 := $(HANDOFF_ROOT)/900
HANDOFF_900_PERIOD := 1111
HANDOFF_ECO_BANK := build/eco/llc_bank
HANDOFF_ECO_TOP := build/eco/ordesa_llc
HANDOFF_900_NOTES := \
  $(foreach level,$(HANDOFF_LEVELS),--note $(level) "One extraction serves every corner, since the kit has one rule set. The slow and fast SPEF files are the ECO's final_slow.spef and final_fast.spef, which hold the same extraction, and the typical file is a copy of final_slow.spef.")

# Copies of one ECO level, $(1), from its folder, $(2)
handoff_eco_copies = $(1)/$(1).gds:$(2)/final.gds $(1)/$(1).v:$(2)/final.v $(1)/$(1).lef:$(2)/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib:$(2)/views/$(1)_$(corner).lib) \
  $(1)/$(1)_slow.spef:$(2)/final_slow.spef $(1)/$(1)_typical.spef:$(2)/final_slow.spef \
  $(1)/$(1)_fast.spef:$(2)/final_fast.spef
HANDOFF_900_COPIES := $(call handoff_eco_copies,llc_bank,$(HANDOFF_ECO_BANK)) \
  $(call handoff_eco_copies,ordesa_llc,$(HANDOFF_ECO_TOP))

# Sign-off reports of each revision
# The ECO's sign-off runs write their reports into the ECO's own folders.
HANDOFF_870_REPORTS := $(foreach level,$(HANDOFF_LEVELS),--level $(level) build/signoff/$(level)/report.json)
HANDOFF_900_REPORTS := $(foreach level,$(HANDOFF_LEVELS),--level $(level) build/eco/$(level)/signoff/report.json)

# Give each copy its source
# The 870 MHz copies follow their sources, and the stage that writes a source
# beside its main result. The 900 MHz copies are made again on every call,
# once the ECO's results are all found, so that nothing here starts an ECO
# round.
handoff_target = $(1)/$(firstword $(subst :, ,$(2)))
handoff_source = $(lastword $(subst :, ,$(1)))
define handoff_copy_rule
$(call handoff_target,$(1),$(2)): HANDOFF_SOURCE := $(call handoff_source,$(2))
$(call handoff_target,$(1),$(2)): $(3)
endef
$(foreach pair,$(HANDOFF_870_COPIES),$(eval $(call handoff_copy_rule,$(HANDOFF_870),$(pair),$(call handoff_source,$(pair)))))
$(foreach pair,$(HANDOFF_900_COPIES),$(eval $(call handoff_copy_rule,$(HANDOFF_900),$(pair),handoff-eco-results)))
$(HANDOFF_870)/llc_bank/llc_bank.v: $(BANK_RESULTS)/final.odb
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_870)/llc_bank/llc_bank_$(corner).spef): $(BANK_ROUTED)/llc_bank.lef
$(HANDOFF_870)/ordesa_llc/ordesa_llc.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_870)/ordesa_llc/ordesa_llc_$(corner).spef): \
  $(TOP_RESULTS)/final.odb

HANDOFF_870_COPY_FILES := $(foreach pair,$(HANDOFF_870_COPIES),$(call handoff_target,$(HANDOFF_870),$(pair)))
HANDOFF_900_COPY_FILES := $(foreach pair,$(HANDOFF_900_COPIES),$(call handoff_target,$(HANDOFF_900),$(pair)))

$(HANDOFF_870_COPY_FILES) $(HANDOFF_900_COPY_FILES):
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE) $@

# Constraints of each level and mode, written as read on the routed database
# $(1) revision folder, $(2) level, $(3) mode, $(4) level's layout folder,
# $(5) the mode's SDC, $(6) core_clk period in ps, $(7) what gives the database
define handoff_sdc_rule
$(1)/$(2)/$(2).$(3).sdc: $(7) $(5) constraints/$(2).sdc flow/handoff_sdc.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)/$(2)_$(corner).spef) \
    $(if $(filter ordesa_llc,$(2)),$(1)/llc_bank/llc_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/llc_bank/llc_bank_$(corner).lib))
	@mkdir -p $(HANDOFF_ROOT)/logs/$(notdir $(1))
	@echo "Writing the $(2) $(3) constraints of the $(notdir $(1)) MHz views"
	HANDOFF_LEVEL=$(2) HANDOFF_DB=$(4)/final.odb HANDOFF_SDC=$(5) HANDOFF_OUT=$$@ HANDOFF_VIEWS=$(1)/$(2) \
	  BANK_VIEWS=$(1)/llc_bank CORE_PERIOD=$(6) HANDOFF_THREADS=$(HANDOFF_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_ROOT)/logs/$(notdir $(1))/$(2).$(3).log 2>&1 \
	  || { tail -40 $(HANDOFF_ROOT)/logs/$(notdir $(1))/$(2).$(3).log; exit 1; }
	@$$(call check_pnr_log,$(HANDOFF_ROOT)/logs/$(notdir $(1))/$(2).$(3).log)
	@grep -E "^(Constraints|Saved)" $(HANDOFF_ROOT)/logs/$(notdir $(1))/$(2).$(3).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(HANDOFF_870),llc_bank,$(mode),$(BANK_RESULTS),constraints/llc_bank.$(mode).sdc,$(HANDOFF_870_PERIOD),$(BANK_RESULTS)/final.odb)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(HANDOFF_870),ordesa_llc,$(mode),$(TOP_RESULTS),constraints/ordesa_llc.$(mode).sdc,$(HANDOFF_870_PERIOD),$(TOP_RESULTS)/final.odb)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(HANDOFF_900),llc_bank,$(mode),$(HANDOFF_ECO_BANK),eco/llc_bank.$(mode).sdc,$(HANDOFF_900_PERIOD),handoff-eco-results)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(HANDOFF_900),ordesa_llc,$(mode),$(HANDOFF_ECO_TOP),eco/ordesa_llc.$(mode).sdc,$(HANDOFF_900_PERIOD),handoff-eco-results)))

HANDOFF_SDC_NOTE = Each SDC file holds its mode's constraints as read on the routed database, with CORE_PERIOD $(1) ps, the SPEF above at all three corners and clocks propagated. The reasons for its exceptions stand as comments in the source SDC.
handoff_sdc_files = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)/$(level).$(mode).sdc:$(1)/$(level).$(mode).sdc))
HANDOFF_870_SDC := $(call handoff_sdc_files,constraints)
HANDOFF_900_SDC := $(call handoff_sdc_files,eco)

# Write a revision's manifest, from scratch each time, since the commit and
# the reports change without the views
# $(1) folder, $(2) revision, $(3) period, $(4) files, $(5) reports, $(6) notes
define handoff_manifest
	python3 scripts/write_manifest.py --out $(1)/MANIFEST.txt --revision "$(2)" --period-ps $(3) $(5) \
	  $(foreach pair,$(4),--file $(subst :,=,$(pair))) $(6) \
	  $(foreach level,$(HANDOFF_LEVELS),--note $(level) "$(call HANDOFF_SDC_NOTE,$(3))")
endef

handoff: $(HANDOFF_870_COPY_FILES) $(foreach pair,$(HANDOFF_870_SDC),$(call handoff_target,$(HANDOFF_870),$(pair)))
	$(call handoff_manifest,$(HANDOFF_870),870 MHz,$(HANDOFF_870_PERIOD),$(HANDOFF_870_COPIES) $(HANDOFF_870_SDC),$(HANDOFF_870_REPORTS),$(HANDOFF_870_NOTES))

# Collect the ECO's views as the ECO left them
# A missing result stops the target with its name.
.PHONY: handoff-eco-results
HANDOFF_900_SOURCES := $(sort $(foreach pair,$(HANDOFF_900_COPIES),$(call handoff_source,$(pair))) \
  $(HANDOFF_ECO_BANK)/final.odb $(HANDOFF_ECO_TOP)/final.odb)

handoff-eco-results:
	@missing=0; for file in $(HANDOFF_900_SOURCES); do \
	  test -f $$file || { echo "FAIL missing ECO result: $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "The 900 MHz views wait for the ECO's results (make eco)"; exit 1; }

handoff-eco: $(HANDOFF_900_COPY_FILES) $(foreach pair,$(HANDOFF_900_SDC),$(call handoff_target,$(HANDOFF_900),$(pair)))
	$(call handoff_manifest,$(HANDOFF_900),900 MHz,$(HANDOFF_900_PERIOD),$(HANDOFF_900_COPIES) $(HANDOFF_900_SDC),$(HANDOFF_900_REPORTS),$(HANDOFF_900_NOTES))

# Show the manifest failing on a missing file, a file it does not list,
# reports that can't be read, an SDC of the other revision, an SDC without
# core_clk and a folder outside any checkout, and writing "not run" for a
# missing report
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD := $(HANDOFF_ROOT)/bad_input
HANDOFF_CASE = python3 scripts/write_manifest.py --out $(HANDOFF_BAD)/MANIFEST.txt --root $(HANDOFF_CASES)/views \
  --revision "870 MHz" --period-ps 1149
HANDOFF_CASE_900 = python3 scripts/write_manifest.py --out $(HANDOFF_BAD)/MANIFEST.txt --root $(HANDOFF_CASES)/views \
  --revision "900 MHz" --period-ps 1111
HANDOFF_CASE_FILES := --file llc_bank/llc_bank.v=final.v --file llc_bank/llc_bank.func.sdc=llc_bank.func.sdc

handoff-bad-input:
	@mkdir -p $(HANDOFF_BAD)
	@echo "Listing both files of a level with a passing report"
	$(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/report_pass.json $(HANDOFF_CASE_FILES)
	grep -q "^Sign-off:  PASS" $(HANDOFF_BAD)/MANIFEST.txt
	grep -q "The run read other versions of 1 of its 2 inputs" $(HANDOFF_BAD)/MANIFEST.txt
	@echo "Listing a level without a report, which must read not run"
	$(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/no_report.json $(HANDOFF_CASE_FILES)
	grep -q "^Sign-off:  not run" $(HANDOFF_BAD)/MANIFEST.txt
	@echo "Listing a file that is missing"
	$(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/report_pass.json $(HANDOFF_CASE_FILES) \
	  --file llc_bank/llc_bank.gds=final.gds > $(HANDOFF_BAD)/missing.log; status=$$?; cat $(HANDOFF_BAD)/missing.log; \
	  test $$status -eq 1 && grep -q "^FAIL missing: .*llc_bank.gds" $(HANDOFF_BAD)/missing.log
	@echo "Leaving a file of the level out of the list"
	$(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/report_pass.json --file llc_bank/llc_bank.v=final.v \
	  > $(HANDOFF_BAD)/unlisted.log; status=$$?; cat $(HANDOFF_BAD)/unlisted.log; \
	  test $$status -eq 1 && grep -q "^FAIL not listed: .*llc_bank.func.sdc" $(HANDOFF_BAD)/unlisted.log
	@for report in report_garbled report_no_verdict report_other_level; do \
	  echo "Reading $$report.json, which must be unreadable"; \
	  $(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/$$report.json $(HANDOFF_CASE_FILES); status=$$?; \
	  test $$status -eq 2 || { echo "expected exit 2, got $$status"; exit 1; }; \
	  test ! -e $(HANDOFF_BAD)/MANIFEST.txt || { echo "a manifest was left behind"; exit 1; }; \
	done
	@echo "Listing the 870 MHz SDC in a 900 MHz set, which must fail on its period"
	$(HANDOFF_CASE_900) --level llc_bank $(HANDOFF_CASES)/report_pass.json $(HANDOFF_CASE_FILES) \
	  > $(HANDOFF_BAD)/other_revision.log; status=$$?; cat $(HANDOFF_BAD)/other_revision.log; \
	  test $$status -eq 1 && grep -q "^FAIL period: llc_bank/llc_bank.func.sdc has core_clk at 1149 ps" $(HANDOFF_BAD)/other_revision.log \
	  && test ! -e $(HANDOFF_BAD)/MANIFEST.txt
	@echo "Listing an SDC without core_clk, which must be unreadable"
	$(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/report_pass.json $(HANDOFF_CASE_FILES) \
	  --root $(HANDOFF_CASES)/views_no_clock > $(HANDOFF_BAD)/no_clock.log; status=$$?; cat $(HANDOFF_BAD)/no_clock.log; \
	  test $$status -eq 2 && grep -q "0 create_clock lines for core_clk" $(HANDOFF_BAD)/no_clock.log
	@echo "Running outside a git checkout, without and with --commit"
	GIT_DIR=$(HANDOFF_BAD)/no_checkout $(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/report_pass.json \
	  $(HANDOFF_CASE_FILES); test $$? -eq 2
	GIT_DIR=$(HANDOFF_BAD)/no_checkout $(HANDOFF_CASE) --level llc_bank $(HANDOFF_CASES)/report_pass.json \
	  $(HANDOFF_CASE_FILES) --commit 0123456789abcdef0123456789abcdef01234567
	@echo "Every bad input failed as expected"
