# ============================================================
# config.mk
# Layout settings of the koto_crd top level
# ============================================================

export KOTO_ROOT  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export KOTO_BUILD ?= $(KOTO_ROOT)/build/koto_crd
export KOTO_LANE  ?= $(KOTO_ROOT)/build/koto_lane/final

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
export DESIGN_NAME     = koto_crd
export DESIGN_NICKNAME = koto_crd
export PLATFORM        = asap7
export SDC_FILE        = $(KOTO_ROOT)/constraints/koto_crd.func.sdc
export VERILOG_FILES   = $(KOTO_BUILD)/synth/koto_crd.v

# ------------------------------------------------------------
# Libraries, macros and corners
# ------------------------------------------------------------
# The lanes are hard macros, seen through the abstract and timing views
# of their routed layout. The SRAM has a typical view only.
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(KOTO_LANE)/koto_lane.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(KOTO_LANE)/koto_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(KOTO_LANE)/koto_lane_fast.lib

# The platform's own bars, and DFFHQx4, which has no scan twin. The scan
# swap brings the SDFH flops in after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Die, columns, channels and lane places come from floorplan.py, which
# reads the lane's abstract and the SRAM's LEF.
include $(KOTO_BUILD)/floorplan/die.mk
export KOTO_FLOORPLAN_TCL   = $(KOTO_BUILD)/floorplan/floorplan.tcl
export SCAN_KEEP_FILE       = $(KOTO_BUILD)/floorplan/scan_keep.tcl
export POST_FLOORPLAN_TCL   = $(KOTO_ROOT)/flow/koto_crd/post_floorplan.tcl
export IO_CONSTRAINTS       = $(KOTO_ROOT)/flow/koto_crd/io.tcl
export MACRO_PLACEMENT_TCL  = $(KOTO_ROOT)/flow/koto_crd/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(KOTO_ROOT)/flow/koto_crd/regions.tcl
export PDN_TCL              = $(KOTO_ROOT)/flow/koto_crd/pdn.tcl

# floorplan.py also sets the row halos, wide enough that no row stands in
# the gaps between the SRAMs, between the backs of the middle columns or
# between the lanes, where rows would be short. The macro placer adds no
# halo of its own: the rows already keep cells off the macros, and the
# platform's 10 um would close the pin channels.
export MACRO_PLACE_HALO = 0 0

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# The top's logic sits in channels far larger than it needs, so the
# density only bounds local crowding. The top's own eight scan chains are
# stitched once global placement stands.
export PRE_GLOBAL_PLACE_TCL  = $(KOTO_ROOT)/flow/koto_crd/pre_global_place.tcl
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(KOTO_ROOT)/flow/koto_crd/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(KOTO_ROOT)/flow/koto_crd/place_repair.tcl
export SCAN_CHAINS           = 8
export PLACE_DENSITY         = 0.40
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(KOTO_ROOT)/flow/koto_crd/fastroute.tcl
export SKIP_REPORT_METRICS   = 1

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# The tree builder makes the register tree alone, of SLVT buffers, while
# the SRAM and lane clock pins wait off it. The lane branches are then
# built by hand from the port and the constraints are read again on the
# built tree, where repair runs at both corners and in both modes. A skew
# bound of 25 ps deepened the register tree, so cfg_clk took three more
# delay cells and the shift mode missed hold into the configuration by
# 101 ps (top-final-18); the bound stays at 40.
export PRE_CTS_TCL            = $(KOTO_ROOT)/flow/koto_crd/pre_cts.tcl
export CTS_ARGS               = -max_skew 40 -sink_clustering_size 24 -repair_clock_nets \
                                -root_buf BUFx24_ASAP7_75t_SL -buf_list "$(foreach size,4 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(KOTO_ROOT)/flow/koto_crd/post_cts.tcl
export KOTO_FLOW_SDC         := $(SDC_FILE)
export KOTO_SHIFT_SDC        := $(KOTO_ROOT)/constraints/koto_crd.shift.sdc
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------
# Routing and GDS
# ------------------------------------------------------------
# The global router's layer capacities are set again before it runs, since
# the database does not keep them. Repair after global routing buffers the
# crossbar column at mid-height, where the request fence meets the upper
# selects, until the routes there overflow, so timing is repaired after
# the tree and on the routed layout only.
export PRE_GLOBAL_ROUTE_TCL    = $(KOTO_ROOT)/flow/koto_crd/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL   = $(KOTO_ROOT)/tools/post_route.tcl

# The shift mode's hold is repaired on the routed top in a session of its
# own ahead of the fill, since the routed repair stops with both modes
# loaded.
export PRE_FILLCELL_TCL        = $(KOTO_ROOT)/tools/shift_hold.tcl

# The lane's own GDS is merged into the top's. The SRAM has none.
export ADDITIONAL_GDS = $(KOTO_LANE)/koto_lane.gds
