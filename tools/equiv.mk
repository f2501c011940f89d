# ============================================================
# equiv.mk
# Equivalence of each level's layout netlist with its RTL
# ============================================================

.PHONY: equiv lane-equiv top-equiv equiv-negative spare-equiv spare-lane-equiv spare-top-equiv \
        metal-equiv metal-lane-equiv metal-top-equiv

# The checker wants a real folder with no symbolic link on its path, and
# build/ may be one, so the runs go to the folder that it resolves to.
EQUIV_DIR     ?= $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 3600
EQUIV_VERSION  = $(shell $(EQCHECK) --version 2>/dev/null)

EQUIV_NLDM    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(EQUIV_NLDM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))

# Words joined by commas, for a list of the job file
equiv_comma := ,
equiv_space := $() $()
equiv_join   = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

EQUIV_SCRIPTS = tools/equiv.mk tools/equiv_job.yaml tools/remove_outputs.py flow/common/write_netlist.tcl

# ------------------------------------------------------------
# Layouts checked
# ------------------------------------------------------------
# The last database of each level and the stage that writes it: both
# levels are routed.
EQUIV_ODB_koto_lane   ?= $(call layout_results,koto_lane)/6_final.odb
EQUIV_STAGE_koto_lane ?= $(BUILD)/koto_lane/final.done
EQUIV_ODB_koto_crd    ?= $(call layout_results,koto_crd)/6_final.odb
EQUIV_STAGE_koto_crd  ?= $(BUILD)/koto_crd/final.done

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------
# A level gives its RTL as synthesis reads it, its clocks and its resets
# at their asserted values, and at the top the macro libraries and the
# modules kept as boxes. The lane enters the top as a cell of its final slow view,
# as in synthesis, because the stages name it and the checker reads them
# without the reference's box file.
EQUIV_FILES_koto_lane  = $(SYNTH_FILES_koto_lane)
EQUIV_CLOCKS_koto_lane = core_clk, tx_clk, ret_clk, scan_clk
EQUIV_RESETS_koto_lane = rst_n: 0, ret_rst_n: 0

EQUIV_FILES_koto_crd   = $(SYNTH_FILES_koto_crd)
EQUIV_LIBS_koto_crd    = $(RAM_LIB) $(LANE_FINAL)/koto_lane_slow.lib
EQUIV_BOXES_koto_crd   = koto_lane
EQUIV_CLOCKS_koto_crd  = core_clk, cfg_clk, lane0_ret_clk, lane1_ret_clk, lane2_ret_clk, lane3_ret_clk, scan_clk
EQUIV_RESETS_koto_crd  = core_rst_n: 0, cfg_rst_n: 0, lane0_ret_rst_n: 0, lane1_ret_rst_n: 0, \
                         lane2_ret_rst_n: 0, lane3_ret_rst_n: 0

# Release 1.3's levels keep the module names, on the release's RTL and
# its own lane view
EQUIV_TOP_koto_lane_spare    = koto_lane
EQUIV_ODB_koto_lane_spare   ?= $(call layout_results,koto_lane_spare)/6_final.odb
EQUIV_STAGE_koto_lane_spare ?= $(BUILD)/koto_lane_spare/final.done
EQUIV_FILES_koto_lane_spare  = $(SYNTH_FILES_koto_lane_spare)
EQUIV_CLOCKS_koto_lane_spare = $(EQUIV_CLOCKS_koto_lane)
EQUIV_RESETS_koto_lane_spare = $(EQUIV_RESETS_koto_lane)

EQUIV_TOP_koto_crd_spare     = koto_crd
EQUIV_ODB_koto_crd_spare    ?= $(BUILD)/koto_crd_spare/final/koto_crd.odb
EQUIV_STAGE_koto_crd_spare  ?= $(BUILD)/koto_crd_spare/final.done
EQUIV_FILES_koto_crd_spare   = $(SYNTH_FILES_koto_crd_spare)
EQUIV_LIBS_koto_crd_spare    = $(RAM_LIB) $(BUILD)/koto_lane_spare/final/koto_lane_slow.lib
EQUIV_BOXES_koto_crd_spare   = koto_lane
EQUIV_CLOCKS_koto_crd_spare  = $(EQUIV_CLOCKS_koto_crd)
EQUIV_RESETS_koto_crd_spare  = $(EQUIV_RESETS_koto_crd)

# Release 1.4's levels: the changed layouts against the release's RTL,
# with its resynthesized netlists' stages as hints
EQUIV_TOP_koto_lane_metal    = koto_lane
EQUIV_ODB_koto_lane_metal   ?= $(call layout_results,koto_lane_metal)/6_final.odb
EQUIV_STAGE_koto_lane_metal ?= $(BUILD)/koto_lane_metal/final.done
EQUIV_FILES_koto_lane_metal  = $(SYNTH_FILES_koto_lane_metal)
EQUIV_CLOCKS_koto_lane_metal = $(EQUIV_CLOCKS_koto_lane)
EQUIV_RESETS_koto_lane_metal = $(EQUIV_RESETS_koto_lane)

