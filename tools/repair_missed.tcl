# HOLD REPAIR OF MISSED ENDS
# The router's repair pads ends that already meet the hold margin: on ztc_w
# the repair after global routing put 1,770 buffers on 567 failing ends, and
# the routed cells went over 66,000. The flow's repair call is taken over so
# that hold cells go to the ends that miss the margin alone.
proc repair_timing_helper {args} {
  set options {}
  append_env_var options SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var options HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var options TNS_END_PERCENT -repair_tns 1
  log_cmd repair_timing {*}$options {*}$args -hold_missed_only -verbose
}
