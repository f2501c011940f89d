# ============================================================
# top.mk
# Top flow from synthesis to the final layout
# ============================================================

.PHONY: top-synth top-floorplan top-place top-picture top-cts top-route top-final top

TOP            = $(BUILD)/koto_crd
TOP_RUN        = $(call layout_results,koto_crd)
LANE_VIEWS_TOP = $(LANE)/final
LANE_LEF       = $(LANE_VIEWS_TOP)/koto_lane.lef
RAM_LEF        = $(ASAP7)/lef/fakeram_256x64.lef
RAM_LIB        = $(ASAP7)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
# The lanes are black boxes timed by the slow view of the routed lane. Only
# the lane's own module is read, for its ports.
SYNTH_FILES_koto_crd = $(RTL_COMMON) rtl/lane/koto_lane.sv $(RTL_TOP)
SYNTH_SDC_koto_crd   = constraints/koto_crd.func.sdc
SYNTH_WORDS_koto_crd = -blackbox "koto_lane $(LANE_VIEWS_TOP)/koto_lane_slow.lib $(LANE_LEF) fakeram_256x64 $(RAM_LIB) $(RAM_LEF)" \
                       -window_outputs "lane*_out_*"

top-synth: $(TOP)/synth.done

$(TOP)/synth.sha: $(LANE)/views.done FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_crd) $(SYNTH_SDC_koto_crd) tools/synth.tcl \
	  $(LANE_VIEWS_TOP)/koto_lane_slow.lib $(LANE_LEF) 'text:$(SYNTH_WORDS_koto_crd)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# floorplan.py sizes the die from the lane's abstract and the SRAM, and
# lists the synchronizer flops that the scan swap leaves alone.
TOP_FLOORPLAN_INPUTS = flow/koto_crd/config.mk flow/koto_crd/floorplan.py flow/koto_crd/io.tcl \
                       flow/koto_crd/macro_place.tcl flow/koto_crd/regions.tcl flow/koto_crd/pdn.tcl \
                       flow/koto_crd/post_floorplan.tcl flow/koto_crd/fastroute.tcl flow/common/scan_swap.tcl flow/common/clock_cells.tcl

FLOORPLAN_PREPARE_koto_crd = $(PYTHON) flow/koto_crd/floorplan.py --lane-lef $(LANE_LEF) --ram-lef $(RAM_LEF) \
                             --netlist $(TOP)/synth/koto_crd.v --out $(TOP)/floorplan

top-floorplan: $(TOP)/floorplan.done

$(TOP)/floorplan.sha: $(TOP)/synth.done FORCE
	@$(STAMP) $@ $(TOP)/synth/koto_crd.v $(SYNTH_SDC_koto_crd) $(LANE_LEF) $(LANE_VIEWS_TOP)/koto_lane_slow.lib \
	  $(LANE_VIEWS_TOP)/koto_lane_fast.lib $(TOP_FLOORPLAN_INPUTS) 'text:$(LAYOUT_VERSION)'

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
TOP_REPORTS = $(TOP)/reports/place

PLACE_REPORT_koto_crd = \
  KOTO_ODB=$(TOP_RUN)/3_place.odb KOTO_SDC=$(SYNTH_SDC_koto_crd) KOTO_OUT=$(TOP_REPORTS) \
  KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
  KOTO_MIN_LAYER=M2 KOTO_MAX_LAYER=M7 KOTO_WINDOW_PORTS='lane*_out_*' \
  $(call layout_script,flow/common/place_report.tcl) > $(TOP)/place_report.log 2>&1 \
  || { tail -30 $(TOP)/place_report.log; exit 1; }; \
  KOTO_ODB=$(TOP_RUN)/3_place.odb KOTO_SDC=$(SYNTH_SDC_koto_crd) KOTO_OUT=$(TOP_REPORTS) \
  KOTO_EXTRA_LIBS="$(LANE_VIEWS_TOP)/koto_lane_slow.lib $(RAM_LIB)" \
  $(call layout_script,flow/koto_crd/place_report.tcl) > $(TOP)/place_report_top.log 2>&1 \
  || { tail -30 $(TOP)/place_report_top.log; exit 1; }; \
  $(MAKE) --no-print-directory top-picture; \
  $(PYTHON) scripts/check_floorplan.py --level koto_crd --def $(TOP_REPORTS)/koto_crd.def \
    --config flow/koto_crd/config.mk --die $(TOP)/floorplan/die.mk \
    $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LANE_LEF))

top-place: $(TOP)/place.done

