# ============================================================
# config.mk
# Layout settings of the release 1.2 top level
# ============================================================

# Release 1.2 lays out the top anew with release 1.0's settings, which
# are read first. Only what differs stands below.
export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_crd_lp

include $(KOTO_ROOT)/flow/koto_crd/config.mk

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
# The module stays koto_crd. The flow's own folders take the release's
# name, beside release 1.0's.
export DESIGN_NICKNAME = koto_crd_lp

# Release 1.0's functional constraints with the release's own lines, as
# the build joins them
export SDC_FILE       = $(KOTO_BUILD)/constraints/koto_crd.func.sdc
export KOTO_FLOW_SDC := $(SDC_FILE)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Every port takes its shape from release 1.0's final layout, since the
# pin placer would order the west pins by the new netlist.
export KOTO_FRAME_DEF ?= $(KOTO_ROOT)/build/koto_crd/final/koto_crd.def
export IO_CONSTRAINTS  = $(KOTO_ROOT)/flow/koto_crd_lp/io.tcl

# The fill port's input data gates join the fill fence by the west pins
export POST_MACRO_PLACE_TCL = $(KOTO_ROOT)/flow/koto_crd_lp/regions.tcl
