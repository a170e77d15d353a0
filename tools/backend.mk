# BACK END
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds
# it. 40 ps keeps the registers on port paths inside the sign-off's 5% of the
# core_clk period around their mean. Leaf clusters of at most 30 sinks and
# 25 um, with 40 ps aimed at the register pins, keep every register's clock
# slew under the sign-off's 60 ps at TT: with clusters of up to 64, lane 3's
# history registers reached 71.8 ps (whole run on 7e16da1).
export CTS_EXTRA_ARGS = -max_skew 40 -max_sink_slew 40 -sink_clustering_size 30 -sink_clustering_max_diameter 25

# PLACEMENT
# set_opt_config -spend_slack 1 before the timed global placement, kept in the
# database for the later repairs (tools/place_settings.tcl).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/tools/place_settings.tcl
