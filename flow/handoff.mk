# ============================================================
# handoff.mk
# Launch window report and hand-off views of both levels
# ============================================================

.PHONY: launch-window launch-window-negative launch-window-table handoff view-check

# Name and commit of the layout run that the report and views describe.
# make signoff lays out both levels from the checkout, hence its commit.
CHECKOUT_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo +changes)
RUN_NAME       ?= local
RUN_COMMIT     ?= $(CHECKOUT_COMMIT)

WINDOW = $(BUILD)/launch_window

# ------------------------------------------------------------
# Launch window of each lane
# ------------------------------------------------------------
# The functional sessions of flat timing at SS and FF, one corner each,
# give the window across both levels and through the lanes' views.
launch-window: override NUM_CORES = 4
launch-window: FLAT = $(WINDOW)
launch-window: $(FLAT_INPUTS)
	@mkdir -p $(WINDOW)
	@for corner in slow fast; do \
	  if ( $(call flat_session,func,$${corner}) ) && [ -f $(WINDOW)/func_$${corner}/report.txt ]; then \
	    echo "func_$${corner}: $$(awk '$$1 == "total_seconds" { print $$2 }' $(WINDOW)/func_$${corner}/report.txt) s"; \
	  else \
	    echo "func_$${corner}: FAIL, last lines of $(WINDOW)/func_$${corner}.log:"; \
	    tail -10 $(WINDOW)/func_$${corner}.log | sed 's/^/    /'; exit 1; \
	  fi; \
	done
	$(PYTHON) scripts/launch_window.py --reports $(WINDOW) --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" --out $(WINDOW)

# The table goes into the README and the run table between their marker
# lines.
launch-window-table:
	$(PYTHON) scripts/window_table.py --window $(WINDOW)/launch_window.json README.md runs/runs.rst

# ------------------------------------------------------------
# Negative cases of the launch window report
# ------------------------------------------------------------
# Each case spoils a copy of the last reports and must give the exit code
# named, 2 where a report or figure can't be read and 1 on a miss, with the
# line named. One case sits just inside the window and must pass.
WINDOW_BAD = $(WINDOW)/negative

# $(call window_case,NAME,CORNER,COMMAND ON THE REPORT,EXIT CODE,LINE OF THE VERDICT)
define window_case
	@rm -rf $(WINDOW_BAD)/$(1)
	@for corner in slow fast; do \
	  mkdir -p $(WINDOW_BAD)/$(1)/func_$$corner && cp $(WINDOW)/func_$$corner/report.txt $(WINDOW_BAD)/$(1)/func_$$corner/; \
	done
	$(3) $(WINDOW_BAD)/$(1)/func_$(2)/report.txt
	! cmp -s $(WINDOW)/func_$(2)/report.txt $(WINDOW_BAD)/$(1)/func_$(2)/report.txt
	@status=0; $(PYTHON) scripts/launch_window.py --reports $(WINDOW_BAD)/$(1) --run negative --commit none \
	  --out $(WINDOW_BAD)/$(1) > $(WINDOW_BAD)/$(1).txt || status=$$?; \
	grep -E '$(5)' $(WINDOW_BAD)/$(1).txt || { echo "$(1): no line '$(5)' in $(WINDOW_BAD)/$(1).txt"; exit 1; }; \
	test $$status -eq $(4) || { echo "$(1): exit $$status, expected $(4)"; exit 1; }; \
	echo "$(1): verdict as expected (exit $$status)"
endef

