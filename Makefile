# ============================================================
# Makefile
# Koto-CRD build, bench, layout and sign-off targets
# ============================================================

SHELL      := /bin/bash
BUILD      := build
PYTHON     ?= python3
NUM_CORES  ?= 8

export NUM_CORES

.PHONY: all ci lint signoff picture clean

all: bench lane-place top-place

# ------------------------------------------------------------
# Tools, bench and layout fragments
# ------------------------------------------------------------
include tools/tools.mk
-include tools/equiv.mk
-include tools/scan.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/koto_crd/top.mk
-include flow/flat.mk
-include flow/targets.mk
-include flow/handoff.mk
-include flow/ci.mk

# ------------------------------------------------------------
# Lint
# ------------------------------------------------------------
RTL_COMMON := rtl/common/koto_pkg.sv $(filter-out rtl/common/koto_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE   := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))
RTL_ALL    := $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
KIT_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

LINT_WAIVERS := lint/koto.vlt

lint:
	verilator --lint-only -Wall \
	  --top-module koto_crd $(LINT_WAIVERS) $(RTL_ALL) sim/fakeram_256x64.v $(KIT_CELLS)

# ------------------------------------------------------------
# Sign-off: early checks, CI subset and the whole run
# ------------------------------------------------------------
CI_DIR      := $(BUILD)/ci
CI_CHECKS   := lock,design,bench,mutants,coverage
LANE_PLACED := $(BUILD)/koto_lane/reports/place/koto_lane.def
TOP_PLACED  := $(BUILD)/koto_crd/reports/place/koto_crd.def

.PHONY: ci-lane-signoff ci-top-signoff ci-lane-early ci-top-early

ci-lane-signoff:
	signoff run signoff/koto_lane.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_lane

ci-top-signoff:
	signoff run signoff/koto_crd.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd

ci-lane-early: lane-place
	signoff run signoff/koto_lane.toml --early $(LANE_PLACED) --out $(CI_DIR)/early/koto_lane

ci-top-early: top-place
	signoff run signoff/koto_crd.toml --early $(TOP_PLACED) --out $(CI_DIR)/early/koto_crd

# ------------------------------------------------------------
# CI: every step runs, and the last line counts them
# ------------------------------------------------------------
# Both levels go through detailed routing and their final views, then
# the early sign-off checks, equivalence of each
# level's last netlist, and the gate on the flow's results.
CI_STEPS := ci-lane-signoff ci-top-signoff lane-views top-final ci-lane-early ci-top-early equiv flow-check

ci:
	@mkdir -p $(CI_DIR)/logs
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/logs/$$step.log 2>&1; then \
	    echo "$$step: pass ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL ($$(( $$(date +%s) - start )) s), last lines of $(CI_DIR)/logs/$$step.log:"; \
	    tail -15 $(CI_DIR)/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Whole sign-off of every level, from the RTL to GDS
# ------------------------------------------------------------
# The lane goes first, since the top's run needs its verdict and its
# power. The project's own checks follow: flat timing across the levels
# with the launch window, insertion and skew, the scan shift simulation,
# the summed static IR drop, the SLVT share and the partitions. Every step
# runs, and the last line counts them.
SIGNOFF_STEPS := signoff-lane signoff-top flat-timing launch-window scan-shift ir-sum vt-share partition-report

.PHONY: signoff-lane signoff-top

# Only SIGNOFF PASS passes: an open verdict, with every miss pending, fails
# the step all the same.
define whole_signoff
	@mkdir -p $(BUILD)/signoff
	-signoff run signoff/$(1).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1
	@grep -v "^PASS\|^N/A" $(BUILD)/signoff/$(1).log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(1).log
endef

signoff-lane: lane-views
	$(call whole_signoff,koto_lane)

signoff-top: top-final
	$(call whole_signoff,koto_crd)

signoff: lane-views top-final
	@mkdir -p $(BUILD)/signoff/logs
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff/logs/$$step.log 2>&1; then \
	    echo "$$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL, last lines of $(BUILD)/signoff/logs/$$step.log:"; \
	    tail -15 $(BUILD)/signoff/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Layout picture of the routed top for the README
# ------------------------------------------------------------
picture: top-final
	KOTO_DEF=$(BUILD)/koto_crd/final/koto_crd.def KOTO_IMAGE=doc/koto_crd.png KOTO_RESOLUTION=0.8 \
	  KOTO_EXTRA_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(BUILD)/koto_lane/final/koto_lane.lef" \
	  $(call picture_script,flow/common/picture.tcl)

clean:
	rm -rf $(BUILD)/*
