# ============================================================
# link.mk
# Release 1.5: the credit link's ret reset and reload
# ============================================================

.PHONY: link-source link-bench link-bench-n4

LINK          = $(BUILD)/koto_crd_link
LINK_LANE     = $(BUILD)/koto_lane_link
LINK_SRC      = $(LINK)/src
LINK_PATCHES  = $(METAL_PATCHES) $(wildcard link/rtl.patch link/tb.patch)

# ------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------
# Release 1.4's sources with the release's own patches, in order
link-source: $(LINK)/source.done

$(LINK)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) $(LINK_PATCHES)

$(LINK)/source.done: $(LINK)/source.sha
	@rm -rf $(LINK_SRC) && mkdir -p $(LINK_SRC)
	cp -r rtl tb $(LINK_SRC)/
	for patch in $(LINK_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(LINK_SRC) < $$patch || exit 1; \
	done
	@touch $@

LINK_BENCH_RTL = $(LINK_SRC)/rtl/common/koto_pkg.sv \
                 $(filter-out %/koto_pkg.sv,$(sort $(wildcard $(LINK_SRC)/rtl/common/*.sv))) \
                 $(sort $(wildcard $(LINK_SRC)/rtl/lane/*.sv)) \
                 $(sort $(wildcard $(LINK_SRC)/rtl/top/*.sv)) \
                 sim/fakeram_256x64.v

# ------------------------------------------------------------
# Bench of the release on its RTL
# ------------------------------------------------------------
LINK_BENCH_RUNS ?= $(METAL_BENCH_RUNS)

link-bench: $(LINK)/source.done
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LINK)/bench BENCH_RUNS="$(LINK_BENCH_RUNS)" \
	  BENCH_RTL="$(LINK_BENCH_RTL)" \
	  BENCH_SOURCES="$(addprefix $(LINK_SRC)/,tb/koto_bench_pkg.sv tb/koto_lane_receiver.sv tb/koto_crd_tb.sv)"
