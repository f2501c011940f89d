# ============================================================
# tb.mk
# Testbench, reference model and test case targets
# ============================================================

BENCH_DIR     ?= $(BUILD)/bench
NUM_CORES     ?= 8
BENCH_TOP     := koto_crd_tb
BENCH_PERIOD  ?= 0.70922
BENCH_RUNS    ?= decode malformed conflict refill reset_core reset_cfg reset_ret powerup \
                 restart credits latency workload

BENCH_RTL     = rtl/common/koto_pkg.sv \
                $(filter-out rtl/common/koto_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(sort $(wildcard rtl/lane/*.sv)) \
                $(sort $(wildcard rtl/top/*.sv)) \
                sim/fakeram_256x64.v
BENCH_CELLS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
BENCH_SOURCES = tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv
BENCH_CASES   = $(wildcard tests/cases/*.hex)
BENCH_BINARY  = $(BENCH_DIR)/verilator/$(BENCH_TOP)

.PHONY: bench bench-build bench-negative bench-n4 bench-4state xcheck model

# ------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------
model:
	python3 model/gen_cases.py
	python3 -m unittest discover -s model -p 'test_*.py'

# ------------------------------------------------------------
# Verilator: every run, each from the project root
# ------------------------------------------------------------
# The last line of a run other than the simulator's own closing lines,
# which start with "- ", must be BENCH PASS.
verilate = @mkdir -p $(1) && verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --timescale 1ns/1ps --output-split 4000 \
  --top-module $(BENCH_TOP) -Mdir $(1) -o $(BENCH_TOP) -j $(NUM_CORES) $(2) \
  > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }

# Each run's log in $(1)/logs, binary $(2), runs $(3)
run_bench = @mkdir -p $(1)/logs; failed=0; \
  for run in $(3); do \
    start=$$(date +%s%N); \
    $(2) +verilator+quiet +test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) \
      > $(1)/logs/$$run.log 2>&1; \
    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
    last=$$(grep -v '^- ' $(1)/logs/$$run.log | tail -n 1); \
    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/logs/$$run.log; then \
      printf "%-12s pass  %3d.%d s  %s\n" $$run $$((tenths / 10)) $$((tenths % 10)) \
        "$$(grep -h '^FIGURE' $(1)/logs/$$run.log | tr '\n' ' ')"; \
    else \
      printf "%-12s FAIL  %3d.%d s  see %s\n" $$run $$((tenths / 10)) $$((tenths % 10)) $(1)/logs/$$run.log; \
      failed=$$((failed + 1)); \
    fi; \
  done; \
  test $$failed -eq 0

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES)
	$(call verilate,$(BENCH_DIR)/verilator,$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES))

bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY) $(BENCH_CASES)
	$(call run_bench,$(BENCH_DIR),$(BENCH_BINARY),$(BENCH_RUNS))

# ------------------------------------------------------------
# Negative case: the decode run without its coverage list
# ------------------------------------------------------------
# The run reads the list from the current folder, so each case runs in a
# folder of its own with a copy of the cases, the list emptied or removed.
# Each must end without BENCH PASS.
BENCH_NEGATIVE_DIR = $(BENCH_DIR)/negative

bench-negative: $(BENCH_BINARY) $(BENCH_CASES)
	@rm -rf $(BENCH_NEGATIVE_DIR)
	@for case in empty missing; do \
	  mkdir -p $(BENCH_NEGATIVE_DIR)/$$case/tests/cases; \
	  cp tests/cases/*.hex $(BENCH_NEGATIVE_DIR)/$$case/tests/cases/; \
	done
	@printf "0d0\n000\n" > $(BENCH_NEGATIVE_DIR)/empty/tests/cases/case_coverage.hex
	@rm $(BENCH_NEGATIVE_DIR)/missing/tests/cases/case_coverage.hex
	@failed=0; \
	for case in empty missing; do \
	  (cd $(BENCH_NEGATIVE_DIR)/$$case && $(abspath $(BENCH_BINARY)) +verilator+quiet +test=decode \
	    +period_ns=$(BENCH_PERIOD) > decode.log 2>&1); \
	  last=$$(grep -v '^- ' $(BENCH_NEGATIVE_DIR)/$$case/decode.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    echo "decode with the coverage list $$case: passed, expected a failure"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "decode with the coverage list $$case: fails as expected, $$(grep -m 1 'BENCH ERROR' \
	      $(BENCH_NEGATIVE_DIR)/$$case/decode.log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Verilator at four decoders a lane
# ------------------------------------------------------------
# The lanes take NUM_DECODERS from the package, so a copy of it with 4 is
# compiled in its place.
BENCH_N4_DIR  = $(BENCH_DIR)/n4
BENCH_N4_RUNS ?= decode malformed reset_ret latency workload
BENCH_N4_PKG  = $(BENCH_N4_DIR)/koto_pkg.sv

$(BENCH_N4_PKG): rtl/common/koto_pkg.sv
	@mkdir -p $(BENCH_N4_DIR)
	sed 's/NUM_DECODERS = 8;/NUM_DECODERS = 4;/' $< > $@
	grep -q "NUM_DECODERS = 4;" $@

$(BENCH_N4_DIR)/verilator/$(BENCH_TOP): $(BENCH_N4_PKG) $(BENCH_RTL) $(BENCH_SOURCES)
	$(call verilate,$(BENCH_N4_DIR)/verilator,$(BENCH_N4_PKG) \
	  $(filter-out rtl/common/koto_pkg.sv,$(BENCH_RTL)) $(BENCH_CELLS) $(BENCH_SOURCES))

bench-n4: $(BENCH_N4_DIR)/verilator/$(BENCH_TOP) $(BENCH_CASES)
	$(call run_bench,$(BENCH_N4_DIR),$(BENCH_N4_DIR)/verilator/$(BENCH_TOP),$(BENCH_N4_RUNS))

# ------------------------------------------------------------
# Four-state simulator: every run, and the unknown-output check
# ------------------------------------------------------------
# four_state_sim (tools/tools.mk) takes a file list, the top module and
# the plusargs, and fails on $$error.
$(BENCH_DIR)/bench.f: $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf "%s\n" --timescale 1ns/1ps $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SOURCES) > $@

check_four_state_sim = $(if $(value four_state_sim),,$(error four_state_sim is not defined, tools/tools.mk defines it))

bench-4state: $(BENCH_DIR)/bench.f $(BENCH_CASES)
	$(check_four_state_sim)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call four_state_sim,$(BENCH_DIR)/bench.f,$(BENCH_TOP),+test=$$run +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/logs/$$run.four_state.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_DIR)/logs/$$run.four_state.log \
	     && ! grep -q "BENCH FAIL" $(BENCH_DIR)/logs/$$run.four_state.log; then \
	    echo "$$run pass"; \
	  else \
	    echo "$$run FAIL, see $(BENCH_DIR)/logs/$$run.four_state.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Control outputs known after reset, from an unknown start
xcheck: $(BENCH_DIR)/bench.f $(BENCH_CASES)
	$(check_four_state_sim)
	@mkdir -p $(BENCH_DIR)/logs
	$(call four_state_sim,$(BENCH_DIR)/bench.f,$(BENCH_TOP),+test=xcheck +period_ns=$(BENCH_PERIOD)) \
	  > $(BENCH_DIR)/logs/xcheck.log 2>&1 || { tail -20 $(BENCH_DIR)/logs/xcheck.log; exit 1; }
	@grep -q "^BENCH PASS" $(BENCH_DIR)/logs/xcheck.log && echo "xcheck pass"
