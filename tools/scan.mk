# ============================================================
# scan.mk
# Scan shift simulation of the routed netlists
# ============================================================

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-negative

SCAN_DIR       := $(BUILD)/scan
SCAN_BENCH     := tb/scan/koto_scan_tb.sv
SCAN_TRACE     := scripts/scan_chains.py
SCAN_SRAM      := sim/fakeram_256x64.v

SCAN_LANE_NETLIST := $(BUILD)/koto_lane/final/koto_lane.v
SCAN_TOP_NETLIST  := $(BUILD)/koto_crd/final/koto_crd.v
SCAN_LANE_KEEP    := $(BUILD)/koto_lane/floorplan/scan_keep.tcl
SCAN_TOP_KEEP     := $(BUILD)/koto_crd/floorplan/scan_keep.tcl

# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------
# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so each gets a run-time copy of the RVT model under its own
# name. The shared UDPs and their guard macros are renamed as well, or the
# second file's UDPs are skipped.
SCAN_KIT       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_NAMES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SCAN_CELLS     := $(foreach name,$(SCAN_KIT_NAMES),$(SCAN_KIT)/asap7sc7p5t_$(name).v) \
                  $(foreach flavour,L SL,$(foreach name,$(SCAN_KIT_NAMES),$(SCAN_DIR)/cells/asap7sc7p5t_$(name)_$(flavour).v))

define scan_flavour_rule
$(SCAN_DIR)/cells/%_$(1).v: $(SCAN_KIT)/%.v
	@mkdir -p $$(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' -e 's/altos_/altos_$(1)_/g' $$< > $$@.part
	grep -q '_ASAP7_75t_$(1) ' $$@.part
	mv $$@.part $$@
endef
$(foreach flavour,L SL,$(eval $(call scan_flavour_rule,$(flavour))))

# ------------------------------------------------------------
# One level: trace, then shift
# ------------------------------------------------------------
# $(call scan_shift,NAME,TOP,NETLISTS,MODELS,KEEPS,DEFINES) traces the
# chains of TOP into $(SCAN_DIR)/NAME and shifts a pattern through them.
# The shift runs whenever every chain traces, and the step fails if the
# trace found a fault, the simulator failed or the bench did not pass.
define scan_shift
	@mkdir -p $(SCAN_DIR)/$(1)
	@start=$$(date +%s); \
	$(PYTHON) $(SCAN_TRACE) --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --cells ,$(SCAN_CELLS) $(4)) \
	  $(addprefix --keep ,$(5)) --header $(SCAN_DIR)/$(1)/scan_chains.svh \
	  --report $(SCAN_DIR)/$(1)/chains.txt --listing $(SCAN_DIR)/$(1)/chains.list \
	  > $(SCAN_DIR)/$(1)/trace.log 2>&1; traced=$$?; \
	grep -h "FAIL" $(SCAN_DIR)/$(1)/trace.log; \
	if [ ! -f $(SCAN_DIR)/$(1)/scan_chains.svh ]; then \
	  echo "$(1): chains do not trace, see $(SCAN_DIR)/$(1)/trace.log"; exit 1; fi; \
	echo "$(1): chains traced in $$(( $$(date +%s) - start )) s"; \
	printf "%s\n" --timescale 1ns/1ps -nospecify +incdir+$(SCAN_DIR)/$(1) $(6) \
	  $(SCAN_CELLS) $(4) $(3) $(SCAN_BENCH) > $(SCAN_DIR)/$(1)/bench.f; \
	start=$$(date +%s); \
	$(call four_state_sim,$(SCAN_DIR)/$(1)/bench.f,koto_scan_tb,) > $(SCAN_DIR)/$(1)/shift.log 2>&1; simulated=$$?; \
	grep -h "^SCAN " $(SCAN_DIR)/$(1)/shift.log; \
	echo "$(1): shift simulated in $$(( $$(date +%s) - start )) s, exit $$simulated"; \
	test $$traced -eq 0 && test $$simulated -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/$(1)/shift.log \
	  && ! grep -q "SCAN FAIL" $(SCAN_DIR)/$(1)/shift.log
endef

# ------------------------------------------------------------
# Lane and top
# ------------------------------------------------------------
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SCAN_CELLS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_KEEP)
	$(call scan_shift,koto_lane,koto_lane,$(SCAN_LANE_NETLIST),,koto_lane=$(SCAN_LANE_KEEP),)

