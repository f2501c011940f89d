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
-include tools/mutant_proofs.mk
-include tools/scan.mk
-include tb/tb.mk
-include flow/flow.mk
-include flow/koto_crd/top.mk
-include flow/flat.mk
-include flow/targets.mk
-include flow/handoff.mk
-include flow/ci.mk
-include flow/eco.mk
-include flow/lp.mk
-include flow/spare.mk
-include flow/metal.mk
-include flow/metal_checks.mk
-include flow/metal_signoff.mk
-include flow/link.mk
-include flow/link_signoff.mk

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

.PHONY: ci-lane-signoff ci-top-signoff ci-lane-early ci-top-early ci-eco-signoff ci-lp-signoff ci-spare-signoff \
        ci-spare-lane-early ci-spare-early ci-metal-signoff ci-metal-equiv ci-link-signoff ci-link-lane-early ci-link-equiv

ci-lane-signoff:
	signoff run signoff/koto_lane.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_lane

ci-top-signoff:
	signoff run signoff/koto_crd.toml --only $(CI_CHECKS) -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd

ci-lane-early: lane-place
	signoff run signoff/koto_lane.toml --early $(LANE_PLACED) -j $(NUM_CORES) --out $(CI_DIR)/early/koto_lane

ci-eco-signoff: $(ECO)/source.done
	signoff run signoff/koto_crd_eco.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd_eco

ci-lp-signoff: $(LP)/source.done
	signoff run signoff/koto_crd_lp.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd_lp

ci-top-early: top-place
	signoff run signoff/koto_crd.toml --early $(TOP_PLACED) -j $(NUM_CORES) --out $(CI_DIR)/early/koto_crd

# Release 1.3 at both levels
ci-spare-signoff: $(SPARE)/source.done
	signoff run signoff/koto_lane_spare.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_lane_spare
	signoff run signoff/koto_crd_spare.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd_spare

ci-spare-lane-early: spare-lane-place
	signoff run signoff/koto_lane_spare.toml --early $(SPARE_LANE_REPORTS)/koto_lane.def -j $(NUM_CORES) \
	  --out $(CI_DIR)/early/koto_lane_spare

ci-spare-early: spare-place
	signoff run signoff/koto_crd_spare.toml --early $(SPARE_REPORTS)/koto_crd.def -j $(NUM_CORES) \
	  --out $(CI_DIR)/early/koto_crd_spare

# Release 1.4 at both levels: its checks of the patched sources need no
# layout; equivalence compares each changed layout with the release's
# resynthesized netlist
ci-metal-signoff: $(METAL)/source.done
	signoff run signoff/koto_lane_metal.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_lane_metal
	signoff run signoff/koto_crd_metal.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd_metal

ci-metal-equiv: $(METAL_LANE)/synth.done $(METAL)/synth.done $(METAL_LANE)/views.done $(METAL)/final.done
	signoff run signoff/koto_lane_metal.toml --only equiv -j $(NUM_CORES) --out $(CI_DIR)/equiv/koto_lane_metal
	signoff run signoff/koto_crd_metal.toml --only equiv -j $(NUM_CORES) --out $(CI_DIR)/equiv/koto_crd_metal

# Release 1.5: its checks of the patched sources need no layout. The new
# lane's early check reads its placement, and equivalence compares the
# new lane with its synthesis and release 1.4's unchanged top with its own.
ci-link-signoff: $(LINK)/source.done
	signoff run signoff/koto_lane_link.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_lane_link
	signoff run signoff/koto_crd_link.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_DIR)/signoff/koto_crd_link

ci-link-lane-early: link-lane-place
	signoff run signoff/koto_lane_link.toml --early $(LINK_LANE_REPORTS)/koto_lane.def -j $(NUM_CORES) \
	  --out $(CI_DIR)/early/koto_lane_link

ci-link-equiv: $(LINK_LANE)/synth.done $(METAL)/synth.done $(LINK_LANE)/views.done $(LINK)/final.done
	signoff run signoff/koto_lane_link.toml --only equiv -j $(NUM_CORES) --out $(CI_DIR)/equiv/koto_lane_link
	signoff run signoff/koto_crd_link.toml --only equiv -j $(NUM_CORES) --out $(CI_DIR)/equiv/koto_crd_link

