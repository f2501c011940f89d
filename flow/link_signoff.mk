# ============================================================
# link_signoff.mk
# Release 1.5: whole sign-off, own checks and hand-off views
# ============================================================

# ------------------------------------------------------------
# Spare path bench
# ------------------------------------------------------------
# Release 1.3's spare path bench on the release's RTL
LINK_UNIT = $(LINK)/unit_bench

.PHONY: link-unit-bench

link-unit-bench: BENCH_TOP = $(SPARE_UNIT_TOP)
link-unit-bench: $(LINK)/source.done
	$(call verilate,$(LINK_UNIT)/verilator,$(LINK_BENCH_RTL) $(BENCH_CELLS) $(addprefix $(LINK_SRC)/,$(SPARE_UNIT_SOURCES)))
	$(call run_bench,$(LINK_UNIT),$(LINK_UNIT)/verilator/$(SPARE_UNIT_TOP),spare)

# ============================================================
# Whole sign-off of release 1.5
# ============================================================
# The lane's own sign-off comes first, so that its power on the workload
# is read before the top's run. Then the top's sign-off, the spare path
# bench, the release's bench runs on release 1.4's RTL, which must fail,
# and the project's own checks across both levels: the flow checks of
# both levels in both modes, flat timing with insertion and skew, the
# launch window, the scan shift through every chain, the summed IR drop,
# the SLVT share, the partitions, release 1.0's frame and the spare report
# of each level. Every step runs, and the last line counts them.
LINK_CHECKS        = $(BUILD)/signoff-link
LINK_SIGNOFF_STEPS := signoff-link-lane signoff-link link-unit-bench link-bench-negative link-lane-flow-check \
                      link-flow-check link-flat-timing link-launch-window link-scan-shift link-ir-sum link-vt-share \
                      link-partition-report link-frame link-lane-report link-top-report

.PHONY: link-signoff signoff-link-lane signoff-link $(filter link-%,$(LINK_SIGNOFF_STEPS))

signoff-link-lane: $(LINK_LANE)/views.done $(LINK)/source.done
	$(call whole_signoff,koto_lane_link)
	@grep -h '"power_mw"' $(BUILD)/signoff/koto_lane_link/report.json | head -1

signoff-link: $(LINK)/final.done $(LINK)/source.done $(METAL)/synth.done
	$(call whole_signoff,koto_crd_link)

link-flat-timing: $(LINK_SDC) $(LINK)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory flat-timing FLAT=$(LINK_CHECKS)/flat FLAT_TOP=$(LINK_FINAL) FLAT_LANE=$(LINK_LANE_FINAL) \
	  FLAT_SDC_DIR=$(LINK)/constraints

link-launch-window: $(LINK_SDC) $(LINK)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory launch-window WINDOW=$(LINK_CHECKS)/launch_window FLAT_TOP=$(LINK_FINAL) \
	  FLAT_LANE=$(LINK_LANE_FINAL) FLAT_SDC_DIR=$(LINK)/constraints

link-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(LINK_CHECKS)/scan SCAN_TOP_NETLIST=$(LINK_FINAL)/koto_crd.v \
	  SCAN_LANE_NETLIST=$(LINK_LANE_FINAL)/koto_lane.v SCAN_TOP_KEEP=$(SPARE)/floorplan/scan_keep.tcl \
	  SCAN_LANE_KEEP=$(LINK_LANE)/floorplan/scan_keep.tcl

link-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_LANE=$(BUILD)/signoff/koto_lane_link IR_TOP=$(BUILD)/signoff/koto_crd_link \
	  IR_TOP_NAME=koto_crd_link IR_LANE_NAME=koto_lane_link

link-vt-share:
	$(MAKE) --no-print-directory vt-share FINAL_TOP=$(LINK_FINAL)/koto_crd.def FINAL_LANE=$(LINK_LANE_FINAL)/koto_lane.def \
	  LANE_LEF=$(LINK_LANE_LEF)

link-partition-report:
	$(MAKE) --no-print-directory partition-report FINAL_TOP=$(LINK_FINAL)/koto_crd.def \
	  FINAL_LANE=$(LINK_LANE_FINAL)/koto_lane.def LANE_LEF=$(LINK_LANE_LEF)

link-frame:
	$(PYTHON) scripts/compare_frame.py --start $(TOP_FINAL)/koto_crd.def --final $(LINK_FINAL)/koto_crd.def

# ------------------------------------------------------------
# Spare reports
# ------------------------------------------------------------
# The new lane against its own plan. The top is release 1.4's, with the
# spares that release 1.4 used.
link-lane-report:
	@mkdir -p $(LINK_CHECKS)
	$(PYTHON) scripts/spare_report.py --def $(LINK_LANE_FINAL)/koto_lane.def --plan $(LINK_LANE)/floorplan/spare_plan.json \
	  $(addprefix --lef ,$(CELL_LEFS)) --json $(LINK_CHECKS)/spare_lane.json

