# ============================================================
# tools.mk
# Tool commands and the targets that run them
# ============================================================

# ------------------------------------------------------------
# Commands
# ------------------------------------------------------------
GATESYN   := gatesyn
LAYPNR    := /usr/local/bin/laypnr
POPPY     := poppy
EQCHECK   := eqcheck
OPENROAD  := openroad

# Versions go into the stage stamps, so a new tool reruns its stages
SYNTH_VERSION   = $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION  = $(shell $(LAYPNR) --version 2>/dev/null)

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------
# Four-state run of a file list: $(call four_state_sim,LIST,TOP,PLUSARGS).
# It fails on $$error or a failed assertion.
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --threads 1 $(3)

# ------------------------------------------------------------
# Synthesis of a level
# ------------------------------------------------------------
# A level sets SYNTH_FILES_<level>, SYNTH_SDC_<level> and, if it needs more
# words for tools/synth.tcl, SYNTH_WORDS_<level>.
$(BUILD)/%/synth.done: $(BUILD)/%/synth.sha
	@mkdir -p $(BUILD)/$*/synth
	$(GATESYN) tools/synth.tcl -top $(or $(SYNTH_TOP_$*),$*) -out $(BUILD)/$*/synth -sdc $(SYNTH_SDC_$*) \
	  -files "$(SYNTH_FILES_$*)" -threads $(NUM_CORES) $(SYNTH_WORDS_$*) \
	  > $(BUILD)/$*/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$*/synth/synth.log
	@touch $@

# ------------------------------------------------------------
# Layout of a level
# ------------------------------------------------------------
# The flow scripts run on the router, on flow/<level>/config.mk, in
# build/<level>/orfs. Each stage is called by name, since the stamps and not
# the flow's own file times decide what reruns.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  KOTO_ROOT=$(CURDIR) KOTO_BUILD=$(abspath $(BUILD)/$(1)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) $(2)
layout_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# A layout script of our own, in OpenROAD's commands, on the router
layout_script = KOTO_ROOT=$(CURDIR) $(LAYPNR) -exit -no_init -threads $(NUM_CORES) $(1)

# Pictures need OpenROAD's own renderer, which reads only DEF
picture_script = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(1)

# A level sets FLOORPLAN_PREPARE_<level>, the commands that write its die,
# pins and other generated files before the flow's floorplan stages.
$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.sha
	$(FLOORPLAN_PREPARE_$*)
	@mkdir -p $(call layout_results,$*)
	cp $(BUILD)/$*/synth/$*.v $(call layout_results,$*)/1_2_yosys.v
	cp $(SYNTH_SDC_$*) $(call layout_results,$*)/1_2_yosys.sdc
	$(call layout,$*,do-1_synth do-floorplan) > $(BUILD)/$*/floorplan.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/floorplan.log; exit 1; }
	@touch $@

# A level sets PLACE_REPORT_<level>, the commands that read the placed
# design once the flow's placement stages are done.
$(BUILD)/%/place.done: $(BUILD)/%/place.sha
	$(call layout,$*,do-place) > $(BUILD)/$*/place.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/place.log; exit 1; }
	$(PLACE_REPORT_$*)
	@touch $@