EQUIV_TOP_koto_crd_metal     = koto_crd
EQUIV_ODB_koto_crd_metal    ?= $(BUILD)/koto_crd_metal/final/koto_crd.odb
EQUIV_STAGE_koto_crd_metal  ?= $(BUILD)/koto_crd_metal/final.done
EQUIV_FILES_koto_crd_metal   = $(SYNTH_FILES_koto_crd_metal)
EQUIV_LIBS_koto_crd_metal    = $(RAM_LIB) $(BUILD)/koto_lane_metal/final/koto_lane_slow.lib
EQUIV_BOXES_koto_crd_metal   = koto_lane
EQUIV_CLOCKS_koto_crd_metal  = $(EQUIV_CLOCKS_koto_crd)
EQUIV_RESETS_koto_crd_metal  = $(EQUIV_RESETS_koto_crd)

lane-equiv: $(EQUIV_DIR)/koto_lane/equiv.done

top-equiv: $(EQUIV_DIR)/koto_crd/equiv.done

equiv: lane-equiv top-equiv

spare-lane-equiv: $(EQUIV_DIR)/koto_lane_spare/equiv.done

spare-top-equiv: $(EQUIV_DIR)/koto_crd_spare/equiv.done

spare-equiv: spare-lane-equiv spare-top-equiv

$(EQUIV_DIR)/koto_lane_spare/equiv.sha: $(EQUIV_STAGE_koto_lane_spare) FORCE
	@$(STAMP) $@ $(EQUIV_FILES_koto_lane_spare) $(EQUIV_ODB_koto_lane_spare) $(BUILD)/koto_lane_spare/synth/koto_lane.v \
	  $(EQUIV_SCRIPTS) 'text:$(EQUIV_VERSION)' 'text:$(SYNTH_VERSION)' 'text:$(EQUIV_THREADS) $(EQUIV_BUDGET)'

$(EQUIV_DIR)/koto_crd_spare/equiv.sha: $(EQUIV_STAGE_koto_crd_spare) FORCE
	@$(STAMP) $@ $(EQUIV_FILES_koto_crd_spare) $(EQUIV_LIBS_koto_crd_spare) $(EQUIV_ODB_koto_crd_spare) \
	  $(BUILD)/koto_crd_spare/synth/koto_crd.v $(EQUIV_SCRIPTS) 'text:$(EQUIV_VERSION)' 'text:$(SYNTH_VERSION)' \
	  'text:$(EQUIV_THREADS) $(EQUIV_BUDGET)'

$(EQUIV_DIR)/koto_crd_spare/equiv.done: | $(EQUIV_DIR)/koto_lane_spare/equiv.done

metal-lane-equiv: $(EQUIV_DIR)/koto_lane_metal/equiv.done

metal-top-equiv: $(EQUIV_DIR)/koto_crd_metal/equiv.done

metal-equiv: metal-lane-equiv metal-top-equiv

$(EQUIV_DIR)/koto_lane_metal/equiv.sha: $(EQUIV_STAGE_koto_lane_metal) $(BUILD)/koto_lane_metal/synth.done FORCE
	@$(STAMP) $@ $(EQUIV_FILES_koto_lane_metal) $(EQUIV_ODB_koto_lane_metal) $(BUILD)/koto_lane_metal/synth/koto_lane.v \
	  $(EQUIV_SCRIPTS) 'text:$(EQUIV_VERSION)' 'text:$(SYNTH_VERSION)' 'text:$(EQUIV_THREADS) $(EQUIV_BUDGET)'

$(EQUIV_DIR)/koto_crd_metal/equiv.sha: $(EQUIV_STAGE_koto_crd_metal) $(BUILD)/koto_crd_metal/synth.done FORCE
	@$(STAMP) $@ $(EQUIV_FILES_koto_crd_metal) $(EQUIV_LIBS_koto_crd_metal) $(EQUIV_ODB_koto_crd_metal) \
	  $(BUILD)/koto_crd_metal/synth/koto_crd.v $(EQUIV_SCRIPTS) 'text:$(EQUIV_VERSION)' 'text:$(SYNTH_VERSION)' \
	  'text:$(EQUIV_THREADS) $(EQUIV_BUDGET)'

$(EQUIV_DIR)/koto_crd_metal/equiv.done: | $(EQUIV_DIR)/koto_lane_metal/equiv.done

$(EQUIV_DIR)/koto_lane/equiv.sha: $(EQUIV_STAGE_koto_lane) FORCE
	@$(STAMP) $@ $(EQUIV_FILES_koto_lane) $(EQUIV_ODB_koto_lane) $(BUILD)/koto_lane/synth/koto_lane.v \
	  $(EQUIV_SCRIPTS) 'text:$(EQUIV_VERSION)' 'text:$(SYNTH_VERSION)' 'text:$(EQUIV_THREADS) $(EQUIV_BUDGET)'