$(TOP)/place.sha: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP_RUN)/2_floorplan.odb flow/koto_crd/config.mk flow/common/scan_stitch.tcl flow/koto_crd/place_repair.tcl \
	  flow/koto_crd/pre_global_place.tcl flow/koto_crd/post_global_place.tcl flow/koto_crd/east_buffers.tcl \
	  flow/common/place_report.tcl flow/koto_crd/place_report.tcl flow/common/libraries.tcl \
	  flow/koto_crd/picture.tcl scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------
top-picture:
	KOTO_DEF=$(TOP_REPORTS)/koto_crd.def KOTO_IMAGE=$(TOP_REPORTS)/koto_crd.png \
	KOTO_EXTRA_LEFS="$(RAM_LEF) $(LANE_LEF)" \
	$(call picture_script,flow/koto_crd/picture.tcl) > $(TOP)/picture.log 2>&1 \
	|| { tail -30 $(TOP)/picture.log; exit 1; }

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Insertion and skew across the levels at each corner alone, from the
# layout given: $(call top_clocks,ODB,OUT,more variables)
define top_clocks
	for corner in slow fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(SYNTH_SDC_koto_crd) KOTO_CORNER=$$corner KOTO_OUT=$(2) KOTO_LANE_VIEWS=$(LANE_VIEWS_TOP) $(3) \
	  $(call layout_script,flow/koto_crd/clock_report.tcl) > $(2)/clocks_$$corner.log 2>&1 \
	  || { tail -30 $(2)/clocks_$$corner.log; exit 1; }; \
	done
	@paste $(2)/clocks_slow.txt $(2)/clocks_fast.txt | awk '{ printf "%-28s %8s %8s\n", $$1, $$2, $$4 }'
endef

top-cts: $(TOP)/cts.done

$(TOP)/cts.sha: $(TOP)/place.done FORCE
	@$(STAMP) $@ $(TOP_RUN)/3_place.odb $(SYNTH_SDC_koto_crd) constraints/koto_crd.shift.sdc flow/koto_crd/config.mk \
	  flow/koto_crd/pre_cts.tcl flow/koto_crd/post_cts.tcl flow/koto_crd/clock_branches.tcl flow/koto_crd/clock_report.tcl 'text:$(LAYOUT_VERSION)'

$(TOP)/cts.done: $(TOP)/cts.sha
	$(call layout,koto_crd,do-cts) > $(TOP)/cts.log 2>&1 || { tail -30 $(TOP)/cts.log; exit 1; }
	@mkdir -p $(TOP)/reports/cts
	$(call top_clocks,$(TOP_RUN)/4_cts.odb,$(TOP)/reports/cts)
	@touch $@

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# Global and detailed routing on M2 to M7, repair on extracted wires and
# filler cells
top-route: $(TOP)/route.done

$(TOP)/route.sha: $(TOP)/cts.done FORCE
	@$(STAMP) $@ $(TOP_RUN)/4_cts.odb flow/koto_crd/config.mk flow/koto_crd/fastroute.tcl tools/post_route.tcl tools/shift_hold.tcl \
	  constraints/koto_crd.shift.sdc 'text:$(LAYOUT_VERSION)'

$(TOP)/route.done: $(TOP)/route.sha
	$(call layout,koto_crd,do-route) > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Final layout, GDS and netlist
# ------------------------------------------------------------
TOP_FINAL = $(TOP)/final

top-final: $(TOP)/final.done

$(TOP)/final.sha: $(TOP)/route.done FORCE
	@$(STAMP) $@ $(TOP_RUN)/5_route.odb $(LANE_VIEWS_TOP)/koto_lane.gds flow/koto_crd/clock_report.tcl \
	  scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(TOP)/final.done: $(TOP)/final.sha
	$(call layout,koto_crd,do-finish do-gds) > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RUN)/6_final.def  $(TOP_FINAL)/koto_crd.def
	cp $(TOP_RUN)/6_final.gds  $(TOP_FINAL)/koto_crd.gds
	cp $(TOP_RUN)/6_final.v    $(TOP_FINAL)/koto_crd.v
	cp $(TOP_RUN)/6_final.spef $(TOP_FINAL)/koto_crd.spef
	$(call top_clocks,$(TOP_RUN)/6_final.odb,$(TOP_FINAL),KOTO_SPEF=$(TOP_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_crd --stage final --def $(TOP_FINAL)/koto_crd.def \
	  --config flow/koto_crd/config.mk --die $(TOP)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS) $(RAM_LEF) $(LANE_LEF))
	@touch $@

top: top-final