link-top-report:
	@mkdir -p $(LINK_CHECKS)
	$(PYTHON) scripts/spare_report.py --def $(LINK_FINAL)/koto_crd.def --plan $(SPARE)/floorplan/spare_plan.json \
	  $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LINK_LANE_LEF)) --json $(LINK_CHECKS)/spare_top.json \
	  --used $(METAL_ECO)/used_spares.txt --base $(SPARE_FINAL)/koto_crd.def

# ------------------------------------------------------------
# Flow checks
# ------------------------------------------------------------
# Each level's final layout in both modes at SS and FF, with the router's
# DRC report and the release's own lists of unconstrained endpoints
LINK_LANE_FIGURES = $(FLOW_CHECKS)/koto_lane_link/flow_checks
LINK_FIGURES      = $(FLOW_CHECKS)/koto_crd_link/flow_checks

.PHONY: link-lane-flow-check link-flow-check

link-lane-flow-check: $(LINK_LANE)/constraints/koto_lane.shift.sdc
	@rm -f $(LINK_LANE_FIGURES)/*figures_*.tsv
	$(call flow_figures,koto_lane_link,$(LINK_LANE_SDC),$(LINK_LANE)/constraints/koto_lane.shift.sdc,)
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_lane_link $(LINK_LANE_FIGURES)

link-flow-check: $(LINK)/final.done $(LINK)/constraints/koto_crd.shift.sdc
	$(call metal_flow_check,koto_crd_link,$(LINK_RUN)/6_final.odb,$(LINK_RUN)/6_final.spef,$(LINK_SDC),\
	  $(LINK)/constraints/koto_crd.shift.sdc,$(LINK_LANE_FINAL)/koto_lane_CORNER.lib $(RAM_LIB),\
	  $(METAL_ECO)/held_route_drc.rpt,$(LINK_FIGURES))

# The two bench builds take most of an hour on their own, so they run
# beside the other steps, on the threads that the sign-off runs leave.
LINK_BENCH_STEPS := link-unit-bench link-bench-negative

link-signoff: $(LINK_LANE)/views.done $(LINK)/final.done $(LINK)/source.done
	@rm -rf $(LINK_CHECKS)/logs $(LINK_CHECKS)/results && mkdir -p $(LINK_CHECKS)/logs $(LINK_CHECKS)/results
	@run_step() { \
	  if $(MAKE) --no-print-directory $$1 $$2 > $(LINK_CHECKS)/logs/$$1.log 2>&1; then echo pass; else echo FAIL; fi \
	    > $(LINK_CHECKS)/results/$$1; \
	}; \
	( for step in $(LINK_BENCH_STEPS); do run_step $$step NUM_CORES=3; done ) & \
	for step in $(filter-out $(LINK_BENCH_STEPS),$(LINK_SIGNOFF_STEPS)); do run_step $$step; done; \
	wait; \
	passed=0; failed=0; \
	for step in $(LINK_SIGNOFF_STEPS); do \
	  if [ "$$(cat $(LINK_CHECKS)/results/$$step 2>/dev/null)" = pass ]; then \
	    echo "$$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL, last lines of $(LINK_CHECKS)/logs/$$step.log:"; \
	    tail -15 $(LINK_CHECKS)/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Negative case: the release's bench on release 1.4's RTL
# ------------------------------------------------------------
# Release 1.4 loses a burst whose last beats meet a ret reset and loads
# the credit count in DONE, so each of the release's new runs must fail on
# it, with its own message.
LINK_NEGATIVE     = $(LINK)/bench_negative
LINK_TB_SOURCES   = $(addprefix $(LINK_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)
LINK_NEGATIVE_RTL = $(subst $(LINK_SRC)/,$(METAL_SRC)/,$(LINK_BENCH_RTL))

.PHONY: link-bench-negative

link-bench-negative: BENCH_TOP = koto_crd_tb
link-bench-negative: $(LINK)/source.done $(METAL)/source.done
	$(call verilate,$(LINK_NEGATIVE)/verilator,$(LINK_NEGATIVE_RTL) $(BENCH_CELLS) $(LINK_TB_SOURCES))
	@failed=0; \
	for case in "reset_ret_link:lost burst" "credits_link:bursts on INIT_CREDITS"; do \
	  run=$${case%%:*}; message=$${case#*:}; \
	  $(LINK_NEGATIVE)/verilator/koto_crd_tb +verilator+quiet +test=$$run +period_ns=$(BENCH_PERIOD) \
	    > $(LINK_NEGATIVE)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(LINK_NEGATIVE)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "$$run on release 1.4: passed, and must fail"; failed=$$((failed + 1)); \
	  elif line=$$(grep -m 1 "BENCH ERROR.*$$message" $(LINK_NEGATIVE)/$$run.log); then \
	    echo "$$run on release 1.4 fails as expected: $$line"; \
	  else echo "$$run on release 1.4: failed without '$$message'"; grep -m 3 "BENCH ERROR" $(LINK_NEGATIVE)/$$run.log; \
	    failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
# ------------------------------------------------------------
# Hand-off views of release 1.5
# ------------------------------------------------------------
# Both levels are written from the release's final databases as release
# 1.0's are, with the release's constraints, into build/handoff-1.5.
HANDOFF_LINK        = $(BUILD)/handoff-1.5
HANDOFF_LINK_WORK   = $(BUILD)/handoff-1.5_work
HANDOFF_LINK_LANE   = $(LINK_LANE_RUN)/6_final.odb
HANDOFF_LINK_TOP    = $(LINK_FINAL)/koto_crd.odb
HANDOFF_LINK_LAYOUT = $(if $(strip $(HANDOFF_LAYOUTS)),$(LINK_LANE)/views.done $(LINK)/final.done)

.PHONY: handoff-1.5 view-check-1.5

handoff-1.5: override NUM_CORES = 4
handoff-1.5: $(HANDOFF_LINK_WORK)/sdc.done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_LINK) --release 1.5 \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --handoff-commit "$(CHECKOUT_COMMIT)" $(HANDOFF_FILES)

$(HANDOFF_LINK_WORK)/layout.done: $(HANDOFF_LINK_LAYOUT) $(wildcard $(HANDOFF_LINK_LANE) $(HANDOFF_LINK_TOP))
	@rm -rf $(HANDOFF_LINK) $(HANDOFF_LINK_WORK) && mkdir -p $(HANDOFF_LINK) $(HANDOFF_LINK_WORK)
	test -f $(HANDOFF_LINK_LANE) && test -f $(HANDOFF_LINK_TOP)
	cp $(LINK_LANE_FINAL)/koto_lane.gds $(HANDOFF_LINK)/koto_lane.gds
	cp $(LINK_LANE_FINAL)/koto_lane.v   $(HANDOFF_LINK)/koto_lane.v
	cp $(LINK_FINAL)/koto_crd.gds       $(HANDOFF_LINK)/koto_crd.gds
	cp $(LINK_FINAL)/koto_crd.v         $(HANDOFF_LINK)/koto_crd.v
	@touch $@

$(HANDOFF_LINK_WORK)/spef.done: $(HANDOFF_LINK_WORK)/layout.done flow/common/extract.tcl
	$(call handoff_session,extract_koto_lane,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_LINK_LANE) KOTO_OUT=$(HANDOFF_LINK) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_LINK_WORK))
	$(call handoff_session,extract_koto_crd,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_LINK_TOP) KOTO_OUT=$(HANDOFF_LINK) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_LINK_WORK))
	@touch $@

$(HANDOFF_LINK_WORK)/views.done: $(HANDOFF_LINK_WORK)/spef.done flow/common/abstract.tcl $(LINK_LANE_SDC) \
                                  flow/koto_lane/views.sdc $(LINK_SDC) $(LINK)/constraints/koto_crd.shift.sdc
	$(call lane_views_sdc,$(HANDOFF_LINK_WORK),$(LINK_LANE_SDC))
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,views_koto_lane_$$corner,flow/common/abstract.tcl,\
	    KOTO_ODB=$(HANDOFF_LINK_LANE) KOTO_SDC=$(HANDOFF_LINK_WORK)/koto_lane.views.sdc KOTO_CORNER=$$corner \
	    KOTO_SPEF=$(HANDOFF_LINK)/koto_lane_$$corner.spef KOTO_OUT=$(HANDOFF_LINK),$(HANDOFF_LINK_WORK)); \
	done
	$(call handoff_top_views,func,$(HANDOFF_LINK_TOP),$(HANDOFF_LINK),$(HANDOFF_LINK_WORK),$(LINK)/constraints)
	$(call handoff_top_views,shift,$(HANDOFF_LINK_TOP),$(HANDOFF_LINK),$(HANDOFF_LINK_WORK),$(LINK)/constraints)
	@touch $@

$(HANDOFF_LINK_WORK)/sdc.done: $(HANDOFF_LINK_WORK)/views.done flow/common/handoff_sdc.tcl $(LINK_LANE_SDC) \
                                $(LINK_LANE)/constraints/koto_lane.shift.sdc $(LINK_SDC) \
                                $(LINK)/constraints/koto_crd.shift.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc_koto_lane_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_LINK_LANE) KOTO_SDC=$(LINK_LANE)/constraints/koto_lane.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_LINK)/koto_lane_slow.spef KOTO_OUT=$(HANDOFF_LINK),$(HANDOFF_LINK_WORK)); \
	  $(call handoff_session,sdc_koto_crd_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_LINK_TOP) KOTO_SDC=$(LINK)/constraints/koto_crd.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_LINK)/koto_crd_slow.spef KOTO_OUT=$(HANDOFF_LINK) \
	    KOTO_EXTRA_LIBS="$(RAM_LIB) $(HANDOFF_LINK)/koto_lane_slow.lib",$(HANDOFF_LINK_WORK)); \
	done
	@touch $@

view-check-1.5: override NUM_CORES = 4
view-check-1.5: $(HANDOFF_LINK_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	$(call view_check,$(HANDOFF_LINK),$(BUILD)/view_check-1.5,$(LINK)/constraints)


