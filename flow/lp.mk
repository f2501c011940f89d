# ============================================================
# lp.mk
# Release 1.2: gated fill port and a new top layout
# ============================================================

.PHONY: lp-source lp-bench lp-synth lp-floorplan lp-place lp-picture lp-cts lp-route lp-eco lp-final lp-flow-check

LP         = $(BUILD)/koto_crd_lp
LP_SRC     = $(LP)/src
LP_PATCHES = eco/rtl.patch eco/tb.patch lp/rtl.patch
LP_RUN     = $(call layout_results,koto_crd_lp)
LP_FINAL   = $(LP)/final
LP_SDC     = $(LP)/constraints/koto_crd.func.sdc
LP_CONFIG  = flow/koto_crd_lp/config.mk

# ------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------
# Release 1.1's sources with the release's own patch, in order. A patch
# that doesn't apply exactly stops the build.
lp-source: $(LP)/source.done

$(LP)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(LP_PATCHES)

$(LP)/source.done: $(LP)/source.sha
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	@touch $@

# ------------------------------------------------------------
# Bench on the patched sources
# ------------------------------------------------------------
# The locked bench of release 1.1 on the new RTL
LP_BENCH_RTL = $(LP_SRC)/rtl/common/koto_pkg.sv \
               $(filter-out %/koto_pkg.sv,$(sort $(wildcard $(LP_SRC)/rtl/common/*.sv))) \
               $(sort $(wildcard $(LP_SRC)/rtl/lane/*.sv)) \
               $(sort $(wildcard $(LP_SRC)/rtl/top/*.sv)) \
               sim/fakeram_256x64.v

lp-bench: $(LP)/source.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LP)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	  BENCH_RTL="$(LP_BENCH_RTL)" \
	  BENCH_SOURCES="$(addprefix $(LP_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"

# ------------------------------------------------------------
# Fill port bench
# ------------------------------------------------------------
# A core reset in each of the three cycles after an accepted beat, with
# blocks 2f and 2f+1 read back through a lane. Each run must pass.
LP_FILL_TOP     = koto_fill_port_tb
LP_FILL_SOURCES = tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/unit/koto_fill_port_tb.sv
LP_FILL_CYCLES  = 1 2 3

# $(call lp_fill_runs,FOLDER): one log a reset cycle, and a line each
define lp_fill_runs
	@mkdir -p $(1)/logs; \
	for cycle in $(LP_FILL_CYCLES); do \
	  $(1)/verilator/$(LP_FILL_TOP) +verilator+quiet +test=fill_reset +reset_cycle=$$cycle +period_ns=$(BENCH_PERIOD) \
	    > $(1)/logs/reset_cycle_$$cycle.log 2>&1; \
	  last=$$(grep -v '^- ' $(1)/logs/reset_cycle_$$cycle.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1)/logs/reset_cycle_$$cycle.log; then \
	    echo "reset_cycle=$$cycle pass"; \
	  else \
	    echo "reset_cycle=$$cycle FAIL, $$(grep -m 1 'BENCH ERROR' $(1)/logs/reset_cycle_$$cycle.log)"; \
	  fi; \
	done > $(1)/runs.txt; \
	cat $(1)/runs.txt
endef

.PHONY: lp-fill-bench lp-fill-bench-negative

lp-fill-bench: BENCH_TOP = $(LP_FILL_TOP)
lp-fill-bench: $(LP)/source.done
	$(call verilate,$(LP)/fill_bench/verilator,$(LP_BENCH_RTL) $(BENCH_CELLS) $(LP_FILL_SOURCES))
	$(call lp_fill_runs,$(LP)/fill_bench)
	@! grep -q FAIL $(LP)/fill_bench/runs.txt

# Negative case: the data stages' enables from a beat-in-flight pipeline
# that the asynchronous core reset clears. A beat taken one or two cycles
# before the reset is then written with the previous beat's data, and
# those runs must fail and name it.
LP_FILL_NEGATIVE = $(LP)/fill_bench_negative

lp-fill-bench-negative: BENCH_TOP = $(LP_FILL_TOP)
lp-fill-bench-negative: $(LP)/source.done lp/negative/fill_enable_reset.patch
	@rm -rf $(LP_FILL_NEGATIVE) && mkdir -p $(LP_FILL_NEGATIVE)
	cp -r $(LP_SRC)/rtl $(LP_FILL_NEGATIVE)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(LP_FILL_NEGATIVE) < lp/negative/fill_enable_reset.patch
	$(call verilate,$(LP_FILL_NEGATIVE)/verilator,$(subst $(LP_SRC)/,$(LP_FILL_NEGATIVE)/,$(LP_BENCH_RTL)) $(BENCH_CELLS) $(LP_FILL_SOURCES))
	$(call lp_fill_runs,$(LP_FILL_NEGATIVE))
	@for cycle in 1 2; do \
	  grep -q "^reset_cycle=$$cycle FAIL" $(LP_FILL_NEGATIVE)/runs.txt \
	    && grep -m 1 "BENCH ERROR.*reset in cycle $$cycle: block .* holds the previous beat's data" \
	         $(LP_FILL_NEGATIVE)/logs/reset_cycle_$$cycle.log \
	    || { echo "reset in cycle $$cycle: not failed on the previous beat's data"; exit 1; }; \
	done
	@echo "lp-fill-bench-negative: the hazard fails the runs with a reset in cycles 1 and 2"

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# Release 1.0's functional constraints with the release's own lines, as
# one file for synthesis and the flow. Sign-off reads the two files.
$(LP_SDC): constraints/koto_crd.func.sdc constraints/koto_crd_lp.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# The top's script, words and lane view, on the patched copy
SYNTH_TOP_koto_crd_lp   = koto_crd
SYNTH_FILES_koto_crd_lp = $(addprefix $(LP_SRC)/,$(SYNTH_FILES_koto_crd))
SYNTH_SDC_koto_crd_lp   = $(LP_SDC)
SYNTH_WORDS_koto_crd_lp = $(SYNTH_WORDS_koto_crd)

lp-synth: $(LP)/synth.done

$(LP)/synth.sha: $(LP)/source.done $(LANE)/views.done $(LP_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_crd_lp) $(SYNTH_SDC_koto_crd_lp) tools/synth.tcl \
	  $(LANE_VIEWS_TOP)/koto_lane_slow.lib $(LANE_LEF) 'text:$(SYNTH_WORDS_koto_crd_lp)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Release 1.0's floorplan script on the new netlist: outline, lane and
# SRAM places and grid come out as release 1.0's, and the ports take their
# shapes from release 1.0's final layout.
LP_FLOORPLAN_INPUTS = $(TOP_FLOORPLAN_INPUTS) $(LP_CONFIG) flow/koto_crd_lp/regions.tcl flow/koto_crd_lp/io.tcl

lp-floorplan: $(LP)/floorplan.done

$(LP)/floorplan.sha: $(LP)/synth.done $(TOP)/final.done FORCE
	@$(STAMP) $@ $(LP)/synth/koto_crd.v $(LP_SDC) $(TOP_FINAL)/koto_crd.def $(LANE_LEF) $(LANE_VIEWS_TOP)/koto_lane_slow.lib \
	  $(LANE_VIEWS_TOP)/koto_lane_fast.lib $(LP_FLOORPLAN_INPUTS) 'text:$(LAYOUT_VERSION)'

$(LP)/floorplan.done: $(LP)/floorplan.sha
	$(PYTHON) flow/koto_crd/floorplan.py --lane-lef $(LANE_LEF) --ram-lef $(RAM_LEF) \
	  --netlist $(LP)/synth/koto_crd.v --out $(LP)/floorplan
	@mkdir -p $(LP_RUN)
	cp $(LP)/synth/koto_crd.v $(LP_RUN)/1_2_yosys.v
	cp $(LP_SDC) $(LP_RUN)/1_2_yosys.sdc
	$(call layout,koto_crd_lp,do-1_synth do-floorplan) > $(LP)/floorplan.log 2>&1 \
	  || { tail -30 $(LP)/floorplan.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
LP_REPORTS = $(LP)/reports/place

PLACE_REPORT_koto_crd_lp = \
  KOTO_ODB=$(LP_RUN)/3_place.odb KOTO_SDC=$(LP_SDC) KOTO_OUT=$(LP_REPORTS) \
  KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
  KOTO_MIN_LAYER=M2 KOTO_MAX_LAYER=M7 KOTO_WINDOW_PORTS='lane*_out_*' \
  $(call layout_script,flow/common/place_report.tcl) > $(LP)/place_report.log 2>&1 \
  || { tail -30 $(LP)/place_report.log; exit 1; }; \
  KOTO_ODB=$(LP_RUN)/3_place.odb KOTO_SDC=$(LP_SDC) KOTO_OUT=$(LP_REPORTS) \
  KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
  $(call layout_script,flow/koto_crd/place_report.tcl) > $(LP)/place_report_top.log 2>&1 \
  || { tail -30 $(LP)/place_report_top.log; exit 1; }; \
  $(MAKE) --no-print-directory lp-picture; \
  $(PYTHON) scripts/check_floorplan.py --level koto_crd --def $(LP_REPORTS)/koto_crd.def \
    --config flow/koto_crd/config.mk --die $(LP)/floorplan/die.mk \
    $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LANE_LEF))

lp-place: $(LP)/place.done

$(LP)/place.sha: $(LP)/floorplan.done FORCE
	@$(STAMP) $@ $(LP_RUN)/2_floorplan.odb $(LP_CONFIG) flow/koto_crd/config.mk flow/common/scan_stitch.tcl \
	  flow/koto_crd/place_repair.tcl flow/koto_crd/pre_global_place.tcl flow/koto_crd/post_global_place.tcl \
	  flow/koto_crd/east_buffers.tcl flow/common/place_report.tcl flow/koto_crd/place_report.tcl \
	  flow/common/libraries.tcl flow/koto_crd/picture.tcl scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

lp-picture:
	KOTO_DEF=$(LP_REPORTS)/koto_crd.def KOTO_IMAGE=$(LP_REPORTS)/koto_crd.png \
	KOTO_EXTRA_LEFS="$(RAM_LEF) $(LANE_LEF)" \
	$(call picture_script,flow/koto_crd/picture.tcl) > $(LP)/picture.log 2>&1 \
	|| { tail -30 $(LP)/picture.log; exit 1; }

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Insertion and skew across the levels at each corner alone:
# $(call lp_clocks,ODB,OUT,more variables)
define lp_clocks
	for corner in slow fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(LP_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(2) KOTO_LANE_VIEWS=$(LANE_VIEWS_TOP) $(3) \
	  $(call layout_script,flow/koto_crd/clock_report.tcl) > $(2)/clocks_$$corner.log 2>&1 \
	  || { tail -30 $(2)/clocks_$$corner.log; exit 1; }; \
	done
	@paste $(2)/clocks_slow.txt $(2)/clocks_fast.txt | awk '{ printf "%-28s %8s %8s\n", $$1, $$2, $$4 }'
endef

lp-cts: $(LP)/cts.done

$(LP)/cts.sha: $(LP)/place.done FORCE
	@$(STAMP) $@ $(LP_RUN)/3_place.odb $(LP_SDC) constraints/koto_crd.shift.sdc $(LP_CONFIG) flow/koto_crd/config.mk \
	  flow/koto_crd/pre_cts.tcl flow/koto_crd/post_cts.tcl flow/koto_crd/clock_branches.tcl flow/koto_crd/clock_report.tcl \
	  'text:$(LAYOUT_VERSION)'

$(LP)/cts.done: $(LP)/cts.sha
	$(call layout,koto_crd_lp,do-cts) > $(LP)/cts.log 2>&1 || { tail -30 $(LP)/cts.log; exit 1; }
	@mkdir -p $(LP)/reports/cts
	$(call lp_clocks,$(LP_RUN)/4_cts.odb,$(LP)/reports/cts)
	@touch $@

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
lp-route: $(LP)/route.done

$(LP)/route.sha: $(LP)/cts.done FORCE
	@$(STAMP) $@ $(LP_RUN)/4_cts.odb $(LP_CONFIG) flow/koto_crd/config.mk flow/koto_crd/fastroute.tcl tools/post_route.tcl \
	  tools/shift_hold.tcl constraints/koto_crd.shift.sdc 'text:$(LAYOUT_VERSION)'

$(LP)/route.done: $(LP)/route.sha
	$(call layout,koto_crd_lp,do-route) > $(LP)/route.log 2>&1 || { tail -30 $(LP)/route.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Setup repair on the routed top
# ------------------------------------------------------------
# The routed repair meets setup on its own working parasitics, which can
# read a path some picoseconds better than the final extraction (the fill
# address into the input stage's pair writes, -10 ps at SS in lp-final-2).
# A scripted step sizes the cells on the paths within the margin on the
# extracted layout, holds every other cell, and routes their nets again.
# The same step brings the SLVT share, which the new layout's repairs
# raised to 35.1% (lp-final-3), back to 29% by swapping the cells with the
# most slack to their LVT twins, which need no new routing. The finishing
# stages then run on its database in a flow variant of their own. With nothing to size the router does not run again, and the
# routed layout's DRC report stands for the step's.
LP_ECO     = $(LP)/eco
LP_ECO_RUN = $(LP)/orfs/results/asap7/koto_crd_lp/eco
LP_FILL    = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LP_CONFIG) \
               WORK_HOME=/tmp KOTO_ROOT=$(CURDIR) KOTO_BUILD=$(abspath $(LP)) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')
LP_DONT_USE = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(LP_CONFIG) \
               WORK_HOME=/tmp KOTO_ROOT=$(CURDIR) KOTO_BUILD=$(abspath $(LP)) print-DONT_USE_CELLS 2>/dev/null | sed -n 's/^DONT_USE_CELLS: //p')

.PHONY: lp-eco

lp-eco: $(LP)/eco.done

$(LP)/eco.sha: $(LP)/route.done FORCE
	@$(STAMP) $@ $(LP_RUN)/5_route.odb $(LP_SDC) flow/koto_crd_lp/eco_setup.tcl flow/common/libraries.tcl \
	  $(LANE_VIEWS_TOP)/koto_lane_slow.lib 'text:$(LAYOUT_VERSION)'

$(LP)/eco.done: $(LP)/eco.sha
	@rm -rf $(LP_ECO) $(LP_ECO_RUN) && mkdir -p $(LP_ECO) $(LP_ECO_RUN)
	test -n "$(LP_FILL)" && test -n "$(LP_DONT_USE)"
	KOTO_START=$(LP_RUN)/5_route.odb KOTO_RESULT=$(LP_ECO)/eco.odb KOTO_OUT=$(LP_ECO) KOTO_SDC=$(LP_SDC) \
	  KOTO_SETUP_MARGIN=5 KOTO_SLVT_SHARE=0.29 KOTO_VT_KEEP=20 KOTO_FILL_CELLS="$(LP_FILL)" DONT_USE_CELLS="$(LP_DONT_USE)" \
	  KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(call layout_script,flow/koto_crd_lp/eco_setup.tcl) > $(LP_ECO)/eco.log 2>&1 \
	  || { tail -30 $(LP_ECO)/eco.log; exit 1; }
	@grep -h "FLW-0972\|FLW-0973" $(LP_ECO)/eco.log
	test -f $(LP_ECO)/eco_route_drc.rpt || cp $(LP)/orfs/reports/asap7/koto_crd_lp/base/5_route_drc.rpt $(LP_ECO)/eco_route_drc.rpt
	cp $(LP_ECO)/eco.odb $(LP_ECO_RUN)/5_route.odb
	cp $(LP_RUN)/5_route.sdc $(LP_ECO_RUN)/5_route.sdc
	@touch $@

# ------------------------------------------------------------
# Final layout, GDS and netlist
# ------------------------------------------------------------
lp-final: $(LP)/final.done

$(LP)/final.sha: $(LP)/eco.done FORCE
	@$(STAMP) $@ $(LP_ECO_RUN)/5_route.odb $(LANE_VIEWS_TOP)/koto_lane.gds flow/koto_crd/clock_report.tcl \
	  scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(LP)/final.done: $(LP)/final.sha
	$(call layout,koto_crd_lp,FLOW_VARIANT=eco do-finish do-gds) > $(LP)/final.log 2>&1 || { tail -30 $(LP)/final.log; exit 1; }
	@rm -rf $(LP_FINAL) && mkdir -p $(LP_FINAL)
	cp $(LP_ECO_RUN)/6_final.odb  $(LP_FINAL)/koto_crd.odb
	cp $(LP_ECO_RUN)/6_final.def  $(LP_FINAL)/koto_crd.def
	cp $(LP_ECO_RUN)/6_final.gds  $(LP_FINAL)/koto_crd.gds
	cp $(LP_ECO_RUN)/6_final.v    $(LP_FINAL)/koto_crd.v
	cp $(LP_ECO_RUN)/6_final.spef $(LP_FINAL)/koto_crd.spef
	$(call lp_clocks,$(LP_ECO_RUN)/6_final.odb,$(LP_FINAL),KOTO_SPEF=$(LP_ECO_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_crd --stage final --def $(LP_FINAL)/koto_crd.def \
	  --config flow/koto_crd/config.mk --die $(LP)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LANE_LEF))
	@touch $@

# ------------------------------------------------------------
# CI checks of the new layout
# ------------------------------------------------------------
# The levels' flow check on the routed top after the setup step, with the
# release's own list of unconstrained endpoints
LP_FIGURES = $(FLOW_CHECKS)/koto_crd_lp/flow_checks

lp-flow-check: $(LP)/eco.done $(LP)/constraints/koto_crd.shift.sdc
	@rm -rf $(LP_FIGURES) && mkdir -p $(LP_FIGURES)
	$(call flow_sessions,koto_crd_lp,$(LP_ECO_RUN)/5_route.odb,route,,$(LP_SDC),$(LP)/constraints/koto_crd.shift.sdc,\
	  $(LANE_VIEWS_TOP)/koto_lane_CORNER.lib $(RAM_LIB),$(LP_ECO)/eco_route_drc.rpt,$(LP_FIGURES))
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_crd_lp $(LP_FIGURES)

# ------------------------------------------------------------
# Whole sign-off of release 1.2
# ------------------------------------------------------------
# The new top's own sign-off, then the project's own checks on it with
# release 1.0's lane: flat timing in both modes with insertion and skew,
# the launch window, the scan shift through every chain, the summed IR
# drop, the SLVT share, the partitions, release 1.0's frame, the fill
# gates and the power by part. The lane's own sign-off, which the IR sum
# and the power split read, runs first unless its verdict stands. Every
# step runs, and the last line counts them.
LP_CHECKS        = $(BUILD)/signoff-lp
LP_SIGNOFF_STEPS := lp-lane-signoff signoff-lp lp-fill-bench lp-flat-timing lp-launch-window lp-scan-shift lp-ir-sum \
                    lp-vt-share lp-partition-report lp-frame lp-fill-report lp-power-split

.PHONY: lp-signoff signoff-lp $(filter lp-%,$(LP_SIGNOFF_STEPS))

# Both modes' constraints of the release in one folder, for the steps
# that read them by mode
$(LP)/constraints/koto_crd.shift.sdc: constraints/koto_crd.shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@

lp-lane-signoff: lane-views
	@if grep -q "^SIGNOFF PASS" $(BUILD)/signoff/koto_lane.log 2>/dev/null \
	    && [ $(BUILD)/signoff/koto_lane.log -nt $(LANE)/views.done ]; then \
	  echo "koto_lane: $$(grep "^SIGNOFF PASS" $(BUILD)/signoff/koto_lane.log)"; \
	else \
	  $(MAKE) --no-print-directory signoff-lane; \
	fi

signoff-lp: $(LP)/final.done $(LP)/source.done
	$(call whole_signoff,koto_crd_lp)

lp-flat-timing: $(LP_SDC) $(LP)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory flat-timing FLAT=$(LP_CHECKS)/flat FLAT_TOP=$(LP_FINAL) \
	  FLAT_SDC_DIR=$(LP)/constraints

lp-launch-window: $(LP_SDC) $(LP)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory launch-window WINDOW=$(LP_CHECKS)/launch_window FLAT_TOP=$(LP_FINAL) \
	  FLAT_SDC_DIR=$(LP)/constraints

lp-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_DIR=$(LP_CHECKS)/scan SCAN_TOP_NETLIST=$(LP_FINAL)/koto_crd.v \
	  SCAN_TOP_KEEP=$(LP)/floorplan/scan_keep.tcl

lp-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_TOP=$(BUILD)/signoff/koto_crd_lp IR_TOP_NAME=koto_crd_lp

lp-vt-share:
	$(MAKE) --no-print-directory vt-share FINAL_TOP=$(LP_FINAL)/koto_crd.def

lp-partition-report:
	$(MAKE) --no-print-directory partition-report FINAL_TOP=$(LP_FINAL)/koto_crd.def

# Lane and SRAM places, power grid and tracks as release 1.0's. Sign-off's
# frozen check holds the die, the ports, their pins and their order.
lp-frame:
	$(PYTHON) scripts/compare_frame.py --start $(TOP_FINAL)/koto_crd.def --final $(LP_FINAL)/koto_crd.def

# Gate enables and gated data stages at SS, placed and final
lp-fill-report: $(LP_SDC)
	KOTO_ODB=$(LP_RUN)/3_place.odb KOTO_SDC=$(LP_SDC) KOTO_OUT=$(LP_CHECKS)/fill/place KOTO_CLOCKS=ideal \
	  KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
	  $(call layout_script,flow/koto_crd_lp/fill_report.tcl) > $(LP_CHECKS)/fill_place.log 2>&1 \
	  || { tail -20 $(LP_CHECKS)/fill_place.log; exit 1; }
	KOTO_ODB=$(LP_FINAL)/koto_crd.odb KOTO_SDC=$(LP_SDC) KOTO_OUT=$(LP_CHECKS)/fill/final KOTO_CLOCKS=propagated \
	  KOTO_SPEF=$(LP_FINAL)/koto_crd.spef KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
	  $(call layout_script,flow/koto_crd_lp/fill_report.tcl) > $(LP_CHECKS)/fill_final.log 2>&1 \
	  || { tail -20 $(LP_CHECKS)/fill_final.log; exit 1; }
	@for stage in place final; do echo "$$stage:"; cat $(LP_CHECKS)/fill/$$stage/fill_gates.txt; done
	$(call lp_fill_verdict,$(LP_CHECKS)/fill/final/fill_gates.txt)

# Twelve gates, each with its enable and data paths timed and met:
# $(call lp_fill_verdict,TABLE)
lp_fill_verdict = awk 'NR > 1 { gates++; if ($$4 == "none" || $$5 == "none" || $$4 < 0 || $$5 < 0) { print "MISS", $$0; bad++ } } \
  END { if (gates != 12) { print "MISS", gates + 0, "gates in the table, 12 expected"; bad++ } \
        print "fill gates:", (bad ? "FAIL" : "PASS"); exit bad > 0 }' $(1)

# Power by part of release 1.0's top and release 1.2's, each from its
# own sign-off
lp-power-split:
	$(PYTHON) scripts/power_split.py --top $(BUILD)/signoff/koto_crd_lp --lane $(BUILD)/signoff/koto_lane \
	  --def $(LP_FINAL)/koto_crd.def --title "release 1.2, koto_crd_lp"
	@if [ -f $(BUILD)/signoff/koto_crd/report.json ]; then \
	  $(PYTHON) scripts/power_split.py --top $(BUILD)/signoff/koto_crd --lane $(BUILD)/signoff/koto_lane \
	    --def $(TOP_FINAL)/koto_crd.def --title "release 1.0, koto_crd"; \
	else \
	  echo "release 1.0: no sign-off of koto_crd in $(BUILD)/signoff, so no split to compare"; \
	fi

lp-signoff: lane-views $(LP)/final.done $(LP)/source.done
	@mkdir -p $(LP_CHECKS)/logs
	@passed=0; failed=0; \
	for step in $(LP_SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(LP_CHECKS)/logs/$$step.log 2>&1; then \
	    echo "$$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL, last lines of $(LP_CHECKS)/logs/$$step.log:"; \
	    tail -15 $(LP_CHECKS)/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Hand-off views of release 1.2
# ------------------------------------------------------------
# The new top's files are written from its final database as release
# 1.0's are, with the release's constraints, and the lane's are copied
# from build/handoff.
HANDOFF_LP      = $(BUILD)/handoff-1.2
HANDOFF_LP_WORK = $(BUILD)/handoff-1.2_work
HANDOFF_LP_ODB  = $(LP_FINAL)/koto_crd.odb
HANDOFF_LP_SDC  = $(LP)/constraints
HANDOFF_LP_LAYOUT = $(if $(strip $(HANDOFF_LAYOUTS)),$(LP)/final.done)

.PHONY: handoff-1.2 view-check-1.2

handoff-1.2: override NUM_CORES = 4
handoff-1.2: $(HANDOFF_LP_WORK)/sdc.done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_LP) --release 1.2 \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --handoff-commit "$(CHECKOUT_COMMIT)" \
	  --reused-from $(HANDOFF) $(addprefix --reused ,$(HANDOFF_LANE_FILES)) $(HANDOFF_TOP_FILES)

$(HANDOFF_LP_WORK)/layout.done: $(HANDOFF_LP_LAYOUT) $(wildcard $(HANDOFF_LP_ODB)) $(HANDOFF_WORK)/sdc.done
	@rm -rf $(HANDOFF_LP) $(HANDOFF_LP_WORK) && mkdir -p $(HANDOFF_LP) $(HANDOFF_LP_WORK)
	test -f $(HANDOFF_LP_ODB)
	cp $(LP_FINAL)/koto_crd.gds $(HANDOFF_LP)/koto_crd.gds
	cp $(LP_FINAL)/koto_crd.v   $(HANDOFF_LP)/koto_crd.v
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_LANE_FILES)) $(HANDOFF_LP)/
	@touch $@

$(HANDOFF_LP_WORK)/spef.done: $(HANDOFF_LP_WORK)/layout.done flow/common/extract.tcl
	$(call handoff_session,extract_koto_crd,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_LP_ODB) KOTO_OUT=$(HANDOFF_LP) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_LP_WORK))
	@touch $@

$(HANDOFF_LP_WORK)/views.done: $(HANDOFF_LP_WORK)/spef.done flow/common/abstract.tcl $(LP_SDC) \
                               $(LP)/constraints/koto_crd.shift.sdc
	$(call handoff_top_views,func,$(HANDOFF_LP_ODB),$(HANDOFF_LP),$(HANDOFF_LP_WORK),$(HANDOFF_LP_SDC))
	$(call handoff_top_views,shift,$(HANDOFF_LP_ODB),$(HANDOFF_LP),$(HANDOFF_LP_WORK),$(HANDOFF_LP_SDC))
	@touch $@

$(HANDOFF_LP_WORK)/sdc.done: $(HANDOFF_LP_WORK)/views.done flow/common/handoff_sdc.tcl $(LP_SDC) \
                             $(LP)/constraints/koto_crd.shift.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc_koto_crd_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_LP_ODB) KOTO_SDC=$(HANDOFF_LP_SDC)/koto_crd.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_LP)/koto_crd_slow.spef KOTO_OUT=$(HANDOFF_LP) \
	    KOTO_EXTRA_LIBS="$(RAM_LIB) $(HANDOFF_LP)/koto_lane_slow.lib",$(HANDOFF_LP_WORK)); \
	done
	@touch $@

view-check-1.2: override NUM_CORES = 4
view-check-1.2: $(HANDOFF_LP_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	$(call view_check,$(HANDOFF_LP),$(BUILD)/view_check-1.2,$(HANDOFF_LP_SDC))

# ------------------------------------------------------------
# Negative cases of the release's own checks
# ------------------------------------------------------------
# Each spoils a copy of a good input and must fail with its own message,
# so that a crash or a wrong reason does not count as a catch.
LP_NEGATIVE = $(LP_CHECKS)/negative

.PHONY: lp-checks-negative

lp-checks-negative:
	@rm -rf $(LP_NEGATIVE) && mkdir -p $(LP_NEGATIVE)/power/power
	sed -e '/^ *- u_lane0 koto_lane/,/;/s/( \([0-9]*\) \([0-9]*\) )/( 0 \2 )/' $(TOP_FINAL)/koto_crd.def > $(LP_NEGATIVE)/moved_lane.def
	$(call must_fail_lp,frame_moved_lane,MISS u_lane0 at,$(PYTHON) scripts/compare_frame.py --start $(TOP_FINAL)/koto_crd.def \
	  --final $(LP_NEGATIVE)/moved_lane.def)
	cp $(BUILD)/signoff/koto_crd_lp/report.json $(LP_NEGATIVE)/power/
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$1 ~ /^u_fill_port\// && !done { $$6 = $$6 + 0.001; done = 1 } 1' \
	  $(BUILD)/signoff/koto_crd_lp/power/instances.tsv > $(LP_NEGATIVE)/power/power/instances.tsv
	$(call must_fail_lp,power_parts_over,the parts sum to,$(PYTHON) scripts/power_split.py --top $(LP_NEGATIVE)/power \
	  --lane $(BUILD)/signoff/koto_lane --def $(LP_FINAL)/koto_crd.def)
	$(call must_fail_lp,power_no_report,is missing,$(PYTHON) scripts/power_split.py --top $(LP_NEGATIVE)/absent \
	  --lane $(BUILD)/signoff/koto_lane --def $(LP_FINAL)/koto_crd.def)
	sed -e '3s/^\(input 1 *[0-9]* *\)[0-9.]*/\1-3.0/' $(LP_CHECKS)/fill/final/fill_gates.txt > $(LP_NEGATIVE)/fill_gates.txt
	$(call must_fail_lp,fill_enable_missed,MISS input 1,$(call lp_fill_verdict,$(LP_NEGATIVE)/fill_gates.txt))
	@echo "lp-checks-negative: every spoiled copy fails with its own message"

# $(call must_fail_lp,CASE,MESSAGE,COMMAND)
define must_fail_lp
	@if $(3) > $(LP_NEGATIVE)/$(1).log 2>&1; then cat $(LP_NEGATIVE)/$(1).log; echo "$(1): passed, and must fail"; exit 1; fi
	@grep -q "$(2)" $(LP_NEGATIVE)/$(1).log || { cat $(LP_NEGATIVE)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): fails, $$(grep -m 1 "$(2)" $(LP_NEGATIVE)/$(1).log)"
endef
