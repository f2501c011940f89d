# ============================================================
# flow.mk
# Lane synthesis, floorplan, placement and abstract
# ============================================================

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-cts lane-route lane-final lane-views lane FORCE

STAMP     = $(PYTHON) flow/common/stamp.py
ASAP7     = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
LANE      = $(BUILD)/koto_lane
LANE_RUN  = $(call layout_results,koto_lane)

FORCE:

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
SYNTH_FILES_koto_lane = $(RTL_COMMON) $(RTL_LANE)
SYNTH_SDC_koto_lane   = constraints/koto_lane.func.sdc
SYNTH_WORDS_koto_lane = -window_outputs "out_data out_valid out_frame"

lane-synth: $(LANE)/synth.done

$(LANE)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_FILES_koto_lane) $(SYNTH_SDC_koto_lane) tools/synth.tcl \
	  'text:$(SYNTH_WORDS_koto_lane)' 'text:$(SYNTH_VERSION)'

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
LANE_FLOORPLAN_INPUTS = flow/koto_lane/config.mk flow/koto_lane/floorplan.py flow/koto_lane/pdn.tcl \
                        flow/koto_lane/post_floorplan.tcl flow/common/scan_swap.tcl flow/common/clock_cells.tcl

FLOORPLAN_PREPARE_koto_lane = $(PYTHON) flow/koto_lane/floorplan.py --netlist $(LANE)/synth/koto_lane.v \
                              $(addprefix --lef ,$(CELL_LEFS)) --out $(LANE)/floorplan

lane-floorplan: $(LANE)/floorplan.done

$(LANE)/floorplan.sha: $(LANE)/synth.done FORCE
	@$(STAMP) $@ $(LANE)/synth/koto_lane.v $(SYNTH_SDC_koto_lane) $(LANE_FLOORPLAN_INPUTS) 'text:$(LAYOUT_VERSION)'

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
LANE_REPORTS = $(LANE)/reports/place

PLACE_REPORT_koto_lane = \
  KOTO_ODB=$(LANE_RUN)/3_place.odb KOTO_SDC=$(SYNTH_SDC_koto_lane) KOTO_OUT=$(LANE_REPORTS) \
  KOTO_MIN_LAYER=M2 KOTO_MAX_LAYER=M6 KOTO_WINDOW_PORTS='out_*' \
  $(call layout_script,flow/common/place_report.tcl) > $(LANE)/place_report.log 2>&1 \
  || { tail -30 $(LANE)/place_report.log; exit 1; }; \
  KOTO_DEF=$(LANE_REPORTS)/koto_lane.def KOTO_IMAGE=$(LANE_REPORTS)/koto_lane.png \
  $(call picture_script,flow/common/picture.tcl) > $(LANE)/picture.log 2>&1 \
  || { tail -30 $(LANE)/picture.log; exit 1; }; \
  $(PYTHON) scripts/check_floorplan.py --level koto_lane --def $(LANE_REPORTS)/koto_lane.def \
    --config flow/koto_lane/config.mk --die $(LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))

lane-place: $(LANE)/place.done

$(LANE)/place.sha: $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(LANE_RUN)/2_floorplan.odb flow/koto_lane/config.mk flow/common/scan_stitch.tcl flow/common/place_report.tcl \
	  flow/common/libraries.tcl flow/common/picture.tcl scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------
# LEF and one Liberty view a corner of the lane, for the top. The view
# serves both modes, so it is written with the functional clocks and
# scan_clk together, scan held free, and with tx_clk apart from core_clk.
# Each corner is written in a session of its own, from an SDC without the
# driving cells, since a view otherwise counts the clock port's driver into
# every arc. lane-abstract views the placed lane, lane-views the final one.
LANE_VIEWS = $(LANE)/abstract

define lane_views_sdc
	grep -v -e set_driving_cell -e "set_case_analysis 0 \[get_ports scan_" $(or $(2),$(SYNTH_SDC_koto_lane)) \
	  | sed -e 's/\[get_ports {core_clk tx_clk}\]/[get_ports core_clk]\ncreate_clock -name tx_clk -period 709.22 [get_ports tx_clk]/' \
	        -e 's/-master_clock core_clk/-master_clock tx_clk/' \
	  | cat - flow/koto_lane/views.sdc > $(1)/koto_lane.views.sdc
	grep -q "name tx_clk" $(1)/koto_lane.views.sdc
endef

# $(call lane_views,ODB,OUT,more variables)
define lane_views
	for corner in slow typical fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(2)/koto_lane.views.sdc KOTO_CORNER=$$corner KOTO_OUT=$(2) $(3) \
	  $(call layout_script,flow/common/abstract.tcl) > $(2)/$$corner.log 2>&1 \
	  || { tail -30 $(2)/$$corner.log; exit 1; }; \
	done
endef

lane-abstract: $(LANE)/abstract.done

$(LANE)/abstract.sha: $(LANE)/place.done FORCE
	@$(STAMP) $@ $(LANE_RUN)/3_place.odb $(SYNTH_SDC_koto_lane) flow/koto_lane/views.sdc flow/common/abstract.tcl \
	  flow/common/libraries.tcl 'text:$(LAYOUT_VERSION)'