# ------------------------------------------------------------
# CI: the steps side by side, and the last line counts them
# ------------------------------------------------------------
# Both levels go through detailed routing and their final views, then
# the early sign-off checks, equivalence of each level's last netlist and
# the gate on the flow's results. Lint and the sign-off subsets need no
# layout, so they run beside the flow from the start.
CI_STEPS   := lint ci-lane-signoff ci-top-signoff lane-views top-final ci-lane-early ci-top-early equiv flow-check \
              ci-eco-signoff eco-final eco-flow-check ci-lp-signoff ci-spare-signoff spare-lane-views spare-final \
              ci-spare-lane-early ci-spare-early spare-flow-check ci-metal-signoff metal-lane-final metal-final \
              metal-flow-check ci-metal-equiv ci-link-signoff link-lane-views ci-link-lane-early link-final \
              link-flow-check ci-link-equiv
CI_RESULTS := $(CI_DIR)/results

# Cores of each step
# The flow keeps the thread count that its layouts were made with, because
# the placer's result can change with it. Its stages keep one to five cores
# busy, so the sign-off subsets take most of the rest.
CI_CORES_lint            := 1
CI_CORES_ci-lane-signoff := 3
CI_CORES_ci-top-signoff  := 7
CI_CORES_lane-views      := $(NUM_CORES)
CI_CORES_top-final       := $(NUM_CORES)
CI_CORES_ci-lane-early   := 2
CI_CORES_ci-top-early    := 2
CI_CORES_equiv           := 4
CI_CORES_flow-check      := 2
CI_CORES_ci-eco-signoff  := 3
CI_CORES_eco-final       := $(NUM_CORES)
CI_CORES_eco-flow-check  := 2
CI_CORES_ci-lp-signoff   := 3
CI_CORES_lp-eco          := $(NUM_CORES)
CI_CORES_lp-flow-check   := 2
CI_CORES_ci-spare-signoff     := 3
CI_CORES_spare-lane-views     := $(NUM_CORES)
CI_CORES_spare-final          := $(NUM_CORES)
CI_CORES_ci-spare-lane-early  := 2
CI_CORES_ci-spare-early       := 2
CI_CORES_spare-flow-check     := 4
CI_CORES_ci-metal-signoff     := 3
CI_CORES_metal-lane-final     := $(NUM_CORES)
CI_CORES_metal-final          := $(NUM_CORES)
CI_CORES_metal-flow-check     := 4
CI_CORES_ci-metal-equiv       := 4
CI_CORES_ci-link-signoff      := 3
CI_CORES_link-lane-views      := $(NUM_CORES)
CI_CORES_ci-link-lane-early   := 2
CI_CORES_link-final           := 2
CI_CORES_link-flow-check      := 4
CI_CORES_ci-link-equiv        := 4

# A job of a step: $(call ci_job,RESULT,TARGET,RESULTS NEEDED)
# RESULT is the step's name, or STEP.place for the placement that a level's
# step runs first, so that its early check can start before the routing.
# The job runs TARGET into the step's log unless a result that it needs
# failed, since its make would then rebuild that stage beside another job.
define ci_job
	@step=$(firstword $(subst ., ,$(1))); start=$$(date +%s); missing=; \
	for need in $(3); do grep -qs "^pass" $(CI_RESULTS)/$$need || missing="$$missing $$need"; done; \
	if [ -n "$$missing" ]; then echo "$(2) not run, because a job before it failed:$$missing" >> $(CI_DIR)/logs/$$step.log; result=FAIL; \
	elif $(MAKE) -j1 --no-print-directory $(2) NUM_CORES=$(CI_CORES_$(firstword $(subst ., ,$(1)))) \
	  >> $(CI_DIR)/logs/$$step.log 2>&1; then result=pass; \
	else result=FAIL; fi; \
	echo "$$result $$(( $$(date +%s) - start ))" > $(CI_RESULTS)/$(1)
endef

# Jobs and their order
$(CI_RESULTS)/lint:
	$(call ci_job,lint,lint,)

$(CI_RESULTS)/ci-lane-signoff:
	$(call ci_job,ci-lane-signoff,ci-lane-signoff,)

$(CI_RESULTS)/ci-top-signoff:
	$(call ci_job,ci-top-signoff,ci-top-signoff,)

$(CI_RESULTS)/lane-views.place:
	$(call ci_job,lane-views.place,lane-place,)

$(CI_RESULTS)/lane-views: $(CI_RESULTS)/lane-views.place
	$(call ci_job,lane-views,lane-views,lane-views.place)

$(CI_RESULTS)/ci-lane-early: $(CI_RESULTS)/lane-views.place
	$(call ci_job,ci-lane-early,ci-lane-early,lane-views.place)

$(CI_RESULTS)/top-final.place: $(CI_RESULTS)/lane-views
	$(call ci_job,top-final.place,top-place,lane-views)

$(CI_RESULTS)/top-final: $(CI_RESULTS)/top-final.place
	$(call ci_job,top-final,top-final,top-final.place)

$(CI_RESULTS)/ci-top-early: $(CI_RESULTS)/top-final.place
	$(call ci_job,ci-top-early,ci-top-early,top-final.place)

