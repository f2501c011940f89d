# ============================================================
# targets.mk
# Summed IR drop, SLVT share and partition checks
# ============================================================

.PHONY: ir-sum vt-share partition-report targets-negative

IR_LANE      ?= $(BUILD)/signoff/koto_lane
IR_TOP       ?= $(BUILD)/signoff/koto_crd
IR_TOP_NAME  ?= koto_crd
IR_LANE_NAME ?= koto_lane
FINAL_LANE    = $(BUILD)/koto_lane/final/koto_lane.def
FINAL_TOP     = $(BUILD)/koto_crd/final/koto_crd.def
TARGET_LEFS   = $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LANE_LEF))

# ------------------------------------------------------------
# Checks on the built design
# ------------------------------------------------------------
# These read what the layout and sign-off runs left and build nothing.
ir-sum:
	$(PYTHON) scripts/ir_sum.py --lane $(IR_LANE) --top $(IR_TOP) --top-name $(IR_TOP_NAME) --lane-name $(IR_LANE_NAME)

vt-share:
	$(PYTHON) scripts/vt_share.py --top koto_crd=$(FINAL_TOP) --block koto_lane=$(FINAL_LANE) \
	  --macro fakeram_256x64 $(TARGET_LEFS)

partition-report:
	$(PYTHON) scripts/partition_report.py --top koto_crd=$(FINAL_TOP) --block koto_lane=$(FINAL_LANE) $(TARGET_LEFS)

# ------------------------------------------------------------
# Inputs for the negative cases
# ------------------------------------------------------------
NEGATIVE = $(BUILD)/targets/negative

# IR reports: $(call ir_report,LEVEL,STATUS,ITEMS variable), and the top's
# power of each instance
ir_item   = {"name": "drop/$(1)", "status": "pass", "text": "$(2) % (at most $(3)), 3.1 mV at cell (1.0, 2.0)"}
ir_report = {"name": "$(1)", "top": "$(1)", "verdict": "PARTIAL", "checks": {"ir": {"status": "$(2)", "items": [$($(3))]}}}

IR_LANE_GOOD  := $(call ir_item,VDD,0.45,1), $(call ir_item,VSS,0.48,1)
IR_TOP_GOOD   := $(call ir_item,VDD,1.40,2), $(call ir_item,VSS,1.49,2)
IR_LANE_OVER  := $(call ir_item,VDD,1.20,1), $(call ir_item,VSS,0.48,1)
IR_LANE_ONE   := $(call ir_item,VDD,0.45,1)
IR_LANE_BLANK := {"name": "drop/VDD", "status": "pass", "text": "no figure"}, $(call ir_item,VSS,0.48,1)

# Layouts of one row of 20 sites. The good lane holds three buffers (75%
# of the row) and a decap, filler and tap of SLVT, which must not count.
def_head = 'VERSION 5.8 ;' 'DESIGN $(1) ;' 'UNITS DISTANCE MICRONS 1000 ;' 'DIEAREA ( 0 0 ) ( $(2) $(2) ) ;' \
           'ROW row_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;' 'COMPONENTS $(3) ;'
def_cell = '- $(1) $(2) + PLACED ( 0 0 ) N ;'
def_tail = 'END COMPONENTS' 'END DESIGN'

DEF_LANE_GOOD   = $(call def_head,koto_lane,10000,6) $(call def_cell,b0,BUFx2_ASAP7_75t_R) \
                  $(call def_cell,b1,BUFx2_ASAP7_75t_R) $(call def_cell,b2,BUFx2_ASAP7_75t_L) \
                  $(call def_cell,d0,DECAPx1_ASAP7_75t_SL) $(call def_cell,f0,FILLER_ASAP7_75t_SL) \
                  $(call def_cell,t0,TAPCELL_ASAP7_75t_SL) $(def_tail)
DEF_LANE_SLVT   = $(call def_head,koto_lane,10000,4) $(call def_cell,b0,BUFx2_ASAP7_75t_R) \
                  $(call def_cell,b1,BUFx2_ASAP7_75t_R) $(call def_cell,b2,BUFx2_ASAP7_75t_SL) \
                  $(call def_cell,i0,INVx1_ASAP7_75t_SL) $(def_tail)
