# ============================================================
# handoff.mk
# Launch window report and hand-off views of both levels
# ============================================================

.PHONY: launch-window launch-window-negative launch-window-table handoff handoff-1.0 handoff-1.1 \
        view-check view-check-1.1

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

# The table goes into the runs document between its marker lines, in the
# section of the newest release.
WINDOW_TABLE_FILES ?= runs/runs.rst

launch-window-table:
	$(PYTHON) scripts/window_table.py --window $(WINDOW)/launch_window.json $(WINDOW_TABLE_FILES)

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
HANDOFF_MODES   = func shift

HANDOFF_ODB_koto_lane = $(LANE_RUN)/6_final.odb
HANDOFF_ODB_koto_crd  = $(TOP_RUN)/6_final.odb

# The layouts are brought up to date first. HANDOFF_LAYOUTS= takes the
# databases in BUILD as they stand, such as a copy of a finished run.
HANDOFF_LAYOUTS ?= $(LANE)/views.done $(TOP)/final.done

# Liberty of what a level instantiates, CORNER standing for the corner
HANDOFF_LIBS_koto_lane =
HANDOFF_LIBS_koto_crd  = $(RAM_LIB) $(HANDOFF)/koto_lane_CORNER.lib

# The top's Liberty view of a mode other than the functional one carries
# the mode in its name (koto_crd_shift_slow.lib).
handoff_level_files = $(1).gds $(1).lef $(1).v \
                      $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
HANDOFF_LANE_FILES = $(call handoff_level_files,koto_lane)
HANDOFF_TOP_FILES  = $(call handoff_level_files,koto_crd) \
                     $(foreach corner,$(HANDOFF_CORNERS),koto_crd_shift_$(corner).lib)
HANDOFF_FILES      = $(HANDOFF_LANE_FILES) $(HANDOFF_TOP_FILES)

# $(call handoff_session,LOG,SCRIPT,VARIABLES[,LOG FOLDER]), logs in
# HANDOFF_WORK unless a folder is given
handoff_session = $(3) $(call layout_script,$(2)) > $(or $(4),$(HANDOFF_WORK))/$(1).log 2>&1 \
  || { tail -30 $(or $(4),$(HANDOFF_WORK))/$(1).log; exit 1; }

# The top's Liberty views of one mode, one corner a session, from the
# mode's SDC without the driving cells, in constraints/ unless a folder
# is given: $(call handoff_top_views,MODE,ODB,FOLDER,WORK[,SDC FOLDER])
define handoff_top_views
	grep -v set_driving_cell $(or $(5),constraints)/koto_crd.$(1).sdc > $(4)/koto_crd.$(1).views.sdc
	grep -q create_clock $(4)/koto_crd.$(1).views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,views_koto_crd_$(1)_$$corner,flow/common/abstract.tcl,\
	    KOTO_ODB=$(2) KOTO_SDC=$(4)/koto_crd.$(1).views.sdc KOTO_MODE=$(1) KOTO_CORNER=$$corner \
	    KOTO_SPEF=$(3)/koto_crd_$$corner.spef KOTO_OUT=$(3) \
	    KOTO_EXTRA_LIBS="$(RAM_LIB) $(3)/koto_lane_$$corner.lib",$(4)); \
	done
endef

# Release 1.0's files, then those of releases 1.1, 1.2 and 1.3
handoff: handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.5

handoff-1.0: override NUM_CORES = 4
handoff-1.0: $(HANDOFF_WORK)/sdc.done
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
# it. The top has a view of each mode.
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/spef.done flow/common/abstract.tcl $(SYNTH_SDC_koto_lane) \
                            flow/koto_lane/views.sdc constraints/koto_crd.func.sdc constraints/koto_crd.shift.sdc
	$(call lane_views_sdc,$(HANDOFF_WORK))
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,views_koto_lane_$$corner,flow/common/abstract.tcl,\
	    KOTO_ODB=$(HANDOFF_ODB_koto_lane) KOTO_SDC=$(HANDOFF_WORK)/koto_lane.views.sdc KOTO_CORNER=$$corner \
	    KOTO_SPEF=$(HANDOFF)/koto_lane_$$corner.spef KOTO_OUT=$(HANDOFF)); \
	done
	$(call handoff_top_views,func,$(HANDOFF_ODB_koto_crd),$(HANDOFF),$(HANDOFF_WORK))
	$(call handoff_top_views,shift,$(HANDOFF_ODB_koto_crd),$(HANDOFF),$(HANDOFF_WORK))
	@touch $@

