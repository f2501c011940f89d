# ============================================================
# config.mk
# Layout settings of the release 1.5 top
# ============================================================

# Release 1.5 keeps release 1.4's routed top as it is. Its finishing
# stages run again only to merge the new lane's GDS.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_crd_link
export KOTO_LANE  ?= $(abspath $(KOTO_BUILD)/../koto_lane_link/final)

include $(KOTO_ROOT)/flow/koto_crd_metal/config.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export DESIGN_NICKNAME = koto_crd_link
