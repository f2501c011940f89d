# ============================================================
# mutant_proofs.mk
# Equivalence proofs of mutants that no port sees
# ============================================================

.PHONY: mutant-proofs mutant-proofs-negative

# The checker wants a real folder with no symbolic link on its path
MUTANT_DIR     ?= $(shell mkdir -p $(BUILD) && realpath $(BUILD))/mutant_proofs
MUTANT_PATCHES := tb/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET  ?= 1800
MUTANT_LIBERTY  = $(foreach flavour,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))

# ------------------------------------------------------------
# Mutants and the unit each is proved on
# ------------------------------------------------------------
# Each patch in tb/mutants holds its argument above the change. A proof
# on the decoder alone covers every instance of it. Lane mutant 95 is
# left out: its argument needs the top's read latency, and the lane alone
# shows it at req_addr.
MUTANT_PROOFS        = lane_8 lane_90 top_26
MUTANT_UNIT_lane_8   = koto_lane
MUTANT_UNIT_lane_90  = koto_lane
MUTANT_UNIT_lane_95  = koto_lane
MUTANT_UNIT_lane_97  = koto_lane
MUTANT_UNIT_top_26   = koto_decoder

# eqcheck left the decoder's proof open after its budget, since the two
# offset registers differ in state and no pairing of registers holds. That
# one goes to yosys-abc's sequential proof instead (register correspondence,
# induction, then property directed reachability), on a miter of both
# designs from a start of zeros.
MUTANT_METHOD_lane_8  = eqcheck
MUTANT_METHOD_lane_90 = eqcheck
MUTANT_METHOD_lane_95 = eqcheck
MUTANT_METHOD_lane_97 = eqcheck
MUTANT_METHOD_top_26  = abc

MUTANT_FILES_koto_lane        = $(SYNTH_FILES_koto_lane)
MUTANT_CLOCKS_koto_lane       = core_clk, tx_clk, ret_clk, scan_clk
MUTANT_RESETS_koto_lane       = rst_n: 0, ret_rst_n: 0
MUTANT_CONSTANTS_koto_lane    = scan_en: 0, scan_mode: 0

MUTANT_FILES_koto_decoder     = rtl/common/koto_pkg.sv rtl/common/koto_clock_gate.sv \
                                rtl/lane/koto_restore.sv rtl/lane/koto_decoder.sv
MUTANT_CLOCK_koto_decoder     = clk
MUTANT_HELD_koto_decoder      = test_enable

mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(mutant)/proof.done)

# ------------------------------------------------------------
# Mutated copy
# ------------------------------------------------------------
# The patch is applied to a copy of rtl/ in the mutant's folder, and must
# change it.
define mutant_copy
	rm -rf $(MUTANT_DIR)/$(1)
	@mkdir -p $(MUTANT_DIR)/$(1)/inputs $(MUTANT_DIR)/$(1)/mutated
	cp -r rtl $(MUTANT_DIR)/$(1)/mutated/rtl
	patch -s -d $(MUTANT_DIR)/$(1)/mutated -p1 < $(MUTANT_PATCHES)/$(1).patch
	! diff -r -q rtl $(MUTANT_DIR)/$(1)/mutated/rtl > /dev/null
endef