$(LANE)/abstract.done: $(LANE)/abstract.sha
	@mkdir -p $(LANE_VIEWS)
	$(call lane_views_sdc,$(LANE_VIEWS))
	$(call lane_views,$(LANE_RUN)/3_place.odb,$(LANE_VIEWS))
	@touch $@

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# Launch window and insertion at each corner alone, from the layout
# given: $(call lane_window,ODB,OUT,more variables)
define lane_window
	for corner in slow fast; do \
	  KOTO_ODB=$(1) KOTO_SDC=$(SYNTH_SDC_koto_lane) KOTO_CORNER=$$corner KOTO_OUT=$(2) $(3) \
	  $(call layout_script,flow/koto_lane/launch_window.tcl) > $(2)/window_$$corner.log 2>&1 \
	  || { tail -30 $(2)/window_$$corner.log; exit 1; }; \
	done
	@paste $(2)/clocks_slow.txt $(2)/clocks_fast.txt | awk '{ printf "%-24s %8s %8s\n", $$1, $$2, $$4 }'
endef

lane-cts: $(LANE)/cts.done

$(LANE)/cts.sha: $(LANE)/place.done FORCE
	@$(STAMP) $@ $(LANE_RUN)/3_place.odb $(SYNTH_SDC_koto_lane) constraints/koto_lane.shift.sdc flow/koto_lane/pre_cts.tcl flow/koto_lane/post_cts.tcl \
	  flow/koto_lane/launch_group.tcl flow/koto_lane/port_buffers.tcl flow/koto_lane/scan_clock.tcl \
	  flow/koto_lane/launch_window.tcl 'text:$(LAYOUT_VERSION)'

$(LANE)/cts.done: $(LANE)/cts.sha
	$(call layout,koto_lane,do-cts) > $(LANE)/cts.log 2>&1 || { tail -30 $(LANE)/cts.log; exit 1; }
	@mkdir -p $(LANE)/reports/cts
	$(call lane_window,$(LANE_RUN)/4_cts.odb,$(LANE)/reports/cts)
	@touch $@

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# Global and detailed routing on M2 to M6, antenna repair and filler cells
lane-route: $(LANE)/route.done

$(LANE)/route.sha: $(LANE)/cts.done FORCE
	@$(STAMP) $@ $(LANE_RUN)/4_cts.odb 'text:$(LAYOUT_VERSION)'

$(LANE)/route.done: $(LANE)/route.sha
	$(call layout,koto_lane,do-route) > $(LANE)/route.log 2>&1 || { tail -30 $(LANE)/route.log; exit 1; }
	@touch $@

# ------------------------------------------------------------
# Final layout, GDS and netlist
# ------------------------------------------------------------
LANE_FINAL = $(LANE)/final

lane-final: $(LANE)/final.done

$(LANE)/final.sha: $(LANE)/route.done FORCE
	@$(STAMP) $@ $(LANE_RUN)/5_route.odb flow/koto_lane/launch_window.tcl scripts/check_floorplan.py 'text:$(LAYOUT_VERSION)'

$(LANE)/final.done: $(LANE)/final.sha
	$(call layout,koto_lane,do-finish do-gds) > $(LANE)/final.log 2>&1 || { tail -30 $(LANE)/final.log; exit 1; }
	@mkdir -p $(LANE_FINAL)
	cp $(LANE_RUN)/6_final.def  $(LANE_FINAL)/koto_lane.def
	cp $(LANE_RUN)/6_final.gds  $(LANE_FINAL)/koto_lane.gds
	cp $(LANE_RUN)/6_final.v    $(LANE_FINAL)/koto_lane.v
	cp $(LANE_RUN)/6_final.spef $(LANE_FINAL)/koto_lane.spef
	cp $(LANE_RUN)/6_final.sdc  $(LANE_FINAL)/koto_lane.sdc
	$(call lane_window,$(LANE_RUN)/6_final.odb,$(LANE_FINAL),KOTO_SPEF=$(LANE_RUN)/6_final.spef)
	$(PYTHON) scripts/check_floorplan.py --level koto_lane --stage final --def $(LANE_FINAL)/koto_lane.def \
	  --config flow/koto_lane/config.mk --die $(LANE)/floorplan/die.mk $(addprefix --lef ,$(CELL_LEFS))
	@touch $@

# ------------------------------------------------------------
# Hand-off views of the final lane
# ------------------------------------------------------------
lane-views: $(LANE)/views.done

$(LANE)/views.sha: $(LANE)/final.done FORCE
	@$(STAMP) $@ $(LANE_RUN)/6_final.odb $(LANE_RUN)/6_final.spef $(SYNTH_SDC_koto_lane) flow/koto_lane/views.sdc \
	  flow/common/abstract.tcl flow/common/libraries.tcl 'text:$(LAYOUT_VERSION)'

$(LANE)/views.done: $(LANE)/views.sha
	@mkdir -p $(LANE_FINAL)
	$(call lane_views_sdc,$(LANE_FINAL))
	$(call lane_views,$(LANE_RUN)/6_final.odb,$(LANE_FINAL),KOTO_SPEF=$(LANE_RUN)/6_final.spef)
	@touch $@

lane: lane-views
