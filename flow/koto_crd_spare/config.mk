# ============================================================
# config.mk
# Layout settings of the release 1.3 top level
# ============================================================

# Release 1.3 lays out the top anew with release 1.2's settings, which
# are read first, and the release's own lane. Only what differs stands
# below.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_crd_spare

# The release's lane and release 1.0's top lie beside this level in the
# same build folder, wherever make puts it
export KOTO_LANE      ?= $(abspath $(KOTO_BUILD)/../koto_lane_spare/final)
export KOTO_FRAME_DEF ?= $(abspath $(KOTO_BUILD)/../koto_crd/final/koto_crd.def)

include $(KOTO_ROOT)/flow/koto_crd_lp/config.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export DESIGN_NICKNAME = koto_crd_spare

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# Spare clusters join once the chains and east buffers stand, before
# repair and legalization
export POST_GLOBAL_PLACE_TCL = $(KOTO_ROOT)/flow/koto_crd_spare/post_global_place.tcl
export KOTO_SPARE_PLAN       = $(KOTO_BUILD)/floorplan/spare_plan.json