# The lanes inside the top are the lane's own routed netlist
scan-shift-top: $(SCAN_CELLS) $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_TOP_KEEP) $(SCAN_LANE_KEEP)
	$(call scan_shift,koto_crd,koto_crd,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST),$(SCAN_SRAM), \
	  koto_crd=$(SCAN_TOP_KEEP) koto_lane=$(SCAN_LANE_KEEP),+define+KOTO_SCAN_TOP)

# ------------------------------------------------------------
# Negative case: one scan input moved
# ------------------------------------------------------------
# The middle flop of the lane's chain 0 takes its scan input from
# scan_in[1] in a copy of the lane netlist. The trace must find the chains
# of the good netlist and refuse the copy's, and the bench, given the good
# netlist's chains, must fail on the copy. Faults of flop membership in the
# good netlist are left to scan-shift-lane.
SCAN_BROKEN := $(SCAN_DIR)/negative/koto_lane.v

scan-shift-negative: $(SCAN_CELLS) $(SCAN_LANE_NETLIST) $(SCAN_LANE_KEEP)
	@mkdir -p $(SCAN_DIR)/negative
	@$(PYTHON) $(SCAN_TRACE) --top koto_lane --netlist $(SCAN_LANE_NETLIST) $(addprefix --cells ,$(SCAN_CELLS)) \
	  --keep koto_lane=$(SCAN_LANE_KEEP) --header $(SCAN_DIR)/negative/scan_chains.svh \
	  --report $(SCAN_DIR)/negative/chains.txt --listing $(SCAN_DIR)/negative/chains.list \
	  > $(SCAN_DIR)/negative/good_trace.log 2>&1 || true
	@test -f $(SCAN_DIR)/negative/scan_chains.svh \
	  || { echo "scan-shift-negative: the good netlist does not trace"; tail -5 $(SCAN_DIR)/negative/good_trace.log; exit 1; }
	@flop=$$(awk -F'\t' '$$1 == "scan_in[0]" { name[count++] = $$3 } END { if (count) print name[int(count / 2)] }' \
	  $(SCAN_DIR)/negative/chains.list); \
	test -n "$$flop" || { echo "scan-shift-negative: chain 0 has no flops"; exit 1; }; \
	echo "scan-shift-negative: $$flop takes scan_in[1]"; \
	awk -v flop="$$flop" '($$2 == flop || $$2 == "\\" flop) { inside = 1 } \
	  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_in[1])"); inside = 0 } { print }' \
	  $(SCAN_LANE_NETLIST) > $(SCAN_BROKEN); \
	test "$$(diff $(SCAN_LANE_NETLIST) $(SCAN_BROKEN) | grep -c '^>')" -eq 1 \
	  || { echo "scan-shift-negative: the copy does not differ in exactly one line"; exit 1; }
	@if $(PYTHON) $(SCAN_TRACE) --top koto_lane --netlist $(SCAN_BROKEN) $(addprefix --cells ,$(SCAN_CELLS)) \
	  --keep koto_lane=$(SCAN_LANE_KEEP) --header $(SCAN_DIR)/negative/broken.svh \
	  --report $(SCAN_DIR)/negative/broken.txt > $(SCAN_DIR)/negative/broken_trace.log 2>&1 \
	  || test -f $(SCAN_DIR)/negative/broken.svh; then \
	  echo "scan-shift-negative: FAIL, the trace accepts the broken chain"; exit 1; fi; \
	grep -h "FAIL" $(SCAN_DIR)/negative/broken_trace.log
	@printf "%s\n" --timescale 1ns/1ps -nospecify +incdir+$(SCAN_DIR)/negative \
	  $(SCAN_CELLS) $(SCAN_BROKEN) $(SCAN_BENCH) > $(SCAN_DIR)/negative/bench.f
	@if $(call four_state_sim,$(SCAN_DIR)/negative/bench.f,koto_scan_tb,) > $(SCAN_DIR)/negative/shift.log 2>&1; then \
	  echo "scan-shift-negative: FAIL, the bench passes the broken chain"; exit 1; fi; \
	grep -h "^SCAN " $(SCAN_DIR)/negative/shift.log; \
	grep -q "^SCAN koto_lane chain  0 .* FAIL" $(SCAN_DIR)/negative/shift.log \
	  || { echo "scan-shift-negative: the bench failed, but not on chain 0"; exit 1; }; \
	! grep -q "^SCAN PASS" $(SCAN_DIR)/negative/shift.log
	@echo "scan-shift-negative: pass, the trace and the bench both fail on the broken chain"
