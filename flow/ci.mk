# ============================================================
# ci.mk
# CI checks on each level's last layout
# ============================================================

.PHONY: flow-check lane-flow-check top-flow-check lane-flow-figures top-flow-figures

FLOW_CHECKS ?= $(BUILD)
PENDING     ?= signoff/pending

# ------------------------------------------------------------
# Figures of the last stage reached
# ------------------------------------------------------------
# A stage counts only if its .done is there and every input in its stamp,
# from synthesis on, still has the content recorded. Leftovers of an
# earlier run are passed over that way whatever their file dates, since a
# stage's stamp holds the database of the stage before it. Settings and
# tool versions are stamped as text and compared with the current ones.
# A stage that fails after its stamp changes keeps the .done and database
# of its last good run, and these still count, so that failure shows only
# in the flow's own step.
# $(call flow_figures,LEVEL,SDC,LIBRARIES with CORNER for slow or fast)
define flow_figures
	@mkdir -p $(FLOW_CHECKS)/$(1)/flow_checks
	@-results=$(call layout_results,$(1)); stamps=$(BUILD)/$(1); odb=; stage=; \
	texts=$$(for text in '$(SYNTH_WORDS_$(1))' '$(SYNTH_VERSION)' '$(LAYOUT_VERSION)'; do \
	  printf '%s' "$$text" | sha256sum | cut -c1-64; done); \
	for step in synth floorplan place:3_place cts:4_cts route:5_route final:6_final; do \
	  name=$${step%%:*}; \
	  [ -f $$stamps/$$name.sha ] && [ -f $$stamps/$$name.done ] || break; \
	  changed=$$(awk '$$2 !~ /^text:/' $$stamps/$$name.sha | sha256sum --check --quiet 2>&1); \
	  for hash in $$(awk '$$2 ~ /^text:/ { print $$1 }' $$stamps/$$name.sha); do \
	    echo "$$texts" | grep -qx $$hash || changed="$$changed$$(printf "\n%s: changed" "$$(grep -m1 "^$$hash" $$stamps/$$name.sha | cut -c67-)")"; \
	  done; \
	  if [ -n "$$changed" ]; then echo "$(1): $$name stamp no longer matches its inputs"; echo "$$changed" | sed '/^$$/d; s/^/    /'; break; fi; \
	  case $$step in *:*) file=$$results/$${step##*:}.odb; [ -f $$file ] || break; odb=$$file; stage=$$name;; esac; \
	done; \
	if [ -z "$$odb" ]; then echo "$(1) has no placed layout from the current inputs in $$results"; exit 1; fi; \
	echo "$(1): checking $$odb"; \
	spef=; [ $$stage = final ] && spef="KOTO_SPEF=$$results/6_final.spef"; \
	for corner in slow fast; do \
	  env KOTO_ODB=$$odb KOTO_STAGE=$$stage $$spef KOTO_SDC=$(2) KOTO_CORNER=$$corner \
	    KOTO_EXTRA_LIBS="$(subst CORNER,$$corner,$(3))" KOTO_OUT=$(FLOW_CHECKS)/$(1)/flow_checks \
	    KOTO_DRC_REPORT=$(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt \
	    $(call layout_script,flow/common/flow_checks.tcl) > $(FLOW_CHECKS)/$(1)/flow_checks/$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_CHECKS)/$(1)/flow_checks/$$corner.log; exit 1; }; \
	done
endef

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------
# A session that stops leaves its figures short, and the verdict then
# fails each check that it lacks. flow-check takes both levels' figures
# before its verdict, so that one failing level still shows the other.
LANE_FIGURES = $(FLOW_CHECKS)/koto_lane/flow_checks
TOP_FIGURES  = $(FLOW_CHECKS)/koto_crd/flow_checks

lane-flow-figures:
	@rm -f $(LANE_FIGURES)/figures_*.tsv
	$(call flow_figures,koto_lane,$(SYNTH_SDC_koto_lane),)

top-flow-figures:
	@rm -f $(TOP_FIGURES)/figures_*.tsv
	$(call flow_figures,koto_crd,$(SYNTH_SDC_koto_crd),$(LANE_VIEWS_TOP)/koto_lane_CORNER.lib $(RAM_LIB))

lane-flow-check: lane-flow-figures
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_lane $(LANE_FIGURES)

top-flow-check: top-flow-figures
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_crd $(TOP_FIGURES)

flow-check: lane-flow-figures top-flow-figures
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_lane $(LANE_FIGURES) --level koto_crd $(TOP_FIGURES)
