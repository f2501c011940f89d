# ============================================================
# ci.mk
# CI checks on each level's last layout
# ============================================================

.PHONY: flow-check lane-flow-check top-flow-check lane-flow-figures top-flow-figures flow-check-negative

FLOW_CHECKS ?= $(BUILD)
PENDING     ?= tb/pending

# ------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------
# A shell command that writes a level's figures, one session a mode and
# corner, and stops at the first session that fails. The functional mode
# is timed at SS and FF with the layout checks, and the shift mode gives
# setup at SS and hold at SS and FF. SPEF may be empty, and the routed
# stages are then extracted in each session.
# $(call flow_sessions,LEVEL,ODB,STAGE,SPEF,FUNC SDC,SHIFT SDC,LIBRARIES with CORNER,DRC REPORT,FIGURES)
define flow_sessions
spef=$(strip $(4)); \
for mode in func shift; do \
  sdc=$(strip $(5)); [ $$mode = func ] || sdc=$(strip $(6)); \
  for corner in slow fast; do \
    start=$$(date +%s); \
    env KOTO_ODB=$(strip $(2)) KOTO_STAGE=$(strip $(3)) $${spef:+KOTO_SPEF=$$spef} KOTO_MODE=$$mode KOTO_SDC=$$sdc \
      KOTO_CORNER=$$corner KOTO_EXTRA_LIBS="$(strip $(subst CORNER,$$corner,$(7)))" KOTO_OUT=$(strip $(9)) \
      KOTO_DRC_REPORT=$(strip $(8)) \
      $(call layout_script,flow/common/flow_checks.tcl) > $(strip $(9))/$${mode}_$$corner.log 2>&1 \
      || { echo "$(strip $(1)): $$mode session at $$corner failed"; tail -20 $(strip $(9))/$${mode}_$$corner.log; exit 1; }; \
    echo "$(strip $(1)): $$mode mode at $$corner timed in $$(( $$(date +%s) - start )) s"; \
  done; \