launch-window-negative:
	@for corner in slow fast; do \
	  test -f $(WINDOW)/func_$$corner/report.txt || { echo "$(WINDOW)/func_$$corner/report.txt is missing: run make launch-window"; exit 1; }; \
	done
	$(call window_case,missing_corner,fast,rm -f,2,func_fast/report.txt is missing)
	$(call window_case,missing_lane,slow,sed -i -e '/^\[launch_window_views\]/$(flat_comma)/^$$/{/^lane3_/d}',2,no figure lane3_pins in section launch_window_views)
	$(call window_case,no_views,fast,sed -i -e '/^\[launch_window_views\]/$(flat_comma)/^$$/d',2,has no section launch_window_views)
	$(call window_case,not_a_number,slow,sed -i -e 's/^\(lane1_early_margin_ps *\)[^ ]*$$/\1n\/a/',2,lane1_early_margin_ps reads .n/a.)
	$(call window_case,late_over,fast,sed -i -e '/^\[launch_window\]/$(flat_comma)/^$$/{s/^\(lane2_late_offset_ps *\)[^ ]*$$/\135.0/;s/^\(lane2_late_margin_ps *\)[^ ]*$$/\1-1.0/}',1,^lane2 +FF .* -1.0  MISS)
	$(call window_case,window_narrowed,slow,sed -i -e '0$(flat_comma)/^lane0_early_window_ps/s/^\(lane0_early_window_ps *\)[^ ]*$$/\130.0/',1,lane0 SS flat early: window 30 ps)
	$(call window_case,late_inside,fast,sed -i -e '/^\[launch_window\]/$(flat_comma)/^$$/{s/^\(lane2_late_offset_ps *\)[^ ]*$$/\133.9/;s/^\(lane2_late_margin_ps *\)[^ ]*$$/\10.1/}',0,^launch window: PASS)

# ------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------
# Everything is written from the final databases of both levels into
# build/handoff, which is never committed. Logs, stamps and the views'
# constraints stay in build/handoff_work.
HANDOFF         = $(BUILD)/handoff
HANDOFF_WORK    = $(BUILD)/handoff_work
HANDOFF_CORNERS = slow typical fast
HANDOFF_LEVELS  = koto_lane koto_crd

HANDOFF_ODB_koto_lane = $(LANE_RUN)/6_final.odb
HANDOFF_ODB_koto_crd  = $(TOP_RUN)/6_final.odb

# The layouts are brought up to date first. HANDOFF_LAYOUTS= takes the
# databases in BUILD as they stand, such as a copy of a finished run.
HANDOFF_LAYOUTS ?= $(LANE)/views.done $(TOP)/final.done

# Liberty of what a level instantiates, CORNER standing for the corner
HANDOFF_LIBS_koto_lane =
HANDOFF_LIBS_koto_crd  = $(RAM_LIB) $(HANDOFF)/koto_lane_CORNER.lib

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef) \
                  $(foreach mode,func shift,$(level).$(mode).sdc))

# $(call handoff_session,LOG,SCRIPT,VARIABLES)
handoff_session = $(3) $(call layout_script,$(2)) > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }

handoff: override NUM_CORES = 4
handoff: $(HANDOFF_WORK)/sdc.done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --run "$(RUN_NAME)" --commit "$(RUN_COMMIT)" \
	  --handoff-commit "$(CHECKOUT_COMMIT)" $(HANDOFF_FILES)

# GDS and netlists as the layout wrote them
$(HANDOFF_WORK)/layout.done: $(HANDOFF_LAYOUTS) $(wildcard $(HANDOFF_ODB_koto_lane) $(HANDOFF_ODB_koto_crd))
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	test -f $(HANDOFF_ODB_koto_lane) && test -f $(HANDOFF_ODB_koto_crd)
	cp $(LANE_RUN)/6_final.gds $(HANDOFF)/koto_lane.gds
	cp $(LANE_RUN)/6_final.v   $(HANDOFF)/koto_lane.v
	cp $(TOP_RUN)/6_final.gds  $(HANDOFF)/koto_crd.gds
	cp $(TOP_RUN)/6_final.v    $(HANDOFF)/koto_crd.v
	@touch $@

# Parasitics of each level, one extraction for every corner
$(HANDOFF_WORK)/spef.done: $(HANDOFF_WORK)/layout.done flow/common/extract.tcl
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_session,extract_$(level),flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_ODB_$(level)) KOTO_OUT=$(HANDOFF) KOTO_CORNERS="$(HANDOFF_CORNERS)");)
	@touch $@

