# DESIGN
export DESIGN_NAME     = ztc
export DESIGN_NICKNAME = ztc
export PLATFORM        = asap7
export ASAP7_USE_VT   ?= LVT SLVT
export NUM_CORES       = 8

ZTC_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# CORNERS
MACRO_MASTERS = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64

export CORNER           = WC
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# The platform assigns its own list after this file is read, so only an override sticks.
# DFFHQx4 has no scan twin; scan flops and clock gates stay free for sizing.
# The xp sizes are allowed, as in synthesis: their inverting gates take the
# inversion behind the QN-only flops, and the hold repair gets the HB delay
# cells. Both routed with no router markers (runs/recovery-1.rst).
override export DONT_USE_CELLS = *x1p*_ASAP7* INVxp* HAxp* DFFHQx4*

# FLOORPLAN
# Outline fixed at RTL freeze (runs/freeze.rst): core 4188 sites by 522 rows
# (226.152 x 140.94 um), 2.16 um from the die edge.
export DIE_AREA            = 0 0 230.472 145.26
export CORE_AREA           = 2.16 2.16 228.312 143.1
export PRE_FLOORPLAN_TCL   = $(ZTC_FLOW_DIR)metal_rev.tcl
export MACRO_PLACEMENT_TCL = $(ZTC_FLOW_DIR)floorplan.tcl
export MACRO_PLACE_HALO    = 3 3
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 3
export POST_FLOORPLAN_TCL  = $(ZTC_FLOW_DIR)scan_swap.tcl
export PDN_TCL             = $(ZTC_FLOW_DIR)pdn.tcl
export POST_PDN_TCL        = $(ZTC_FLOW_DIR)post_pdn.tcl

# SPARES
# An 8 x 5 grid of islands, 28.3 x 28.2 um apart, so that no cell lies more
# than 20 um from an island's point where no macro moves it; the mix is in
# spares.csv. A 7 x 5 grid left cells at 24.1 um beside the moved islands
# (runs/spares-1.rst).
export SPARES_GRID = 8 5
export SPARES_MIX  = $(ZTC_FLOW_DIR)spares.csv
export PIN_ORDER_FILE      = $(ZTC_FLOW_DIR)pin_order.csv

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7

# PLACEMENT
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(ZTC_FLOW_DIR)scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(ZTC_FLOW_DIR)pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(ZTC_FLOW_DIR)post_detail_place.tcl

export SKIP_REPORT_METRICS    = 1

# CLOCK TREE TO FINAL VIEWS
-include $(ZTC_FLOW_DIR)config_backend.mk
