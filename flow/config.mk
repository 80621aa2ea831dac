# ============================================================================
# config.mk           Layout flow settings by stage
# ============================================================================

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = bas
export DESIGN_NICKNAME = bas
export PLATFORM        = asap7

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold named gives the flops, taps and clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis and every repair read one file with the test pins free; the
# mode files are for sign-off.
export SDC_FILE        = $(FLOW_ROOT)/constraints/bas_flow.sdc
export BAS_SDC         = $(FLOW_ROOT)/constraints/bas_flow.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Die, memory slots, placement regions, pins, taps and grid come from
# flow/floorplan.py.
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/memory_regions.tcl
export TAPCELL_TCL          = $(FLOORPLAN_DIR)/taps.tcl
export PDN_TCL              = $(FLOORPLAN_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/floorplan_setup.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_ROOT)/flow/scan_insert.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_ROOT)/flow/pin_placement.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5

# The cells fill about half of the rows left free by the memories, halos
# and channels. At 0.60 the placer packed the middle band and left the
# corners empty, and global routing overflowed in the packed part.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_DETAIL_PLACE_TCL   = $(FLOW_ROOT)/flow/pre_detail_place.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

# Port budgets follow the built tree, so the constraints are read again after
# it, ahead of the timing repair.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/post_cts.tcl
# Before routing, hold is repaired only where the wire estimate misses it.
# That estimate puts the registers' clocks 20 to 37 ps later than the routed
# tree at FF, and by different amounts on different branches, so a margin
# there padded hundreds of ends that the extracted layout meets. The ECO
# stage repairs the ends under BAS_ECO_HOLD_FLOOR on extracted wires and
# aims them at BAS_ECO_HOLD_AIM. The sign-off view reads hold about 2 ps
# below the flow's: a floor of 5 ps gave +4.3 ps at sign-off, and 8 ps gave
# +9.8 ps, the margin of release 1.1, which leaves room for flat timing at
# the top.
export HOLD_SLACK_MARGIN      = -1
export BAS_ECO_HOLD_FLOOR     = 8
export BAS_ECO_HOLD_AIM       = 12
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Routing and reports
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_ROOT)/flow/pre_grt.tcl

export PRE_FINAL_REPORT_TCL   = $(FLOW_ROOT)/flow/final_rc.tcl
export SKIP_REPORT_METRICS    = 0