$(CI_RESULTS)/equiv: $(CI_RESULTS)/top-final
	$(call ci_job,equiv,equiv,lane-views top-final)

# The gate reads whatever stage each level reached, so it only waits.
$(CI_RESULTS)/flow-check: $(CI_RESULTS)/lane-views $(CI_RESULTS)/top-final
	$(call ci_job,flow-check,flow-check flow-check-negative,)

# Release 1.1: the ECO's checks of the patched sources need no layout, and
# its stage starts from the routed top of release 1.0.
$(CI_RESULTS)/ci-eco-signoff:
	$(call ci_job,ci-eco-signoff,ci-eco-signoff,)

$(CI_RESULTS)/eco-final: $(CI_RESULTS)/top-final
	$(call ci_job,eco-final,eco-final,top-final)

$(CI_RESULTS)/eco-flow-check: $(CI_RESULTS)/eco-final
	$(call ci_job,eco-flow-check,eco-flow-check,eco-final)

# Release 1.2: its checks of the patched sources and the fill port bench
# with its negative case need no layout. The new top takes its ports from
# release 1.0's final top and goes through detailed routing and the setup
# step on the routed layout.
$(CI_RESULTS)/ci-lp-signoff:
	$(call ci_job,ci-lp-signoff,ci-lp-signoff lp-fill-bench lp-fill-bench-negative,)

$(CI_RESULTS)/lp-eco: $(CI_RESULTS)/top-final
	$(call ci_job,lp-eco,lp-eco,top-final)

$(CI_RESULTS)/lp-flow-check: $(CI_RESULTS)/lp-eco
	$(call ci_job,lp-flow-check,lp-flow-check,lp-eco)

# Release 1.3: its checks of the patched sources at both levels and the
# spare path bench with its negative case need no layout. The lane starts
# in release 1.0's lane frame once that lane is placed, and the top takes
# the new lane's views and its ports from release 1.0's final top. Both
# go through detailed routing and their final layouts, which the flow
# checks and the spare reports read. Release 1.2's layout flow is left
# out of CI, since 1.3 supersedes it and lays out the top in the same
# way; its lock, design and bench checks stay.
$(CI_RESULTS)/ci-spare-signoff:
	$(call ci_job,ci-spare-signoff,ci-spare-signoff spare-unit-bench spare-unit-bench-negative,)

$(CI_RESULTS)/spare-lane-views.place: $(CI_RESULTS)/lane-views.place
	$(call ci_job,spare-lane-views.place,spare-lane-place,lane-views.place)

$(CI_RESULTS)/spare-lane-views: $(CI_RESULTS)/spare-lane-views.place
	$(call ci_job,spare-lane-views,spare-lane-views,spare-lane-views.place)

$(CI_RESULTS)/ci-spare-lane-early: $(CI_RESULTS)/spare-lane-views.place
	$(call ci_job,ci-spare-lane-early,ci-spare-lane-early,spare-lane-views.place)

$(CI_RESULTS)/spare-final.place: $(CI_RESULTS)/spare-lane-views $(CI_RESULTS)/top-final
	$(call ci_job,spare-final.place,spare-place,spare-lane-views top-final)

$(CI_RESULTS)/spare-final: $(CI_RESULTS)/spare-final.place
	$(call ci_job,spare-final,spare-final,spare-final.place)

$(CI_RESULTS)/ci-spare-early: $(CI_RESULTS)/spare-final.place
	$(call ci_job,ci-spare-early,ci-spare-early,spare-final.place)

CI_SPARE_CHECKS = spare-lane-flow-check spare-flow-check spare-flow-check-negative spare-lane-report spare-top-report \
                  spare-report-negative spare-equiv

$(CI_RESULTS)/spare-flow-check: $(CI_RESULTS)/spare-lane-views $(CI_RESULTS)/spare-final
	$(call ci_job,spare-flow-check,$(CI_SPARE_CHECKS),spare-lane-views spare-final)

# Release 1.4: its checks of the patched sources need no layout. Each ECO
# stage starts from release 1.3's routed layout of its level, and the
# flow checks, spare reports with the used spares, net comparisons with
# their negative cases and equivalence read the changed layouts.
$(CI_RESULTS)/ci-metal-signoff:
	$(call ci_job,ci-metal-signoff,ci-metal-signoff metal-unit-bench,)

$(CI_RESULTS)/metal-lane-final: $(CI_RESULTS)/spare-lane-views
	$(call ci_job,metal-lane-final,metal-lane-views,spare-lane-views)

$(CI_RESULTS)/metal-final: $(CI_RESULTS)/metal-lane-final $(CI_RESULTS)/spare-final
	$(call ci_job,metal-final,metal-final,metal-lane-final spare-final)

