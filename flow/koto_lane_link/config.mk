# ============================================================
# config.mk
# Layout settings of the release 1.5 lane
# ============================================================

# Release 1.5 lays out the lane anew with release 1.3's settings, spare
# clusters and launch cells included, which are read first. Only what
# differs stands below.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_lane_link

include $(KOTO_ROOT)/flow/koto_lane_spare/config.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export DESIGN_NICKNAME = koto_lane_link

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# The launch paths take the cells that centre the stream's window on this
# layout (post_cts.tcl).
export POST_CTS_TCL = $(KOTO_ROOT)/flow/koto_lane_link/post_cts.tcl

# The shift constraints as the build joins them, release 1.5's tighter
# scan input hold included, so that repair meets them
export KOTO_SHIFT_SDC := $(KOTO_BUILD)/constraints/koto_lane.shift.sdc
