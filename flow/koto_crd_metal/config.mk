# ============================================================
# config.mk
# Layout settings of the release 1.4 top level
# ============================================================

# Release 1.4 changes release 1.3's routed top in metal only, around the
# release's own lane. Release 1.3's settings are read first, and the
# finishing stages run on the changed database under the release's name.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_crd_metal

export KOTO_LANE      ?= $(abspath $(KOTO_BUILD)/../koto_lane_metal/final)
export KOTO_FRAME_DEF ?= $(abspath $(KOTO_BUILD)/../koto_crd/final/koto_crd.def)

include $(KOTO_ROOT)/flow/koto_crd_spare/config.mk

export DESIGN_NICKNAME = koto_crd_metal