$(EQUIV_DIR)/koto_crd/equiv.sha: $(EQUIV_STAGE_koto_crd) FORCE
	@$(STAMP) $@ $(EQUIV_FILES_koto_crd) $(EQUIV_LIBS_koto_crd) $(EQUIV_ODB_koto_crd) $(BUILD)/koto_crd/synth/koto_crd.v \
	  $(EQUIV_SCRIPTS) 'text:$(EQUIV_VERSION)' 'text:$(SYNTH_VERSION)' 'text:$(EQUIV_THREADS) $(EQUIV_BUDGET)'

# The top's proof holds the lanes as boxes, so it counts only beside the
# lane's own, which also keeps the two runs from sharing the cores.
$(EQUIV_DIR)/koto_crd/equiv.done: | $(EQUIV_DIR)/koto_lane/equiv.done

# ------------------------------------------------------------
# Check of a level
# ------------------------------------------------------------
# The reference and a netlist copy both lose scan_out, which only the
# layout's chains drive. Synthesis leaves its stages beside its netlist,
# and they guide the search. The run folder holds the job and its results,
# the inputs and macro libraries lie one folder below it, and only exit 0
# passes.
$(EQUIV_DIR)/%/equiv.done: $(EQUIV_DIR)/%/equiv.sha
	rm -rf $(EQUIV_DIR)/$*/inputs $(EQUIV_DIR)/$*/report.json
	@mkdir -p $(EQUIV_DIR)/$*/inputs
	@test "$$(realpath $(EQUIV_DIR)/$*)" = "$(EQUIV_DIR)/$*" || { echo "$(EQUIV_DIR) is not a real absolute folder"; exit 1; }
	$(GATESYN) ref --top $(or $(EQUIV_TOP_$*),$*) $(addprefix --lib ,$(EQUIV_LIBERTY) $(EQUIV_LIBS_$*)) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES_$*)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$*/inputs/reference.findings -o $(EQUIV_DIR)/$*/inputs/reference.v \
	  $(EQUIV_FILES_$*) > $(EQUIV_DIR)/$*/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/$*/reference.log; exit 1; }
	KOTO_ODB=$(EQUIV_ODB_$*) KOTO_NETLIST=$(EQUIV_DIR)/$*/inputs/layout.v \
	  $(call layout_script,flow/common/write_netlist.tcl) > $(EQUIV_DIR)/$*/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$*/netlist.log; exit 1; }
	$(PYTHON) tools/remove_outputs.py --top $(or $(EQUIV_TOP_$*),$*) --port scan_out $(EQUIV_DIR)/$*/inputs/layout.v $(EQUIV_DIR)/$*/inputs/netlist.v
	cp -r $(BUILD)/$*/synth/stages $(EQUIV_DIR)/$*/inputs/stages
	$(if $(EQUIV_LIBS_$*),cp $(EQUIV_LIBS_$*) $(EQUIV_DIR)/$*/inputs)
	sed -e 's|@TOP@|$(or $(EQUIV_TOP_$*),$*)|' \
	    -e "s|@LIBERTY@|$(call equiv_join,$(patsubst %,'%',$(EQUIV_LIBERTY) $(addprefix inputs/,$(notdir $(EQUIV_LIBS_$*)))))|" \
	    -e 's|@CLOCKS@|$(EQUIV_CLOCKS_$*)|' -e 's|@RESETS@|$(EQUIV_RESETS_$*)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    tools/equiv_job.yaml > $(EQUIV_DIR)/$*/job.yaml
	cd $(EQUIV_DIR)/$* && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	  || { status=$$?; grep -h -e Verdict -e diagnosis run.log | cut -c1-400; echo "$*: exit $$status, not proved"; exit 1; }
	@grep -h Verdict $(EQUIV_DIR)/$*/run.log | cut -c1-160
	@grep -o '"wall_s":[0-9.]*' $(EQUIV_DIR)/$*/report.json | head -1
	@touch $@

# ------------------------------------------------------------
# Check of the check
# ------------------------------------------------------------
# The lane's proved job once more, with its first AND2 gate made an OR2.
# It passes only if the checker finds the difference, exit 1.
EQUIV_NEGATIVE = $(EQUIV_DIR)/koto_lane_negative

equiv-negative: $(EQUIV_DIR)/koto_lane/equiv.done
	rm -rf $(EQUIV_NEGATIVE)
	@mkdir -p $(EQUIV_NEGATIVE)
	cp -r $(EQUIV_DIR)/koto_lane/inputs $(EQUIV_DIR)/koto_lane/job.yaml $(EQUIV_NEGATIVE)
	sed -i '0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(EQUIV_NEGATIVE)/inputs/netlist.v
	diff $(EQUIV_DIR)/koto_lane/inputs/netlist.v $(EQUIV_NEGATIVE)/inputs/netlist.v > $(EQUIV_NEGATIVE)/change.diff; test $$? -eq 1
	@cat $(EQUIV_NEGATIVE)/change.diff
	cd $(EQUIV_NEGATIVE) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h Verdict $(EQUIV_NEGATIVE)/run.log | cut -c1-160; test $$status -eq 1
