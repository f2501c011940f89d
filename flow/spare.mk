# ============================================================
# spare.mk
# Release 1.3: spare cells and the spare register path
# ============================================================

.PHONY: spare-source

SPARE          = $(BUILD)/koto_crd_spare
SPARE_LANE     = $(BUILD)/koto_lane_spare
SPARE_SRC      = $(SPARE)/src
SPARE_PATCHES  = $(LP_PATCHES) spare/rtl.patch

# ------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------
# Release 1.2's sources with the release's own patch, in order. Both
# levels of the release are built from this copy.
spare-source: $(SPARE)/source.done

$(SPARE)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(SPARE_PATCHES)

$(SPARE)/source.done: $(SPARE)/source.sha
	@rm -rf $(SPARE_SRC) && mkdir -p $(SPARE_SRC)
	cp -r rtl tb $(SPARE_SRC)/
	for patch in $(SPARE_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(SPARE_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Expanded in a recipe, once the copy exists
SPARE_BENCH_RTL = $(SPARE_SRC)/rtl/common/koto_pkg.sv \
                  $(filter-out %/koto_pkg.sv,$(sort $(wildcard $(SPARE_SRC)/rtl/common/*.sv))) \
                  $(sort $(wildcard $(SPARE_SRC)/rtl/lane/*.sv)) \
                  $(sort $(wildcard $(SPARE_SRC)/rtl/top/*.sv)) \
                  sim/fakeram_256x64.v

# ------------------------------------------------------------
# Lane constraints
# ------------------------------------------------------------
# Release 1.0's functional constraints with the release's own lines, as
# one file for synthesis and the flow. Sign-off reads the two files.
SPARE_LANE_SDC = $(SPARE_LANE)/constraints/koto_lane.func.sdc

$(SPARE_LANE_SDC): constraints/koto_lane.func.sdc constraints/koto_lane_spare.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SPARE_LANE)/constraints/koto_lane.shift.sdc: constraints/koto_lane.shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------
# Lane synthesis
# ------------------------------------------------------------
.PHONY: spare-lane-synth spare-lane-floorplan spare-lane-place spare-lane-cts spare-lane-route spare-lane-final \
        spare-lane-views

SPARE_LANE_RUN = $(call layout_results,koto_lane_spare)
SYNTH_TOP_koto_lane_spare   = koto_lane
SYNTH_FILES_koto_lane_spare = $(addprefix $(SPARE_SRC)/,$(SYNTH_FILES_koto_lane))
SYNTH_SDC_koto_lane_spare   = $(SPARE_LANE_SDC)
SYNTH_WORDS_koto_lane_spare = $(SYNTH_WORDS_koto_lane)

spare-lane-synth: $(SPARE_LANE)/synth.done

$(SPARE_LANE)/synth.sha: $(SPARE)/source.done $(SPARE_LANE_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_lane_spare) $(SPARE_LANE_SDC) tools/synth.tcl \
	  'text:$(SYNTH_WORDS_koto_lane_spare)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Lane floorplan
# ------------------------------------------------------------
# Release 1.0's die and core, its pins in their places, and the spare
# pins after the last west pin
SPARE_LANE_CONFIG = flow/koto_lane_spare/config.mk

spare-lane-floorplan: $(SPARE_LANE)/floorplan.done

$(SPARE_LANE)/floorplan.sha: $(SPARE_LANE)/synth.done $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(SPARE_LANE)/synth/koto_lane.v $(SPARE_LANE_SDC) $(LANE)/floorplan/die.mk $(LANE_FLOORPLAN_INPUTS) \
	  $(SPARE_LANE_CONFIG) 'text:$(LAYOUT_VERSION)'

$(SPARE_LANE)/floorplan.done: $(SPARE_LANE)/floorplan.sha
	$(PYTHON) flow/koto_lane/floorplan.py --netlist $(SPARE_LANE)/synth/koto_lane.v $(addprefix --lef ,$(CELL_LEFS)) \
	  --frame $(LANE)/floorplan/die.mk --out $(SPARE_LANE)/floorplan
	@mkdir -p $(SPARE_LANE_RUN)
	cp $(SPARE_LANE)/synth/koto_lane.v $(SPARE_LANE_RUN)/1_2_yosys.v
	cp $(SPARE_LANE_SDC) $(SPARE_LANE_RUN)/1_2_yosys.sdc
	$(call layout,koto_lane_spare,do-1_synth do-floorplan) > $(SPARE_LANE)/floorplan.log 2>&1 \
	  || { tail -30 $(SPARE_LANE)/floorplan.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Lane placement with the spare clusters
# ------------------------------------------------------------
SPARE_LANE_REPORTS = $(SPARE_LANE)/reports/place

PLACE_REPORT_koto_lane_spare = \
  KOTO_ODB=$(SPARE_LANE_RUN)/3_place.odb KOTO_SDC=$(SPARE_LANE_SDC) KOTO_OUT=$(SPARE_LANE_REPORTS) \
  KOTO_MIN_LAYER=M2 KOTO_MAX_LAYER=M6 KOTO_WINDOW_PORTS='out_*' \
  $(call layout_script,flow/common/place_report.tcl) > $(SPARE_LANE)/place_report.log 2>&1 \
  || { tail -30 $(SPARE_LANE)/place_report.log; exit 1; }; \
  KOTO_DEF=$(SPARE_LANE_REPORTS)/koto_lane.def KOTO_IMAGE=$(SPARE_LANE_REPORTS)/koto_lane.png \
  $(call picture_script,flow/common/picture.tcl) > $(SPARE_LANE)/picture.log 2>&1 \
  || { tail -30 $(SPARE_LANE)/picture.log; exit 1; }; \
  $(PYTHON) scripts/check_floorplan.py --level koto_lane --def $(SPARE_LANE_REPORTS)/koto_lane.def \
    --config flow/koto_lane/config.mk --die $(SPARE_LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))

spare-lane-place: $(SPARE_LANE)/place.done

$(SPARE_LANE)/place.sha: $(SPARE_LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(SPARE_LANE_RUN)/2_floorplan.odb flow/koto_lane/config.mk $(SPARE_LANE_CONFIG) flow/common/scan_stitch.tcl \
	  flow/koto_lane_spare/post_global_place.tcl flow/koto_lane_spare/spares.tcl flow/common/spare_cells.tcl \
	  flow/common/place_report.tcl flow/common/libraries.tcl flow/common/picture.tcl scripts/check_floorplan.py \
	  'text:$(LAYOUT_VERSION)'

# ------------------------------------------------------------
# Lane clock tree
# ------------------------------------------------------------
# $(call spare_lane_window,ODB,OUT,more variables)
define spare_lane_window
	for corner in slow fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(SPARE_LANE_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(2) $(3) \
	  $(call layout_script,flow/koto_lane/launch_window.tcl) > $(2)/window_$$corner.log 2>&1 \
	  || { tail -30 $(2)/window_$$corner.log; exit 1; }; \
	done
	@paste $(2)/clocks_slow.txt $(2)/clocks_fast.txt | awk '{ printf "%-24s %8s %8s\n", $$1, $$2, $$4 }'
endef

spare-lane-cts: $(SPARE_LANE)/cts.done

$(SPARE_LANE)/cts.sha: $(SPARE_LANE)/place.done $(SPARE_LANE)/constraints/koto_lane.shift.sdc FORCE
	@$(STAMP) $@ $(SPARE_LANE_RUN)/3_place.odb $(SPARE_LANE_SDC) constraints/koto_lane.shift.sdc flow/koto_lane/pre_cts.tcl \
	  flow/koto_lane/config.mk $(SPARE_LANE_CONFIG) \
	  flow/koto_lane/post_cts.tcl flow/koto_lane_spare/post_cts.tcl flow/koto_lane/launch_group.tcl flow/koto_lane/port_buffers.tcl \
	  flow/koto_lane/scan_clock.tcl flow/koto_lane/launch_window.tcl 'text:$(LAYOUT_VERSION)'

$(SPARE_LANE)/cts.done: $(SPARE_LANE)/cts.sha
	$(call layout,koto_lane_spare,do-cts) > $(SPARE_LANE)/cts.log 2>&1 || { tail -30 $(SPARE_LANE)/cts.log; exit 1; }
	@mkdir -p $(SPARE_LANE)/reports/cts
	$(call spare_lane_window,$(SPARE_LANE_RUN)/4_cts.odb,$(SPARE_LANE)/reports/cts)
	@touch $@

# ------------------------------------------------------------
# Lane routing and final layout
# ------------------------------------------------------------
SPARE_LANE_FINAL = $(SPARE_LANE)/final

spare-lane-route: $(SPARE_LANE)/route.done

$(SPARE_LANE)/route.sha: $(SPARE_LANE)/cts.done FORCE
	@$(STAMP) $@ $(SPARE_LANE_RUN)/4_cts.odb 'text:$(LAYOUT_VERSION)'

$(SPARE_LANE)/route.done: $(SPARE_LANE)/route.sha
	$(call layout,koto_lane_spare,do-route) > $(SPARE_LANE)/route.log 2>&1 || { tail -30 $(SPARE_LANE)/route.log; exit 1; }
	@touch $@

spare-lane-final: $(SPARE_LANE)/final.done

$(SPARE_LANE)/final.sha: $(SPARE_LANE)/route.done FORCE
	@$(STAMP) $@ $(SPARE_LANE_RUN)/5_route.odb flow/koto_lane/launch_window.tcl scripts/check_floorplan.py \
	  'text:$(LAYOUT_VERSION)'

$(SPARE_LANE)/final.done: $(SPARE_LANE)/final.sha
	$(call layout,koto_lane_spare,do-finish do-gds) > $(SPARE_LANE)/final.log 2>&1 \
	  || { tail -30 $(SPARE_LANE)/final.log; exit 1; }
	@mkdir -p $(SPARE_LANE_FINAL)
	cp $(SPARE_LANE_RUN)/6_final.def  $(SPARE_LANE_FINAL)/koto_lane.def
	cp $(SPARE_LANE_RUN)/6_final.gds  $(SPARE_LANE_FINAL)/koto_lane.gds
	cp $(SPARE_LANE_RUN)/6_final.v    $(SPARE_LANE_FINAL)/koto_lane.v
	cp $(SPARE_LANE_RUN)/6_final.spef $(SPARE_LANE_FINAL)/koto_lane.spef
	cp $(SPARE_LANE_RUN)/6_final.sdc  $(SPARE_LANE_FINAL)/koto_lane.sdc
	$(call spare_lane_window,$(SPARE_LANE_RUN)/6_final.odb,$(SPARE_LANE_FINAL),KOTO_SPEF=$(SPARE_LANE_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_lane --stage final --def $(SPARE_LANE_FINAL)/koto_lane.def \
	  --config flow/koto_lane/config.mk --die $(SPARE_LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))
	@touch $@

# ------------------------------------------------------------
# Lane views for the top
# ------------------------------------------------------------
# Written as release 1.0's are, one corner a session, from the joined
# constraints without the driving cells
spare-lane-views: $(SPARE_LANE)/views.done

$(SPARE_LANE)/views.sha: $(SPARE_LANE)/final.done FORCE
	@$(STAMP) $@ $(SPARE_LANE_RUN)/6_final.odb $(SPARE_LANE_RUN)/6_final.spef $(SPARE_LANE_SDC) flow/koto_lane/views.sdc \
	  flow/common/abstract.tcl flow/common/libraries.tcl 'text:$(LAYOUT_VERSION)'

$(SPARE_LANE)/views.done: $(SPARE_LANE)/views.sha
	@mkdir -p $(SPARE_LANE_FINAL)
	$(call lane_views_sdc,$(SPARE_LANE_FINAL),$(SPARE_LANE_SDC))
	$(call lane_views,$(SPARE_LANE_RUN)/6_final.odb,$(SPARE_LANE_FINAL),KOTO_SPEF=$(SPARE_LANE_RUN)/6_final.spef)
	@touch $@

# ============================================================
# Top level of release 1.3
# ============================================================
.PHONY: spare-synth spare-floorplan spare-place spare-picture spare-cts spare-route spare-eco spare-final \
        spare-flow-check spare-lane-flow-check

SPARE_RUN      = $(call layout_results,koto_crd_spare)
SPARE_FINAL    = $(SPARE)/final
SPARE_SDC      = $(SPARE)/constraints/koto_crd.func.sdc
SPARE_CONFIG   = flow/koto_crd_spare/config.mk
SPARE_LANE_LEF = $(SPARE_LANE_FINAL)/koto_lane.lef

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# Release 1.2's functional constraints, as one file for synthesis and the
# flow. Sign-off reads the two files.
$(SPARE_SDC): constraints/koto_crd.func.sdc constraints/koto_crd_lp.func.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# The top's script, words and lane view, on the patched copy
SYNTH_TOP_koto_crd_spare   = koto_crd
SYNTH_FILES_koto_crd_spare = $(addprefix $(SPARE_SRC)/,$(SYNTH_FILES_koto_crd))
SYNTH_SDC_koto_crd_spare   = $(SPARE_SDC)
SYNTH_WORDS_koto_crd_spare = $(subst $(LANE_VIEWS_TOP)/,$(SPARE_LANE_FINAL)/,$(SYNTH_WORDS_koto_crd))

spare-synth: $(SPARE)/synth.done

$(SPARE)/synth.sha: $(SPARE)/source.done $(SPARE_LANE)/views.done $(SPARE_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_crd_spare) $(SYNTH_SDC_koto_crd_spare) tools/synth.tcl \
	  $(SPARE_LANE_FINAL)/koto_lane_slow.lib $(SPARE_LANE_LEF) 'text:$(SYNTH_WORDS_koto_crd_spare)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Release 1.0's floorplan script on the new netlist and the new lane's
# abstract: outline, lane and SRAM places and grid come out as release
# 1.0's, and the ports take their shapes from release 1.0's final layout.
SPARE_FLOORPLAN_INPUTS = $(TOP_FLOORPLAN_INPUTS) $(LP_CONFIG) $(SPARE_CONFIG) flow/koto_crd_lp/regions.tcl flow/koto_crd_lp/io.tcl

spare-floorplan: $(SPARE)/floorplan.done

$(SPARE)/floorplan.sha: $(SPARE)/synth.done $(TOP)/final.done FORCE
	@$(STAMP) $@ $(SPARE)/synth/koto_crd.v $(SPARE_SDC) $(TOP_FINAL)/koto_crd.def $(SPARE_LANE_LEF) $(SPARE_LANE_FINAL)/koto_lane_slow.lib \
	  $(SPARE_LANE_FINAL)/koto_lane_fast.lib $(SPARE_FLOORPLAN_INPUTS) 'text:$(LAYOUT_VERSION)'

$(SPARE)/floorplan.done: $(SPARE)/floorplan.sha
	$(PYTHON) flow/koto_crd/floorplan.py --lane-lef $(SPARE_LANE_LEF) --ram-lef $(RAM_LEF) \
	  --netlist $(SPARE)/synth/koto_crd.v --out $(SPARE)/floorplan
	@mkdir -p $(SPARE_RUN)
	cp $(SPARE)/synth/koto_crd.v $(SPARE_RUN)/1_2_yosys.v
	cp $(SPARE_SDC) $(SPARE_RUN)/1_2_yosys.sdc
	$(call layout,koto_crd_spare,do-1_synth do-floorplan) > $(SPARE)/floorplan.log 2>&1 \
	  || { tail -30 $(SPARE)/floorplan.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
SPARE_REPORTS = $(SPARE)/reports/place

PLACE_REPORT_koto_crd_spare = \
  KOTO_ODB=$(SPARE_RUN)/3_place.odb KOTO_SDC=$(SPARE_SDC) KOTO_OUT=$(SPARE_REPORTS) \
  KOTO_EXTRA_LIBS="$(SPARE_LANE_FINAL)/koto_lane_slow.lib $(RAM_LIB)" \
  KOTO_MIN_LAYER=M2 KOTO_MAX_LAYER=M7 KOTO_WINDOW_PORTS='lane*_out_*' \
  $(call layout_script,flow/common/place_report.tcl) > $(SPARE)/place_report.log 2>&1 \
  || { tail -30 $(SPARE)/place_report.log; exit 1; }; \
  KOTO_ODB=$(SPARE_RUN)/3_place.odb KOTO_SDC=$(SPARE_SDC) KOTO_OUT=$(SPARE_REPORTS) \
  KOTO_EXTRA_LIBS="$(SPARE_LANE_FINAL)/koto_lane_slow.lib $(RAM_LIB)" \
  $(call layout_script,flow/koto_crd/place_report.tcl) > $(SPARE)/place_report_top.log 2>&1 \
  || { tail -30 $(SPARE)/place_report_top.log; exit 1; }; \
  $(MAKE) --no-print-directory spare-picture; \
  $(PYTHON) scripts/check_floorplan.py --level koto_crd --def $(SPARE_REPORTS)/koto_crd.def \
    --config flow/koto_crd/config.mk --die $(SPARE)/floorplan/die.mk \
    $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(SPARE_LANE_LEF))

spare-place: $(SPARE)/place.done

$(SPARE)/place.sha: $(SPARE)/floorplan.done FORCE
	@$(STAMP) $@ $(SPARE_RUN)/2_floorplan.odb $(LP_CONFIG) $(SPARE_CONFIG) flow/koto_crd/config.mk flow/common/scan_stitch.tcl \
	  flow/koto_crd/place_repair.tcl flow/koto_crd/pre_global_place.tcl flow/koto_crd/post_global_place.tcl \
	  flow/koto_crd/east_buffers.tcl flow/common/place_report.tcl flow/koto_crd/place_report.tcl \
	  flow/koto_crd_spare/post_global_place.tcl flow/koto_crd_spare/spares.tcl flow/common/spare_cells.tcl \
	  flow/common/libraries.tcl flow/koto_crd/picture.tcl scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

spare-picture:
	KOTO_DEF=$(SPARE_REPORTS)/koto_crd.def KOTO_IMAGE=$(SPARE_REPORTS)/koto_crd.png \
	KOTO_EXTRA_LEFS="$(RAM_LEF) $(SPARE_LANE_LEF)" \
	$(call picture_script,flow/koto_crd/picture.tcl) > $(SPARE)/picture.log 2>&1 \
	|| { tail -30 $(SPARE)/picture.log; exit 1; }

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Insertion and skew across the levels at each corner alone:
# $(call spare_clocks,ODB,OUT,more variables)
define spare_clocks
	for corner in slow fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(SPARE_SDC) KOTO_CORNER=$$corner KOTO_OUT=$(2) KOTO_LANE_VIEWS=$(SPARE_LANE_FINAL) $(3) \
	  $(call layout_script,flow/koto_crd/clock_report.tcl) > $(2)/clocks_$$corner.log 2>&1 \
	  || { tail -30 $(2)/clocks_$$corner.log; exit 1; }; \
	done
	@paste $(2)/clocks_slow.txt $(2)/clocks_fast.txt | awk '{ printf "%-28s %8s %8s\n", $$1, $$2, $$4 }'
endef

spare-cts: $(SPARE)/cts.done

$(SPARE)/cts.sha: $(SPARE)/place.done FORCE
	@$(STAMP) $@ $(SPARE_RUN)/3_place.odb $(SPARE_SDC) constraints/koto_crd.shift.sdc $(SPARE_CONFIG) flow/koto_crd/config.mk \
	  flow/koto_crd/pre_cts.tcl flow/koto_crd/post_cts.tcl flow/koto_crd/clock_branches.tcl flow/koto_crd/clock_report.tcl \
	  'text:$(LAYOUT_VERSION)'

$(SPARE)/cts.done: $(SPARE)/cts.sha
	$(call layout,koto_crd_spare,do-cts) > $(SPARE)/cts.log 2>&1 || { tail -30 $(SPARE)/cts.log; exit 1; }
	@mkdir -p $(SPARE)/reports/cts
	$(call spare_clocks,$(SPARE_RUN)/4_cts.odb,$(SPARE)/reports/cts)
	@touch $@

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
spare-route: $(SPARE)/route.done

$(SPARE)/route.sha: $(SPARE)/cts.done FORCE
	@$(STAMP) $@ $(SPARE_RUN)/4_cts.odb $(SPARE_CONFIG) flow/koto_crd/config.mk flow/koto_crd/fastroute.tcl tools/post_route.tcl \
	  tools/shift_hold.tcl constraints/koto_crd.shift.sdc 'text:$(LAYOUT_VERSION)'

$(SPARE)/route.done: $(SPARE)/route.sha
	$(call layout,koto_crd_spare,do-route) > $(SPARE)/route.log 2>&1 || { tail -30 $(SPARE)/route.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Setup repair on the routed top
# ------------------------------------------------------------
# Release 1.2's scripted step on the routed top: sizing on the paths
# within the margin on the extracted layout, and the SLVT share brought
# back to 29% by LVT swaps. The finishing stages then run on its
# database in a flow variant of their own.
SPARE_ECO     = $(SPARE)/eco
SPARE_ECO_RUN = $(SPARE)/orfs/results/asap7/koto_crd_spare/eco
SPARE_FILL    = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SPARE_CONFIG) \
               WORK_HOME=/tmp KOTO_ROOT=$(CURDIR) KOTO_BUILD=$(abspath $(SPARE)) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')
SPARE_DONT_USE = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(SPARE_CONFIG) \
               WORK_HOME=/tmp KOTO_ROOT=$(CURDIR) KOTO_BUILD=$(abspath $(SPARE)) print-DONT_USE_CELLS 2>/dev/null | sed -n 's/^DONT_USE_CELLS: //p')

spare-eco: $(SPARE)/eco.done

$(SPARE)/eco.sha: $(SPARE)/route.done FORCE
	@$(STAMP) $@ $(SPARE_RUN)/5_route.odb $(SPARE_SDC) flow/koto_crd_lp/eco_setup.tcl flow/common/libraries.tcl \
	  $(SPARE_LANE_FINAL)/koto_lane_slow.lib 'text:$(LAYOUT_VERSION)'

$(SPARE)/eco.done: $(SPARE)/eco.sha
	@rm -rf $(SPARE_ECO) $(SPARE_ECO_RUN) && mkdir -p $(SPARE_ECO) $(SPARE_ECO_RUN)
	test -n "$(SPARE_FILL)" && test -n "$(SPARE_DONT_USE)"
	KOTO_START=$(SPARE_RUN)/5_route.odb KOTO_RESULT=$(SPARE_ECO)/eco.odb KOTO_OUT=$(SPARE_ECO) KOTO_SDC=$(SPARE_SDC) \
	  KOTO_SETUP_MARGIN=5 KOTO_SLVT_SHARE=0.29 KOTO_VT_KEEP=20 KOTO_FILL_CELLS="$(SPARE_FILL)" DONT_USE_CELLS="$(SPARE_DONT_USE)" \
	  KOTO_EXTRA_LIBS="$(SPARE_LANE_FINAL)/koto_lane_slow.lib $(RAM_LIB)" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	  $(call layout_script,flow/koto_crd_lp/eco_setup.tcl) > $(SPARE_ECO)/eco.log 2>&1 \
	  || { tail -30 $(SPARE_ECO)/eco.log; exit 1; }
	@grep -h "FLW-0972\|FLW-0973" $(SPARE_ECO)/eco.log
	test -f $(SPARE_ECO)/eco_route_drc.rpt || cp $(SPARE)/orfs/reports/asap7/koto_crd_spare/base/5_route_drc.rpt $(SPARE_ECO)/eco_route_drc.rpt
	cp $(SPARE_ECO)/eco.odb $(SPARE_ECO_RUN)/5_route.odb
	cp $(SPARE_RUN)/5_route.sdc $(SPARE_ECO_RUN)/5_route.sdc
	@touch $@

# ------------------------------------------------------------
# Final layout, GDS and netlist
# ------------------------------------------------------------
spare-final: $(SPARE)/final.done

$(SPARE)/final.sha: $(SPARE)/eco.done FORCE
	@$(STAMP) $@ $(SPARE_ECO_RUN)/5_route.odb $(SPARE_LANE_FINAL)/koto_lane.gds flow/koto_crd/clock_report.tcl \
	  scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(SPARE)/final.done: $(SPARE)/final.sha
	$(call layout,koto_crd_spare,FLOW_VARIANT=eco do-finish do-gds) > $(SPARE)/final.log 2>&1 || { tail -30 $(SPARE)/final.log; exit 1; }
	@rm -rf $(SPARE_FINAL) && mkdir -p $(SPARE_FINAL)
	cp $(SPARE_ECO_RUN)/6_final.odb  $(SPARE_FINAL)/koto_crd.odb
	cp $(SPARE_ECO_RUN)/6_final.def  $(SPARE_FINAL)/koto_crd.def
	cp $(SPARE_ECO_RUN)/6_final.gds  $(SPARE_FINAL)/koto_crd.gds
	cp $(SPARE_ECO_RUN)/6_final.v    $(SPARE_FINAL)/koto_crd.v
	cp $(SPARE_ECO_RUN)/6_final.spef $(SPARE_FINAL)/koto_crd.spef
	$(call spare_clocks,$(SPARE_ECO_RUN)/6_final.odb,$(SPARE_FINAL),KOTO_SPEF=$(SPARE_ECO_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_crd --stage final --def $(SPARE_FINAL)/koto_crd.def \
	  --config flow/koto_crd/config.mk --die $(SPARE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(SPARE_LANE_LEF))
	@touch $@

# ------------------------------------------------------------
# CI checks of the new layout
# ------------------------------------------------------------
# The levels' flow check on the routed top after the setup step, with
# release 1.2's list of unconstrained endpoints and the release's own
SPARE_FIGURES = $(FLOW_CHECKS)/koto_crd_spare/flow_checks

spare-flow-check: $(SPARE)/eco.done $(SPARE)/constraints/koto_crd.shift.sdc
	@rm -rf $(SPARE_FIGURES) && mkdir -p $(SPARE_FIGURES)
	$(call flow_sessions,koto_crd_spare,$(SPARE_ECO_RUN)/5_route.odb,route,,$(SPARE_SDC),\
	  $(SPARE)/constraints/koto_crd.shift.sdc,$(SPARE_LANE_FINAL)/koto_lane_CORNER.lib $(RAM_LIB),\
	  $(SPARE_ECO)/eco_route_drc.rpt,$(SPARE_FIGURES))
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_crd_spare $(SPARE_FIGURES)


# The lane's flow check on its routed layout, with the release's own list
SPARE_LANE_FIGURES = $(FLOW_CHECKS)/koto_lane_spare/flow_checks

spare-lane-flow-check: $(SPARE_LANE)/constraints/koto_lane.shift.sdc
	@rm -f $(SPARE_LANE_FIGURES)/*figures_*.tsv
	$(call flow_figures,koto_lane_spare,$(SPARE_LANE_SDC),$(SPARE_LANE)/constraints/koto_lane.shift.sdc,)
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_lane_spare $(SPARE_LANE_FIGURES)

# ============================================================
# Whole sign-off of release 1.3
# ============================================================
# The lane's own sign-off comes first, so that its power on the workload
# is read before the top's run, which counts each lane at that figure.
# Then the top's sign-off, the spare path bench, and the project's own
# checks across both levels: flat timing in both modes with insertion
# and skew, the launch window, the scan shift through every chain, the
# summed IR drop, the SLVT share, the partitions, release 1.0's frame,
# the spare report of each level and the power by part. Every step runs,
# and the last line counts them.
SPARE_CHECKS        = $(BUILD)/signoff-spare
SPARE_SIGNOFF_STEPS := signoff-spare-lane signoff-spare spare-unit-bench spare-flat-timing spare-launch-window \
                       spare-scan-shift spare-ir-sum spare-vt-share spare-partition-report spare-frame \
                       spare-lane-report spare-top-report spare-power-split

.PHONY: spare-signoff signoff-spare-lane signoff-spare $(filter spare-%,$(SPARE_SIGNOFF_STEPS))

# Both modes' constraints of each level in one folder, for the steps
# that read them by mode
$(SPARE)/constraints/koto_crd.shift.sdc: constraints/koto_crd.shift.sdc
	@mkdir -p $(dir $@)
	cp $< $@

signoff-spare-lane: $(SPARE_LANE)/views.done $(SPARE)/source.done
	$(call whole_signoff,koto_lane_spare)
	@grep -h '"power_mw"' $(BUILD)/signoff/koto_lane_spare/report.json | head -1

signoff-spare: $(SPARE)/final.done $(SPARE)/source.done
	$(call whole_signoff,koto_crd_spare)

spare-flat-timing: $(SPARE_SDC) $(SPARE)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory flat-timing FLAT=$(SPARE_CHECKS)/flat FLAT_TOP=$(SPARE_FINAL) FLAT_LANE=$(SPARE_LANE_FINAL) \
	  FLAT_SDC_DIR=$(SPARE)/constraints

spare-launch-window: $(SPARE_SDC) $(SPARE)/constraints/koto_crd.shift.sdc
	$(MAKE) --no-print-directory launch-window WINDOW=$(SPARE_CHECKS)/launch_window FLAT_TOP=$(SPARE_FINAL) \
	  FLAT_LANE=$(SPARE_LANE_FINAL) FLAT_SDC_DIR=$(SPARE)/constraints

spare-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(SPARE_CHECKS)/scan SCAN_TOP_NETLIST=$(SPARE_FINAL)/koto_crd.v \
	  SCAN_LANE_NETLIST=$(SPARE_LANE_FINAL)/koto_lane.v SCAN_TOP_KEEP=$(SPARE)/floorplan/scan_keep.tcl \
	  SCAN_LANE_KEEP=$(SPARE_LANE)/floorplan/scan_keep.tcl

spare-ir-sum:
	$(MAKE) --no-print-directory ir-sum IR_LANE=$(BUILD)/signoff/koto_lane_spare IR_TOP=$(BUILD)/signoff/koto_crd_spare \
	  IR_TOP_NAME=koto_crd_spare IR_LANE_NAME=koto_lane_spare

spare-vt-share:
	$(MAKE) --no-print-directory vt-share FINAL_TOP=$(SPARE_FINAL)/koto_crd.def FINAL_LANE=$(SPARE_LANE_FINAL)/koto_lane.def \
	  LANE_LEF=$(SPARE_LANE_LEF)

spare-partition-report:
	$(MAKE) --no-print-directory partition-report FINAL_TOP=$(SPARE_FINAL)/koto_crd.def \
	  FINAL_LANE=$(SPARE_LANE_FINAL)/koto_lane.def LANE_LEF=$(SPARE_LANE_LEF)

# Lane and SRAM places, power grid and tracks as release 1.0's. Sign-off's
# frozen check holds the die, the ports, their pins and their order.
spare-frame:
	$(PYTHON) scripts/compare_frame.py --start $(TOP_FINAL)/koto_crd.def --final $(SPARE_FINAL)/koto_crd.def

# ------------------------------------------------------------
# Spare reports
# ------------------------------------------------------------
# Clusters, kinds, reach, ties and keep-outs of each level's final layout
# against the plan that the insertion wrote
spare-lane-report:
	@mkdir -p $(SPARE_CHECKS)
	$(PYTHON) scripts/spare_report.py --def $(SPARE_LANE_FINAL)/koto_lane.def --plan $(SPARE_LANE)/floorplan/spare_plan.json \
	  $(addprefix --lef ,$(CELL_LEFS)) --json $(SPARE_CHECKS)/spare_lane.json

spare-top-report:
	@mkdir -p $(SPARE_CHECKS)
	$(PYTHON) scripts/spare_report.py --def $(SPARE_FINAL)/koto_crd.def --plan $(SPARE)/floorplan/spare_plan.json \
	  $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(SPARE_LANE_LEF)) --json $(SPARE_CHECKS)/spare_top.json

# Power by part of release 1.2's top and release 1.3's, each from its
# own sign-off and its own lane's
spare-power-split:
	$(PYTHON) scripts/power_split.py --top $(BUILD)/signoff/koto_crd_spare --lane $(BUILD)/signoff/koto_lane_spare \
	  --def $(SPARE_FINAL)/koto_crd.def --title "release 1.3, koto_crd_spare"
	@if [ -f $(BUILD)/signoff/koto_crd_lp/report.json ]; then \
	  $(PYTHON) scripts/power_split.py --top $(BUILD)/signoff/koto_crd_lp --lane $(BUILD)/signoff/koto_lane \
	    --def $(LP_FINAL)/koto_crd.def --title "release 1.2, koto_crd_lp"; \
	else \
	  echo "release 1.2: no sign-off of koto_crd_lp in $(BUILD)/signoff, so no split to compare"; \
	fi

spare-signoff: $(SPARE_LANE)/views.done $(SPARE)/final.done $(SPARE)/source.done
	@mkdir -p $(SPARE_CHECKS)/logs
	@passed=0; failed=0; \
	for step in $(SPARE_SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SPARE_CHECKS)/logs/$$step.log 2>&1; then \
	    echo "$$step: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$step: FAIL, last lines of $(SPARE_CHECKS)/logs/$$step.log:"; \
	    tail -15 $(SPARE_CHECKS)/logs/$$step.log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------
# Hand-off views of release 1.3
# ------------------------------------------------------------
# Both levels are written from the release's final databases as release
# 1.0's are, with the release's constraints, into build/handoff-1.3.
HANDOFF_SPARE        = $(BUILD)/handoff-1.3
HANDOFF_SPARE_WORK   = $(BUILD)/handoff-1.3_work
HANDOFF_SPARE_LANE   = $(SPARE_LANE_RUN)/6_final.odb
HANDOFF_SPARE_TOP    = $(SPARE_FINAL)/koto_crd.odb
HANDOFF_SPARE_LAYOUT = $(if $(strip $(HANDOFF_LAYOUTS)),$(SPARE_LANE)/views.done $(SPARE)/final.done)

.PHONY: handoff-1.3 view-check-1.3

handoff-1.3: override NUM_CORES = 4
handoff-1.3: $(HANDOFF_SPARE_WORK)/sdc.done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_SPARE) --release 1.3 \
	  --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --handoff-commit "$(CHECKOUT_COMMIT)" $(HANDOFF_FILES)

$(HANDOFF_SPARE_WORK)/layout.done: $(HANDOFF_SPARE_LAYOUT) $(wildcard $(HANDOFF_SPARE_LANE) $(HANDOFF_SPARE_TOP))
	@rm -rf $(HANDOFF_SPARE) $(HANDOFF_SPARE_WORK) && mkdir -p $(HANDOFF_SPARE) $(HANDOFF_SPARE_WORK)
	test -f $(HANDOFF_SPARE_LANE) && test -f $(HANDOFF_SPARE_TOP)
	cp $(SPARE_LANE_FINAL)/koto_lane.gds $(HANDOFF_SPARE)/koto_lane.gds
	cp $(SPARE_LANE_FINAL)/koto_lane.v   $(HANDOFF_SPARE)/koto_lane.v
	cp $(SPARE_FINAL)/koto_crd.gds       $(HANDOFF_SPARE)/koto_crd.gds
	cp $(SPARE_FINAL)/koto_crd.v         $(HANDOFF_SPARE)/koto_crd.v
	@touch $@

$(HANDOFF_SPARE_WORK)/spef.done: $(HANDOFF_SPARE_WORK)/layout.done flow/common/extract.tcl
	$(call handoff_session,extract_koto_lane,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_SPARE_LANE) KOTO_OUT=$(HANDOFF_SPARE) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_SPARE_WORK))
	$(call handoff_session,extract_koto_crd,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_SPARE_TOP) KOTO_OUT=$(HANDOFF_SPARE) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_SPARE_WORK))
	@touch $@

$(HANDOFF_SPARE_WORK)/views.done: $(HANDOFF_SPARE_WORK)/spef.done flow/common/abstract.tcl $(SPARE_LANE_SDC) \
                                  flow/koto_lane/views.sdc $(SPARE_SDC) $(SPARE)/constraints/koto_crd.shift.sdc
	$(call lane_views_sdc,$(HANDOFF_SPARE_WORK),$(SPARE_LANE_SDC))
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,views_koto_lane_$$corner,flow/common/abstract.tcl,\
	    KOTO_ODB=$(HANDOFF_SPARE_LANE) KOTO_SDC=$(HANDOFF_SPARE_WORK)/koto_lane.views.sdc KOTO_CORNER=$$corner \
	    KOTO_SPEF=$(HANDOFF_SPARE)/koto_lane_$$corner.spef KOTO_OUT=$(HANDOFF_SPARE),$(HANDOFF_SPARE_WORK)); \
	done
	$(call handoff_top_views,func,$(HANDOFF_SPARE_TOP),$(HANDOFF_SPARE),$(HANDOFF_SPARE_WORK),$(SPARE)/constraints)
	$(call handoff_top_views,shift,$(HANDOFF_SPARE_TOP),$(HANDOFF_SPARE),$(HANDOFF_SPARE_WORK),$(SPARE)/constraints)
	@touch $@

$(HANDOFF_SPARE_WORK)/sdc.done: $(HANDOFF_SPARE_WORK)/views.done flow/common/handoff_sdc.tcl $(SPARE_LANE_SDC) \
                                $(SPARE_LANE)/constraints/koto_lane.shift.sdc $(SPARE_SDC) \
                                $(SPARE)/constraints/koto_crd.shift.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc_koto_lane_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_SPARE_LANE) KOTO_SDC=$(SPARE_LANE)/constraints/koto_lane.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_SPARE)/koto_lane_slow.spef KOTO_OUT=$(HANDOFF_SPARE),$(HANDOFF_SPARE_WORK)); \
	  $(call handoff_session,sdc_koto_crd_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_SPARE_TOP) KOTO_SDC=$(SPARE)/constraints/koto_crd.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_SPARE)/koto_crd_slow.spef KOTO_OUT=$(HANDOFF_SPARE) \
	    KOTO_EXTRA_LIBS="$(RAM_LIB) $(HANDOFF_SPARE)/koto_lane_slow.lib",$(HANDOFF_SPARE_WORK)); \
	done
	@touch $@

view-check-1.3: override NUM_CORES = 4
view-check-1.3: $(HANDOFF_SPARE_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	$(call view_check,$(HANDOFF_SPARE),$(BUILD)/view_check-1.3,$(SPARE)/constraints)

# ------------------------------------------------------------
# Negative cases of the spare report
# ------------------------------------------------------------
# Each spoils a copy of the lane's final layout or plan and must fail
# with its own message, so that a crash or a wrong reason does not count
# as a catch.
SPARE_NEGATIVE = $(SPARE_CHECKS)/negative
SPARE_GOOD_DEF = $(SPARE_LANE_FINAL)/koto_lane.def
SPARE_PLAN     = $(SPARE_LANE)/floorplan/spare_plan.json

# $(call spare_case,CASE,MESSAGE,DEF,PLAN)
define spare_case
	@if $(PYTHON) scripts/spare_report.py --def $(3) --plan $(4) $(addprefix --lef ,$(CELL_LEFS)) \
	    > $(SPARE_NEGATIVE)/$(1).log 2>&1; then \
	  cat $(SPARE_NEGATIVE)/$(1).log; echo "$(1): passed, and must fail"; exit 1; \
	fi
	@grep -q "$(2)" $(SPARE_NEGATIVE)/$(1).log || { cat $(SPARE_NEGATIVE)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): fails, $$(grep -m 1 "$(2)" $(SPARE_NEGATIVE)/$(1).log)"
endef

.PHONY: spare-report-negative

spare-report-negative:
	@rm -rf $(SPARE_NEGATIVE) && mkdir -p $(SPARE_NEGATIVE)
	awk '/^COMPONENTS /{$$2=$$2-1} /^ *- spare_c00_nand1 /{next} {gsub(/ \( spare_c00_nand1 [A-Za-z0-9]+ \)/, "")} 1' \
	  $(SPARE_GOOD_DEF) > $(SPARE_NEGATIVE)/lost.def
	$(call spare_case,lost,MISS cluster c00 holds 1 nand of 2,$(SPARE_NEGATIVE)/lost.def,$(SPARE_PLAN))
	awk '/^NETS /{nets=1} nets==1 && /^ *- .* \( / && !/\( PIN /{sub(/ \( /, " ( spare_c00_inv1 Y ) ( "); nets=2} 1' \
	  $(SPARE_GOOD_DEF) > $(SPARE_NEGATIVE)/output.def
	$(call spare_case,output,MISS output spare_c00_inv1/Y drives net,$(SPARE_NEGATIVE)/output.def,$(SPARE_PLAN))
	sed 's/ ( spare_c00_nand0 B )//' $(SPARE_GOOD_DEF) > $(SPARE_NEGATIVE)/input.def
	$(call spare_case,input,MISS input spare_c00_nand0/B is unconnected,$(SPARE_NEGATIVE)/input.def,$(SPARE_PLAN))
	awk '/^ *- spare_c05_nand1 /{for (i = 1; i <= NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i+2) += 6000} 1' \
	  $(SPARE_GOOD_DEF) > $(SPARE_NEGATIVE)/keepout.def
	$(call spare_case,keepout,MISS spare_c05_nand1 at .* overlaps keep-out,$(SPARE_NEGATIVE)/keepout.def,$(SPARE_PLAN))
	sed 's/"reach_um": 20.0/"reach_um": 12.0/' $(SPARE_PLAN) > $(SPARE_NEGATIVE)/short_reach.json
	$(call spare_case,reach,MISS reach of .* above the 12.0 um limit,$(SPARE_GOOD_DEF),$(SPARE_NEGATIVE)/short_reach.json)
	@echo "spare-report-negative: every spoiled copy fails with its own message"

# ------------------------------------------------------------
# Spare path bench
# ------------------------------------------------------------
# Writes to SPARE reach each lane's spare control pins, SPARE reads 0,
# and each reset alone does what the interface gives. The negative case
# swaps lanes 2 and 3, and the bench must name them. The bench reads the
# lanes' pins by their hierarchical names, which the sign-off's mutant
# runs flatten away, so it runs here and not among sign-off's benches.
SPARE_UNIT_TOP      = koto_spare_tb
SPARE_UNIT_SOURCES  = tb/koto_bench_pkg.sv tb/unit/koto_spare_tb.sv
SPARE_UNIT          = $(SPARE)/unit_bench
SPARE_UNIT_NEGATIVE = $(SPARE)/unit_bench_negative
SPARE_UNIT_PATCH    = spare/negative/lane_swap.patch

.PHONY: spare-unit-bench spare-unit-bench-negative spare-bench

spare-unit-bench: BENCH_TOP = $(SPARE_UNIT_TOP)
spare-unit-bench: $(SPARE)/source.done
	$(call verilate,$(SPARE_UNIT)/verilator,$(SPARE_BENCH_RTL) $(BENCH_CELLS) $(SPARE_UNIT_SOURCES))
	$(call run_bench,$(SPARE_UNIT),$(SPARE_UNIT)/verilator/$(SPARE_UNIT_TOP),spare)

spare-unit-bench-negative: BENCH_TOP = $(SPARE_UNIT_TOP)
spare-unit-bench-negative: $(SPARE)/source.done $(SPARE_UNIT_PATCH)
	@rm -rf $(SPARE_UNIT_NEGATIVE) && mkdir -p $(SPARE_UNIT_NEGATIVE)/logs
	cp -r $(SPARE_SRC)/rtl $(SPARE_UNIT_NEGATIVE)/
	patch -p1 -F0 --no-backup-if-mismatch -d $(SPARE_UNIT_NEGATIVE) < $(SPARE_UNIT_PATCH)
	$(call verilate,$(SPARE_UNIT_NEGATIVE)/verilator,$(subst $(SPARE_SRC)/,$(SPARE_UNIT_NEGATIVE)/,$(SPARE_BENCH_RTL)) \
	  $(BENCH_CELLS) $(SPARE_UNIT_SOURCES))
	@$(SPARE_UNIT_NEGATIVE)/verilator/$(SPARE_UNIT_TOP) +verilator+quiet +test=spare +period_ns=$(BENCH_PERIOD) \
	  > $(SPARE_UNIT_NEGATIVE)/logs/spare.log 2>&1; \
	last=$$(grep -v '^- ' $(SPARE_UNIT_NEGATIVE)/logs/spare.log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ]; then echo "lanes 2 and 3 swapped: passed, expected a failure"; exit 1; fi; \
	grep -m 1 "BENCH ERROR.*lane 2 spare_control .*which is lane 3's value" $(SPARE_UNIT_NEGATIVE)/logs/spare.log \
	  || { echo "lanes 2 and 3 swapped: failed without naming lane 2 and lane 3's value"; exit 1; }
	@echo "spare-unit-bench-negative: lanes 2 and 3 swapped fail the bench, named by lane and bit"

# The locked bench of release 1.1 on the release's RTL
spare-bench: $(SPARE)/source.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(SPARE)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
	  BENCH_RTL="$(SPARE_BENCH_RTL)" \
	  BENCH_SOURCES="$(addprefix $(SPARE_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"