# LEF and Liberty of each level, one corner a session, from an SDC without
# the driving cells. The lane's view holds both modes, as the top reads
# it, and the top's holds the functional mode.
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/spef.done flow/common/abstract.tcl $(SYNTH_SDC_koto_lane) \
                            flow/koto_lane/views.sdc $(SYNTH_SDC_koto_crd)
	$(call lane_views_sdc,$(HANDOFF_WORK))
	grep -v set_driving_cell $(SYNTH_SDC_koto_crd) > $(HANDOFF_WORK)/koto_crd.views.sdc
	grep -q create_clock $(HANDOFF_WORK)/koto_crd.views.sdc
	$(foreach level,$(HANDOFF_LEVELS),for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,views_$(level)_$$corner,flow/common/abstract.tcl,\
	    KOTO_ODB=$(HANDOFF_ODB_$(level)) KOTO_SDC=$(HANDOFF_WORK)/$(level).views.sdc KOTO_CORNER=$$corner \
	    KOTO_SPEF=$(HANDOFF)/$(level)_$$corner.spef KOTO_OUT=$(HANDOFF) \
	    KOTO_EXTRA_LIBS="$(subst CORNER,$$corner,$(HANDOFF_LIBS_$(level)))"); \
	done;)
	@touch $@

# Constraints of both modes as read on each final layout at SS
$(HANDOFF_WORK)/sdc.done: $(HANDOFF_WORK)/views.done flow/common/handoff_sdc.tcl $(SYNTH_SDC_koto_lane) \
                          $(SYNTH_SDC_koto_crd) constraints/koto_lane.shift.sdc constraints/koto_crd.shift.sdc
	$(foreach level,$(HANDOFF_LEVELS),for mode in func shift; do \
	  $(call handoff_session,sdc_$(level)_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_ODB_$(level)) KOTO_SDC=constraints/$(level).$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF)/$(level)_slow.spef KOTO_OUT=$(HANDOFF) \
	    KOTO_EXTRA_LIBS="$(subst CORNER,slow,$(HANDOFF_LIBS_$(level)))"); \
	done;)
	@touch $@

# ------------------------------------------------------------
# Top's view against its layout
# ------------------------------------------------------------
# The top's Liberty view stands in a wrapper with the top's ports, and
# both designs read the functional constraints, less the lines on the
# top's inner pins, at each corner alone.
VIEW_CHECK = $(BUILD)/view_check

# $(call view_session,KIND,CORNER,NETLIST)
view_session = KOTO_KIND=$(1) KOTO_CORNER=$(2) KOTO_OUT=$(VIEW_CHECK) KOTO_NETLIST=$(3) \
  KOTO_LANE_VIEW=$(HANDOFF)/koto_lane_$(2).lib KOTO_TOP_VIEW=$(HANDOFF)/koto_crd_$(2).lib \
  KOTO_SPEF=$(HANDOFF)/koto_crd_$(2).spef KOTO_SDC=$(VIEW_CHECK)/koto_crd.view_check.sdc \
  $(call layout_script,flow/common/view_check.tcl) > $(VIEW_CHECK)/$(1)_$(2).log 2>&1 \
  || { tail -30 $(VIEW_CHECK)/$(1)_$(2).log; exit 1; }

view-check: override NUM_CORES = 4
view-check: $(HANDOFF_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	@rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	$(PYTHON) scripts/view_wrapper.py --netlist $(HANDOFF)/koto_crd.v --module koto_crd \
	  --wrapper koto_crd_view_check --out $(VIEW_CHECK)/koto_crd_view_check.v
	grep -v "get_pins u_lane" $(SYNTH_SDC_koto_crd) > $(VIEW_CHECK)/koto_crd.view_check.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(call view_session,layout,$$corner,$(HANDOFF)/koto_crd.v); \
	  $(call view_session,view,$$corner,$(VIEW_CHECK)/koto_crd_view_check.v); \
	done
	$(PYTHON) scripts/view_check.py --folder $(VIEW_CHECK) --corners $(HANDOFF_CORNERS)
