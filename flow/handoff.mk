# ============================================================
# handoff.mk
# Launch window report and hand-off views of both levels
# ============================================================

.PHONY: launch-window launch-window-negative launch-window-table

# Name and commit of the layout run that the report and views describe.
# make signoff lays out both levels from the checkout, hence its commit.
RUN_NAME   ?= local
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo +changes)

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
	$(PYTHON) scripts/launch_window.py --reports $(WINDOW) --run $(RUN_NAME) --commit $(RUN_COMMIT) --out $(WINDOW)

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
