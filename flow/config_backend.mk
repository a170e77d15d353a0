# CLOCK TREE
# The tree is built from LVT BUFx4f to BUFx12f, so that small leaves get small
# drivers (runs/recovery-1.rst), with the router's own options in
# CTS_EXTRA_ARGS. The SRAMs' own clock buffers are the largest of the list. Timing repair runs in the hooks after the tree, once the
# constraints are read again. SDC_FILE is unset by then, so they are passed
# under a name of their own.
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_EXTRA_ARGS)
export PRE_CTS_TCL            = $(ZTC_FLOW_DIR)cts.tcl
export POST_CTS_TCL           = $(ZTC_FLOW_DIR)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE        = $(FLOW_SDC)

# TIMING REPAIR
# Hold is repaired at both corners to 10 ps, which covers the gap between
# estimated and extracted wires at the fast corner.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(ZTC_FLOW_DIR)pre_global_route.tcl

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(ZTC_FLOW_DIR)route.tcl

# FILL
# Fillers only: decaps placed after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# FINAL
export PRE_FINAL_REPORT_TCL = $(ZTC_FLOW_DIR)layer_rc.tcl

# SRAM CLOCKS
# Each SRAM's clock buffer hangs two tree levels above the register leaves
# nearest to it, so the SRAM is clocked about 50 ps (SS) before the flops that
# write it and its 50 ps of input hold costs few buffers (runs/recovery-1.rst).
export SRAM_CLOCK_LEVELS_UP = 2