# ------------------------------------------------------------
# Proof by eqcheck
# ------------------------------------------------------------
# The reference is the original RTL. The candidate is the mutated copy,
# synthesized with its stages kept as hints. Both lanes come out of the
# same reset, held for the interface's 16 cycles, in functional mode.
# Only exit 0 passes.
define mutant_eqcheck
	$(GATESYN) ref --top $(2) $(addprefix --lib ,$(MUTANT_LIBERTY)) \
	  --findings $(MUTANT_DIR)/$(1)/inputs/reference.findings -o $(MUTANT_DIR)/$(1)/inputs/reference.v \
	  $(MUTANT_FILES_$(2)) > $(MUTANT_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/reference.log; exit 1; }
	cd $(MUTANT_DIR)/$(1)/mutated && $(GATESYN) --top $(2) $(addprefix --lib ,$(MUTANT_LIBERTY)) \
	  --dont-use 'SDF*_ASAP7*' --effort 1 --threads $(MUTANT_THREADS) --stages ../inputs/stages \
	  -o ../inputs/netlist.v $(MUTANT_FILES_$(2)) > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	sed -e 's|@TOP@|$(2)|' \
	    -e "s|@LIBERTY@|$(call equiv_join,$(patsubst %,'%',$(MUTANT_LIBERTY)))|" \
	    -e 's|@CLOCKS@|$(MUTANT_CLOCKS_$(2))|' -e 's|@RESETS@|$(MUTANT_RESETS_$(2))|' \
	    -e 's|@CONSTANTS@|$(MUTANT_CONSTANTS_$(2))|' \
	    -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
	    tools/mutant_job.yaml > $(MUTANT_DIR)/$(1)/job.yaml
	cd $(MUTANT_DIR)/$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status
	@grep -h -e Verdict -e diagnosis $(MUTANT_DIR)/$(1)/run.log | cut -c1-300
endef

# ------------------------------------------------------------
# Proof by yosys-abc
# ------------------------------------------------------------
# tools/mutant_miter.py builds a miter of the original and the mutated
# unit in yosys, with every flop behind a clock gate turned into a flop with
# an enable, and yosys-abc proves that its output never rises. Only
# "Networks are equivalent" passes.
define mutant_abc
	cd $(MUTANT_DIR)/$(1) && MUTANT_TOP=$(2) MUTANT_CLOCK=$(MUTANT_CLOCK_$(2)) MUTANT_HELD=$(MUTANT_HELD_$(2)) \
	  MUTANT_CELLS=$(CURDIR)/tools/mutant_cells.v MUTANT_GOLDEN="$(addprefix $(CURDIR)/,$(MUTANT_FILES_$(2)))" \
	  MUTANT_MUTATED="$(addprefix $(MUTANT_DIR)/$(1)/mutated/,$(MUTANT_FILES_$(2)))" \
	  TMPDIR=/tmp yosys -q -l miter.log -y $(CURDIR)/tools/mutant_miter.py > miter.out 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/$(1)/miter.out; exit 1; }
	cd $(MUTANT_DIR)/$(1) && timeout $(MUTANT_BUDGET) yosys-abc -c "read_aiger miter.aig; print_stats; fold; \
	  dprove -v -T $(MUTANT_BUDGET)" > run.log 2>&1; \
	  if grep -q "^Networks are equivalent" run.log; then echo 0; elif grep -q "NOT EQUIVALENT" run.log; then echo 1; \
	  else echo 2; fi > status
	@grep -h -e "^Networks are" -e "^Property" $(MUTANT_DIR)/$(1)/run.log | cut -c1-200
endef

# ------------------------------------------------------------
# One mutant
# ------------------------------------------------------------
$(MUTANT_DIR)/%/proof.done: $(MUTANT_PATCHES)/%.patch tools/mutant_proofs.mk tools/mutant_job.yaml \
                            tools/mutant_miter.py tools/mutant_cells.v $(RTL_COMMON) $(RTL_LANE) FORCE
	$(call mutant_copy,$*)
	$(call mutant_$(MUTANT_METHOD_$*),$*,$(MUTANT_UNIT_$*))
	@test "$$(cat $(MUTANT_DIR)/$*/status)" = 0 || { echo "$*: exit $$(cat $(MUTANT_DIR)/$*/status), not proved"; exit 1; }
	@echo "$*: proved equivalent on $(MUTANT_UNIT_$*)"
	@touch $@

# ------------------------------------------------------------
# Check of the check
# ------------------------------------------------------------
# Mutant 97 changes the lane's read timing, so its proof must end with a
# difference, exit 1.
mutant-proofs-negative:
	$(call mutant_copy,lane_97)
	$(call mutant_eqcheck,lane_97,koto_lane)
	@test "$$(cat $(MUTANT_DIR)/lane_97/status)" = 1 || { echo "lane_97: exit $$(cat $(MUTANT_DIR)/lane_97/status), expected a difference"; exit 1; }
	@echo "lane_97: not equivalent, as expected"