CI_METAL_CHECKS = metal-lane-flow-check metal-flow-check metal-flow-check-negative metal-lane-report metal-top-report \
                  metal-compare metal-compare-negative metal-spare-negative

$(CI_RESULTS)/metal-flow-check: $(CI_RESULTS)/metal-final
	$(call ci_job,metal-flow-check,$(CI_METAL_CHECKS),metal-lane-final metal-final)

$(CI_RESULTS)/ci-metal-equiv: $(CI_RESULTS)/metal-final
	$(call ci_job,ci-metal-equiv,ci-metal-equiv,metal-lane-final metal-final)

# Release 1.5: its checks of the patched sources and the spare path bench
# need no layout. The new lane starts in release 1.0's lane frame once that
# lane is placed and goes through detailed routing and its final views.
# The top is release 1.4's routed top, finished again with the new lane's
# GDS. The flow checks of both levels in both modes, the lane's spare
# report, the verdict's negative cases and equivalence read the results.
$(CI_RESULTS)/ci-link-signoff:
	$(call ci_job,ci-link-signoff,ci-link-signoff link-unit-bench,)

$(CI_RESULTS)/link-lane-views.place: $(CI_RESULTS)/lane-views.place
	$(call ci_job,link-lane-views.place,link-lane-place,lane-views.place)

$(CI_RESULTS)/link-lane-views: $(CI_RESULTS)/link-lane-views.place
	$(call ci_job,link-lane-views,link-lane-views,link-lane-views.place)

$(CI_RESULTS)/ci-link-lane-early: $(CI_RESULTS)/link-lane-views.place
	$(call ci_job,ci-link-lane-early,ci-link-lane-early,link-lane-views.place)

$(CI_RESULTS)/link-final: $(CI_RESULTS)/link-lane-views $(CI_RESULTS)/metal-final
	$(call ci_job,link-final,link-final,link-lane-views metal-final)

CI_LINK_CHECKS = link-lane-flow-check link-flow-check link-lane-report

$(CI_RESULTS)/link-flow-check: $(CI_RESULTS)/link-final
	$(call ci_job,link-flow-check,$(CI_LINK_CHECKS),link-lane-views link-final)

$(CI_RESULTS)/ci-link-equiv: $(CI_RESULTS)/link-final
	$(call ci_job,ci-link-equiv,ci-link-equiv,link-lane-views link-final)

# Every job starts as soon as its order allows. A step's line adds up the
# times of its jobs, and a step with no result fails.
ci:
	@rm -rf $(CI_RESULTS) $(CI_DIR)/logs
	@mkdir -p $(CI_RESULTS) $(CI_DIR)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_STEPS) x x) $(addprefix $(CI_RESULTS)/,$(CI_STEPS)); \
	[ ! -d $(CI_RESULTS) ] || echo "$$(( $$(date +%s) - start ))" > $(CI_DIR)/wall_seconds
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  set -- $$(cat $(CI_RESULTS)/$$step $(CI_RESULTS)/$$step.* 2>/dev/null \
	    | awk '{ seconds += $$2; jobs++; if ($$1 != "pass") bad = 1 } END { print (jobs && !bad) ? "pass" : "FAIL", seconds + 0 }'); \
	  if [ $$1 = pass ]; then \
	    echo "$$step: pass ($$2 s)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL ($$2 s), last lines of $(CI_DIR)/logs/$$step.log:"; \
	    tail -15 $(CI_DIR)/logs/$$step.log 2>/dev/null | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "wall time $$(cat $(CI_DIR)/wall_seconds) s"; \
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
# SIGNOFF_FLAGS passes more options, such as --record after a change that
# moves the figures.
SIGNOFF_FLAGS ?=

define whole_signoff
	@mkdir -p $(BUILD)/signoff
	-signoff run signoff/$(1).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1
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
# Layout pictures of the newest release for the README
# ------------------------------------------------------------
picture: $(LINK)/final.done $(LINK_LANE)/views.done
	KOTO_DEF=$(LINK_FINAL)/koto_crd.def KOTO_IMAGE=doc/koto_crd.png KOTO_RESOLUTION=0.8 \
	  KOTO_EXTRA_LEFS="$(RAM_LEF) $(METAL_LANE_LEF)" \
	  $(call picture_script,flow/common/picture.tcl)
	KOTO_DEF=$(LINK_LANE_FINAL)/koto_lane.def KOTO_IMAGE=doc/koto_lane.png KOTO_RESOLUTION=0.25 \
	  $(call picture_script,flow/common/picture.tcl)

clean:
	rm -rf $(BUILD)/*
