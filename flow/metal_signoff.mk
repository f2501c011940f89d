# ============================================================
# metal_signoff.mk
# Release 1.4: whole sign-off, own checks and hand-off views
# ============================================================

# ------------------------------------------------------------
# Spare path bench
# ------------------------------------------------------------
# Release 1.3's spare path bench on the release's RTL, which its patch
# brings to ID version 3. Lanes stay idle in it, so SPARE reads 0.
METAL_UNIT = $(METAL)/unit_bench

.PHONY: metal-unit-bench

metal-unit-bench: BENCH_TOP = $(SPARE_UNIT_TOP)
metal-unit-bench: $(METAL)/source.done
	$(call verilate,$(METAL_UNIT)/verilator,$(METAL_BENCH_RTL) $(BENCH_CELLS) $(addprefix $(METAL_SRC)/,$(SPARE_UNIT_SOURCES)))
	$(call run_bench,$(METAL_UNIT),$(METAL_UNIT)/verilator/$(SPARE_UNIT_TOP),spare)

# ============================================================
# Whole sign-off of release 1.4
# ============================================================
# The lane's own sign-off comes first, so that its power on the workload
# is read before the top's run, which counts each lane at that figure.
# Then the top's sign-off, the spare path bench, and the project's own
# checks across both levels: the flow checks of both ECO stages, flat
# timing in both modes with insertion and skew, the launch window, the
# scan shift through every chain, the summed IR drop, the SLVT share, the
# partitions, release 1.0's frame, the spare report of each level with
# the used spares, the net comparison of each level's DEF with release
# 1.3's and the negative cases of both scripts, and the power by part.
# Every step runs, and the last line counts them.
METAL_CHECKS        = $(BUILD)/signoff-metal
METAL_SIGNOFF_STEPS := signoff-metal-lane signoff-metal metal-unit-bench metal-lane-flow-check metal-flow-check \
                       metal-flat-timing metal-launch-window metal-scan-shift metal-ir-sum metal-vt-share \
                       metal-partition-report metal-frame metal-lane-report metal-top-report metal-compare \
                       metal-compare-negative metal-spare-negative metal-power-split

.PHONY: metal-signoff signoff-metal-lane signoff-metal $(filter metal-%,$(METAL_SIGNOFF_STEPS))

signoff-metal-lane: $(METAL_LANE)/views.done $(METAL)/source.done
	$(call whole_signoff,koto_lane_metal)
	@grep -h '"power_mw"' $(BUILD)/signoff/koto_lane_metal/report.json | head -1

signoff-metal: $(METAL)/final.done $(METAL)/source.done
	$(call whole_signoff,koto_crd_metal)

metal-flat-timing: $(METAL_SDC) $(METAL)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory flat-timing FLAT=$(METAL_CHECKS)/flat FLAT_TOP=$(METAL_FINAL) FLAT_LANE=$(METAL_LANE_FINAL) \
	  FLAT_SDC_DIR=$(METAL)/constraints

metal-launch-window: $(METAL_SDC) $(METAL)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory launch-window WINDOW=$(METAL_CHECKS)/launch_window FLAT_TOP=$(METAL_FINAL) \
	  FLAT_LANE=$(METAL_LANE_FINAL) FLAT_SDC_DIR=$(METAL)/constraints

metal-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(METAL_CHECKS)/scan SCAN_TOP_NETLIST=$(METAL_FINAL)/koto_crd.v \
	  SCAN_LANE_NETLIST=$(METAL_LANE_FINAL)/koto_lane.v SCAN_TOP_KEEP=$(METAL)/floorplan/scan_keep.tcl \
	  SCAN_LANE_KEEP=$(METAL_LANE)/floorplan/scan_keep.tcl

metal-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_LANE=$(BUILD)/signoff/koto_lane_metal IR_TOP=$(BUILD)/signoff/koto_crd_metal \
	  IR_TOP_NAME=koto_crd_metal IR_LANE_NAME=koto_lane_metal

metal-vt-share:
	$(MAKE) --no-print-directory vt-share FINAL_TOP=$(METAL_FINAL)/koto_crd.def FINAL_LANE=$(METAL_LANE_FINAL)/koto_lane.def \
	  LANE_LEF=$(METAL_LANE_LEF)

metal-partition-report:
	$(MAKE) --no-print-directory partition-report FINAL_TOP=$(METAL_FINAL)/koto_crd.def \
	  FINAL_LANE=$(METAL_LANE_FINAL)/koto_lane.def LANE_LEF=$(METAL_LANE_LEF)

