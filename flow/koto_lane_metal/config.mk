# ============================================================
# config.mk
# Layout settings of the release 1.4 lane
# ============================================================

# Release 1.4 changes release 1.3's routed lane in metal only. Its
# settings are read first, and the finishing stages run on the changed
# database under the release's own name.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_lane_metal

include $(KOTO_ROOT)/flow/koto_lane_spare/config.mk

export DESIGN_NICKNAME = koto_lane_metal
export SDC_FILE        = $(KOTO_BUILD)/constraints/koto_lane.func.sdc
export KOTO_FLOW_SDC  := $(SDC_FILE)