done
endef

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
# $(call flow_figures,LEVEL,FUNC SDC,SHIFT SDC,LIBRARIES with CORNER for slow or fast)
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
	final_spef=; [ $$stage = final ] && final_spef=$$results/6_final.spef; \
	drc=$(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt; \
	$(call flow_sessions,$(1),$$odb,$$stage,$$final_spef,$(2),$(3),$(4),$$drc,$(FLOW_CHECKS)/$(1)/flow_checks)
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
	@rm -f $(LANE_FIGURES)/*figures_*.tsv
	$(call flow_figures,koto_lane,$(SYNTH_SDC_koto_lane),constraints/koto_lane.shift.sdc,)

top-flow-figures:
	@rm -f $(TOP_FIGURES)/*figures_*.tsv
	$(call flow_figures,koto_crd,$(SYNTH_SDC_koto_crd),constraints/koto_crd.shift.sdc,\
	  $(LANE_VIEWS_TOP)/koto_lane_CORNER.lib $(RAM_LIB))

lane-flow-check: lane-flow-figures
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_lane $(LANE_FIGURES)

top-flow-check: top-flow-figures
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_crd $(TOP_FIGURES)

flow-check: lane-flow-figures top-flow-figures
	$(PYTHON) scripts/check_flow.py --pending $(PENDING) --level koto_lane $(LANE_FIGURES) --level koto_crd $(TOP_FIGURES)

# ------------------------------------------------------------
# Negative cases of the verdict
# ------------------------------------------------------------
# Each case spoils a copy of the last figures of one level, and the
# verdict must fail with its own message, so that a crash or a wrong
# reason does not count as a catch. The untouched copies must pass.
FLOW_BAD   = $(FLOW_CHECKS)/flow_check_negative
flow_comma = ,

# A count in a copy: $(call flow_count,FILE,FIGURE,CHANGE)
flow_count = awk -F'\t' -v OFS='\t' '$$1 == "$(2)" { $$2 += $(3) } 1' $(1) > $(1).new && mv $(1).new $(1)

# A figure set in a copy: $(call flow_set,FILE,FIGURE,VALUE)
flow_set = awk -F'\t' -v OFS='\t' '$$1 == "$(2)" { $$2 = "$(3)" } 1' $(1) > $(1).new && mv $(1).new $(1)

# Endpoints added to a copy's failing list, with the figures that go
# with them: $(call flow_failing,MODE PREFIX,KIND,CORNER,WNS,TNS,SLACK ENDPOINT ...)
flow_failing = printf '%s\t%s\n' $(6) >> $(1)$(2)_failing_$(3).txt && \
               $(call flow_count,$(1)figures_$(3).tsv,$(2)_failing_endpoints,$(words $(6))/2) && \
               $(call flow_set,$(1)figures_$(3).tsv,$(2)_wns_ps,$(4)) && \
               $(call flow_set,$(1)figures_$(3).tsv,$(2)_tns_ps,$(5))

# Spoils, each run in its copy
FLOW_SPOIL_extra_endpoint = echo 'u_config/write_word[0]$$_DFFE_PP_/D' >> unconstrained_slow.txt && \
                            $(call flow_count,figures_slow.tsv,unconstrained_endpoints,1)
FLOW_SPOIL_stale_group    = for corner in slow fast; do sed -i '/^fwd_clk$$/d' unconstrained_$$corner.txt && \
                            $(call flow_count,figures_$$corner.tsv,unconstrained_endpoints,-1); done
FLOW_SPOIL_unread_line    = echo 'Warning: There are 2 generated clocks without a source.' > check_setup_unread_fast.txt && \
                            $(call flow_count,figures_fast.tsv,check_setup_unread,1)

# Register paths of the top that miss SS by far, beside the stream window
# that the release's rows name
FLOW_SPOIL_register_paths = $(call flow_failing,,setup,slow,-250.0,-91234.0,\
                              -250.00 'u_config/read_data[8]$$_DFFE_PP_/D' \
                              -212.40 'g_crossbar[3].u_crossbar/rd_data[75]$$_DFF_P_/D') && \
                            $(call flow_failing,,hold,slow,-120.0,-140.7,\
                              -120.00 'g_queue[3].u_queue/head_request[11]$$_SDFFE_PP0P_/D')

# A stream output worse than its row's figure
FLOW_SPOIL_window_worse   = $(call flow_failing,,setup,slow,-5.0,-7.7,-5.00 'lane1_out_data[77]')

# Shift hold at FF
FLOW_SPOIL_shift_hold_ff  = $(call flow_failing,shift_,hold,fast,-3.0,-3.0,\
                              -3.00 'g_queue[0].u_queue/head_request[13]$$_SDFFE_PP0P_/SI')

# $(call flow_case,NAME,LEVEL,EXIT CODE OR EMPTY,LINE OF THE VERDICT,MORE LINES OR EMPTY,...)
define flow_case
	@rm -rf $(FLOW_BAD)/$(2)/$(1) && mkdir -p $(FLOW_BAD)/$(2)/$(1) && cp $(FLOW_CHECKS)/$(2)/flow_checks/* $(FLOW_BAD)/$(2)/$(1)/
	$(if $(FLOW_SPOIL_$(1)),@cd $(FLOW_BAD)/$(2)/$(1) && $(FLOW_SPOIL_$(1)))
	@status=0; $(PYTHON) scripts/check_flow.py --pending $(PENDING) --level $(2) $(FLOW_BAD)/$(2)/$(1) \
	  > $(FLOW_BAD)/$(2)/$(1).txt || status=$$?; \
	for line in '$(4)' $(if $(5),'$(5)') $(if $(6),'$(6)'); do \
	  grep -E "$$line" $(FLOW_BAD)/$(2)/$(1).txt || { cat $(FLOW_BAD)/$(2)/$(1).txt; echo "$(1): no line '$$line'"; exit 1; }; \
	done; \
	$(if $(3),test $$status -eq $(3) || { echo "$(1): exit $$status$(flow_comma) expected $(3)"; exit 1; };) \
	echo "$(2) $(1): verdict as expected (exit $$status)"
endef

# $(call flow_figures_there,LEVEL ...)
flow_figures_there = @for level in $(1); do for file in unconstrained_slow.txt unconstrained_fast.txt shift_figures_fast.tsv; do \
	  test -f $(FLOW_CHECKS)/$$level/flow_checks/$$file \
	    || { echo "$(FLOW_CHECKS)/$$level/flow_checks has no $$file: run its flow check"; exit 1; }; \
	done; done

.PHONY: spare-flow-check-negative metal-flow-check-negative

flow-check-negative:
	$(call flow_figures_there,koto_lane koto_crd)
	$(call flow_case,top_good,koto_crd,,^  koto_crd.flow.unconstrained +pass )
	$(call flow_case,lane_good,koto_lane,,^  koto_lane.flow.unconstrained +pass )
	$(call flow_case,extra_endpoint,koto_crd,1,koto_crd.flow.unconstrained +fail +1 endpoint not on koto_crd.unconstrained.toml: u_config/write_word\[0\]\$$_DFFE_PP_/D \(slow\))
	$(call flow_case,stale_group,koto_lane,1,koto_lane.flow.unconstrained +fail +.fwd_clk. of group .forwarded clock. matches no endpoint.* \(slow and fast\))
	$(call flow_case,unread_line,koto_crd,1,koto_crd.flow.unconstrained +fail +1 line of check_setup.s output unread$(flow_comma) the first .Warning: There are 2 generated clocks)
	$(call flow_case,shift_hold_ff,koto_crd,1,koto_crd.flow.shift_hold_ff +fail +WNS -3.0 ps$(flow_comma) TNS -3.0 ps$(flow_comma) 1 failing endpoint$$)
	@echo "flow-check-negative: each good copy passes and each spoiled copy fails"

# The releases' tops keep pending rows for the stream window, which must
# cover nothing else
spare-flow-check-negative:
	$(call flow_figures_there,koto_crd_spare)
	$(call flow_case,top_good,koto_crd_spare,0,^  koto_crd_spare.flow.setup_ss +pending )
	$(call flow_case,register_paths,koto_crd_spare,1,koto_crd_spare.flow.setup_ss +fail +WNS -250.0 ps$(flow_comma) TNS -91234.0 ps.*beyond its pending row,koto_crd_spare.flow.hold_ss +fail +WNS -120.0 ps.*beyond its pending row,^ +2 failing endpoints that no pending row names: u_config/read_data\[8\]\$$_DFFE_PP_/D$(flow_comma) g_crossbar)
	@echo "spare-flow-check-negative: the good copy passes and each spoiled copy fails"

metal-flow-check-negative:
	$(call flow_figures_there,koto_crd_metal)
	$(call flow_case,top_good,koto_crd_metal,0,^  koto_crd_metal.flow.setup_ss +pending )
	$(call flow_case,register_paths,koto_crd_metal,1,koto_crd_metal.flow.setup_ss +fail +WNS -250.0 ps$(flow_comma) TNS -91234.0 ps.*beyond its pending row,koto_crd_metal.flow.hold_ss +fail +WNS -120.0 ps.*beyond its pending row,^ +2 failing endpoints that no pending row names: u_config/read_data\[8\]\$$_DFFE_PP_/D$(flow_comma) g_crossbar)
	$(call flow_case,window_worse,koto_crd_metal,1,^ +1 endpoint worse than the wns bound of its row: lane1_out_data\[77\] \(-5.00 ps\))
	$(call flow_case,shift_hold_ff,koto_crd_metal,1,koto_crd_metal.flow.shift_hold_ff +fail +WNS -3.0 ps$(flow_comma) TNS -3.0 ps$(flow_comma) 1 failing endpoint$$)
	@echo "metal-flow-check-negative: the good copy passes and each spoiled copy fails"
