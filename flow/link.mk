# ============================================================
# link.mk
# Release 1.5: the credit link's ret reset and reload
# ============================================================

.PHONY: link-source link-bench link-bench-n4

LINK          = $(BUILD)/koto_crd_link
LINK_LANE     = $(BUILD)/koto_lane_link
LINK_SRC      = $(LINK)/src
LINK_PATCHES  = $(METAL_PATCHES) $(wildcard link/rtl.patch link/tb.patch)

# ------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------
# Release 1.4's sources with the release's own patches, in order
link-source: $(LINK)/source.done

$(LINK)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(LINK_PATCHES)

$(LINK)/source.done: $(LINK)/source.sha
	@rm -rf $(LINK_SRC) && mkdir -p $(LINK_SRC)
	cp -r rtl tb $(LINK_SRC)/
	for patch in $(LINK_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(LINK_SRC) < $$patch || exit 1; \
	done
	@touch $@

LINK_BENCH_RTL = $(LINK_SRC)/rtl/common/koto_pkg.sv \
                 $(filter-out %/koto_pkg.sv,$(sort $(wildcard $(LINK_SRC)/rtl/common/*.sv))) \
                 $(sort $(wildcard $(LINK_SRC)/rtl/lane/*.sv)) \
                 $(sort $(wildcard $(LINK_SRC)/rtl/top/*.sv)) \
                 sim/fakeram_256x64.v

# ------------------------------------------------------------
# Bench of the release on its RTL
# ------------------------------------------------------------
# Release 1.4's runs, with the ret reset and credit runs joined by the
# release's own cases
LINK_BENCH_RUNS ?= $(patsubst reset_ret,reset_ret_link,$(patsubst credits_wait,credits_link,$(METAL_BENCH_RUNS)))

link-bench: $(LINK)/source.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LINK)/bench BENCH_RUNS="$(LINK_BENCH_RUNS)" \
	  BENCH_RTL="$(LINK_BENCH_RTL)" \
	  BENCH_SOURCES="$(addprefix $(LINK_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"

# ------------------------------------------------------------
# Bench of the release at four decoders a lane
# ------------------------------------------------------------
# The lanes take NUM_DECODERS from the package, so a copy of the release's
# package with 4 is compiled in its place.
LINK_N4_DIR         = $(LINK)/bench/n4
LINK_N4_PKG         = $(LINK_N4_DIR)/koto_pkg.sv
LINK_BENCH_N4_RUNS ?= decode malformed reset_ret_link credits_link latency workload

$(LINK_N4_PKG): $(LINK)/source.done
	@mkdir -p $(LINK_N4_DIR)
	sed 's/NUM_DECODERS = 8;/NUM_DECODERS = 4;/' $(LINK_SRC)/rtl/common/koto_pkg.sv > $@
	grep -q "NUM_DECODERS = 4;" $@

$(LINK_N4_DIR)/verilator/$(BENCH_TOP): $(LINK_N4_PKG)
	$(call verilate,$(LINK_N4_DIR)/verilator,$(LINK_N4_PKG) $(filter-out %/koto_pkg.sv,$(LINK_BENCH_RTL)) \
	  $(BENCH_CELLS) $(addprefix $(LINK_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv))

link-bench-n4: $(LINK_N4_DIR)/verilator/$(BENCH_TOP) $(BENCH_CASES)
	$(call run_bench,$(LINK_N4_DIR),$(LINK_N4_DIR)/verilator/$(BENCH_TOP),$(LINK_BENCH_N4_RUNS))

# ============================================================
# Lane of release 1.5
# ============================================================
# Laid out anew by release 1.3's lane flow, spare clusters and launch
# cells included, on the release's RTL and release 1.4's constraints.
.PHONY: link-lane-synth link-lane-floorplan link-lane-place link-lane-cts link-lane-route link-lane-final \
        link-lane-views

LINK_LANE_RUN    = $(call layout_results,koto_lane_link)
LINK_LANE_CONFIG = flow/koto_lane_link/config.mk
LINK_LANE_SDC    = $(LINK_LANE)/constraints/koto_lane.func.sdc
LINK_LANE_FINAL  = $(LINK_LANE)/final

# ------------------------------------------------------------
# Lane constraints
# ------------------------------------------------------------
$(LINK_LANE_SDC): constraints/koto_lane.func.sdc constraints/koto_lane_spare.func.sdc constraints/koto_lane_metal.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LINK_LANE)/constraints/koto_lane.shift.sdc: constraints/koto_lane.shift.sdc constraints/koto_lane_metal.shift.sdc \
                                             constraints/koto_lane_link.shift.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ------------------------------------------------------------
# Lane synthesis
# ------------------------------------------------------------
SYNTH_TOP_koto_lane_link   = koto_lane
SYNTH_FILES_koto_lane_link = $(addprefix $(LINK_SRC)/,$(SYNTH_FILES_koto_lane))
SYNTH_SDC_koto_lane_link   = $(LINK_LANE_SDC)
SYNTH_WORDS_koto_lane_link = $(SYNTH_WORDS_koto_lane)

link-lane-synth: $(LINK_LANE)/synth.done

$(LINK_LANE)/synth.sha: $(LINK)/source.done $(LINK_LANE_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_lane_link) $(LINK_LANE_SDC) tools/synth.tcl \
	  'text:$(SYNTH_WORDS_koto_lane_link)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Lane floorplan
# ------------------------------------------------------------
# Release 1.0's die and core and pins, as release 1.3's lane
link-lane-floorplan: $(LINK_LANE)/floorplan.done

$(LINK_LANE)/floorplan.sha: $(LINK_LANE)/synth.done $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(LINK_LANE)/synth/koto_lane.v $(LINK_LANE_SDC) $(LANE)/floorplan/die.mk $(LANE_FLOORPLAN_INPUTS) \
	  $(SPARE_LANE_CONFIG) $(LINK_LANE_CONFIG) 'text:$(LAYOUT_VERSION)'

$(LINK_LANE)/floorplan.done: $(LINK_LANE)/floorplan.sha
	$(PYTHON) flow/koto_lane/floorplan.py --netlist $(LINK_LANE)/synth/koto_lane.v $(addprefix --lef ,$(CELL_LEFS)) \
	  --frame $(LANE)/floorplan/die.mk --out $(LINK_LANE)/floorplan
	@mkdir -p $(LINK_LANE_RUN)
	cp $(LINK_LANE)/synth/koto_lane.v $(LINK_LANE_RUN)/1_2_yosys.v
	cp $(LINK_LANE_SDC) $(LINK_LANE_RUN)/1_2_yosys.sdc
	$(call layout,koto_lane_link,do-1_synth do-floorplan) > $(LINK_LANE)/floorplan.log 2>&1 \
	  || { tail -30 $(LINK_LANE)/floorplan.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Lane placement with the spare clusters
# ------------------------------------------------------------
LINK_LANE_REPORTS = $(LINK_LANE)/reports/place

PLACE_REPORT_koto_lane_link = \
  KOTO_ODB=$(LINK_LANE_RUN)/3_place.odb KOTO_SDC=$(LINK_LANE_SDC) KOTO_OUT=$(LINK_LANE_REPORTS) \
  KOTO_MIN_LAYER=M2 KOTO_MAX_LAYER=M6 KOTO_WINDOW_PORTS='out_*' \
  $(call layout_script,flow/common/place_report.tcl) > $(LINK_LANE)/place_report.log 2>&1 \
  || { tail -30 $(LINK_LANE)/place_report.log; exit 1; }; \
  KOTO_DEF=$(LINK_LANE_REPORTS)/koto_lane.def KOTO_IMAGE=$(LINK_LANE_REPORTS)/koto_lane.png \
  $(call picture_script,flow/common/picture.tcl) > $(LINK_LANE)/picture.log 2>&1 \
  || { tail -30 $(LINK_LANE)/picture.log; exit 1; }; \
  $(PYTHON) scripts/check_floorplan.py --level koto_lane --def $(LINK_LANE_REPORTS)/koto_lane.def \
    --config flow/koto_lane/config.mk --die $(LINK_LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))

link-lane-place: $(LINK_LANE)/place.done

$(LINK_LANE)/place.sha: $(LINK_LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(LINK_LANE_RUN)/2_floorplan.odb flow/koto_lane/config.mk $(SPARE_LANE_CONFIG) $(LINK_LANE_CONFIG) \
	  flow/common/scan_stitch.tcl flow/koto_lane_spare/post_global_place.tcl flow/koto_lane_spare/spares.tcl \
	  flow/common/spare_cells.tcl flow/common/place_report.tcl flow/common/libraries.tcl flow/common/picture.tcl \
	  scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

# ------------------------------------------------------------
# Lane clock tree
# ------------------------------------------------------------
# $(call link_lane_window,ODB,OUT,more variables)
define link_lane_window
	for corner in slow fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(LINK_LANE_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(2) $(3) \
	  $(call layout_script,flow/koto_lane/launch_window.tcl) > $(2)/window_$$corner.log 2>&1 \
	  || { tail -30 $(2)/window_$$corner.log; exit 1; }; \
	done
	@paste $(2)/clocks_slow.txt $(2)/clocks_fast.txt | awk '{ printf "%-24s %8s %8s\n", $$1, $$2, $$4 }'
endef

link-lane-cts: $(LINK_LANE)/cts.done

$(LINK_LANE)/cts.sha: $(LINK_LANE)/place.done $(LINK_LANE)/constraints/koto_lane.shift.sdc FORCE
	@$(STAMP) $@ $(LINK_LANE_RUN)/3_place.odb $(LINK_LANE_SDC) $(LINK_LANE)/constraints/koto_lane.shift.sdc \
	  flow/koto_lane/pre_cts.tcl flow/koto_lane/config.mk $(SPARE_LANE_CONFIG) $(LINK_LANE_CONFIG) \
	  flow/koto_lane/post_cts.tcl flow/koto_lane_link/post_cts.tcl flow/koto_lane/launch_group.tcl \
	  flow/koto_lane/port_buffers.tcl flow/koto_lane/scan_clock.tcl flow/koto_lane/launch_window.tcl 'text:$(LAYOUT_VERSION)'

$(LINK_LANE)/cts.done: $(LINK_LANE)/cts.sha
	$(call layout,koto_lane_link,do-cts) > $(LINK_LANE)/cts.log 2>&1 || { tail -30 $(LINK_LANE)/cts.log; exit 1; }
	@mkdir -p $(LINK_LANE)/reports/cts
	$(call link_lane_window,$(LINK_LANE_RUN)/4_cts.odb,$(LINK_LANE)/reports/cts)
	@touch $@

# ------------------------------------------------------------
# Lane routing and final layout
# ------------------------------------------------------------
link-lane-route: $(LINK_LANE)/route.done

$(LINK_LANE)/route.sha: $(LINK_LANE)/cts.done FORCE
	@$(STAMP) $@ $(LINK_LANE_RUN)/4_cts.odb 'text:$(LAYOUT_VERSION)'

$(LINK_LANE)/route.done: $(LINK_LANE)/route.sha
	$(call layout,koto_lane_link,do-route) > $(LINK_LANE)/route.log 2>&1 || { tail -30 $(LINK_LANE)/route.log; exit 1; }
	@touch $@

link-lane-final: $(LINK_LANE)/final.done

$(LINK_LANE)/final.sha: $(LINK_LANE)/route.done FORCE
	@$(STAMP) $@ $(LINK_LANE_RUN)/5_route.odb flow/koto_lane/launch_window.tcl scripts/check_floorplan.py \
	  'text:$(LAYOUT_VERSION)'

$(LINK_LANE)/final.done: $(LINK_LANE)/final.sha
	$(call layout,koto_lane_link,do-finish do-gds) > $(LINK_LANE)/final.log 2>&1 \
	  || { tail -30 $(LINK_LANE)/final.log; exit 1; }
	@mkdir -p $(LINK_LANE_FINAL)
	cp $(LINK_LANE_RUN)/6_final.def  $(LINK_LANE_FINAL)/koto_lane.def
	cp $(LINK_LANE_RUN)/6_final.gds  $(LINK_LANE_FINAL)/koto_lane.gds
	cp $(LINK_LANE_RUN)/6_final.v    $(LINK_LANE_FINAL)/koto_lane.v
	cp $(LINK_LANE_RUN)/6_final.spef $(LINK_LANE_FINAL)/koto_lane.spef
	cp $(LINK_LANE_RUN)/6_final.sdc  $(LINK_LANE_FINAL)/koto_lane.sdc
	$(call link_lane_window,$(LINK_LANE_RUN)/6_final.odb,$(LINK_LANE_FINAL),KOTO_SPEF=$(LINK_LANE_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_lane --stage final --def $(LINK_LANE_FINAL)/koto_lane.def \
	  --config flow/koto_lane/config.mk --die $(LINK_LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))
	@touch $@

# ------------------------------------------------------------
# Lane views for the top
# ------------------------------------------------------------
link-lane-views: $(LINK_LANE)/views.done

$(LINK_LANE)/views.sha: $(LINK_LANE)/final.done FORCE
	@$(STAMP) $@ $(LINK_LANE_RUN)/6_final.odb $(LINK_LANE_RUN)/6_final.spef $(LINK_LANE_SDC) flow/koto_lane/views.sdc \
	  flow/common/abstract.tcl flow/common/libraries.tcl 'text:$(LAYOUT_VERSION)'

$(LINK_LANE)/views.done: $(LINK_LANE)/views.sha
	@mkdir -p $(LINK_LANE_FINAL)
	$(call lane_views_sdc,$(LINK_LANE_FINAL),$(LINK_LANE_SDC))
	$(call lane_views,$(LINK_LANE_RUN)/6_final.odb,$(LINK_LANE_FINAL),KOTO_SPEF=$(LINK_LANE_RUN)/6_final.spef)
	@touch $@

# ============================================================
# Top of release 1.5
# ============================================================
# Release 1.4's routed top, unchanged. The new lane's abstract must equal
# release 1.3's, which the flow writes the same way. The flow's finishing
# stages run again on the top's routed database to merge the new lane's
# GDS, and the final DEF must equal release 1.4's.
.PHONY: link-final

LINK_RUN      = $(call layout_results,koto_crd_link)
LINK_FINAL    = $(LINK)/final
LINK_SDC      = $(LINK)/constraints/koto_crd.func.sdc
LINK_LANE_LEF = $(LINK_LANE_FINAL)/koto_lane.lef

$(LINK_SDC): constraints/koto_crd.func.sdc constraints/koto_crd_lp.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LINK)/constraints/koto_crd.shift.sdc: constraints/koto_crd.shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@

link-final: $(LINK)/final.done

$(LINK)/final.sha: $(METAL)/final.done $(LINK_LANE)/views.done $(LINK_SDC) FORCE
	@$(STAMP) $@ $(METAL_RUN)/5_route.odb $(LINK_LANE_FINAL)/koto_lane.gds $(LINK_LANE_LEF) $(LINK_SDC) \
	  flow/koto_crd/clock_report.tcl scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(LINK)/final.done: $(LINK)/final.sha
	cmp $(LINK_LANE_LEF) $(SPARE_LANE_FINAL)/koto_lane.lef || { echo "the lane's abstract differs from release 1.3's"; exit 1; }
	@rm -rf $(LINK_RUN) $(LINK)/floorplan && mkdir -p $(LINK_RUN)
	cp -r $(SPARE)/floorplan $(LINK)/floorplan
	cp $(METAL_RUN)/5_route.odb $(METAL_RUN)/5_route.sdc $(LINK_RUN)/
	$(call layout,koto_crd_link,do-finish do-gds) > $(LINK)/final.log 2>&1 || { tail -30 $(LINK)/final.log; exit 1; }
	@rm -rf $(LINK_FINAL) && mkdir -p $(LINK_FINAL)
	cp $(LINK_RUN)/6_final.odb  $(LINK_FINAL)/koto_crd.odb
	cp $(LINK_RUN)/6_final.def  $(LINK_FINAL)/koto_crd.def
	cp $(LINK_RUN)/6_final.gds  $(LINK_FINAL)/koto_crd.gds
	cp $(LINK_RUN)/6_final.v    $(LINK_FINAL)/koto_crd.v
	cp $(LINK_RUN)/6_final.spef $(LINK_FINAL)/koto_crd.spef
	cmp $(LINK_FINAL)/koto_crd.def $(METAL_FINAL)/koto_crd.def
	for corner in slow fast; do \
	  KOTO_ODB=$(LINK_RUN)/6_final.odb KOTO_SDC=$(LINK_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(LINK_FINAL) \
	  KOTO_LANE_VIEWS=$(LINK_LANE_FINAL) KOTO_SPEF=$(LINK_RUN)/6_final.spef \
	  $(call layout_script,flow/koto_crd/clock_report.tcl) > $(LINK_FINAL)/clocks_$$corner.log 2>&1 \
	  || { tail -30 $(LINK_FINAL)/clocks_$$corner.log; exit 1; }; \
	done
	@paste $(LINK_FINAL)/clocks_slow.txt $(LINK_FINAL)/clocks_fast.txt | awk '{ printf "%-28s %8s %8s\n", $$1, $$2, $$4 }'
	@touch $@