# Lane and SRAM places, power grid and tracks as release 1.0's. Sign-off's
# frozen check holds every cell of release 1.3, the die, the ports, their
# pins and their order.
metal-frame:
	$(PYTHON) scripts/compare_frame.py --start $(TOP_FINAL)/koto_crd.def --final $(METAL_FINAL)/koto_crd.def

# ------------------------------------------------------------
# Spare reports
# ------------------------------------------------------------
# Clusters, kinds, reach, ties and keep-outs of each level's final layout
# against release 1.3's plan, with the spares that the change used listed
# by name, held to their places in release 1.3's layout, and left out of
# the reach
metal-lane-report:
	@mkdir -p $(METAL_CHECKS)
	$(PYTHON) scripts/spare_report.py --def $(METAL_LANE_FINAL)/koto_lane.def --plan $(SPARE_LANE)/floorplan/spare_plan.json \
	  $(addprefix --lef ,$(CELL_LEFS)) --json $(METAL_CHECKS)/spare_lane.json \
	  --used $(METAL_LANE_ECO)/used_spares.txt --base $(SPARE_LANE_FINAL)/koto_lane.def

metal-top-report:
	@mkdir -p $(METAL_CHECKS)
	$(PYTHON) scripts/spare_report.py --def $(METAL_FINAL)/koto_crd.def --plan $(SPARE)/floorplan/spare_plan.json \
	  $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(METAL_LANE_LEF)) --json $(METAL_CHECKS)/spare_top.json \
	  --used $(METAL_ECO)/used_spares.txt --base $(SPARE_FINAL)/koto_crd.def

# ------------------------------------------------------------
# Net comparison
# ------------------------------------------------------------
# Each level's final DEF against release 1.3's, net by net: every net
# whose wiring or connections changed must be one that the ECO lists.
metal-compare:
	@mkdir -p $(METAL_CHECKS)
	$(PYTHON) scripts/compare_nets.py --start $(SPARE_LANE_FINAL)/koto_lane.def --final $(METAL_LANE_FINAL)/koto_lane.def \
	  --changed $(METAL_LANE_ECO)/changed_nets.txt --json $(METAL_CHECKS)/compare_lane.json
	$(PYTHON) scripts/compare_nets.py --start $(SPARE_FINAL)/koto_crd.def --final $(METAL_FINAL)/koto_crd.def \
	  --changed $(METAL_ECO)/changed_nets.txt --json $(METAL_CHECKS)/compare_top.json

# ------------------------------------------------------------
# Flow checks of the ECO stages
# ------------------------------------------------------------
# Each level's final layout in both modes at SS and FF, with the held
# route's DRC report and the release's own lists of unconstrained endpoints
METAL_LANE_FIGURES = $(FLOW_CHECKS)/koto_lane_metal/flow_checks
METAL_FIGURES      = $(FLOW_CHECKS)/koto_crd_metal/flow_checks

# $(call metal_flow_check,LEVEL,ODB,SPEF,FUNC SDC,SHIFT SDC,EXTRA LIBS,DRC REPORT,FIGURES)
define metal_flow_check
	@rm -rf $(8) && mkdir -p $(8)
	$(call flow_sessions,$(1),$(2),final,$(3),$(4),$(5),$(6),$(7),$(8))
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level $(1) $(8)
endef

.PHONY: metal-lane-flow-check metal-flow-check metal-compare

metal-lane-flow-check: $(METAL_LANE)/final.done $(METAL_LANE)/constraints/koto_lane.shift.sdc
	$(call metal_flow_check,koto_lane_metal,$(METAL_LANE_RUN)/6_final.odb,$(METAL_LANE_RUN)/6_final.spef,$(METAL_LANE_SDC),\
	  $(METAL_LANE)/constraints/koto_lane.shift.sdc,,$(METAL_LANE_ECO)/held_route_drc.rpt,$(METAL_LANE_FIGURES))

metal-flow-check: $(METAL)/final.done $(METAL)/constraints/koto_crd.shift.sdc
	$(call metal_flow_check,koto_crd_metal,$(METAL_RUN)/6_final.odb,$(METAL_RUN)/6_final.spef,$(METAL_SDC),\
	  $(METAL)/constraints/koto_crd.shift.sdc,$(METAL_LANE_FINAL)/koto_lane_CORNER.lib $(RAM_LIB),\
	  $(METAL_ECO)/held_route_drc.rpt,$(METAL_FIGURES))