DEF_LANE_SHORT  = $(call def_head,koto_lane,10000,5) $(call def_cell,b0,BUFx2_ASAP7_75t_R) \
                  $(call def_cell,b1,BUFx2_ASAP7_75t_R) $(call def_cell,b2,BUFx2_ASAP7_75t_L) $(def_tail)
DEF_LANE_SPARSE = $(call def_head,koto_lane,10000,1) $(call def_cell,b0,BUFx2_ASAP7_75t_R) $(def_tail)

# Tops with two lanes of 10 um, 5 um or 12 um apart, one SRAM and
# four cells, one of them SLVT
def_top = $(call def_head,koto_crd,40000,7) '- u_lane0 koto_lane + FIXED ( 20000 0 ) N ;' \
          '- u_lane1 koto_lane + FIXED ( 20000 $(1) ) N ;' '- u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;' \
          $(call def_cell,b0,BUFx2_ASAP7_75t_R) $(call def_cell,b1,BUFx2_ASAP7_75t_R) \
          $(call def_cell,b2,BUFx2_ASAP7_75t_R) $(call def_cell,b3,BUFx2_ASAP7_75t_SL) $(def_tail)

$(NEGATIVE)/inputs.done: flow/targets.mk
	@rm -rf $(NEGATIVE) && mkdir -p $(NEGATIVE)/missing
	@for case in lane_good top_good top_unpowered lane_over lane_one lane_blank top_unjudged; do mkdir -p $(NEGATIVE)/$$case/power; done
	@echo '$(call ir_report,koto_lane,pass,IR_LANE_GOOD)'  > $(NEGATIVE)/lane_good/report.json
	@echo '$(call ir_report,koto_crd,pass,IR_TOP_GOOD)'    > $(NEGATIVE)/top_good/report.json
	@echo '$(call ir_report,koto_crd,pass,IR_TOP_GOOD)'    > $(NEGATIVE)/top_unpowered/report.json
	@printf '%s\t%s\t%s\n' instance cell total_w u_lane0 koto_lane 0.0104 u_lane1 koto_lane 0.0104 u_ram fakeram_256x64 0.0006 \
	  > $(NEGATIVE)/top_good/power/instances.tsv
	@printf '%s\t%s\t%s\n' instance cell total_w u_lane0 koto_lane 0.0104 u_lane1 koto_lane 0.0 u_ram fakeram_256x64 0.0006 \
	  > $(NEGATIVE)/top_unpowered/power/instances.tsv
	@echo '$(call ir_report,koto_lane,fail,IR_LANE_OVER)'  > $(NEGATIVE)/lane_over/report.json
	@echo '$(call ir_report,koto_lane,pass,IR_LANE_ONE)'   > $(NEGATIVE)/lane_one/report.json
	@echo '$(call ir_report,koto_lane,pass,IR_LANE_BLANK)' > $(NEGATIVE)/lane_blank/report.json
	@echo '{"name": "koto_crd", "top": "koto_crd", "verdict": "PARTIAL", "checks": {}}' > $(NEGATIVE)/top_unjudged/report.json
	@printf '%s\n' 'MACRO koto_lane' '  CLASS BLOCK ;' '  SIZE 10 BY 10 ;' 'END koto_lane' > $(NEGATIVE)/koto_lane.lef
	@printf '%s\n' $(DEF_LANE_GOOD)   > $(NEGATIVE)/lane_good.def
	@printf '%s\n' $(DEF_LANE_SLVT)   > $(NEGATIVE)/lane_slvt.def
	@printf '%s\n' $(DEF_LANE_SHORT)  > $(NEGATIVE)/lane_short.def
	@printf '%s\n' $(DEF_LANE_SPARSE) > $(NEGATIVE)/lane_sparse.def
	@printf '%s\n' $(call def_top,15000) > $(NEGATIVE)/top_good.def
	@printf '%s\n' $(call def_top,22000) > $(NEGATIVE)/top_wide.def
	@touch $@

