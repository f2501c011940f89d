# ============================================================
# metal.mk
# Release 1.4: the change in metal on release 1.3's base
# ============================================================

.PHONY: metal-source metal-bench

METAL          = $(BUILD)/koto_crd_metal
METAL_LANE     = $(BUILD)/koto_lane_metal
METAL_SRC      = $(METAL)/src
METAL_PATCHES  = $(SPARE_PATCHES) metal/rtl.patch metal/tb.patch

# ------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------
# Release 1.3's sources with the release's own patches, in order
metal-source: $(METAL)/source.done

$(METAL)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(METAL_PATCHES)

$(METAL)/source.done: $(METAL)/source.sha
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@touch $@

METAL_BENCH_RTL = $(METAL_SRC)/rtl/common/koto_pkg.sv \
                  $(filter-out %/koto_pkg.sv,$(sort $(wildcard $(METAL_SRC)/rtl/common/*.sv))) \
                  $(sort $(wildcard $(METAL_SRC)/rtl/lane/*.sv)) \
                  $(sort $(wildcard $(METAL_SRC)/rtl/top/*.sv)) \
                  sim/fakeram_256x64.v

# ------------------------------------------------------------
# Bench of the release on its RTL
# ------------------------------------------------------------
# Release 1.1's runs, with the credit run joined by the release's own credit wait runs
METAL_BENCH_RUNS ?= $(patsubst credits,credits_wait,$(ECO_BENCH_RUNS))

metal-bench: $(METAL)/source.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(METAL)/bench BENCH_RUNS="$(METAL_BENCH_RUNS)" \
	  BENCH_RTL="$(METAL_BENCH_RTL)" \
	  BENCH_SOURCES="$(addprefix $(METAL_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"

# ============================================================
# Lane of release 1.4
# ============================================================
.PHONY: metal-lane-synth metal-lane-eco metal-lane-final metal-lane-views

METAL_LANE_RUN   = $(call layout_results,koto_lane_metal)
METAL_LANE_ECO   = $(METAL_LANE)/eco
METAL_LANE_FINAL = $(METAL_LANE)/final
METAL_LANE_SDC   = $(METAL_LANE)/constraints/koto_lane.func.sdc
METAL_LANE_START = $(SPARE_LANE_RUN)/6_final.odb
METAL_BAND_UM    = 7
METAL_LANE_LEFS  = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)

# ------------------------------------------------------------
# Lane constraints
# ------------------------------------------------------------
# Release 1.3's constraints with the release's own lines, as one file for
# synthesis and the flow. Sign-off reads the three files.
$(METAL_LANE_SDC): constraints/koto_lane.func.sdc constraints/koto_lane_spare.func.sdc constraints/koto_lane_metal.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL_LANE)/constraints/koto_lane.shift.sdc: constraints/koto_lane.shift.sdc constraints/koto_lane_metal.shift.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

# ------------------------------------------------------------
# Lane synthesis
# ------------------------------------------------------------
# The release's RTL synthesized as release 1.3's was. Equivalence compares
# the changed layout with this netlist.
SYNTH_TOP_koto_lane_metal   = koto_lane
SYNTH_FILES_koto_lane_metal = $(addprefix $(METAL_SRC)/,$(SYNTH_FILES_koto_lane))
SYNTH_SDC_koto_lane_metal   = $(METAL_LANE_SDC)
SYNTH_WORDS_koto_lane_metal = $(SYNTH_WORDS_koto_lane)

metal-lane-synth: $(METAL_LANE)/synth.done

$(METAL_LANE)/synth.sha: $(METAL)/source.done $(METAL_LANE_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_lane_metal) $(METAL_LANE_SDC) tools/synth.tcl \
	  'text:$(SYNTH_WORDS_koto_lane_metal)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Lane change in metal
# ------------------------------------------------------------
# $(call metal_eco,LEVEL,ECO SCRIPT,START,FOLDER,LEFS,RESULTS,SDC,LAYERS,MORE VARIABLES,FLOORPLAN)
# The script rewires spares on the routed start and lists the changed
# nets, which a session of their own routes with every other wire held.
# Their wiring then goes into the patched DEF, which becomes the route
# stage's database of the release's flow variant. The floorplan's files
# are release 1.3's, and its spare plan gives the reach that the spares
# left over must keep.
define metal_eco
	@rm -rf $(4) $(BUILD)/$(1)/floorplan && mkdir -p $(4) $(6)
	cp -r $(10) $(BUILD)/$(1)/floorplan
	KOTO_START=$(3) KOTO_OUT=$(4) KOTO_BAND_UM=$(METAL_BAND_UM) $(9) \
	  KOTO_SPARE_REACH_UM=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["reach_um"])' \
	  $(10)/spare_plan.json) \
	  $(call layout_script,$(2)) > $(4)/eco.log 2>&1 || { tail -30 $(4)/eco.log; exit 1; }
	@grep -h "^metal_eco:" $(4)/eco.log
	KOTO_DEF=$(4)/patched.def KOTO_CHANGED=$(4)/changed_nets.txt KOTO_BAND=$(4)/band.txt KOTO_OUT=$(4) \
	  KOTO_LEFS="$(5)" $(8) \
	  $(call layout_script,flow/common/held_route.tcl) > $(4)/held_route.log 2>&1 || { tail -30 $(4)/held_route.log; exit 1; }
	@grep -h "^held_route:" $(4)/held_route.log
	grep -q "^held_route: 0 router DRC violations" $(4)/held_route.log
	$(PYTHON) scripts/splice_def.py --base $(4)/patched.def --routed $(4)/held.def --changed $(4)/changed_nets.txt \
	  --band-x0 $$(cut -d' ' -f1 $(4)/band.txt) --out $(4)/spliced.def
	KOTO_DEF=$(4)/spliced.def KOTO_LEFS="$(5)" KOTO_RESULT=$(6)/5_route.odb \
	  $(call layout_script,flow/common/def_to_db.tcl) > $(4)/def_to_db.log 2>&1 || { tail -30 $(4)/def_to_db.log; exit 1; }
	cp $(7) $(6)/5_route.sdc
endef

METAL_LANE_LAYERS = MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M6

metal-lane-eco: $(METAL_LANE)/eco.done

$(METAL_LANE)/eco.sha: $(SPARE_LANE)/final.done $(METAL_LANE_SDC) FORCE
	@$(STAMP) $@ $(METAL_LANE_START) $(METAL_LANE_SDC) flow/koto_lane_metal/eco.tcl flow/common/metal_eco.tcl \
	  flow/common/held_route.tcl flow/common/def_to_db.tcl scripts/splice_def.py 'text:$(METAL_BAND_UM)' \
	  'text:$(LAYOUT_VERSION)' 'text:clear inverters 0'

$(METAL_LANE)/eco.done: $(METAL_LANE)/eco.sha
	$(call metal_eco,koto_lane_metal,flow/koto_lane_metal/eco.tcl,$(METAL_LANE_START),$(METAL_LANE_ECO),\
	  $(METAL_LANE_LEFS),$(METAL_LANE_RUN),$(METAL_LANE_SDC),$(METAL_LANE_LAYERS),KOTO_CLEAR_INVERTERS=0,$(SPARE_LANE)/floorplan)
	@touch $@

# ------------------------------------------------------------
# Lane final layout and views
# ------------------------------------------------------------
metal-lane-final: $(METAL_LANE)/final.done

$(METAL_LANE)/final.sha: $(METAL_LANE)/eco.done FORCE
	@$(STAMP) $@ $(METAL_LANE_RUN)/5_route.odb $(METAL_LANE_SDC) flow/koto_lane/launch_window.tcl scripts/check_floorplan.py \
	  'text:$(LAYOUT_VERSION)'

$(METAL_LANE)/final.done: $(METAL_LANE)/final.sha
	@rm -f $(METAL_LANE_RUN)/6_*
	$(call layout,koto_lane_metal,do-finish do-gds) > $(METAL_LANE)/final.log 2>&1 \
	  || { tail -30 $(METAL_LANE)/final.log; exit 1; }
	@rm -rf $(METAL_LANE_FINAL) && mkdir -p $(METAL_LANE_FINAL)
	cp $(METAL_LANE_RUN)/6_final.def  $(METAL_LANE_FINAL)/koto_lane.def
	cp $(METAL_LANE_RUN)/6_final.gds  $(METAL_LANE_FINAL)/koto_lane.gds
	cp $(METAL_LANE_RUN)/6_final.v    $(METAL_LANE_FINAL)/koto_lane.v
	cp $(METAL_LANE_RUN)/6_final.spef $(METAL_LANE_FINAL)/koto_lane.spef
	cp $(METAL_LANE_RUN)/6_final.sdc  $(METAL_LANE_FINAL)/koto_lane.sdc
	for corner in slow fast; do \
	  KOTO_ODB=$(METAL_LANE_RUN)/6_final.odb KOTO_SDC=$(METAL_LANE_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(METAL_LANE_FINAL) \
	  KOTO_SPEF=$(METAL_LANE_RUN)/6_final.spef $(call layout_script,flow/koto_lane/launch_window.tcl) \
	  > $(METAL_LANE_FINAL)/window_$$corner.log 2>&1 || { tail -30 $(METAL_LANE_FINAL)/window_$$corner.log; exit 1; }; \
	done
	@paste $(METAL_LANE_FINAL)/clocks_slow.txt $(METAL_LANE_FINAL)/clocks_fast.txt | awk '{ printf "%-24s %8s %8s\n", $$1, $$2, $$4 }'
	$(PYTHON) scripts/check_floorplan.py --level koto_lane --stage final --def $(METAL_LANE_FINAL)/koto_lane.def \
	  --config flow/koto_lane/config.mk --die $(SPARE_LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))
	$(PYTHON) scripts/compare_nets.py --start $(SPARE_LANE_FINAL)/koto_lane.def --final $(METAL_LANE_FINAL)/koto_lane.def \
	  --changed $(METAL_LANE_ECO)/changed_nets.txt --json $(METAL_LANE_FINAL)/compare_nets.json
	@touch $@

# Written as release 1.3's are, one corner a session
metal-lane-views: $(METAL_LANE)/views.done

$(METAL_LANE)/views.sha: $(METAL_LANE)/final.done FORCE
	@$(STAMP) $@ $(METAL_LANE_RUN)/6_final.odb $(METAL_LANE_RUN)/6_final.spef $(METAL_LANE_SDC) flow/koto_lane/views.sdc \
	  flow/common/abstract.tcl flow/common/libraries.tcl 'text:$(LAYOUT_VERSION)'

$(METAL_LANE)/views.done: $(METAL_LANE)/views.sha
	@mkdir -p $(METAL_LANE_FINAL)
	$(call lane_views_sdc,$(METAL_LANE_FINAL),$(METAL_LANE_SDC))
	$(call lane_views,$(METAL_LANE_RUN)/6_final.odb,$(METAL_LANE_FINAL),KOTO_SPEF=$(METAL_LANE_RUN)/6_final.spef)
	@touch $@

# ============================================================
# Top level of release 1.4
# ============================================================
.PHONY: metal-synth metal-eco metal-final

METAL_RUN      = $(call layout_results,koto_crd_metal)
METAL_ECO      = $(METAL)/eco
METAL_FINAL    = $(METAL)/final
METAL_SDC      = $(METAL)/constraints/koto_crd.func.sdc
METAL_START    = $(SPARE_ECO_RUN)/6_final.odb
METAL_LANE_LEF = $(METAL_LANE_FINAL)/koto_lane.lef
METAL_LEFS     = $(METAL_LANE_LEFS) $(RAM_LEF) $(METAL_LANE_LEF)
METAL_LAYERS   = MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# Release 1.3's functional constraints, as one file for synthesis and the
# flow. Sign-off reads the two files.
$(METAL_SDC): constraints/koto_crd.func.sdc constraints/koto_crd_lp.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METAL)/constraints/koto_crd.shift.sdc: constraints/koto_crd.shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# The top's script and words on the release's RTL and lane views.
# Equivalence compares the changed layout with this netlist.
SYNTH_TOP_koto_crd_metal   = koto_crd
SYNTH_FILES_koto_crd_metal = $(addprefix $(METAL_SRC)/,$(SYNTH_FILES_koto_crd))
SYNTH_SDC_koto_crd_metal   = $(METAL_SDC)
SYNTH_WORDS_koto_crd_metal = $(subst $(LANE_VIEWS_TOP)/,$(METAL_LANE_FINAL)/,$(SYNTH_WORDS_koto_crd))

metal-synth: $(METAL)/synth.done

$(METAL)/synth.sha: $(METAL)/source.done $(METAL_LANE)/views.done $(METAL_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_crd_metal) $(SYNTH_SDC_koto_crd_metal) tools/synth.tcl \
	  $(METAL_LANE_FINAL)/koto_lane_slow.lib $(METAL_LANE_LEF) 'text:$(SYNTH_WORDS_koto_crd_metal)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Change in metal
# ------------------------------------------------------------
metal-eco: $(METAL)/eco.done

$(METAL)/eco.sha: $(SPARE)/final.done $(METAL_LANE)/views.done $(METAL_SDC) FORCE
	@$(STAMP) $@ $(METAL_START) $(METAL_LANE_LEF) $(METAL_SDC) flow/koto_crd_metal/eco.tcl flow/common/metal_eco.tcl \
	  flow/common/held_route.tcl flow/common/def_to_db.tcl scripts/splice_def.py 'text:$(METAL_BAND_UM)' \
	  'text:$(LAYOUT_VERSION)' 'text:clear tail 3'

$(METAL)/eco.done: $(METAL)/eco.sha
	$(call metal_eco,koto_crd_metal,flow/koto_crd_metal/eco.tcl,$(METAL_START),$(METAL_ECO),\
	  $(METAL_LEFS),$(METAL_RUN),$(METAL_SDC),$(METAL_LAYERS),KOTO_CLEAR_TAIL=3,$(SPARE)/floorplan)
	@touch $@

# ------------------------------------------------------------
# Final layout, GDS and netlist
# ------------------------------------------------------------
metal-final: $(METAL)/final.done

$(METAL)/final.sha: $(METAL)/eco.done FORCE
	@$(STAMP) $@ $(METAL_RUN)/5_route.odb $(METAL_LANE_FINAL)/koto_lane.gds flow/koto_crd/clock_report.tcl \
	  scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(METAL)/final.done: $(METAL)/final.sha
	@rm -f $(METAL_RUN)/6_*
	$(call layout,koto_crd_metal,do-finish do-gds) > $(METAL)/final.log 2>&1 || { tail -30 $(METAL)/final.log; exit 1; }
	@rm -rf $(METAL_FINAL) && mkdir -p $(METAL_FINAL)
	cp $(METAL_RUN)/6_final.odb  $(METAL_FINAL)/koto_crd.odb
	cp $(METAL_RUN)/6_final.def  $(METAL_FINAL)/koto_crd.def
	cp $(METAL_RUN)/6_final.gds  $(METAL_FINAL)/koto_crd.gds
	cp $(METAL_RUN)/6_final.v    $(METAL_FINAL)/koto_crd.v
	cp $(METAL_RUN)/6_final.spef $(METAL_FINAL)/koto_crd.spef
	for corner in slow fast; do \
	  KOTO_ODB=$(METAL_RUN)/6_final.odb KOTO_SDC=$(METAL_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(METAL_FINAL) \
	  KOTO_LANE_VIEWS=$(METAL_LANE_FINAL) KOTO_SPEF=$(METAL_RUN)/6_final.spef \
	  $(call layout_script,flow/koto_crd/clock_report.tcl) > $(METAL_FINAL)/clocks_$$corner.log 2>&1 \
	  || { tail -30 $(METAL_FINAL)/clocks_$$corner.log; exit 1; }; \
	done
	@paste $(METAL_FINAL)/clocks_slow.txt $(METAL_FINAL)/clocks_fast.txt | awk '{ printf "%-28s %8s %8s\n", $$1, $$2, $$4 }'
	$(PYTHON) scripts/check_floorplan.py --level koto_crd --stage final --def $(METAL_FINAL)/koto_crd.def \
	  --config flow/koto_crd/config.mk --die $(SPARE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(METAL_LANE_LEF))
	$(PYTHON) scripts/compare_nets.py --start $(SPARE_FINAL)/koto_crd.def --final $(METAL_FINAL)/koto_crd.def \
	  --changed $(METAL_ECO)/changed_nets.txt --json $(METAL_FINAL)/compare_nets.json
	@touch $@
