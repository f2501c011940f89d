# ============================================================
# flat.mk
# Flat timing of both levels and its verdict
# ============================================================

.PHONY: flat-timing flat-timing-negative

FLAT      = $(BUILD)/flat
FLAT_LANE = $(BUILD)/koto_lane/final
FLAT_TOP  = $(BUILD)/koto_crd/final
PENDING  ?= tb/pending

FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
FLAT_SDC_DIR  ?= constraints
FLAT_INPUTS   = $(FLAT_LANE)/koto_lane.v $(FLAT_LANE)/koto_lane.spef $(FLAT_LANE)/koto_lane_slow.lib \
                $(FLAT_LANE)/koto_lane_fast.lib $(FLAT_TOP)/koto_crd.v $(FLAT_TOP)/koto_crd.spef \
                $(FLAT_SDC_DIR)/koto_crd.func.sdc $(FLAT_SDC_DIR)/koto_crd.shift.sdc constraints/koto_crd.flat.sdc \
                flow/common/flat_timing.tcl flow/common/libraries.tcl

# ------------------------------------------------------------
# Sessions
# ------------------------------------------------------------
# One session a mode and corner: $(call flat_session,MODE,CORNER). Each
# reads about 200,000 cells with their parasitics on four threads, and the
# recipe runs the two corners of a mode side by side.
flat_session = rm -rf $(FLAT)/$(1)_$(2) && mkdir -p $(FLAT)/$(1)_$(2) && \
  KOTO_MODE=$(1) KOTO_CORNER=$(2) KOTO_OUT=$(FLAT)/$(1)_$(2) \
  KOTO_LANE_NETLIST=$(FLAT_LANE)/koto_lane.v KOTO_LANE_SPEF=$(FLAT_LANE)/koto_lane.spef \
  KOTO_LANE_VIEW=$(FLAT_LANE)/koto_lane_$(2).lib \
  KOTO_TOP_NETLIST=$(FLAT_TOP)/koto_crd.v KOTO_TOP_SPEF=$(FLAT_TOP)/koto_crd.spef \
  KOTO_SDC=$(FLAT_SDC_DIR)/koto_crd.$(1).sdc KOTO_FLAT_SDC=constraints/koto_crd.flat.sdc \
  $(call layout_script,flow/common/flat_timing.tcl) > $(FLAT)/$(1)_$(2).log 2>&1

flat-timing: override NUM_CORES = 4
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)
	@failed=0; \
	for mode in func shift; do \
	  start=$$(date +%s); \
	  ( $(call flat_session,$${mode},slow) ) & slow=$$!; \
	  ( $(call flat_session,$${mode},fast) ) & fast=$$!; \
	  for job in slow:$$slow fast:$$fast; do \
	    session=$${mode}_$${job%%:*}; \
	    if wait $${job##*:} && [ -f $(FLAT)/$$session/report.txt ]; then \
	      echo "$$session: $$(awk '$$1 == "total_seconds" { print $$2 }' $(FLAT)/$$session/report.txt) s"; \
	    else \
	      echo "$$session: FAIL, last lines of $(FLAT)/$$session.log:"; \
	      tail -10 $(FLAT)/$$session.log | sed 's/^/    /'; failed=1; \
	    fi; \
	  done; \
	  echo "$$mode: $$(( $$(date +%s) - start )) s for both corners"; \
	done; \
	test $$failed -eq 0
	$(PYTHON) scripts/check_flat.py --reports $(FLAT) --pending $(PENDING)

# ------------------------------------------------------------
# Negative cases of the verdict
# ------------------------------------------------------------
# Each case spoils one copy of the last reports and must give the exit
# code named, 2 where a report can't be read and 1 on a miss, with the
# line named. The window is also set just inside the limit, where its item
# must pass, so that the limit is seen to bind in the right direction.
FLAT_BAD   = $(FLAT)/negative
flat_comma = ,

# $(call flat_case,NAME,SESSION,COMMAND ON THE REPORT,EXIT CODE OR EMPTY,LINE OF THE VERDICT)
define flat_case
	@rm -rf $(FLAT_BAD)/$(1)
	@for session in $(FLAT_SESSIONS); do \
	  mkdir -p $(FLAT_BAD)/$(1)/$$session && cp $(FLAT)/$$session/report.txt $(FLAT_BAD)/$(1)/$$session/; \
	done
	$(3) $(FLAT_BAD)/$(1)/$(2)/report.txt
	! cmp -s $(FLAT)/$(2)/report.txt $(FLAT_BAD)/$(1)/$(2)/report.txt
	@status=0; $(PYTHON) scripts/check_flat.py --reports $(FLAT_BAD)/$(1) --pending $(PENDING) \
	  > $(FLAT_BAD)/$(1).txt || status=$$?; \
	grep -E '$(5)' $(FLAT_BAD)/$(1).txt || { echo "$(1): no line '$(5)' in $(FLAT_BAD)/$(1).txt"; exit 1; }; \
	$(if $(4),test $$status -eq $(4) || { echo "$(1): exit $$status$(flat_comma) expected $(4)"; exit 1; };) \
	echo "$(1): verdict as expected (exit $$status)"
endef

flat-timing-negative:
	@for session in $(FLAT_SESSIONS); do \
	  test -f $(FLAT)/$$session/report.txt || { echo "$(FLAT)/$$session/report.txt is missing: run make flat-timing"; exit 1; }; \
	done
	$(call flat_case,missing,shift_fast,rm -f,2,shift_fast/report.txt is missing)
	$(call flat_case,no_section,func_fast,sed -i -e '/^\[launch_window\]/$(flat_comma)/^$$/d',2,has no section launch_window)
	$(call flat_case,cut_short,shift_slow,sed -i -e '/^end of report/d',2,stops before .end of report.)
	$(call flat_case,unparsed,func_slow,sed -i -e '/^hold_wns_ps/a stray words here',2,is not a name and a value)
	$(call flat_case,not_a_number,func_fast,sed -i -e '/^setup_wns_ps/s/[^ ]*$$/n\/a/',2,setup_wns_ps reads .n/a.)
	$(call flat_case,window_over,func_slow,sed -i -e 's/^\(lane2_late_ps *\)[^ ]*$$/\140.0/',1,^launch_window_top +lane2/slow/late +40.0 .*MISS)
	$(call flat_case,window_inside,func_slow,sed -i -e 's/^\(lane2_late_ps *\)[^ ]*$$/\134.0/',,^launch_window_top +lane2/slow/late +34.0 .*pass)