# Power by part of release 1.3's top and release 1.4's, each from its
# own sign-off and its own lane's
metal-power-split:
	$(PYTHON) scripts/power_split.py --top $(BUILD)/signoff/koto_crd_metal --lane $(BUILD)/signoff/koto_lane_metal \
	  --def $(METAL_FINAL)/koto_crd.def --title "release 1.4, koto_crd_metal"
	@if [ -f $(BUILD)/signoff/koto_crd_spare/report.json ]; then \
	  $(PYTHON) scripts/power_split.py --top $(BUILD)/signoff/koto_crd_spare --lane $(BUILD)/signoff/koto_lane_spare \
	    --def $(SPARE_FINAL)/koto_crd.def --title "release 1.3, koto_crd_spare"; \
	else \
	  echo "release 1.3: no sign-off of koto_crd_spare in $(BUILD)/signoff, so no split to compare"; \
	fi

metal-signoff: $(METAL_LANE)/views.done $(METAL)/final.done $(METAL)/source.done
	@mkdir -p $(METAL_CHECKS)/logs
	@passed=0; failed=0; \
	for step in $(METAL_SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(METAL_CHECKS)/logs/$$step.log 2>&1; then \
	    echo "$$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL, last lines of $(METAL_CHECKS)/logs/$$step.log:"; \
	    tail -15 $(METAL_CHECKS)/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Hand-off views of release 1.4
# ------------------------------------------------------------
# Both levels are written from the release's final databases as release
# 1.0's are, with the release's constraints, into build/handoff-1.4.
HANDOFF_METAL        = $(BUILD)/handoff-1.4
HANDOFF_METAL_WORK   = $(BUILD)/handoff-1.4_work
HANDOFF_METAL_LANE   = $(METAL_LANE_RUN)/6_final.odb
HANDOFF_METAL_TOP    = $(METAL_FINAL)/koto_crd.odb
HANDOFF_METAL_LAYOUT = $(if $(strip $(HANDOFF_LAYOUTS)),$(METAL_LANE)/views.done $(METAL)/final.done)

.PHONY: handoff-1.4 view-check-1.4

handoff-1.4: override NUM_CORES = 4
handoff-1.4: $(HANDOFF_METAL_WORK)/sdc.done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_METAL) --release 1.4 \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --handoff-commit "$(CHECKOUT_COMMIT)" $(HANDOFF_FILES)

$(HANDOFF_METAL_WORK)/layout.done: $(HANDOFF_METAL_LAYOUT) $(wildcard $(HANDOFF_METAL_LANE) $(HANDOFF_METAL_TOP))
	@rm -rf $(HANDOFF_METAL) $(HANDOFF_METAL_WORK) && mkdir -p $(HANDOFF_METAL) $(HANDOFF_METAL_WORK)
	test -f $(HANDOFF_METAL_LANE) && test -f $(HANDOFF_METAL_TOP)
	cp $(METAL_LANE_FINAL)/koto_lane.gds $(HANDOFF_METAL)/koto_lane.gds
	cp $(METAL_LANE_FINAL)/koto_lane.v   $(HANDOFF_METAL)/koto_lane.v
	cp $(METAL_FINAL)/koto_crd.gds       $(HANDOFF_METAL)/koto_crd.gds
	cp $(METAL_FINAL)/koto_crd.v         $(HANDOFF_METAL)/koto_crd.v
	@touch $@

$(HANDOFF_METAL_WORK)/spef.done: $(HANDOFF_METAL_WORK)/layout.done flow/common/extract.tcl
	$(call handoff_session,extract_koto_lane,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_METAL_LANE) KOTO_OUT=$(HANDOFF_METAL) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_METAL_WORK))
	$(call handoff_session,extract_koto_crd,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_METAL_TOP) KOTO_OUT=$(HANDOFF_METAL) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_METAL_WORK))
	@touch $@

$(HANDOFF_METAL_WORK)/views.done: $(HANDOFF_METAL_WORK)/spef.done flow/common/abstract.tcl $(METAL_LANE_SDC) \
                                  flow/koto_lane/views.sdc $(METAL_SDC) $(METAL)/constraints/koto_crd.shift.sdc
	$(call lane_views_sdc,$(HANDOFF_METAL_WORK),$(METAL_LANE_SDC))
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,views_koto_lane_$$corner,flow/common/abstract.tcl,\
	    KOTO_ODB=$(HANDOFF_METAL_LANE) KOTO_SDC=$(HANDOFF_METAL_WORK)/koto_lane.views.sdc KOTO_CORNER=$$corner \
	    KOTO_SPEF=$(HANDOFF_METAL)/koto_lane_$$corner.spef KOTO_OUT=$(HANDOFF_METAL),$(HANDOFF_METAL_WORK)); \
	done
	$(call handoff_top_views,func,$(HANDOFF_METAL_TOP),$(HANDOFF_METAL),$(HANDOFF_METAL_WORK),$(METAL)/constraints)
	$(call handoff_top_views,shift,$(HANDOFF_METAL_TOP),$(HANDOFF_METAL),$(HANDOFF_METAL_WORK),$(METAL)/constraints)
	@touch $@