# ------------------------------------------------------------
# Negative cases
# ------------------------------------------------------------
# Each good case must pass. Each bad case must fail, and with its own
# message, so that a crash or a wrong reason does not count as a catch.
NEGATIVE_LEFS  = $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(NEGATIVE)/koto_lane.lef)
VT_SHARE       = $(PYTHON) scripts/vt_share.py --macro fakeram_256x64 $(NEGATIVE_LEFS)
PARTITIONS     = $(PYTHON) scripts/partition_report.py $(NEGATIVE_LEFS)

# $(call must_pass,CASE,COMMAND) and $(call must_fail,CASE,MESSAGE,COMMAND)
define must_pass
	@$(2) > $(NEGATIVE)/$(1).log 2>&1 || { cat $(NEGATIVE)/$(1).log; echo "$(1): failed, and must pass"; exit 1; }
	@echo "$(1): passes"
endef

define must_fail
	@if $(3) > $(NEGATIVE)/$(1).log 2>&1; then cat $(NEGATIVE)/$(1).log; echo "$(1): passed, and must fail"; exit 1; fi
	@grep -q "$(2)" $(NEGATIVE)/$(1).log || { cat $(NEGATIVE)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): fails, $$(grep -m 1 "$(2)" $(NEGATIVE)/$(1).log)"
endef

targets-negative: $(NEGATIVE)/inputs.done
	$(call must_pass,ir_good,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_good --top $(NEGATIVE)/top_good)
	$(call must_fail,ir_missing_report,is missing,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/missing --top $(NEGATIVE)/top_good)
	$(call must_fail,ir_missing_rail,has no drop for VSS,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_one --top $(NEGATIVE)/top_good)
	$(call must_fail,ir_missing_figure,gives no drop,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_blank --top $(NEGATIVE)/top_good)
	$(call must_fail,ir_no_verdict,no verdict of the ir check,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_good --top $(NEGATIVE)/top_unjudged)
	$(call must_fail,ir_swapped,not of koto_crd,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_good --top $(NEGATIVE)/lane_good)
	$(call must_fail,ir_lane_unpowered,counts u_lane1 at 0 mW,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_good --top $(NEGATIVE)/top_unpowered)
	$(call must_fail,ir_over_share,over its share,$(PYTHON) scripts/ir_sum.py --lane $(NEGATIVE)/lane_over --top $(NEGATIVE)/top_good)
	$(call must_pass,vt_good,$(VT_SHARE) --top koto_crd=$(NEGATIVE)/top_good.def --block koto_lane=$(NEGATIVE)/lane_good.def)
	$(call must_fail,vt_over_share,MISS koto_lane SLVT share,$(VT_SHARE) --top koto_crd=$(NEGATIVE)/top_good.def --block koto_lane=$(NEGATIVE)/lane_slvt.def)
	$(call must_fail,vt_short_def,declares 5 components,$(VT_SHARE) --top koto_crd=$(NEGATIVE)/top_good.def --block koto_lane=$(NEGATIVE)/lane_short.def)
	$(call must_fail,vt_unknown_block,neither a block nor a macro,$(VT_SHARE) --top koto_crd=$(NEGATIVE)/top_good.def)
	$(call must_fail,vt_missing_def,is missing,$(VT_SHARE) --top koto_crd=$(NEGATIVE)/top_good.def --block koto_lane=$(NEGATIVE)/absent.def)
	$(call must_pass,partition_good,$(PARTITIONS) --top koto_crd=$(NEGATIVE)/top_good.def --block koto_lane=$(NEGATIVE)/lane_good.def)
	$(call must_fail,partition_wide_channel,MISS channel u_lane0 to u_lane1,$(PARTITIONS) --top koto_crd=$(NEGATIVE)/top_wide.def --block koto_lane=$(NEGATIVE)/lane_good.def)
	$(call must_fail,partition_sparse_lane,MISS koto_lane routed utilization,$(PARTITIONS) --top koto_crd=$(NEGATIVE)/top_good.def --block koto_lane=$(NEGATIVE)/lane_sparse.def)
	$(call must_fail,partition_missing_def,partition_report: FAIL,$(PARTITIONS) --top koto_crd=$(NEGATIVE)/absent.def --block koto_lane=$(NEGATIVE)/lane_good.def)
	@echo "targets-negative: every good case passes and every bad case fails"
