# ztc_w takes ztc's settings and changes the outline, the floorplan, the pins
# and the spare grid.
ZTC_W_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(ZTC_W_FLOW_DIR)../config.mk

# Seven threads, so that ztc's flow and this one share the cores side by side
export NUM_CORES = 7

# FLOORPLAN
# Upright outline: core 2,610 sites by 837 rows (140.94 x 225.99 um), 2.16 um
# from the die edge as in ztc. 838 rows would put the die over 33,480 um2.
export DIE_AREA            = 0 0 145.26 230.31
export CORE_AREA           = 2.16 2.16 143.1 228.15
export MACRO_PLACEMENT_TCL = $(ZTC_W_FLOW_DIR)floorplan.tcl
export POST_PDN_TCL        = $(ZTC_W_FLOW_DIR)post_pdn.tcl
export PIN_ORDER_FILE      = $(ZTC_W_FLOW_DIR)pin_order.csv

# SPARES
# Five columns by eight rows of islands, 28.2 x 28.2 um apart, the same mix
# and pitch as ztc's eight by five.
export SPARES_GRID = 5 8

# PINS
# Bus pins on the west edge and the others on the east edge, all on the
# horizontal layers.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# PLACEMENT
# ztc's hook before legalization, then the core reset synchronizer beside its pin
export PRE_DETAIL_PLACE_TCL = $(ZTC_W_FLOW_DIR)pre_detail_place.tcl
-include $(ZTC_W_FLOW_DIR)floorplan_check.mk

# TIMING REPAIR
# After the tree and after global routing, hold cells go only to the ends
# that miss the margin (runs/ztc_w-place-1.rst).
export PRE_CTS_TCL          = $(ZTC_W_FLOW_DIR)pre_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ZTC_W_FLOW_DIR)pre_global_route.tcl