$(HANDOFF_METAL_WORK)/sdc.done: $(HANDOFF_METAL_WORK)/views.done flow/common/handoff_sdc.tcl $(METAL_LANE_SDC) \
                                $(METAL_LANE)/constraints/koto_lane.shift.sdc $(METAL_SDC) \
                                $(METAL)/constraints/koto_crd.shift.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc_koto_lane_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_METAL_LANE) KOTO_SDC=$(METAL_LANE)/constraints/koto_lane.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_METAL)/koto_lane_slow.spef KOTO_OUT=$(HANDOFF_METAL),$(HANDOFF_METAL_WORK)); \
	  $(call handoff_session,sdc_koto_crd_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_METAL_TOP) KOTO_SDC=$(METAL)/constraints/koto_crd.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_METAL)/koto_crd_slow.spef KOTO_OUT=$(HANDOFF_METAL) \
	    KOTO_EXTRA_LIBS="$(RAM_LIB) $(HANDOFF_METAL)/koto_lane_slow.lib",$(HANDOFF_METAL_WORK)); \
	done
	@touch $@

view-check-1.4: override NUM_CORES = 4
view-check-1.4: $(HANDOFF_METAL_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	$(call view_check,$(HANDOFF_METAL),$(BUILD)/view_check-1.4,$(METAL)/constraints)


# ------------------------------------------------------------
# Negative cases of the credit wait runs
# ------------------------------------------------------------
# Each spoils a copy of the release's RTL as design review R23 or R24 warns
# and runs +test=credits_wait on it, which must fail with its own message:
# a clear that wins over the set, and a set without the loaded state.
METAL_BENCH_NEGATIVE = $(METAL)/bench_negative
METAL_TB_SOURCES     = $(addprefix $(METAL_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)

# $(call metal_bench_case,CASE,PATCH,MESSAGE)
define metal_bench_case
	@rm -rf $(METAL_BENCH_NEGATIVE)/$(1) && mkdir -p $(METAL_BENCH_NEGATIVE)/$(1)
	cp -r $(METAL_SRC)/rtl $(METAL_BENCH_NEGATIVE)/$(1)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(METAL_BENCH_NEGATIVE)/$(1) < $(2)
	$(call verilate,$(METAL_BENCH_NEGATIVE)/$(1)/verilator,$(subst $(METAL_SRC)/,$(METAL_BENCH_NEGATIVE)/$(1)/,$(METAL_BENCH_RTL)) \
	  $(BENCH_CELLS) $(METAL_TB_SOURCES))
	@$(METAL_BENCH_NEGATIVE)/$(1)/verilator/koto_crd_tb +verilator+quiet +test=credits_wait +period_ns=$(BENCH_PERIOD) \
	  > $(METAL_BENCH_NEGATIVE)/$(1)/credits_wait.log 2>&1; \
	last=$$(grep -v '^- ' $(METAL_BENCH_NEGATIVE)/$(1)/credits_wait.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "$(1): passed, and must fail"; exit 1; fi; \
	grep -m 1 "BENCH ERROR.*$(3)" $(METAL_BENCH_NEGATIVE)/$(1)/credits_wait.log \
	  || { grep -m 3 "BENCH ERROR" $(METAL_BENCH_NEGATIVE)/$(1)/credits_wait.log; echo "$(1): failed without '$(3)'"; exit 1; }
endef

.PHONY: metal-bench-negative metal-bench-negative-clear metal-bench-negative-loaded

metal-bench-negative: metal-bench-negative-clear metal-bench-negative-loaded
	@echo "metal-bench-negative: both spoiled copies fail +test=credits_wait with their own messages"

metal-bench-negative-clear: BENCH_TOP = koto_crd_tb
metal-bench-negative-clear: $(METAL)/source.done metal/negative/clear_wins.patch
	$(call metal_bench_case,clear_wins,metal/negative/clear_wins.patch,SPARE reads 00000000 with lane 0 stalled and its clear at 1)

metal-bench-negative-loaded: BENCH_TOP = koto_crd_tb
metal-bench-negative-loaded: $(METAL)/source.done metal/negative/no_loaded.patch
	$(call metal_bench_case,no_loaded,metal/negative/no_loaded.patch,SPARE reads 00000001 with lane traffic after the ret reset of lane 0)
