# ============================================================
# eco.mk
# Release 1.1: patched sources, bench and the routed-top ECO
# ============================================================

.PHONY: eco-source eco-bench

ECO         = $(BUILD)/koto_crd_eco
ECO_SRC     = $(ECO)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)

# ------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------
# Release 1.0's rtl/ and tb/ stay as they are. The copy takes the patches
# in order, and a patch that doesn't apply exactly stops the build.
ECO_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv))

eco-source: $(ECO)/source.done

$(ECO)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(ECO_PATCHES)

$(ECO)/source.done: $(ECO)/source.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# ------------------------------------------------------------
# Bench on the patched sources
# ------------------------------------------------------------
ECO_BENCH_RTL = $(ECO_SRC)/rtl/common/koto_pkg.sv \
                $(filter-out %/koto_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
                $(sort $(wildcard $(ECO_SRC)/rtl/lane/*.sv)) \
                $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) \
                sim/fakeram_256x64.v
ECO_BENCH_RUNS ?= $(subst malformed,malformed_error,$(BENCH_RUNS))

eco-bench: $(ECO)/source.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	  BENCH_RTL="$(ECO_BENCH_RTL)" \
	  BENCH_SOURCES="$(addprefix $(ECO_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"

# ------------------------------------------------------------
# Negative case: the patched bench on release 1.0's RTL
# ------------------------------------------------------------
# Release 1.0 reads 0 in every ERROR bit and version 1 in ID, so its error
# run must end without BENCH PASS and report both.
ECO_NEGATIVE     = $(ECO)/negative
ECO_NEGATIVE_SRC = $(ECO_NEGATIVE)/src
ECO_NEGATIVE_LOG = $(ECO_NEGATIVE)/error.log

.PHONY: eco-bench-negative

$(ECO_NEGATIVE)/source.done: $(ECO)/source.sha
	@rm -rf $(ECO_NEGATIVE_SRC) && mkdir -p $(ECO_NEGATIVE_SRC)
	cp -r tb $(ECO_NEGATIVE_SRC)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_NEGATIVE_SRC) < eco/tb.patch
	@touch $@

eco-bench-negative: $(ECO_NEGATIVE)/source.done $(BENCH_CASES)
	$(MAKE) --no-print-directory bench-build BENCH_DIR=$(ECO_NEGATIVE)/bench \
	  BENCH_SOURCES="$(addprefix $(ECO_NEGATIVE_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"
	@$(ECO_NEGATIVE)/bench/verilator/$(BENCH_TOP) +verilator+quiet +test=error +period_ns=$(BENCH_PERIOD) \
	  > $(ECO_NEGATIVE_LOG) 2>&1; \
	last=$$(grep -v '^- ' $(ECO_NEGATIVE_LOG) | tail -n 1); \
	id=$$(grep -m 1 -i 'BENCH ERROR.*ID reads 4b4301' $(ECO_NEGATIVE_LOG)); \
	error=$$(grep -m 1 'BENCH ERROR.*STATUS ERROR' $(ECO_NEGATIVE_LOG)); \
	if [ "$$last" = "BENCH PASS" ] || [ -z "$$id" ] || [ -z "$$error" ]; then \
	  echo "error run on release 1.0: not failed with both messages, see $(ECO_NEGATIVE_LOG)"; \
	  exit 1; \
	fi; \
	echo "error run on release 1.0 fails as expected:"; \
	echo "  $$id"; \
	echo "  $$error"

# ------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------
# The same script, constraints and lane view as release 1.0's top, on the
# patched copy, with one bound more for the new logic (see its file).
# equiv compares the ECO's final netlist with this one.
SYNTH_TOP_koto_crd_eco   = koto_crd
SYNTH_FILES_koto_crd_eco = $(addprefix $(ECO_SRC)/,$(SYNTH_FILES_koto_crd))
SYNTH_SDC_koto_crd_eco   = $(ECO)/synth.sdc
SYNTH_WORDS_koto_crd_eco = $(SYNTH_WORDS_koto_crd)

.PHONY: eco-synth

eco-synth: $(ECO)/synth.done

$(ECO)/synth.sha: $(ECO)/source.done $(LANE)/views.done FORCE
	@cat $(SYNTH_SDC_koto_crd) constraints/koto_crd.eco_synth.sdc > $(ECO)/synth.sdc.new
	@cmp -s $(ECO)/synth.sdc.new $(ECO)/synth.sdc && rm $(ECO)/synth.sdc.new || mv $(ECO)/synth.sdc.new $(ECO)/synth.sdc
	@$(STAMP) $@ $(SYNTH_FILES_koto_crd_eco) $(SYNTH_SDC_koto_crd_eco) tools/synth.tcl \
	  $(LANE_VIEWS_TOP)/koto_lane_slow.lib $(LANE_LEF) 'text:$(SYNTH_WORDS_koto_crd_eco)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Cones that changed
# ------------------------------------------------------------
# The new synthesis renames every gate, so the cones are compared by
# function against release 1.0's synthesis, in the configuration module.
ECO_LIBERTY = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavour,RVT LVT SLVT,\
                $(firstword $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))

.PHONY: eco-cones eco-layout eco-final

eco-cones: $(ECO)/cones.done

$(ECO)/cones.sha: $(ECO)/synth.done $(TOP)/synth.done FORCE
	@$(STAMP) $@ $(TOP)/synth/koto_crd.v $(ECO)/synth/koto_crd.v scripts/eco_cones.py

$(ECO)/cones.done: $(ECO)/cones.sha
	@mkdir -p $(ECO)/cones
	$(PYTHON) scripts/eco_cones.py --old $(TOP)/synth/koto_crd.v --new $(ECO)/synth/koto_crd.v \
	  --top koto_crd --module koto_config --instance u_config $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --tcl $(ECO)/cones/edits.tcl --report $(ECO)/cones/cones.tsv
	@touch $@

# ------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------
# The new cones go into release 1.0's final database: dead gates swept,
# new cells legalized with every other cell held, the touched nets routed
# again, then fill. The finishing stages of the flow write the final
# database, netlist, parasitics and GDS from there.
ECO_RUN   = $(ECO)/orfs/results/asap7/koto_crd/base
ECO_FINAL = $(ECO)/final
ECO_FILL  = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/koto_crd/config.mk \
              WORK_HOME=/tmp KOTO_ROOT=$(CURDIR) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')

eco_layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/koto_crd/config.mk WORK_HOME=$(abspath $(ECO)/orfs) \
  KOTO_ROOT=$(CURDIR) KOTO_BUILD=$(abspath $(TOP)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(1)

# Hold repair of the new cones, one mode and corner a session:
# $(call eco_hold,STEP,CORNER,VIEW CORNER,SDC,START,RESULT)
define eco_hold
	KOTO_START=$(ECO)/layout/$(5).odb KOTO_EDITS=$(ECO)/cones/edits.tcl KOTO_OUT=$(ECO)/layout KOTO_STEP=$(1) \
	  KOTO_RESULT=$(ECO)/layout/$(6).odb KOTO_FILL_CELLS="$(ECO_FILL)" KOTO_SDC=$(4) KOTO_CORNER=$(2) \
	  KOTO_HOLD_MARGIN=10 KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_$(3).lib $(RAM_LIB)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(call layout_script,flow/koto_crd/eco_hold.tcl) > $(ECO)/layout/eco_hold_$(1).log 2>&1 \
	  || { tail -30 $(ECO)/layout/eco_hold_$(1).log; exit 1; }
endef

eco-layout: $(ECO)/layout.done

$(ECO)/layout.sha: $(ECO)/cones.done $(TOP)/final.done FORCE
	@$(STAMP) $@ $(TOP_RUN)/6_final.odb $(ECO)/cones/edits.tcl flow/koto_crd/eco.tcl flow/koto_crd/eco_hold.tcl flow/koto_crd/fastroute.tcl \
	  flow/common/libraries.tcl 'text:$(LAYOUT_VERSION)'

$(ECO)/layout.done: $(ECO)/layout.sha
	@rm -rf $(ECO)/orfs $(ECO)/layout && mkdir -p $(ECO_RUN) $(ECO)/layout
	test -n "$(ECO_FILL)"
	KOTO_START=$(TOP_RUN)/6_final.odb KOTO_EDITS=$(ECO)/cones/edits.tcl KOTO_OUT=$(ECO)/layout \
	  KOTO_RESULT=$(ECO)/layout/eco_setup.odb KOTO_FILL_CELLS="$(ECO_FILL)" KOTO_SDC=$(SYNTH_SDC_koto_crd) \
	  KOTO_SETUP_MARGIN=25 KOTO_MODULE=u_config KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(call layout_script,flow/koto_crd/eco.tcl) > $(ECO)/layout/eco.log 2>&1 \
	  || { tail -30 $(ECO)/layout/eco.log; exit 1; }
	$(call eco_hold,func_fast,FF,fast,$(SYNTH_SDC_koto_crd),eco_setup,hold_func)
	$(call eco_hold,shift_slow,SS,slow,constraints/koto_crd.shift.sdc,hold_func,hold_shift_slow)
	$(call eco_hold,shift_fast,FF,fast,constraints/koto_crd.shift.sdc,hold_shift_slow,hold_shift_fast)
	cp $(ECO)/layout/hold_shift_fast.odb $(ECO_RUN)/5_route.odb
	cp $(TOP_RUN)/5_route.sdc $(ECO_RUN)/5_route.sdc
	@touch $@

eco-final: $(ECO)/final.done

$(ECO)/final.sha: $(ECO)/layout.done FORCE
	@$(STAMP) $@ $(ECO_RUN)/5_route.odb $(LANE_VIEWS_TOP)/koto_lane.gds flow/koto_crd/clock_report.tcl \
	  scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(ECO)/final.done: $(ECO)/final.sha
	$(call eco_layout,do-finish do-gds) > $(ECO)/final.log 2>&1 || { tail -30 $(ECO)/final.log; exit 1; }
	@rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	cp $(ECO_RUN)/6_final.odb  $(ECO_FINAL)/koto_crd.odb
	cp $(ECO_RUN)/6_final.def  $(ECO_FINAL)/koto_crd.def
	cp $(ECO_RUN)/6_final.gds  $(ECO_FINAL)/koto_crd.gds
	cp $(ECO_RUN)/6_final.v    $(ECO_FINAL)/koto_crd.v
	cp $(ECO_RUN)/6_final.spef $(ECO_FINAL)/koto_crd.spef
	$(call top_clocks,$(ECO_RUN)/6_final.odb,$(ECO_FINAL),KOTO_SPEF=$(ECO_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_crd --stage final --def $(ECO_FINAL)/koto_crd.def \
	  --config flow/koto_crd/config.mk --die $(TOP)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LANE_LEF))
	@touch $@

# ------------------------------------------------------------
# Whole sign-off of release 1.1
# ------------------------------------------------------------
# Release 1.0 is rebuilt first, since the ECO starts from its routed top.
# The ECO's own sign-off follows, then the project's own checks on the
# ECO'd top with release 1.0's lane: flat timing in both modes, the launch
# window, the scan shift through every chain, the summed IR drop, the SLVT
# share and the partitions. Every step runs, and the last line counts them.
ECO_SIGNOFF_STEPS := signoff-eco eco-flat-timing eco-launch-window eco-scan-shift eco-ir-sum eco-vt-share \
                     eco-partition-report
ECO_CHECKS = $(BUILD)/signoff-eco

.PHONY: eco-signoff signoff-eco $(filter eco-%,$(ECO_SIGNOFF_STEPS))

signoff-eco: $(ECO)/final.done $(ECO)/source.done
	$(call whole_signoff,koto_crd_eco)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO_CHECKS)/flat FLAT_TOP=$(ECO_FINAL)

eco-launch-window:
	$(MAKE) --no-print-directory launch-window WINDOW=$(ECO_CHECKS)/launch_window FLAT_TOP=$(ECO_FINAL)

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_DIR=$(ECO_CHECKS)/scan SCAN_TOP_NETLIST=$(ECO_FINAL)/koto_crd.v

eco-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_TOP=$(BUILD)/signoff/koto_crd_eco IR_TOP_NAME=koto_crd_eco

eco-vt-share:
	$(MAKE) --no-print-directory vt-share FINAL_TOP=$(ECO_FINAL)/koto_crd.def

eco-partition-report:
	$(MAKE) --no-print-directory partition-report FINAL_TOP=$(ECO_FINAL)/koto_crd.def

eco-signoff: lane-views top-final $(ECO)/final.done $(ECO)/source.done
	@mkdir -p $(ECO_CHECKS)/logs
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(ECO_CHECKS)/logs/$$step.log 2>&1; then \
	    echo "$$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL, last lines of $(ECO_CHECKS)/logs/$$step.log:"; \
	    tail -15 $(ECO_CHECKS)/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# CI checks of the ECO's layout
# ------------------------------------------------------------
# The same figures and verdict as the levels' own flow check, on the
# ECO's final database, with the top's list of unconstrained endpoints.
ECO_FIGURES = $(ECO)/flow_checks

.PHONY: eco-flow-check

eco-flow-check: $(ECO)/final.done
	@rm -rf $(ECO_FIGURES) && mkdir -p $(ECO_FIGURES)
	$(call flow_sessions,koto_crd_eco,$(ECO_RUN)/6_final.odb,final,$(ECO_RUN)/6_final.spef,$(SYNTH_SDC_koto_crd),\
	  constraints/koto_crd.shift.sdc,$(LANE_VIEWS_TOP)/koto_lane_CORNER.lib $(RAM_LIB),$(ECO)/layout/eco_route_drc.rpt,\
	  $(ECO_FIGURES))
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_crd_eco $(ECO_FIGURES) \
	  --endpoints koto_crd_eco constraints/koto_crd.unconstrained.toml
