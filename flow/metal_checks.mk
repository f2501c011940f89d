# ============================================================
# metal_checks.mk
# Release 1.4: negative cases of the net and spare checks
# ============================================================

METAL_LANE_START_DEF ?= $(SPARE_LANE_FINAL)/koto_lane.def
METAL_LANE_PLAN      ?= $(SPARE_LANE)/floorplan/spare_plan.json
METAL_NEGATIVE       ?= $(BUILD)/signoff-metal/negative
COMMA                := ,

.PHONY: metal-compare-negative metal-spare-negative

# $(call metal_case,CASE,MESSAGE,COMMAND)
define metal_case
	@if $(3) > $(METAL_NEGATIVE)/$(1).log 2>&1; then \
	  cat $(METAL_NEGATIVE)/$(1).log; echo "$(1): passed, and must fail"; exit 1; \
	fi
	@grep -q "$(2)" $(METAL_NEGATIVE)/$(1).log || { cat $(METAL_NEGATIVE)/$(1).log; echo "$(1): failed without '$(2)'"; exit 1; }
	@echo "$(1): fails, $$(grep -m 1 "$(2)" $(METAL_NEGATIVE)/$(1).log)"
endef

# $(call metal_pass,CASE,LAST LINE,COMMAND)
define metal_pass
	@$(3) > $(METAL_NEGATIVE)/$(1).log 2>&1 || { cat $(METAL_NEGATIVE)/$(1).log; echo "$(1): failed, and must pass"; exit 1; }
	@tail -n 1 $(METAL_NEGATIVE)/$(1).log | grep -q "$(2)" \
	  || { cat $(METAL_NEGATIVE)/$(1).log; echo "$(1): passed without '$(2)'"; exit 1; }
	@echo "$(1): passes, $$(tail -n 1 $(METAL_NEGATIVE)/$(1).log)"
endef

COMPARE_NETS = $(PYTHON) scripts/compare_nets.py --start $(METAL_LANE_START_DEF)

# ------------------------------------------------------------
# Net comparison
# ------------------------------------------------------------
# The base layout against itself must pass with an empty list. Each
# spoiled copy must fail with its own message, so that a crash or a
# wrong reason does not count as a catch. The moved wire passes once its
# net is listed.
metal-compare-negative:
	@rm -rf $(METAL_NEGATIVE)/compare && mkdir -p $(METAL_NEGATIVE)/compare
	@printf '# no net changes\n' > $(METAL_NEGATIVE)/compare/none.nets
	$(call metal_pass,compare/same,compare_nets: 0 nets changed$(COMMA) all listed,\
	  $(COMPARE_NETS) --final $(METAL_LANE_START_DEF) --changed $(METAL_NEGATIVE)/compare/none.nets)

	awk '/^TRACKS X .* LAYER M3 ;/ { step = $$7 } /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && /^ *- / { name = $$2 } \
	  nets && !done && $$1 == "+" && $$2 == "ROUTED" && $$3 == "M3" && $$4 == "(" && $$9 == "*" \
	    { $$5 += step; done = 1; print name > "$(METAL_NEGATIVE)/compare/wire.nets" } 1' \
	  $(METAL_LANE_START_DEF) > $(METAL_NEGATIVE)/compare/wire.def
	test -s $(METAL_NEGATIVE)/compare/wire.nets
	$(call metal_case,compare/wire,MISS net .* changed (connections +0 -0$(COMMA) wiring changed) and is not listed,\
	  $(COMPARE_NETS) --final $(METAL_NEGATIVE)/compare/wire.def --changed $(METAL_NEGATIVE)/compare/none.nets)
	$(call metal_pass,compare/wire_listed,compare_nets: 1 nets changed$(COMMA) all listed,\
	  $(COMPARE_NETS) --final $(METAL_NEGATIVE)/compare/wire.def --changed $(METAL_NEGATIVE)/compare/wire.nets)

	awk '/^NETS / { nets = 1 } nets && !done && /^ *- / && / \( / && !/\( PIN / \
	    { sub(/ \( /, " ( spare_c00_inv0 Y ) ( "); done = 1 } 1' \
	  $(METAL_LANE_START_DEF) > $(METAL_NEGATIVE)/compare/pin.def
	$(call metal_case,compare/pin,MISS net .* changed (connections +1 -0$(COMMA) wiring as before) and is not listed,\
	  $(COMPARE_NETS) --final $(METAL_NEGATIVE)/compare/pin.def --changed $(METAL_NEGATIVE)/compare/none.nets)

	$(call metal_case,compare/listed,MISS listed net .* did not change,\
	  $(COMPARE_NETS) --final $(METAL_LANE_START_DEF) --changed $(METAL_NEGATIVE)/compare/wire.nets)

	awk '/^COMPONENTS / { cells = 1 } cells && !done && / PLACED \( / \
	    { for (i = 1; i <= NF; i++) if ($$i == "PLACED") $$(i + 2) += 54; done = 1 } 1' \
	  $(METAL_LANE_START_DEF) > $(METAL_NEGATIVE)/compare/cell.def
	$(call metal_case,compare/cell,MISS section COMPONENTS differs,\
	  $(COMPARE_NETS) --final $(METAL_NEGATIVE)/compare/cell.def --changed $(METAL_NEGATIVE)/compare/none.nets)
	@echo "metal-compare-negative: the base passes, every spoiled copy fails with its own message"

# ------------------------------------------------------------
# Spare report with used spares
# ------------------------------------------------------------
SPARE_USED_REPORT = $(PYTHON) scripts/spare_report.py --plan $(METAL_LANE_PLAN) $(addprefix --lef ,$(CELL_LEFS)) \
                    --base $(METAL_LANE_START_DEF)

metal-spare-negative:
	@rm -rf $(METAL_NEGATIVE)/spare && mkdir -p $(METAL_NEGATIVE)/spare
	@printf 'spare_c18_flop0\n' > $(METAL_NEGATIVE)/spare/spare.used
	$(call metal_pass,spare/used,spare report: PASS,\
	  $(SPARE_USED_REPORT) --def $(METAL_LANE_START_DEF) --used $(METAL_NEGATIVE)/spare/spare.used)

	awk '/^COMPONENTS / { cells = 1 } cells && /^ *- / && $$2 !~ /^spare_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ \
	    { print $$2; exit }' $(METAL_LANE_START_DEF) > $(METAL_NEGATIVE)/spare/logic.used
	test -s $(METAL_NEGATIVE)/spare/logic.used
	$(call metal_case,spare/logic,MISS used cell .* is not a spare,\
	  $(SPARE_USED_REPORT) --def $(METAL_LANE_START_DEF) --used $(METAL_NEGATIVE)/spare/logic.used)

	awk '/^ *- spare_c18_flop0 / { for (i = 1; i <= NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 2) += 1080 } 1' \
	  $(METAL_LANE_START_DEF) > $(METAL_NEGATIVE)/spare/moved.def
	$(call metal_case,spare/moved,MISS used spare spare_c18_flop0 moved from,\
	  $(SPARE_USED_REPORT) --def $(METAL_NEGATIVE)/spare/moved.def --used $(METAL_NEGATIVE)/spare/spare.used)
	@echo "metal-spare-negative: used spares pass in place, a logic cell and a moved spare fail with their messages"