# Constraints of both modes as read on each final layout at SS
$(HANDOFF_WORK)/sdc.done: $(HANDOFF_WORK)/views.done flow/common/handoff_sdc.tcl $(SYNTH_SDC_koto_lane) \
                          $(SYNTH_SDC_koto_crd) constraints/koto_lane.shift.sdc constraints/koto_crd.shift.sdc
	$(foreach level,$(HANDOFF_LEVELS),for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc_$(level)_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_ODB_$(level)) KOTO_SDC=constraints/$(level).$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF)/$(level)_slow.spef KOTO_OUT=$(HANDOFF) \
	    KOTO_EXTRA_LIBS="$(subst CORNER,slow,$(HANDOFF_LIBS_$(level)))"); \
	done;)
	@touch $@

# ------------------------------------------------------------
# Hand-off views of release 1.1
# ------------------------------------------------------------
# Release 1.1 is an ECO on the routed top, and its lane is release 1.0's.
# The top's files are written from the ECO's final database as above, and
# the lane's are copied from build/handoff, so build/handoff-1.1 holds the
# whole set with a manifest of its own. The ECO's final stage is brought
# up to date first, unless HANDOFF_LAYOUTS= takes its files as they stand.
HANDOFF_ECO        = $(BUILD)/handoff-1.1
HANDOFF_ECO_WORK   = $(BUILD)/handoff-1.1_work
HANDOFF_ECO_FINAL  = $(BUILD)/koto_crd_eco/final
HANDOFF_ECO_ODB    = $(HANDOFF_ECO_FINAL)/koto_crd.odb
HANDOFF_ECO_LAYOUT = $(if $(strip $(HANDOFF_LAYOUTS)),$(BUILD)/koto_crd_eco/final.done)

# Name and commit of the ECO's layout run
HANDOFF_ECO_RUN    ?= $(RUN_NAME)
HANDOFF_ECO_COMMIT ?= $(RUN_COMMIT)

handoff-1.1: override NUM_CORES = 4
handoff-1.1: $(HANDOFF_ECO_WORK)/sdc.done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_ECO) --release 1.1 \
	  --run "$(HANDOFF_ECO_RUN)" --commit "$(HANDOFF_ECO_COMMIT)" --handoff-commit "$(CHECKOUT_COMMIT)" \
	  --reused-from $(HANDOFF) $(addprefix --reused ,$(HANDOFF_LANE_FILES)) $(HANDOFF_TOP_FILES)

# The top's GDS and netlist as the ECO wrote them, and the lane's files
$(HANDOFF_ECO_WORK)/layout.done: $(HANDOFF_ECO_LAYOUT) $(wildcard $(HANDOFF_ECO_ODB)) $(HANDOFF_WORK)/sdc.done
	@rm -rf $(HANDOFF_ECO) $(HANDOFF_ECO_WORK) && mkdir -p $(HANDOFF_ECO) $(HANDOFF_ECO_WORK)
	test -f $(HANDOFF_ECO_ODB)
	cp $(HANDOFF_ECO_FINAL)/koto_crd.gds $(HANDOFF_ECO)/koto_crd.gds
	cp $(HANDOFF_ECO_FINAL)/koto_crd.v   $(HANDOFF_ECO)/koto_crd.v
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_LANE_FILES)) $(HANDOFF_ECO)/
	@touch $@

# The top's parasitics are extracted again with the same rules as release
# 1.0's, rather than taken from the ECO stage, so that both releases'
# SPEF come from one method.
$(HANDOFF_ECO_WORK)/spef.done: $(HANDOFF_ECO_WORK)/layout.done flow/common/extract.tcl
	$(call handoff_session,extract_koto_crd,flow/common/extract.tcl,\
	  KOTO_ODB=$(HANDOFF_ECO_ODB) KOTO_OUT=$(HANDOFF_ECO) KOTO_CORNERS="$(HANDOFF_CORNERS)",$(HANDOFF_ECO_WORK))
	@touch $@

