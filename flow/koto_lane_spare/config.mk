# ============================================================
# config.mk
# Layout settings of the release 1.3 lane
# ============================================================

# Release 1.3 lays out the lane anew with release 1.0's settings, which
# are read first. Only what differs stands below.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_lane_spare

include $(KOTO_ROOT)/flow/koto_lane/config.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
# The module stays koto_lane. The flow's own folders take the release's
# name, beside release 1.0's.
export DESIGN_NICKNAME = koto_lane_spare

# Release 1.0's functional constraints with the release's own lines, as
# the build joins them
export SDC_FILE       = $(KOTO_BUILD)/constraints/koto_lane.func.sdc
export KOTO_FLOW_SDC := $(SDC_FILE)

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# Spare clusters join once the chains are stitched, before repair and
# legalization, so that every later stage treats them as placed cells.
export POST_GLOBAL_PLACE_TCL = $(KOTO_ROOT)/flow/koto_lane_spare/post_global_place.tcl
export KOTO_SPARE_PLAN       = $(KOTO_BUILD)/floorplan/spare_plan.json

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# The launch paths take the cells that centre the stream's window on this
# layout before repair (post_cts.tcl).
export POST_CTS_TCL = $(KOTO_ROOT)/flow/koto_lane_spare/post_cts.tcl
