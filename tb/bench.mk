# Testbench build and runs

BENCH_DIR     := build/bench
BENCH_TOP     := ordesa_llc_tb
# Runs as test:seed
BENCH_RUNS    := workload:1 random:1 random:2 miss_backpressure:1 miss_backpressure:2 collisions:1 \
                 config_midtraffic:1 ecc_inject:1 core_reset:1 core_reset:2 mem_reset:1 mem_reset:2
BENCH_PERIOD  := 1.149
BENCH_SEED    := 1

BENCH_RTL_PKG := $(wildcard rtl/common/*_pkg.sv rtl/bank/*_pkg.sv rtl/top/*_pkg.sv)
BENCH_RTL     := $(BENCH_RTL_PKG) \
                 $(filter-out $(BENCH_RTL_PKG),$(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/top/*.sv)) \
                 $(wildcard models/*.v)

# The data and check macro models read upset requests from the package, so
# every simulation of them compiles it
BENCH_PKG     := tb/ordesa_llc_tb_pkg.sv
BENCH_TB      := $(BENCH_PKG) tb/axi_dram_model.sv tb/ordesa_llc_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_TB)
BENCH_BINARY  := $(BENCH_DIR)/obj/V$(BENCH_TOP)

VERILATOR       ?= verilator
BENCH_VFLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(BENCH_TOP) --build-jobs 4 --threads 1 -O2

.PHONY: bench bench-build bench-sim bench-row-copy

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Run every test, print each verdict and fail if any run fails
bench: $(BENCH_BINARY)
	@failed=0; \
	total_start=$$(date +%s.%N); \
	for entry in $(BENCH_RUNS); do \
	  test=$${entry%%:*}; seed=$${entry##*:}; run=$$test.$$seed; \
	  start=$$(date +%s.%N); \
	  ./$(BENCH_BINARY) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | tr '\n' ' '); \
	  printf '%-20s %-5s %5.1f s  %s\n' $$run "$$( [ "$$verdict" = "BENCH PASS" ] && echo PASS || echo FAIL)" $$seconds "$$figures"; \
	  if [ "$$verdict" != "BENCH PASS" ]; then failed=1; grep 'BENCH FAIL' $(BENCH_DIR)/$$run.log | head -1; fi; \
	done; \
	printf 'all runs: %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# One run in the four-state simulator; SIM_RUN comes from tools/tools.mk
bench-sim: SIM_TOP = $(BENCH_TOP)
bench-sim: SIM_FILES = $(BENCH_SOURCES)
bench-sim: SIM_PLUSARGS = +test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)
bench-sim:
	@mkdir -p $(BENCH_DIR)
	$(SIM_RUN) > $(BENCH_DIR)/sim.log 2>&1; status=$$?; tail -n 5 $(BENCH_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BENCH_DIR)/sim.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim.log

# Show dirty_lines_every_set failing on a bank whose set 28 takes the valid
# and dirty row of set 24. The target passes only when the random run fails
# in that case. The fault writes into the design from outside, so it stays
# out of the bench files that design.json lists.
ROW_COPY_DIR   := $(BENCH_DIR)/row_copy
ROW_COPY_FAULT := tests/cases/row_copy_fault.sv

bench-row-copy: $(BENCH_SOURCES) $(ROW_COPY_FAULT)
	@mkdir -p $(ROW_COPY_DIR)
	$(VERILATOR) $(BENCH_VFLAGS) -Mdir $(ROW_COPY_DIR)/obj $(BENCH_SOURCES) $(ROW_COPY_FAULT) > $(ROW_COPY_DIR)/build.log 2>&1 \
	  || (tail -40 $(ROW_COPY_DIR)/build.log; exit 1)
	@./$(ROW_COPY_DIR)/obj/V$(BENCH_TOP) +test=random +seed=1 +period_ns=$(BENCH_PERIOD) > $(ROW_COPY_DIR)/random.1.log 2>&1; \
	  grep 'fault:\|BENCH FAIL' $(ROW_COPY_DIR)/random.1.log; \
	  if grep -q 'fault:' $(ROW_COPY_DIR)/random.1.log && grep -q '^BENCH FAIL random' $(ROW_COPY_DIR)/random.1.log \
	     && ! grep -q 'case queue_full' $(ROW_COPY_DIR)/random.1.log; then \
	    echo 'row copy caught by dirty_lines_every_set'; \
	  else \
	    echo 'row copy not caught by dirty_lines_every_set'; exit 1; \
	  fi