$(HANDOFF_ECO_WORK)/views.done: $(HANDOFF_ECO_WORK)/spef.done flow/common/abstract.tcl \
                                constraints/koto_crd.func.sdc constraints/koto_crd.shift.sdc
	$(call handoff_top_views,func,$(HANDOFF_ECO_ODB),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK))
	$(call handoff_top_views,shift,$(HANDOFF_ECO_ODB),$(HANDOFF_ECO),$(HANDOFF_ECO_WORK))
	@touch $@

$(HANDOFF_ECO_WORK)/sdc.done: $(HANDOFF_ECO_WORK)/views.done flow/common/handoff_sdc.tcl \
                              constraints/koto_crd.func.sdc constraints/koto_crd.shift.sdc
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,sdc_koto_crd_$$mode,flow/common/handoff_sdc.tcl,\
	    KOTO_ODB=$(HANDOFF_ECO_ODB) KOTO_SDC=constraints/koto_crd.$$mode.sdc KOTO_MODE=$$mode \
	    KOTO_SPEF=$(HANDOFF_ECO)/koto_crd_slow.spef KOTO_OUT=$(HANDOFF_ECO) \
	    KOTO_EXTRA_LIBS="$(RAM_LIB) $(HANDOFF_ECO)/koto_lane_slow.lib",$(HANDOFF_ECO_WORK)); \
	done
	@touch $@

# ------------------------------------------------------------
# Top's views against its layout
# ------------------------------------------------------------
# The top's Liberty view of each mode stands in a wrapper with the top's
# ports, and both designs read that mode's constraints, less the lines on
# the top's inner pins, at each corner alone. Each mode has a folder of
# its own in build/view_check, or build/view_check-1.1 for release 1.1.
VIEW_CHECK     = $(BUILD)/view_check
VIEW_CHECK_ECO = $(BUILD)/view_check-1.1

# $(call view_session,KIND,CORNER,NETLIST,MODE,HAND-OFF FOLDER,CHECK FOLDER)
view_session = KOTO_KIND=$(1) KOTO_CORNER=$(2) KOTO_OUT=$(6)/$(4) KOTO_NETLIST=$(3) \
  KOTO_LANE_VIEW=$(5)/koto_lane_$(2).lib KOTO_TOP_VIEW=$(5)/koto_crd$(if $(filter-out func,$(4)),_$(4))_$(2).lib \
  KOTO_SPEF=$(5)/koto_crd_$(2).spef KOTO_SDC=$(6)/koto_crd.$(4).view_check.sdc \
  $(call layout_script,flow/common/view_check.tcl) > $(6)/$(4)/$(1)_$(2).log 2>&1 \
  || { tail -30 $(6)/$(4)/$(1)_$(2).log; exit 1; }

# $(call view_check,HAND-OFF FOLDER,CHECK FOLDER[,SDC FOLDER]), with the
# top's constraints in constraints/ unless a folder is given
define view_check
	@rm -rf $(2) && mkdir -p $(addprefix $(2)/,$(HANDOFF_MODES))
	$(PYTHON) scripts/view_wrapper.py --netlist $(1)/koto_crd.v --module koto_crd \
	  --wrapper koto_crd_view_check --out $(2)/koto_crd_view_check.v
	for mode in $(HANDOFF_MODES); do \
	  grep -v -e "get_pins u_lane" -e "get_pins {u_lane" $(or $(3),constraints)/koto_crd.$$mode.sdc > $(2)/koto_crd.$$mode.view_check.sdc; \
	done
	$(foreach mode,$(HANDOFF_MODES),for corner in $(HANDOFF_CORNERS); do \
	  $(call view_session,layout,$$corner,$(1)/koto_crd.v,$(mode),$(1),$(2)); \
	  $(call view_session,view,$$corner,$(2)/koto_crd_view_check.v,$(mode),$(1),$(2)); \
	done;)
	status=0; for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) scripts/view_check.py --folder $(2)/$$mode --mode $$mode --corners $(HANDOFF_CORNERS) || status=1; \
	done; exit $$status
endef

view-check: override NUM_CORES = 4
view-check: $(HANDOFF_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	$(call view_check,$(HANDOFF),$(VIEW_CHECK))

view-check-1.1: override NUM_CORES = 4
view-check-1.1: $(HANDOFF_ECO_WORK)/sdc.done flow/common/view_check.tcl scripts/view_wrapper.py scripts/view_check.py
	$(call view_check,$(HANDOFF_ECO),$(VIEW_CHECK_ECO))
